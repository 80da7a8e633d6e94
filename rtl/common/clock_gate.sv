// ============================================================================
// clock_gate.sv : latch-based clock gate with scan enable
// ============================================================================
module clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The gate is held open during reset, so every flop behind it sees clock
  // edges while its reset is asserted and takes its reset value in simulation
  // as well as in silicon.
  logic gate;

  assign gate = enable | ~rst_n;

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (gate),
    .SCE  (scan_en),
    .GCLK (gated_clk)
  );

endmodule
