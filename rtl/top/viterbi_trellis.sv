// ============================================================================
// viterbi_trellis.sv : path metrics, survivors and step count
// ============================================================================
module viterbi_trellis (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         branch_valid,
  input  logic [5:0]   llr0,
  input  logic [5:0]   llr1,
  input  logic [6:0]   llr_sum,
  input  logic [6:0]   llr_difference,
  input  logic [7:0]   llr_sum_negated,
  input  logic [6:0]   llr_difference_negated,
  input  logic         word_room,
  output logic         step_go,
  output logic         step_emit,
  output logic         step_word,
  output logic         step_final,
  output logic [191:0] path_metrics,
  output logic [15:0]  oldest_bits,
  output logic [27:0]  survivor_zero
);

  localparam int STEPS = 1028;

  logic [10:0] step;
  logic [11:0] metric     [16];
  logic [11:0] metric_new [16];
  logic [15:0] decision;
  logic [27:0] survivor   [16];

  // ---------------------------------------------------------------------------
  // Step count and stall
  // ---------------------------------------------------------------------------
  // Bit k - 31 leaves on step k, so steps 62 + 32w complete word w and the
  // last step completes word 31. Such a step waits until the word before it
  // has left on dec_, which bounds the words in flight to one.
  assign step_emit  = (step >= 11'd31) && (step != 11'(STEPS - 1));
  assign step_final = (step == 11'(STEPS - 1));
  assign step_word  = ((step[4:0] == 5'd30) && (step[10:5] != 6'd0)) || step_final;
  assign step_go    = branch_valid && (word_room || !step_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (start) begin
      step <= '0;
    end else if (step_go) begin
      step <= step + 11'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Add-compare-select
  // ---------------------------------------------------------------------------
  for (genvar state = 0; state < 16; state++) begin : g_state
    localparam int       PREDECESSOR = 2 * (state % 8);
    localparam bit [3:0] INDEX       = 4'(state);
    localparam bit       CODE0       = INDEX[3] ^ INDEX[0];
    localparam bit       CODE1       = INDEX[3] ^ INDEX[2] ^ INDEX[1];

    logic [7:0] branch0;
    logic [7:0] branch1;
    logic [7:0] branch_difference;

    // branch metrics of both predecessors
    if (!CODE0 && !CODE1) begin : g_class0
      assign branch0           = {llr_sum[6], llr_sum};
      assign branch1           = '0;
      assign branch_difference = {llr_sum[6], llr_sum};
    end else if (!CODE0) begin : g_class1
      assign branch0           = {{2{llr0[5]}}, llr0};
      assign branch1           = {{2{llr1[5]}}, llr1};
      assign branch_difference = {llr_difference[6], llr_difference};
    end else if (!CODE1) begin : g_class2
      assign branch0           = {{2{llr1[5]}}, llr1};
      assign branch1           = {{2{llr0[5]}}, llr0};
      assign branch_difference = {llr_difference_negated[6], llr_difference_negated};
    end else begin : g_class3
      assign branch0           = '0;
      assign branch1           = {llr_sum[6], llr_sum};
      assign branch_difference = llr_sum_negated;
    end

    viterbi_acs u_acs (
      .metric0           (metric[PREDECESSOR]),
      .metric1           (metric[PREDECESSOR + 1]),
      .branch0           (branch0),
      .branch1           (branch1),
      .branch_difference (branch_difference),
      .metric_new        (metric_new[state]),
      .decision          (decision[state])
    );

    // path metric, starting at 0 for state 0 and -128 elsewhere
    always_ff @(posedge clk) begin
      if (start) begin
        metric[state] <= (state == 0) ? 12'd0 : 12'hF80;
      end else if (step_go) begin
        metric[state] <= metric_new[state];
      end
    end

    // The four newest bits of a path are the bits of its end state, so only
    // the 28 older ones are stored. Bit 0 is the oldest.
    always_ff @(posedge clk) begin
      if (step_go) begin
        survivor[state] <= decision[state] ? {1'b1, survivor[PREDECESSOR + 1][27:1]}
                                           : {1'b0, survivor[PREDECESSOR][27:1]};
      end
    end

    assign path_metrics[12 * state +: 12] = metric[state];
    assign oldest_bits[state]             = survivor[state][0];
  end

  assign survivor_zero = survivor[0];

endmodule
