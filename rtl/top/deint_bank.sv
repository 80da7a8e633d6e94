// ============================================================================
// deint_bank.sv : deinterleaver bank, 1024 x 64 SRAM with pin registers
// ============================================================================
module deint_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        access,
  input  logic        write,
  input  logic [9:0]  row,
  input  logic [9:0]  mask,
  input  logic [59:0] write_data,
  output logic [59:0] read_data
);

  logic        input_clk;
  logic        output_clk;
  logic        access_q;
  logic        read_pending_q;
  logic        write_q;
  logic        read_q;
  logic [9:0]  row_q;
  logic [9:0]  mask_q;
  logic [59:0] data_q;
  logic [63:0] bit_mask;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] macro_dout;
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  clock_gate u_input_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q       <= 1'b0;
      read_pending_q <= 1'b0;
    end else begin
      access_q       <= access;
      read_pending_q <= access_q && read_q;
    end
  end

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q  <= '0;
      row_q   <= '0;
      mask_q  <= '0;
      data_q  <= '0;
    end else begin
      write_q <= write;
      read_q  <= !write;
      row_q   <= row;
      mask_q  <= mask;
      data_q  <= write_data;
    end
  end

  // One mask bit covers the six bits of an LLR, bits 63:60 are never written
  for (genvar slot = 0; slot < 10; slot++) begin : g_mask
    assign bit_mask[6*slot +: 6] = {6{mask_q[slot]}};
  end
  assign bit_mask[63:60] = 4'd0;

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (access_q),
    .A_WEN       (write_q),
    .A_REN       (read_q),
    .A_ADDR      (row_q),
    .A_DIN       ({4'd0, data_q}),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // ---------------------------------------------------------------------------
  // Data-out register
  // ---------------------------------------------------------------------------
  // The macro output is slow at the slow corner, so it goes straight into
  // this register with no logic in between.
  clock_gate u_output_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (read_pending_q),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_dout[59:0];
    end
  end

endmodule
