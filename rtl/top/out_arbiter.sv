// ============================================================================
// out_arbiter.sv : decoded words to the framer in dispatch order
// ============================================================================
module out_arbiter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [3:0]         engine_dec_valid,
  input  logic [3:0][31:0]   engine_dec_data,
  input  logic [3:0]         engine_dec_last,
  output logic [3:0]         engine_dec_credit,
  input  logic               viterbi_dec_valid,
  input  logic [31:0]        viterbi_dec_data,
  input  logic               viterbi_dec_last,
  output logic               viterbi_dec_credit,
  input  logic [4:0]         order_push,
  input  logic [2:0]         order_carrier,
  input  logic [3:0]         order_sequence,
  output logic               fr_valid,
  input  logic               fr_ready,
  output logic [31:0]        fr_data,
  output logic [2:0]         fr_carrier,
  output logic [2:0]         fr_status
);

  localparam int SOURCES  = 5;
  localparam int VITERBI  = 4;
  localparam int CARRIERS = 8;

  logic [SOURCES-1:0]        source_valid;
  logic [SOURCES-1:0][31:0]  source_data;
  logic [SOURCES-1:0]        source_last;
  logic [SOURCES-1:0]        nonempty;
  logic [SOURCES-1:0][31:0]  head_data;
  logic [SOURCES-1:0]        head_last;
  logic [SOURCES-1:0]        pop;
  logic [SOURCES-1:0]        pop_last;

  // ===========================================================================
  // Engine boundary registers
  // ===========================================================================
  logic [3:0]       engine_valid_q;
  logic [3:0][31:0] engine_data_q;
  logic [3:0]       engine_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_valid_q <= '0;
    end else begin
      engine_valid_q <= engine_dec_valid;
    end
  end

  for (genvar engine = 0; engine < 4; engine++) begin : g_engine
    logic        input_clk;
    logic [31:0] data_q;
    logic        last_q;

    clock_gate u_input_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (engine_dec_valid[engine]),
      .scan_en   (scan_en),
      .gated_clk (input_clk)
    );

    always_ff @(posedge input_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
        last_q <= '0;
      end else begin
        data_q <= engine_dec_data[engine];
        last_q <= engine_dec_last[engine];
      end
    end

    assign engine_data_q[engine] = data_q;
    assign engine_last_q[engine] = last_q;
  end

  assign source_valid = {viterbi_dec_valid, engine_valid_q};
  assign source_data  = {viterbi_dec_data, engine_data_q};
  assign source_last  = {viterbi_dec_last, engine_last_q};

  // ===========================================================================
  // Word buffers and credits
  // ===========================================================================
  for (genvar source = 0; source < SOURCES; source++) begin : g_buffer
    out_buffer u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (source_valid[source]),
      .push_data (source_data[source]),
      .push_last (source_last[source]),
      .pop       (pop[source]),
      .nonempty  (nonempty[source]),
      .head_data (head_data[source]),
      .head_last (head_last[source])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_dec_credit  <= '0;
      viterbi_dec_credit <= 1'b0;
    end else begin
      engine_dec_credit  <= pop[3:0];
      viterbi_dec_credit <= pop[VITERBI];
    end
  end

  // ===========================================================================
  // Dispatch order
  // ===========================================================================
  // Each decoder keeps the carrier and the carrier's block sequence number of
  // at most two blocks: one leaving through its buffer and one in decoding.
  // A block may leave once its number is the next one of its carrier.
  logic [SOURCES-1:0][1:0]  order_count_q;
  logic [SOURCES-1:0][2:0]  head_carrier_q;
  logic [SOURCES-1:0][3:0]  head_sequence_q;
  logic [SOURCES-1:0][2:0]  next_carrier_q;
  logic [SOURCES-1:0][3:0]  next_sequence_q;
  logic [CARRIERS-1:0][3:0] expected_q;
  logic [SOURCES-1:0]       match_q;
  logic [SOURCES-1:0]       first_q;

  for (genvar source = 0; source < SOURCES; source++) begin : g_order
    logic push_here;
    logic to_head;

    assign push_here = order_push[source];
    assign to_head   = (order_count_q[source] == 2'd0) ||
                       ((order_count_q[source] == 2'd1) && pop_last[source]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        order_count_q[source]   <= '0;
        head_carrier_q[source]  <= '0;
        head_sequence_q[source] <= '0;
        next_carrier_q[source]  <= '0;
        next_sequence_q[source] <= '0;
        match_q[source]         <= 1'b0;
        first_q[source]         <= 1'b1;
      end else begin
        order_count_q[source] <= order_count_q[source] + {1'b0, push_here} -
                                 {1'b0, pop_last[source]};
        if (push_here && to_head) begin
          head_carrier_q[source]  <= order_carrier;
          head_sequence_q[source] <= order_sequence;
        end else if (pop_last[source]) begin
          head_carrier_q[source]  <= next_carrier_q[source];
          head_sequence_q[source] <= next_sequence_q[source];
        end
        if (push_here && !to_head) begin
          next_carrier_q[source]  <= order_carrier;
          next_sequence_q[source] <= order_sequence;
        end
        match_q[source] <= (order_count_q[source] != 2'd0) && !pop_last[source] &&
                           (head_sequence_q[source] == expected_q[head_carrier_q[source]]);
        if (pop[source]) begin
          first_q[source] <= head_last[source];
        end
      end
    end
  end

  // ===========================================================================
  // Word selection
  // ===========================================================================
  // Round robin over the decoders whose head block may leave. Each such
  // decoder serves a different carrier, so words of different carriers are
  // interleaved while every block leaves whole.
  logic                skid_valid_q;
  logic [SOURCES-1:0]  request;
  logic [SOURCES-1:0]  grant;
  logic                word_valid;
  logic [31:0]         word_data;
  logic [2:0]          word_carrier;
  logic [2:0]          word_status;

  assign request  = skid_valid_q ? '0 : (nonempty & match_q);
  assign pop      = grant;
  assign pop_last = grant & head_last;

  round_robin #(
    .WIDTH (SOURCES)
  ) u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .advance (request != '0),
    .grant   (grant)
  );

  always_comb begin
    word_valid   = 1'b0;
    word_data    = '0;
    word_carrier = '0;
    word_status  = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (grant[source]) begin
        word_valid   = 1'b1;
        word_data    = head_data[source];
        word_carrier = head_carrier_q[source];
        word_status  = {source == VITERBI, head_last[source], first_q[source]};
      end
    end
  end

  // The expected number moves on a cycle after the last word leaves. Until
  // then no other decoder can hold the block that the old number names.
  logic       retire_q;
  logic [2:0] retire_carrier_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_q         <= 1'b0;
      retire_carrier_q <= '0;
      expected_q       <= '0;
    end else begin
      retire_q         <= pop_last != '0;
      retire_carrier_q <= word_carrier;
      if (retire_q) begin
        expected_q[retire_carrier_q] <= expected_q[retire_carrier_q] + 4'd1;
      end
    end
  end

  // ===========================================================================
  // Output register and skid buffer
  // ===========================================================================
  // fr_ready only steers the output registers. The selection above sees the
  // registered skid state, so a word is never selected into a full stage.
  logic        output_clk;
  logic        skid_clk;
  logic        load_output;
  logic [31:0] skid_data_q;
  logic [2:0]  skid_carrier_q;
  logic [2:0]  skid_status_q;

  assign load_output = !fr_valid || fr_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fr_valid     <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (load_output) begin
      fr_valid     <= skid_valid_q || word_valid;
      skid_valid_q <= 1'b0;
    end else if (word_valid) begin
      skid_valid_q <= 1'b1;
    end
  end

  clock_gate u_output_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (load_output && (skid_valid_q || word_valid)),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  clock_gate u_skid_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (!load_output && word_valid),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      fr_data    <= '0;
      fr_carrier <= '0;
      fr_status  <= '0;
    end else if (skid_valid_q) begin
      fr_data    <= skid_data_q;
      fr_carrier <= skid_carrier_q;
      fr_status  <= skid_status_q;
    end else begin
      fr_data    <= word_data;
      fr_carrier <= word_carrier;
      fr_status  <= word_status;
    end
  end

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data_q    <= '0;
      skid_carrier_q <= '0;
      skid_status_q  <= '0;
    end else begin
      skid_data_q    <= word_data;
      skid_carrier_q <= word_carrier;
      skid_status_q  <= word_status;
    end
  end

endmodule
