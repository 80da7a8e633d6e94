// ============================================================================
// ingest.sv : demodulator beat capture and bank writes
// ============================================================================
module ingest (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            dm_valid,
  output logic            dm_ready,
  input  logic [23:0]     dm_llr,
  input  logic [2:0]      dm_carrier,
  input  logic            dm_sof,
  input  logic            dm_sos,
  output logic [2:0]      view_carrier,
  input  logic            view_enable,
  input  logic [1:0]      view_code,
  input  logic [1:0]      view_punct,
  input  logic [1:0]      view_span_m1,
  input  logic [12:0]     view_base,
  input  logic            view_synced,
  input  logic            view_half,
  input  logic [1:0]      view_frame,
  input  logic [8:0]      view_word,
  input  logic [3:0]      view_position,
  input  logic [12:0]     view_slot_start,
  input  logic [12:0]     view_group_start,
  input  logic [7:0]      carrier_enable,
  input  logic [7:0][1:0] carrier_held,
  input  logic            pointer_hold,
  output logic [2:0]      beat_carrier,
  output logic [7:0]      beat_select,
  output logic            pointer_write,
  output logic            pointer_synced,
  output logic            pointer_half,
  output logic [1:0]      pointer_frame,
  output logic [8:0]      pointer_word,
  output logic [3:0]      pointer_position,
  output logic [12:0]     pointer_slot_start,
  output logic [12:0]     pointer_group_start,
  output logic            group_done,
  output logic            group_half,
  output logic            discard_event,
  output logic            error_event,
  output logic [2:0]      event_carrier,
  output logic            dispatch_hold,
  output logic            write_first,
  output logic            write_second,
  output logic [12:0]     write_address,
  output logic [9:0]      write_second_row,
  output logic [9:0]      write_first_mask,
  output logic [9:0]      write_second_mask,
  output logic [59:0]     write_data,
  input  logic            write_first_grant,
  input  logic            write_second_grant
);

  // ===========================================================================
  // Input buffer
  // ===========================================================================
  // Two entries, so that dm_ready can come from a register. dm_ready also
  // stays low while a start-of-group beat is buffered or evaluated, so no
  // beat is taken behind one that may have to wait for its half.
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
  logic        beat_valid_q;
  logic        beat_valid_d;
  logic        beat_sos_q;
  logic        beat_sos_d;
  logic        beat_go;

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

  assign head_sos_d   = !head_load ? head_sos_q : head_from_tail ? tail_sos_q : input_sos;
  assign tail_sos_d   = tail_load ? input_sos : tail_sos_q;
  assign beat_valid_d = take_beat || (beat_valid_q && !beat_go);
  assign beat_sos_d   = take_beat ? head_sos_q : beat_sos_q;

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
                      !(tail_valid_d && tail_sos_d) && !(beat_valid_d && beat_sos_d);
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
  // Pointer lookup
  // ===========================================================================
  // The head beat reads its carrier's pointer a cycle before evaluation. A bypass hands it
  // the pointer that the evaluated beat of its carrier writes, so back-to-back beats never stall.
  logic        beat_clk;
  logic        forward;
  logic [8:0]  view_frame_words;
  logic [8:0]  view_last_word;
  logic [3:0]  view_last_position;
  logic        beat_enable_q;
  logic [23:0] beat_llr_q;
  logic        beat_sof_q;
  logic [2:0]  beat_carrier_q;
  logic [7:0]  beat_select_q;
  logic [1:0]  span_m1_q;
  logic [12:0] base_q;
  logic [8:0]  frame_words_q;
  logic [8:0]  last_word_q;
  logic [8:0]  penultimate_word_q;
  logic [3:0]  last_position_q;
  logic        synced_q;
  logic        half_q;
  logic [1:0]  frame_q;
  logic [8:0]  word_q;
  logic [3:0]  position_q;
  logic [12:0] slot_start_q;
  logic [12:0] group_start_q;
  logic        pointer_change;

  assign view_carrier = head_carrier_q;
  assign forward      = beat_valid_q && pointer_change && (beat_carrier_q == head_carrier_q);

  frame_format u_frame_format (
    .code          (view_code),
    .punct         (view_punct),
    .frame_words   (view_frame_words),
    .last_word     (view_last_word),
    .last_position (view_last_position)
  );

  clock_gate u_beat_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (take_beat),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_llr_q         <= '0;
      beat_sof_q         <= '0;
      beat_carrier_q     <= '0;
      beat_select_q      <= '0;
      span_m1_q          <= '0;
      base_q             <= '0;
      frame_words_q      <= '0;
      last_word_q        <= '0;
      penultimate_word_q <= '0;
      last_position_q    <= '0;
      synced_q           <= '0;
      half_q             <= '0;
      frame_q            <= '0;
      word_q             <= '0;
      position_q         <= '0;
      slot_start_q       <= '0;
      group_start_q      <= '0;
    end else begin
      beat_llr_q         <= head_llr_q;
      beat_sof_q         <= head_sof_q;
      beat_carrier_q     <= head_carrier_q;
      beat_select_q      <= 8'd1 << head_carrier_q;
      span_m1_q          <= view_span_m1;
      base_q             <= view_base;
      frame_words_q      <= view_frame_words;
      last_word_q        <= view_last_word;
      penultimate_word_q <= view_last_word - 9'd1;
      last_position_q    <= view_last_position;
      if (forward) begin
        synced_q      <= pointer_synced;
        half_q        <= pointer_half;
        frame_q       <= pointer_frame;
        word_q        <= pointer_word;
        position_q    <= pointer_position;
        slot_start_q  <= pointer_slot_start;
        group_start_q <= pointer_group_start;
      end else begin
        synced_q      <= view_synced;
        half_q        <= view_half;
        frame_q       <= view_frame;
        word_q        <= view_word;
        position_q    <= view_position;
        slot_start_q  <= view_slot_start;
        group_start_q <= view_group_start;
      end
    end
  end

  // A waiting beat drops its enable as soon as its carrier is disabled, so a
  // carrier that is disabled and enabled again never sees the stale pointer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q  <= 1'b0;
      beat_sos_q    <= 1'b0;
      beat_enable_q <= 1'b0;
    end else begin
      beat_valid_q  <= beat_valid_d;
      beat_sos_q    <= beat_sos_d;
      beat_enable_q <= take_beat ? view_enable :
                                   (beat_enable_q && ((carrier_enable & beat_select_q) != '0));
    end
  end

  assign beat_carrier = beat_carrier_q;
  assign beat_select  = beat_select_q;

  // ===========================================================================
  // Beat rules
  // ===========================================================================
  logic       held;
  logic       group_wait;
  logic       frame_started;
  logic       group_started;
  logic       rule_disabled;
  logic       rule_unsynced;
  logic       rule_sync;
  logic       rule_lost;
  logic       rule_group_restart;
  logic       rule_frame_restart;
  logic       rule_no_start;
  logic       discard;
  logic       error;
  logic       write_beat;
  logic       to_group_start;
  logic       to_frame_start;
  logic       slot_tail_valid_q;
  logic [1:0] held_pair;

  // A start-of-group beat waits while its half still holds unfetched blocks
  always_comb begin
    held_pair = '0;
    for (int carrier = 0; carrier < 8; carrier++) begin
      held_pair |= {2{beat_select_q[carrier]}} & carrier_held[carrier];
    end
  end

  assign held       = held_pair[half_q];
  assign group_wait = beat_sos_q && beat_enable_q && held;
  assign beat_go    = beat_valid_q && !slot_tail_valid_q && !group_wait && !pointer_hold;
  assign take_beat  = head_valid_q && (!beat_valid_q || beat_go);

  assign frame_started = (word_q != 9'd0) || (position_q != 4'd0);
  assign group_started = (frame_q != 2'd0) || frame_started;

  assign rule_disabled      = !beat_enable_q;
  assign rule_unsynced      = beat_enable_q && !synced_q && !beat_sos_q;
  assign rule_sync          = beat_enable_q && !synced_q && beat_sos_q;
  assign rule_lost          = beat_enable_q && synced_q && beat_sof_q && !beat_sos_q &&
                              (frame_q == 2'd0);
  assign rule_group_restart = beat_enable_q && synced_q && beat_sos_q && group_started;
  assign rule_frame_restart = beat_enable_q && synced_q && beat_sof_q && !beat_sos_q &&
                              (frame_q != 2'd0) && frame_started;
  assign rule_no_start      = beat_enable_q && synced_q && !beat_sof_q && !frame_started;

  assign discard    = rule_disabled || rule_unsynced || rule_lost || rule_no_start;
  assign error      = rule_lost || rule_group_restart || rule_frame_restart;
  assign write_beat = !discard;

  assign to_group_start = rule_sync || rule_group_restart;
  assign to_frame_start = rule_frame_restart;

  // ===========================================================================
  // Write position and pointer update
  // ===========================================================================
  // Every sum is formed from the registered pointer, and the rules only
  // select. A restarted frame starts at word 0 and position 0, so it can
  // neither complete nor carry in this beat, and the terms of a frame end
  // use the registered frame and word.
  logic        restart;
  logic [1:0]  frame_now;
  logic [3:0]  position_now;
  logic [12:0] slot_now;
  logic        word_is_last;
  logic        word_is_penultimate;
  logic [4:0]  left_last;
  logic [4:0]  left_penultimate;
  logic [2:0]  remaining;
  logic        frame_complete;
  logic [2:0]  count;
  logic [3:0]  position_sum;
  logic        word_carry;
  logic [8:0]  word_next;
  logic [3:0]  position_next;
  logic        last_frame;
  logic [12:0] slot_sum;
  logic        group_end;
  logic        slot_advance;
  logic [12:0] slot_kept;
  logic [12:0] word_address;
  logic [12:0] beat_address;
  logic        new_straddle;

  assign restart      = to_group_start || to_frame_start;
  assign frame_now    = to_group_start ? 2'd0 : frame_q;
  assign position_now = restart ? 4'd0 : position_q;
  assign slot_now     = to_group_start ? group_start_q : slot_start_q;

  // The frame ends in the current or the next word
  assign word_is_last        = word_q == last_word_q;
  assign word_is_penultimate = word_q == penultimate_word_q;
  assign left_last           = {1'b0, last_position_q} - {1'b0, position_q};
  assign left_penultimate    = 5'd10 + {1'b0, last_position_q} - {1'b0, position_q};
  assign remaining           = word_is_last ? left_last[2:0] : left_penultimate[2:0];
  assign frame_complete      = !restart && ((word_is_last && (left_last <= 5'd4)) ||
                                            (word_is_penultimate && (left_penultimate <= 5'd4)));
  assign count               = frame_complete ? remaining : 3'd4;

  assign position_sum  = position_q + 4'd4;
  assign word_carry    = position_sum >= 4'd10;
  assign word_next     = restart ? 9'd0 : word_q + {8'd0, word_carry};
  assign position_next = restart ? 4'd4 : word_carry ? position_sum - 4'd10 : position_sum;

  assign last_frame   = frame_q == span_m1_q;
  assign slot_sum     = slot_start_q + {4'd0, frame_words_q};
  assign word_address = slot_start_q + {4'd0, word_q};
  assign beat_address = to_group_start ? group_start_q : to_frame_start ? slot_start_q :
                                                                          word_address;

  // Four LLRs from position 7 on, or a frame end in the next word, reach
  // into the second word
  assign new_straddle = frame_complete ? (word_is_penultimate && (last_position_q != 4'd0)) :
                                         (position_now >= 4'd7);

  always_comb begin
    pointer_synced   = 1'b1;
    pointer_half     = half_q;
    pointer_frame    = frame_now;
    pointer_word     = word_next;
    pointer_position = position_next;
    if (rule_lost) begin
      pointer_synced   = 1'b0;
      pointer_word     = '0;
      pointer_position = '0;
    end else if (frame_complete) begin
      pointer_word     = '0;
      pointer_position = '0;
      if (last_frame) begin
        pointer_half  = !half_q;
        pointer_frame = 2'd0;
      end else begin
        pointer_frame = frame_q + 2'd1;
      end
    end
  end

  // The next frame slot follows the frame length, or wraps to the base after
  // the last frame of half 1. The sum passes a single select.
  assign group_end           = !rule_lost && frame_complete && last_frame;
  assign slot_advance        = !rule_lost && frame_complete && !(last_frame && half_q);
  assign slot_kept           = rule_lost ? group_start_q : frame_complete ? base_q : slot_now;
  assign pointer_slot_start  = slot_advance ? slot_sum : slot_kept;
  assign pointer_group_start = (group_end && !half_q) ? slot_sum :
                               group_end ? base_q : group_start_q;

  assign pointer_change = write_beat || rule_lost;
  assign pointer_write  = beat_go && pointer_change;
  assign group_done     = beat_go && write_beat && frame_complete && last_frame;
  assign group_half     = half_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_event <= 1'b0;
      error_event   <= 1'b0;
      event_carrier <= '0;
    end else begin
      discard_event <= beat_go && discard;
      error_event   <= beat_go && error;
      event_carrier <= beat_carrier_q;
    end
  end

  // ===========================================================================
  // Write queue
  // ===========================================================================
  // Two entries. A beat is evaluated only while the second entry is free, so
  // the decision never waits on this cycle's grants. The LLRs stay packed
  // and are spread over the word at the head.
  logic        slot_head_clk;
  logic        slot_tail_clk;
  logic        slot_push;
  logic        slot_head_valid_q;
  logic        head_done;
  logic        head_retire;
  logic        slot_head_load;
  logic        slot_tail_load;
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

  assign slot_push   = beat_go && write_beat;
  assign head_done   = (!first_pending_q || write_first_grant) &&
                       (!second_pending_q || write_second_grant);
  assign head_retire = slot_head_valid_q && head_done;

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
      slot_head_llr_q      <= beat_llr_q;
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
      slot_tail_llr_q      <= beat_llr_q;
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
