// ============================================================================
// sram_2p_1024x32.sv : two-port 1024x32 SRAM with output registers
// ============================================================================
module sram_2p_1024x32 (
  input  logic        clk,
  input  logic        a_read,
  input  logic        a_write,
  input  logic [9:0]  a_address,
  input  logic [31:0] a_data,
  input  logic [31:0] a_mask,
  output logic [31:0] a_q,
  input  logic        b_read,
  input  logic        b_write,
  input  logic [9:0]  b_address,
  input  logic [31:0] b_data,
  input  logic [31:0] b_mask,
  output logic [31:0] b_q
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_read | a_write),
    .A_WEN       (a_write),
    .A_REN       (a_read),
    .A_ADDR      (a_address),
    .A_DIN       (a_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (a_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_read | b_write),
    .B_WEN       (b_write),
    .B_REN       (b_read),
    .B_ADDR      (b_address),
    .B_DIN       (b_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (b_mask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (10'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // The macro's clock-to-output leaves little of the cycle, so its outputs
  // are registered here with nothing in front.
  always_ff @(posedge clk) begin
    a_q <= a_dout;
    b_q <= b_dout;
  end

endmodule
