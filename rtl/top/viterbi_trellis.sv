// ============================================================================
// viterbi_trellis.sv : path metrics, survivors and step count
// ============================================================================
module viterbi_trellis (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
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
  output logic         step_clk,
  output logic         survivor_due,
  output logic [191:0] path_metrics,
  output logic [15:0]  oldest_bits,
  output logic [27:0]  survivor_zero
);

  localparam int STEPS = 1028;

  logic [10:0] step;
  logic [11:0] metric     [16];
  logic [11:0] metric_new [16];
  logic [15:0] decision;
  logic [15:0] decision_q;
  logic [27:0] survivor   [16];

  // ---------------------------------------------------------------------------
  // Step count and stall
  // ---------------------------------------------------------------------------
  // Bit k - 31 leaves on step k, so steps 62 + 32w complete word w and the
  // last step completes word 31. Such a step waits until the word before it
  // has left on dec_, which bounds the words in flight to one. The flags are
  // registered with the count and describe the step that it holds, and the
  // last step returns the count to 0 for the next block.
  logic step_emit_q;
  logic step_word_q;
  logic step_final_q;

  assign step_emit  = step_emit_q;
  assign step_word  = step_word_q;
  assign step_final = step_final_q;
  assign step_go    = branch_valid && (word_room || !step_word_q);

  // Everything that moves with a step runs on its own gated clock, so the
  // step needs no enables.
  clock_gate u_step_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (step_go),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step         <= '0;
      step_emit_q  <= 1'b0;
      step_word_q  <= 1'b0;
      step_final_q <= 1'b0;
    end else if (step_final_q) begin
      step         <= '0;
      step_emit_q  <= 1'b0;
      step_word_q  <= 1'b0;
      step_final_q <= 1'b0;
    end else begin
      step         <= step + 11'd1;
      step_emit_q  <= (step >= 11'd30) && (step != 11'(STEPS - 2));
      step_word_q  <= ((step[4:0] == 5'd29) && (step[10:5] != 6'd0)) || (step == 11'(STEPS - 2));
      step_final_q <= step == 11'(STEPS - 2);
    end
  end

  // ---------------------------------------------------------------------------
  // Survivor update
  // ---------------------------------------------------------------------------
  // The decisions are registered with the metrics and move the survivors one
  // cycle after their step, so a decision drives only its metric select.
  logic survivor_due_q;
  logic survivor_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      survivor_due_q <= 1'b0;
    end else begin
      survivor_due_q <= step_go;
    end
  end

  assign survivor_due = survivor_due_q;

  clock_gate u_survivor_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (survivor_due_q),
    .scan_en   (scan_en),
    .gated_clk (survivor_clk)
  );

  always_ff @(posedge step_clk) begin
    decision_q <= decision;
  end

  // ---------------------------------------------------------------------------
  // Add-compare-select
  // ---------------------------------------------------------------------------
  for (genvar state = 0; state < 16; state++) begin : g_state
    localparam int          PREDECESSOR = 2 * (state % 8);
    localparam bit [3:0]    INDEX       = 4'(state);
    localparam bit          CODE0       = INDEX[3] ^ INDEX[0];
    localparam bit          CODE1       = INDEX[3] ^ INDEX[2] ^ INDEX[1];
    localparam logic [11:0] INITIAL     = (state == 0) ? 12'd0 : 12'hF80;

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

    // Path metric, 0 for state 0 and -128 elsewhere at the start of a block.
    // The start values are loaded by reset and by the last step of a block,
    // so a descriptor needs no clear.
    always_ff @(posedge step_clk or negedge rst_n) begin
      if (!rst_n) begin
        metric[state] <= INITIAL;
      end else if (step_final_q) begin
        metric[state] <= INITIAL;
      end else begin
        metric[state] <= metric_new[state];
      end
    end

    // The four newest bits of a path are the bits of its end state, so only
    // the 28 older ones are stored. Bit 0 is the oldest.
    always_ff @(posedge survivor_clk) begin
      survivor[state] <= decision_q[state] ? {1'b1, survivor[PREDECESSOR + 1][27:1]}
                                           : {1'b0, survivor[PREDECESSOR][27:1]};
    end

    assign path_metrics[12 * state +: 12] = metric[state];
    assign oldest_bits[state]             = survivor[state][0];
  end

  assign survivor_zero = survivor[0];

endmodule
