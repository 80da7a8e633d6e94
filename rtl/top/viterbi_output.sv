// ============================================================================
// viterbi_output.sv : best-state search, bit packing and output words
// ============================================================================
module viterbi_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         step_clk,
  input  logic         start,
  input  logic         step_go,
  input  logic         step_emit,
  input  logic         step_word,
  input  logic         step_final,
  input  logic         survivor_due,
  input  logic [191:0] path_metrics,
  input  logic [15:0]  oldest_bits,
  input  logic [27:0]  survivor_zero,
  input  logic         credit_available,
  output logic         word_room,
  output logic         send,
  output logic         dec_valid,
  output logic [31:0]  dec_data,
  output logic         dec_last
);

  // Metrics are modulo 2^12 and lie within 2^11 of each other, so the sign of
  // the modulo difference orders them. The left operand holds the lower index
  // and wins a tie.
  function automatic logic right_larger(input logic [11:0] left, input logic [11:0] right);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [11:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    difference = left - right;
    return difference[11];
  endfunction

  // ---------------------------------------------------------------------------
  // Best state, first half
  // ---------------------------------------------------------------------------
  // The search runs on the metrics before the step, which the trellis still
  // holds while the step is taken, and ends one cycle later.
  logic [11:0] pair_metric [8];
  logic        pair_index  [8];
  logic [3:0][11:0] quad_metric;
  logic [3:0][1:0]  quad_index;
  logic [3:0][11:0] held_metric;
  logic [3:0][1:0]  held_index;
  logic        search_valid;

  for (genvar pair = 0; pair < 8; pair++) begin : g_pair
    logic [11:0] left;
    logic [11:0] right;

    assign left              = path_metrics[24 * pair +: 12];
    assign right             = path_metrics[24 * pair + 12 +: 12];
    assign pair_index[pair]  = right_larger(left, right);
    assign pair_metric[pair] = pair_index[pair] ? right : left;
  end

  for (genvar quad = 0; quad < 4; quad++) begin : g_quad
    logic take_right;

    assign take_right        = right_larger(pair_metric[2 * quad], pair_metric[2 * quad + 1]);
    assign quad_metric[quad] = take_right ? pair_metric[2 * quad + 1] : pair_metric[2 * quad];
    assign quad_index[quad]  = take_right ? {1'b1, pair_index[2 * quad + 1]} : {1'b0, pair_index[2 * quad]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_valid <= 1'b0;
    end else if (start) begin
      search_valid <= 1'b0;
    end else begin
      search_valid <= step_go && step_emit;
    end
  end

  always_ff @(posedge step_clk) begin
    held_metric <= quad_metric;
    held_index  <= quad_index;
  end

  // ---------------------------------------------------------------------------
  // Best state, second half
  // ---------------------------------------------------------------------------
  // The survivors take a step's update in the cycle after the step, so the
  // oldest bit of the best state is read a cycle later, while it is packed.
  logic        low_right;
  logic        high_right;
  logic        take_high;
  logic [11:0] low_metric;
  logic [11:0] high_metric;
  logic [2:0]  low_index;
  logic [2:0]  high_index;
  logic [3:0]  best_state;
  logic        bit_valid;

  assign low_right   = right_larger(held_metric[0], held_metric[1]);
  assign high_right  = right_larger(held_metric[2], held_metric[3]);
  assign low_metric  = low_right ? held_metric[1] : held_metric[0];
  assign high_metric = high_right ? held_metric[3] : held_metric[2];
  assign low_index   = low_right ? {1'b1, held_index[1]} : {1'b0, held_index[0]};
  assign high_index  = high_right ? {1'b1, held_index[3]} : {1'b0, held_index[2]};
  assign take_high   = right_larger(low_metric, high_metric);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_valid <= 1'b0;
    end else if (start) begin
      bit_valid <= 1'b0;
    end else begin
      bit_valid <= search_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (search_valid) begin
      best_state <= take_high ? {1'b1, high_index} : {1'b0, low_index};
    end
  end

  // ---------------------------------------------------------------------------
  // Packing
  // ---------------------------------------------------------------------------
  // Bits enter at the top, so the first bit of a word ends in bit 0, and the
  // 32nd bit goes straight to the word register. After the last step the
  // packer holds bits 992 to 995 in its top four bits, and the stored part of
  // the survivor of state 0 holds bits 996 to 1023 once the last survivor
  // update is done.
  logic [30:0] packer;
  logic [4:0]  packed_bits;
  logic [31:0] packer_next;
  logic        final_pending;
  logic        word_owed;
  logic        pending;
  logic        pending_last;
  logic        word_done;
  logic        final_done;

  assign packer_next = {oldest_bits[best_state], packer};
  assign word_done   = bit_valid && (packed_bits == 5'd31);
  assign final_done  = final_pending && !bit_valid && !survivor_due;

  always_ff @(posedge clk) begin
    if (bit_valid) begin
      packer <= packer_next[31:1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packed_bits   <= '0;
      final_pending <= 1'b0;
    end else if (start) begin
      packed_bits   <= '0;
      final_pending <= 1'b0;
    end else begin
      packed_bits   <= packed_bits + {4'd0, bit_valid};
      final_pending <= (final_pending && !final_done) || (step_go && step_final);
    end
  end

  // ---------------------------------------------------------------------------
  // Output word
  // ---------------------------------------------------------------------------
  // A word is owed from the step that completes it until it is sent, and the
  // trellis takes no step that completes another word meanwhile, so the word
  // register is always free when a word arrives.
  assign word_room = !word_owed;
  assign send      = pending && credit_available;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_owed    <= 1'b0;
      pending      <= 1'b0;
      pending_last <= 1'b0;
      dec_valid    <= 1'b0;
      dec_last     <= 1'b0;
    end else if (start) begin
      word_owed    <= 1'b0;
      pending      <= 1'b0;
      pending_last <= 1'b0;
      dec_valid    <= 1'b0;
      dec_last     <= 1'b0;
    end else begin
      word_owed    <= (word_owed && !send) || (step_go && step_word);
      pending      <= (pending && !send) || word_done || final_done;
      pending_last <= pending_last || final_done;
      dec_valid    <= send;
      dec_last     <= send && pending_last;
    end
  end

  // No word is completed in the cycle of a descriptor, so the word register
  // does not look at start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_data <= '0;
    end else if (word_done) begin
      dec_data <= packer_next;
    end else if (final_done) begin
      dec_data <= {survivor_zero, packer[30:27]};
    end
  end

endmodule
