// ============================================================================
// ingest.sv : demodulator beat capture and bank writes
// ============================================================================
module ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dm_valid,
  output logic        dm_ready,
  input  logic [23:0] dm_llr,
  input  logic [2:0]  dm_carrier,
  input  logic        dm_sof,
  input  logic        dm_sos,
  output logic [2:0]  view_carrier,
  input  logic        view_enable,
  input  logic [1:0]  view_code,
  input  logic [1:0]  view_punct,
  input  logic [1:0]  view_span_m1,
  input  logic [12:0] view_base,
  input  logic        view_held,
  input  logic        view_synced,
  input  logic        view_half,
  input  logic [1:0]  view_frame,
  input  logic [8:0]  view_word,
  input  logic [3:0]  view_position,
  input  logic [12:0] view_slot_start,
  input  logic [12:0] view_group_start,
  input  logic        pointer_hold,
  output logic        pointer_write,
  output logic        pointer_synced,
  output logic        pointer_half,
  output logic [1:0]  pointer_frame,
  output logic [8:0]  pointer_word,
  output logic [3:0]  pointer_position,
  output logic [12:0] pointer_slot_start,
  output logic [12:0] pointer_group_start,
  output logic        group_done,
  output logic        discard_event,
  output logic        error_event,
  output logic [2:0]  event_carrier,
  output logic        dispatch_hold,
  output logic        write_first,
  output logic        write_second,
  output logic [12:0] write_address,
  output logic [9:0]  write_second_row,
  output logic [9:0]  write_first_mask,
  output logic [9:0]  write_second_mask,
  output logic [59:0] write_data,
  input  logic        write_first_grant,
  input  logic        write_second_grant
);

  // ===========================================================================
  // Input buffer
  // ===========================================================================
  // Two entries, so that dm_ready can come from a register. dm_ready also
  // stays low while a start-of-group beat is buffered, so no beat is taken
  // behind one that may have to wait for its half.
  logic        head_clk;
  logic        tail_clk;
  logic        push;
  logic        take_beat;
  logic        head_valid_q;
  logic        tail_valid_q;
  logic        head_valid_d;
  logic        tail_valid_d;
  logic        head_load;
  logic        head_from_tail;
  logic        tail_load;
  logic        head_sos_d;
  logic        tail_sos_d;
  logic        input_sos;
  logic [23:0] head_llr_q;
  logic [2:0]  head_carrier_q;
  logic        head_sof_q;
  logic        head_sos_q;
  logic [23:0] tail_llr_q;
  logic [2:0]  tail_carrier_q;
  logic        tail_sof_q;
  logic        tail_sos_q;

  assign push      = dm_valid && dm_ready;
  assign input_sos = dm_sos && dm_sof;

  always_comb begin
    head_load      = 1'b0;
    head_from_tail = 1'b0;
    tail_load      = 1'b0;
    head_valid_d   = head_valid_q;
    tail_valid_d   = tail_valid_q;
    if (take_beat) begin
      if (tail_valid_q) begin
        head_load      = 1'b1;
        head_from_tail = 1'b1;
        tail_load      = push;
        tail_valid_d   = push;
      end else begin
        head_load    = push;
        head_valid_d = push;
      end
    end else if (push) begin
      if (head_valid_q) begin
        tail_load    = 1'b1;
        tail_valid_d = 1'b1;
      end else begin
        head_load    = 1'b1;
        head_valid_d = 1'b1;
      end
    end
  end

  assign head_sos_d = !head_load ? head_sos_q : head_from_tail ? tail_sos_q : input_sos;
  assign tail_sos_d = tail_load ? input_sos : tail_sos_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
      head_sos_q   <= 1'b0;
      tail_sos_q   <= 1'b0;
      dm_ready     <= 1'b0;
    end else begin
      head_valid_q <= head_valid_d;
      tail_valid_q <= tail_valid_d;
      head_sos_q   <= head_sos_d;
      tail_sos_q   <= tail_sos_d;
      dm_ready     <= !(head_valid_d && tail_valid_d) && !(head_valid_d && head_sos_d) &&
                      !(tail_valid_d && tail_sos_d);
    end
  end

  clock_gate u_head_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  clock_gate u_tail_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (tail_load),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_llr_q     <= '0;
      head_carrier_q <= '0;
      head_sof_q     <= '0;
    end else begin
      head_llr_q     <= head_from_tail ? tail_llr_q : dm_llr;
      head_carrier_q <= head_from_tail ? tail_carrier_q : dm_carrier;
      head_sof_q     <= head_from_tail ? tail_sof_q : dm_sof;
    end
  end

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_llr_q     <= '0;
      tail_carrier_q <= '0;
      tail_sof_q     <= '0;
    end else begin
      tail_llr_q     <= dm_llr;
      tail_carrier_q <= dm_carrier;
      tail_sof_q     <= dm_sof;
    end
  end

  // ===========================================================================
  // Beat rules
  // ===========================================================================
  logic [8:0]  frame_words;
  logic [8:0]  last_word;
  logic [3:0]  last_position;
  logic        slot_tail_valid_q;
  logic        group_wait;
  logic        frame_started;
  logic        group_started;
  logic        rule_disabled;
  logic        rule_unsynced;
  logic        rule_sync;
  logic        rule_lost;
  logic        rule_group_restart;
  logic        rule_frame_restart;
  logic        rule_no_start;
  logic        discard;
  logic        error;
  logic        write_beat;
  logic        to_group_start;
  logic        to_frame_start;

  assign view_carrier = head_carrier_q;

  frame_format u_frame_format (
    .code          (view_code),
    .punct         (view_punct),
    .frame_words   (frame_words),
    .last_word     (last_word),
    .last_position (last_position)
  );

  // A start-of-group beat waits while its half still holds unfetched blocks
  assign group_wait = head_sos_q && view_enable && view_held;
  assign take_beat    = head_valid_q && !slot_tail_valid_q && !group_wait && !pointer_hold;

  assign frame_started = (view_word != 9'd0) || (view_position != 4'd0);
  assign group_started = (view_frame != 2'd0) || frame_started;

  assign rule_disabled      = !view_enable;
  assign rule_unsynced      = view_enable && !view_synced && !head_sos_q;
  assign rule_sync          = view_enable && !view_synced && head_sos_q;
  assign rule_lost          = view_enable && view_synced && head_sof_q && !head_sos_q &&
                              (view_frame == 2'd0);
  assign rule_group_restart = view_enable && view_synced && head_sos_q && group_started;
  assign rule_frame_restart = view_enable && view_synced && head_sof_q && !head_sos_q &&
                              (view_frame != 2'd0) && frame_started;
  assign rule_no_start      = view_enable && view_synced && !head_sof_q && !frame_started;

  assign discard    = rule_disabled || rule_unsynced || rule_lost || rule_no_start;
  assign error      = rule_lost || rule_group_restart || rule_frame_restart;
  assign write_beat = !discard;

  assign to_group_start = rule_sync || rule_group_restart;
  assign to_frame_start = rule_frame_restart;

  // ===========================================================================
  // Write position and pointer update
  // ===========================================================================
  logic        restart;
  logic [1:0]  frame_now;
  logic [8:0]  word_now;
  logic [3:0]  position_now;
  logic [12:0] slot_now;
  logic        at_last_word;
  logic        at_penultimate_word;
  logic [4:0]  remaining;
  logic        frame_complete;
  logic [2:0]  count;
  logic [3:0]  position_sum;
  logic        word_carry;
  logic        last_frame;
  logic [12:0] next_slot;
  logic [12:0] beat_address;

  assign restart      = to_group_start || to_frame_start;
  assign frame_now    = to_group_start ? 2'd0 : view_frame;
  assign word_now     = restart ? 9'd0 : view_word;
  assign position_now = restart ? 4'd0 : view_position;
  assign slot_now     = to_group_start ? view_group_start : view_slot_start;

  // The frame ends in the current or the next word
  assign at_last_word        = !restart && (view_word == last_word);
  assign at_penultimate_word = !restart && (view_word == last_word - 9'd1);
  assign remaining           = (at_last_word ? 5'd0 : 5'd10) + {1'b0, last_position} -
                               {1'b0, position_now};
  assign frame_complete      = (at_last_word || at_penultimate_word) && (remaining <= 5'd4);
  assign count               = frame_complete ? remaining[2:0] : 3'd4;

  assign position_sum = position_now + 4'd4;
  assign word_carry   = position_sum >= 4'd10;
  assign last_frame   = frame_now == view_span_m1;
  assign next_slot    = (last_frame && view_half) ? view_base : slot_now + {4'd0, frame_words};
  assign beat_address = slot_now + {4'd0, word_now};

  always_comb begin
    pointer_synced      = 1'b1;
    pointer_half        = view_half;
    pointer_frame       = frame_now;
    pointer_word        = word_now + {8'd0, word_carry};
    pointer_position    = word_carry ? position_sum - 4'd10 : position_sum;
    pointer_slot_start  = slot_now;
    pointer_group_start = view_group_start;
    if (rule_lost) begin
      pointer_synced     = 1'b0;
      pointer_word       = '0;
      pointer_position   = '0;
      pointer_slot_start = view_group_start;
    end else if (frame_complete) begin
      pointer_word       = '0;
      pointer_position   = '0;
      pointer_slot_start = next_slot;
      if (last_frame) begin
        pointer_half        = !view_half;
        pointer_frame       = 2'd0;
        pointer_group_start = next_slot;
      end else begin
        pointer_frame = frame_now + 2'd1;
      end
    end
  end

  assign pointer_write = take_beat && (write_beat || rule_lost);
  assign group_done    = take_beat && write_beat && frame_complete && last_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_event <= 1'b0;
      error_event   <= 1'b0;
      event_carrier <= '0;
    end else begin
      discard_event <= take_beat && discard;
      error_event   <= take_beat && error;
      event_carrier <= head_carrier_q;
    end
  end

  // ===========================================================================
  // Write queue
  // ===========================================================================
  // Two entries. A beat is taken only while the second entry is free, so the
  // decision never waits on this cycle's grants. The LLRs stay packed and
  // are spread over the word at the head.
  logic        slot_head_clk;
  logic        slot_tail_clk;
  logic        slot_push;
  logic        slot_head_valid_q;
  logic        head_done;
  logic        head_retire;
  logic        slot_head_load;
  logic        slot_tail_load;
  logic        new_straddle;
  logic        first_pending_q;
  logic        second_pending_q;
  logic [12:0] slot_head_address_q;
  logic [3:0]  slot_head_position_q;
  logic [2:0]  slot_head_count_q;
  logic [23:0] slot_head_llr_q;
  logic        slot_head_final_q;
  logic [12:0] slot_tail_address_q;
  logic [3:0]  slot_tail_position_q;
  logic [2:0]  slot_tail_count_q;
  logic [23:0] slot_tail_llr_q;
  logic        slot_tail_straddle_q;
  logic        slot_tail_final_q;
  logic        slot_head_straddle_d;

  assign slot_push    = take_beat && write_beat;
  assign new_straddle = ({1'b0, position_now} + {2'd0, count}) > 5'd10;
  assign head_done    = (!first_pending_q || write_first_grant) &&
                        (!second_pending_q || write_second_grant);
  assign head_retire  = slot_head_valid_q && head_done;

  assign slot_head_load = head_retire ? (slot_tail_valid_q || slot_push) :
                          (slot_push && !slot_head_valid_q);
  assign slot_tail_load = !head_retire && slot_push && slot_head_valid_q;

  assign slot_head_straddle_d = slot_tail_valid_q ? slot_tail_straddle_q : new_straddle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_head_valid_q <= 1'b0;
      slot_tail_valid_q <= 1'b0;
      first_pending_q   <= 1'b0;
      second_pending_q  <= 1'b0;
      slot_head_final_q <= 1'b0;
      slot_tail_final_q <= 1'b0;
    end else begin
      if (head_retire) begin
        slot_head_valid_q <= slot_tail_valid_q || slot_push;
        slot_tail_valid_q <= 1'b0;
      end else if (slot_push) begin
        slot_head_valid_q <= 1'b1;
        slot_tail_valid_q <= slot_head_valid_q;
      end
      if (slot_head_load) begin
        first_pending_q   <= 1'b1;
        second_pending_q  <= slot_head_straddle_d;
        slot_head_final_q <= slot_tail_valid_q ? slot_tail_final_q : group_done;
      end else begin
        first_pending_q  <= first_pending_q && !write_first_grant;
        second_pending_q <= second_pending_q && !write_second_grant;
        if (head_retire) begin
          slot_head_final_q <= 1'b0;
        end
      end
      if (slot_tail_load) begin
        slot_tail_final_q <= group_done;
      end else if (head_retire) begin
        slot_tail_final_q <= 1'b0;
      end
    end
  end

  clock_gate u_slot_head_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (slot_head_load),
    .scan_en   (scan_en),
    .gated_clk (slot_head_clk)
  );

  clock_gate u_slot_tail_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (slot_tail_load),
    .scan_en   (scan_en),
    .gated_clk (slot_tail_clk)
  );

  always_ff @(posedge slot_head_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_head_address_q  <= '0;
      slot_head_position_q <= '0;
      slot_head_count_q    <= '0;
      slot_head_llr_q      <= '0;
    end else if (slot_tail_valid_q) begin
      slot_head_address_q  <= slot_tail_address_q;
      slot_head_position_q <= slot_tail_position_q;
      slot_head_count_q    <= slot_tail_count_q;
      slot_head_llr_q      <= slot_tail_llr_q;
    end else begin
      slot_head_address_q  <= beat_address;
      slot_head_position_q <= position_now;
      slot_head_count_q    <= count;
      slot_head_llr_q      <= head_llr_q;
    end
  end

  always_ff @(posedge slot_tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_tail_address_q  <= '0;
      slot_tail_position_q <= '0;
      slot_tail_count_q    <= '0;
      slot_tail_llr_q      <= '0;
      slot_tail_straddle_q <= '0;
    end else begin
      slot_tail_address_q  <= beat_address;
      slot_tail_position_q <= position_now;
      slot_tail_count_q    <= count;
      slot_tail_llr_q      <= head_llr_q;
      slot_tail_straddle_q <= new_straddle;
    end
  end

  assign dispatch_hold = (slot_head_valid_q && slot_head_final_q) ||
                         (slot_tail_valid_q && slot_tail_final_q);

  // ===========================================================================
  // Bank write request
  // ===========================================================================
  logic [4:0] beat_end;

  assign write_first      = slot_head_valid_q && first_pending_q;
  assign write_second     = slot_head_valid_q && second_pending_q;
  assign write_address    = slot_head_address_q;
  assign write_second_row = slot_head_address_q[12:3] + {9'd0, slot_head_address_q[2:0] == 3'd7};
  assign beat_end         = {1'b0, slot_head_position_q} + {2'd0, slot_head_count_q};

  // LLR k of the beat sits in slot (position + k) mod 10, in the first word
  // below slot 10 and in the second word from slot 10 on. Both words share
  // one data pattern and differ only in their masks.
  always_comb begin
    write_data = '0;
    for (int slot = 0; slot < 10; slot++) begin
      write_first_mask[slot]  = (5'(slot) >= {1'b0, slot_head_position_q}) && (5'(slot) < beat_end);
      write_second_mask[slot] = (5'(slot + 10) < beat_end);
      for (int llr = 0; llr < 4; llr++) begin
        if ((({1'b0, slot_head_position_q} + 5'(llr)) == 5'(slot)) ||
            (({1'b0, slot_head_position_q} + 5'(llr)) == 5'(slot + 10))) begin
          write_data[6*slot +: 6] = slot_head_llr_q[6*llr +: 6];
        end
      end
    end
  end

endmodule
