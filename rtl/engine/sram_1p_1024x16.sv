// ============================================================================
// sram_1p_1024x16.sv : single-port 1024x16 SRAM with output register
// ============================================================================
module sram_1p_1024x16 (
  input  logic        clk,
  input  logic        read,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [15:0] data,
  input  logic [15:0] mask,
  output logic [15:0] q
);

  logic [15:0] dout;

  RM_IHPSG13_1P_1024x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read | write),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (data),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0)
  );

  // The macro's clock-to-output leaves little of the cycle, so its output is
  // registered here with nothing in front.
  always_ff @(posedge clk) begin
    q <= dout;
  end

endmodule
