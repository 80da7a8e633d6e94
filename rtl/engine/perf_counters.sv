// ============================================================================
// perf_counters.sv : block time and load latency of the last block
// ============================================================================
module perf_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        step_loaded,
  input  logic        block_end,
  output logic [15:0] block_cycles,
  output logic [7:0]  load_latency
);

  // The descriptor cycle counts as cycle 1, so the counter holds the number
  // of the current cycle from the next one on.
  logic        counting;
  logic        waiting;
  logic [15:0] elapsed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
      waiting  <= 1'b0;
      elapsed  <= '0;
    end else if (start) begin
      counting <= 1'b1;
      waiting  <= 1'b1;
      elapsed  <= 16'd2;
    end else if (counting) begin
      if (block_end) begin
        counting <= 1'b0;
      end
      if (step_loaded) begin
        waiting <= 1'b0;
      end
      if (elapsed != 16'hFFFF) begin
        elapsed <= elapsed + 16'd1;
      end
    end
  end

  // results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_cycles <= '0;
      load_latency <= '0;
    end else begin
      if (counting & block_end) begin
        block_cycles <= elapsed;
      end
      if (waiting & step_loaded) begin
        load_latency <= (elapsed[15:8] != 8'd0) ? 8'hFF : elapsed[7:0];
      end
    end
  end

endmodule
