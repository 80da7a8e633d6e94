// ============================================================================
// out_buffer.sv : four-word buffer of decoded words from one decoder
// ============================================================================
module out_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        push_last,
  input  logic        pop,
  output logic        nonempty,
  output logic [31:0] head_data,
  output logic        head_last
);

  // The decoder holds four credits, so the buffer never overflows
  logic [1:0]  write_pointer_q;
  logic [1:0]  read_pointer_q;
  logic [2:0]  count_q;
  logic [31:0] data_q [4];
  logic [3:0]  last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
    end else begin
      write_pointer_q <= write_pointer_q + {1'b0, push};
      read_pointer_q  <= read_pointer_q + {1'b0, pop};
      count_q         <= count_q + {2'd0, push} - {2'd0, pop};
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic        entry_clk;
    logic [31:0] entry_data_q;
    logic        entry_last_q;

    clock_gate u_entry_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (push && (write_pointer_q == 2'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_data_q <= '0;
        entry_last_q <= '0;
      end else begin
        entry_data_q <= push_data;
        entry_last_q <= push_last;
      end
    end

    assign data_q[entry] = entry_data_q;
    assign last_q[entry] = entry_last_q;
  end

  assign nonempty  = count_q != 3'd0;
  assign head_data = data_q[read_pointer_q];
  assign head_last = last_q[read_pointer_q];

endmodule
