// ============================================================================
// viterbi_acs.sv : add-compare-select of one trellis state
// ============================================================================
module viterbi_acs (
  input  logic [11:0] metric0,
  input  logic [11:0] metric1,
  input  logic [7:0]  branch0,
  input  logic [7:0]  branch1,
  input  logic [7:0]  branch_difference,
  output logic [11:0] metric_new,
  output logic        decision
);

  logic [11:0] candidate0;
  logic [11:0] candidate1;
  logic [11:0] addend;
  logic [11:0] metric1_inverted;
  logic [11:0] partial_sum;
  logic [10:0] majority;
  logic [11:0] partial_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */

  // candidates
  assign candidate0 = metric0 + {{4{branch0[7]}}, branch0};
  assign candidate1 = metric1 + {{4{branch1[7]}}, branch1};

  // The compare forms metric0 - metric1 + (branch0 - branch1) in carry-save
  // form, so its sign does not wait for the candidate adders. The +1 of the
  // two's complement of metric1 enters as the free low bit of the carry word.
  assign addend           = {{4{branch_difference[7]}}, branch_difference};
  assign metric1_inverted = ~metric1;
  assign partial_sum      = metric0 ^ metric1_inverted ^ addend;
  assign majority         = (metric0[10:0] & metric1_inverted[10:0]) | (metric0[10:0] & addend[10:0])
                          | (metric1_inverted[10:0] & addend[10:0]);
  assign partial_carry    = {majority, 1'b1};
  assign difference       = partial_sum + partial_carry;

  // select, lower predecessor on a tie
  assign decision   = difference[11];
  assign metric_new = decision ? candidate1 : candidate0;

endmodule
