// ============================================================================
// viterbi.sv : convolutional decoder, 16 states, register exchange
// ============================================================================
module viterbi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        desc_valid,
  input  logic [2:0]  desc_carrier,
  input  logic [1:0]  desc_punct,
  output logic        desc_credit,
  output logic        fetch_req,
  input  logic        fetch_valid,
  // bits 63:60 of a bank word carry no LLR
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] fetch_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        dec_valid,
  output logic [31:0] dec_data,
  output logic        dec_last,
  output logic [2:0]  dec_carrier,
  input  logic        dec_credit,
  output logic        stat_busy
);

  logic         gated_clk;
  logic         step_clk;
  logic         survivor_due;
  logic         busy;
  logic         start;
  logic [2:0]   dec_credits;
  logic         send;
  logic [1:0]   punct;

  logic         branch_valid;
  logic [5:0]   llr0;
  logic [5:0]   llr1;
  logic [6:0]   llr_sum;
  logic [6:0]   llr_difference;
  logic [7:0]   llr_sum_negated;
  logic [6:0]   llr_difference_negated;
  logic         word_room;
  logic         step_go;
  logic         step_emit;
  logic         step_word;
  logic         step_final;
  logic [191:0] path_metrics;
  logic [15:0]  oldest_bits;
  logic [27:0]  survivor_zero;

  assign start     = desc_valid && !busy;
  assign stat_busy = busy;

  // ---------------------------------------------------------------------------
  // Block control on the free clock
  // ---------------------------------------------------------------------------
  // dec_credit can arrive while the decoder is idle, so the credit count
  // stays on the free clock with the busy flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      desc_credit <= 1'b0;
      dec_credits <= 3'd4;
    end else begin
      busy        <= start || (busy && !(dec_valid && dec_last));
      desc_credit <= dec_valid && dec_last;
      dec_credits <= dec_credits + {2'd0, dec_credit} - {2'd0, send};
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  // The descriptor opens the gate for its own edge, and the gate stays open
  // through the edge that clears dec_valid after the last word.
  clock_gate u_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (busy || desc_valid),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Descriptor
  // ---------------------------------------------------------------------------
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_carrier <= '0;
      punct       <= '0;
    end else if (start) begin
      dec_carrier <= desc_carrier;
      punct       <= desc_punct;
    end
  end

  // ---------------------------------------------------------------------------
  // Datapath
  // ---------------------------------------------------------------------------
  viterbi_input u_input (
    .clk                    (gated_clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .start                  (start),
    .active                 (busy),
    .punct                  (punct),
    .fetch_req              (fetch_req),
    .fetch_valid            (fetch_valid),
    .fetch_data             (fetch_data[59:0]),
    .step_go                (step_go),
    .branch_valid           (branch_valid),
    .llr0                   (llr0),
    .llr1                   (llr1),
    .llr_sum                (llr_sum),
    .llr_difference         (llr_difference),
    .llr_sum_negated        (llr_sum_negated),
    .llr_difference_negated (llr_difference_negated)
  );

  viterbi_trellis u_trellis (
    .clk                    (gated_clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .branch_valid           (branch_valid),
    .llr0                   (llr0),
    .llr1                   (llr1),
    .llr_sum                (llr_sum),
    .llr_difference         (llr_difference),
    .llr_sum_negated        (llr_sum_negated),
    .llr_difference_negated (llr_difference_negated),
    .word_room              (word_room),
    .step_go                (step_go),
    .step_emit              (step_emit),
    .step_word              (step_word),
    .step_final             (step_final),
    .step_clk               (step_clk),
    .survivor_due           (survivor_due),
    .path_metrics           (path_metrics),
    .oldest_bits            (oldest_bits),
    .survivor_zero          (survivor_zero)
  );

  viterbi_output u_output (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .step_clk         (step_clk),
    .start            (start),
    .step_go          (step_go),
    .step_emit        (step_emit),
    .step_word        (step_word),
    .step_final       (step_final),
    .survivor_due     (survivor_due),
    .path_metrics     (path_metrics),
    .oldest_bits      (oldest_bits),
    .survivor_zero    (survivor_zero),
    .credit_available (dec_credits != 3'd0),
    .word_room        (word_room),
    .send             (send),
    .dec_valid        (dec_valid),
    .dec_data         (dec_data),
    .dec_last         (dec_last)
  );

endmodule
