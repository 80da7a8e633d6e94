// ============================================================================
// ext_scale.sv : extrinsic scaling and clamp for storage
// ============================================================================
module ext_scale (
  input  logic [11:0] extrinsic,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scale_select,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scaled
);

  // The frozen design scales by 12/16 for every select value
  localparam logic signed [4:0] MULTIPLIER = 5'sd12;

  logic signed [16:0] product;
  logic signed [12:0] quotient;

  assign product  = $signed(extrinsic) * MULTIPLIER;
  assign quotient = 13'(product >>> 4);

  // clamp to -127 .. 127
  assign scaled = (quotient > 13'sd127) ? 8'sd127
                : (quotient < -13'sd127) ? -8'sd127
                : quotient[7:0];

endmodule
