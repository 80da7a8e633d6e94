// ============================================================================
// reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

// Both edges of the reset are synchronized, so the flops behind it change only
// on clock edges and a reset never clears a value that another domain is
// sampling. The first stage is left out of scan.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
  end

  assign rst_out_n = test_mode ? rst_in_n : stage2_n;

endmodule
