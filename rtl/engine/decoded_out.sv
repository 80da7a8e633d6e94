// ============================================================================
// decoded_out.sv : read-out of hard decisions into 32-bit words
// ============================================================================
module decoded_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        credit_return,
  output logic        read,
  output logic [9:0]  address_a,
  output logic [9:0]  address_b,
  input  logic        decision_a,
  input  logic        decision_b,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_last
);

  // ==========================================================================
  // Row pairs
  // ==========================================================================

  // Rows 2c and 2c+1 are read together, 16 pairs to a word. A word starts only
  // with a credit in hand, so its pairs are read in consecutive cycles.
  logic       active;
  logic [8:0] pair;
  logic [2:0] credits;
  logic       word_start;

  assign word_start = pair[3:0] == 4'd0;
  assign read       = active & (~word_start | (credits != 3'd0));
  assign address_a  = {pair, 1'b0};
  assign address_b  = {pair, 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      pair   <= '0;
    end else if (start) begin
      active <= 1'b1;
      pair   <= '0;
    end else if (read) begin
      active <= pair != 9'd511;
      pair   <= pair + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 3'd4;
    end else begin
      credits <= credits + 3'(credit_return) - 3'(read & word_start);
    end
  end

  // ==========================================================================
  // Packing
  // ==========================================================================

  logic        valid_1;
  logic        valid_2;
  logic        end_1;
  logic        end_2;
  logic        last_1;
  logic        last_2;
  logic [29:0] assembly;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else begin
      valid_1 <= read;
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    end_1    <= pair[3:0] == 4'd15;
    end_2    <= end_1;
    last_1   <= pair[8:4] == 5'd31;
    last_2   <= last_1;
    assembly <= {decision_b, decision_a, assembly[29:2]};
  end

  assign word_valid = valid_2 & end_2;
  assign word_data  = {decision_b, decision_a, assembly};
  assign word_last  = last_2;

endmodule
