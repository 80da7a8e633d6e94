// ============================================================================
// scheduler.sv : carrier state, group status and block dispatch
// ============================================================================
module scheduler (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             config_write,
  input  logic             carrier_clear,
  input  logic             region_write,
  input  logic [2:0]       write_carrier,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]       engine_enable,
  input  logic             viterbi_enable,
  output logic [7:0]       carrier_enable,
  output logic [7:0][1:0]  carrier_code,
  output logic [7:0][1:0]  carrier_punct,
  output logic [7:0][1:0]  carrier_span_m1,
  output logic [7:0][2:0]  carrier_iterations,
  output logic [7:0][1:0]  carrier_ext_scale,
  output logic [7:0][12:0] carrier_base,
  output logic [7:0]       carrier_idle,
  output logic [7:0]       carrier_synced,
  output logic [7:0][1:0]  carrier_groups,
  output logic [7:0][15:0] carrier_discards,
  output logic [7:0][15:0] carrier_errors,
  output logic [7:0][15:0] carrier_blocks,
  output logic [4:0]       reader_busy,
  input  logic [2:0]       view_carrier,
  output logic             view_enable,
  output logic [1:0]       view_code,
  output logic [1:0]       view_punct,
  output logic [1:0]       view_span_m1,
  output logic [12:0]      view_base,
  output logic             view_synced,
  output logic             view_half,
  output logic [1:0]       view_frame,
  output logic [8:0]       view_word,
  output logic [3:0]       view_position,
  output logic [12:0]      view_slot_start,
  output logic [12:0]      view_group_start,
  output logic [7:0][1:0]  carrier_held,
  output logic             pointer_hold,
  input  logic [2:0]       beat_carrier,
  input  logic [7:0]       beat_select,
  input  logic             pointer_write,
  input  logic             pointer_synced,
  input  logic             pointer_half,
  input  logic [1:0]       pointer_frame,
  input  logic [8:0]       pointer_word,
  input  logic [3:0]       pointer_position,
  input  logic [12:0]      pointer_slot_start,
  input  logic [12:0]      pointer_group_start,
  input  logic             group_done,
  input  logic             group_half,
  input  logic             discard_event,
  input  logic             error_event,
  input  logic [2:0]       event_carrier,
  input  logic             dispatch_hold,
  output logic [4:0]       setup_valid,
  output logic [12:0]      setup_start,
  output logic [8:0]       setup_frame_words,
  output logic [12:0]      setup_wrap_step,
  output logic [1:0]       setup_span_m1,
  output logic [1:0]       setup_block,
  input  logic [4:0]       block_done,
  output logic [3:0]       engine_desc_valid,
  output logic [3:0][2:0]  engine_desc_carrier,
  output logic [3:0][1:0]  engine_desc_punct,
  output logic [3:0][2:0]  engine_desc_iterations,
  output logic [3:0][1:0]  engine_desc_ext_scale,
  input  logic [3:0]       engine_desc_credit,
  output logic             viterbi_desc_valid,
  output logic [2:0]       viterbi_desc_carrier,
  output logic [1:0]       viterbi_desc_punct,
  input  logic             viterbi_desc_credit,
  output logic [4:0]       order_push,
  output logic [2:0]       order_carrier,
  output logic [3:0]       order_sequence
);

  localparam int CARRIERS = 8;
  localparam int READERS  = 5;
  localparam int VITERBI  = 4;

  logic [CARRIERS-1:0]       clear;
  logic [CARRIERS-1:0]       synced_q;
  logic [CARRIERS-1:0]       half_q;
  logic [CARRIERS-1:0][1:0]  frame_q;
  logic [CARRIERS-1:0][8:0]  word_q;
  logic [CARRIERS-1:0][3:0]  position_q;
  logic [CARRIERS-1:0][12:0] slot_start_q;
  logic [CARRIERS-1:0][12:0] group_start_q;
  logic [CARRIERS-1:0][1:0]  ready_q;
  logic [CARRIERS-1:0]       dispatch_half_q;
  logic [CARRIERS-1:0][1:0]  dispatch_block_q;
  logic [CARRIERS-1:0][1:0]  held;
  logic [READERS-1:0]        reader_active_q;
  logic [READERS-1:0][2:0]   reader_carrier_q;
  logic [READERS-1:0]        reader_half_q;
  logic [READERS-1:0]        reader_credit;
  logic [3:0]                engine_credit_q;
  logic [CARRIERS-1:0]       select_q;
  logic                      select_valid_q;
  logic                      go;
  logic                      d2_valid_q;
  logic [READERS-1:0]        target;
  logic [2:0]                selected_carrier;
  logic                      selected_half;
  logic [15:0]               discards_next;
  logic [15:0]               errors_next;
  logic [15:0]               blocks_next;
  logic [15:0]               selected_blocks;

  // ===========================================================================
  // Carrier configuration
  // ===========================================================================
  for (genvar carrier = 0; carrier < CARRIERS; carrier++) begin : g_config
    logic        config_clk;
    logic        region_clk;
    logic        config_here;
    logic        region_here;
    logic        enable_q;
    logic [1:0]  code_q;
    logic [1:0]  punct_q;
    logic [1:0]  span_m1_q;
    logic [2:0]  iterations_q;
    logic [1:0]  ext_scale_q;
    logic [12:0] base_q;

    assign config_here    = config_write && (write_carrier == 3'(carrier));
    assign region_here    = region_write && (write_carrier == 3'(carrier));
    assign clear[carrier] = carrier_clear && (write_carrier == 3'(carrier));

    // The gate is also open in reset. Iterations reset to 5, and a simulator
    // that starts every flop at 0 with the reset already low gives this
    // asynchronous reset no edge, so the value must also come from a clock.
    clock_gate u_config_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (config_here),
      .scan_en   (scan_en),
      .gated_clk (config_clk)
    );

    clock_gate u_region_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (region_here),
      .scan_en   (scan_en),
      .gated_clk (region_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_q     <= 1'b0;
        code_q       <= 2'd0;
        punct_q      <= 2'd0;
        span_m1_q    <= 2'd0;
        iterations_q <= 3'd5;
        ext_scale_q  <= 2'd0;
      end else begin
        enable_q     <= write_data[0];
        code_q       <= write_data[2:1];
        punct_q      <= write_data[5:4];
        span_m1_q    <= write_data[9:8];
        iterations_q <= write_data[14:12];
        ext_scale_q  <= write_data[17:16];
      end
    end

    always_ff @(posedge region_clk or negedge rst_n) begin
      if (!rst_n) begin
        base_q <= '0;
      end else begin
        base_q <= write_data[12:0];
      end
    end

    assign carrier_enable[carrier]     = enable_q;
    assign carrier_code[carrier]       = code_q;
    assign carrier_punct[carrier]      = punct_q;
    assign carrier_span_m1[carrier]    = span_m1_q;
    assign carrier_iterations[carrier] = iterations_q;
    assign carrier_ext_scale[carrier]  = ext_scale_q;
    assign carrier_base[carrier]       = base_q;
  end

  // ===========================================================================
  // Write pointers
  // ===========================================================================
  // Setting enable clears the pointer to frame 0 of half 0, not synced. A
  // clear and an ingest update share the register inputs, so ingest holds
  // its beat in the cycle of a clear.
  logic        clearing;
  logic        next_synced;
  logic        next_half;
  logic [1:0]  next_frame;
  logic [8:0]  next_word;
  logic [3:0]  next_position;
  logic [12:0] next_slot_start;
  logic [12:0] next_group_start;

  assign clearing         = carrier_clear;
  assign pointer_hold     = clearing;
  assign next_synced      = clearing ? 1'b0 : pointer_synced;
  assign next_half        = clearing ? 1'b0 : pointer_half;
  assign next_frame       = clearing ? 2'd0 : pointer_frame;
  assign next_word        = clearing ? 9'd0 : pointer_word;
  assign next_position    = clearing ? 4'd0 : pointer_position;
  assign next_slot_start  = clearing ? carrier_base[write_carrier] : pointer_slot_start;
  assign next_group_start = clearing ? carrier_base[write_carrier] : pointer_group_start;

  for (genvar carrier = 0; carrier < CARRIERS; carrier++) begin : g_pointer
    logic        pointer_clk;
    logic        pointer_here;
    logic        synced;
    logic        half;
    logic [1:0]  frame;
    logic [8:0]  word;
    logic [3:0]  position;
    logic [12:0] slot_start;
    logic [12:0] group_start;

    assign pointer_here = pointer_write && beat_select[carrier];

    clock_gate u_pointer_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (pointer_here || clear[carrier]),
      .scan_en   (scan_en),
      .gated_clk (pointer_clk)
    );

    always_ff @(posedge pointer_clk or negedge rst_n) begin
      if (!rst_n) begin
        synced      <= 1'b0;
        half        <= 1'b0;
        frame       <= '0;
        word        <= '0;
        position    <= '0;
        slot_start  <= '0;
        group_start <= '0;
      end else begin
        synced      <= next_synced;
        half        <= next_half;
        frame       <= next_frame;
        word        <= next_word;
        position    <= next_position;
        slot_start  <= next_slot_start;
        group_start <= next_group_start;
      end
    end

    assign synced_q[carrier]      = synced;
    assign half_q[carrier]        = half;
    assign frame_q[carrier]       = frame;
    assign word_q[carrier]        = word;
    assign position_q[carrier]    = position;
    assign slot_start_q[carrier]  = slot_start;
    assign group_start_q[carrier] = group_start;
  end

  assign carrier_synced = synced_q;

  // Ingest view of the carrier of its head beat, selected one-hot
  logic [CARRIERS-1:0] view_select;

  assign view_select = CARRIERS'(1) << view_carrier;

  always_comb begin
    view_enable      = 1'b0;
    view_code        = '0;
    view_punct       = '0;
    view_span_m1     = '0;
    view_base        = '0;
    view_synced      = 1'b0;
    view_half        = 1'b0;
    view_frame       = '0;
    view_word        = '0;
    view_position    = '0;
    view_slot_start  = '0;
    view_group_start = '0;
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      view_enable      |= view_select[carrier] && carrier_enable[carrier];
      view_code        |= {2{view_select[carrier]}} & carrier_code[carrier];
      view_punct       |= {2{view_select[carrier]}} & carrier_punct[carrier];
      view_span_m1     |= {2{view_select[carrier]}} & carrier_span_m1[carrier];
      view_base        |= {13{view_select[carrier]}} & carrier_base[carrier];
      view_synced      |= view_select[carrier] && synced_q[carrier];
      view_half        |= view_select[carrier] && half_q[carrier];
      view_frame       |= {2{view_select[carrier]}} & frame_q[carrier];
      view_word        |= {9{view_select[carrier]}} & word_q[carrier];
      view_position    |= {4{view_select[carrier]}} & position_q[carrier];
      view_slot_start  |= {13{view_select[carrier]}} & slot_start_q[carrier];
      view_group_start |= {13{view_select[carrier]}} & group_start_q[carrier];
    end
  end

  // ===========================================================================
  // Group status
  // ===========================================================================
  // A half is held from the end of its group until the last word of its last
  // block has been read, so ingest never overwrites a word still to be read.
  for (genvar carrier = 0; carrier < CARRIERS; carrier++) begin : g_group
    logic [1:0] fetching;
    logic       in_decoder;
    logic       selected;
    logic       last_block;
    logic [1:0] ready;
    logic       dispatch_half;
    logic [1:0] dispatch_block;

    always_comb begin
      fetching   = '0;
      in_decoder = 1'b0;
      for (int reader = 0; reader < READERS; reader++) begin
        if (reader_carrier_q[reader] == 3'(carrier)) begin
          fetching[reader_half_q[reader]] = fetching[reader_half_q[reader]] ||
                                            reader_active_q[reader];
          in_decoder = in_decoder || reader_busy[reader];
        end
      end
    end

    assign held[carrier]           = ready_q[carrier] | fetching;
    assign carrier_idle[carrier]   = !in_decoder;
    assign carrier_groups[carrier] = {1'b0, held[carrier][0]} + {1'b0, held[carrier][1]};

    assign selected   = go && select_q[carrier];
    assign last_block = dispatch_block_q[carrier] == carrier_span_m1[carrier];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ready          <= '0;
        dispatch_half  <= 1'b0;
        dispatch_block <= '0;
      end else if (clear[carrier]) begin
        ready          <= '0;
        dispatch_half  <= 1'b0;
        dispatch_block <= '0;
      end else begin
        if (group_done && beat_select[carrier]) begin
          ready[group_half] <= 1'b1;
        end
        if (selected) begin
          if (last_block) begin
            ready[dispatch_half] <= 1'b0;
            dispatch_half        <= !dispatch_half;
            dispatch_block       <= '0;
          end else begin
            dispatch_block <= dispatch_block + 2'd1;
          end
        end
      end
    end

    assign ready_q[carrier]          = ready;
    assign dispatch_half_q[carrier]  = dispatch_half;
    assign dispatch_block_q[carrier] = dispatch_block;
  end

  // Ingest sees the held halves one cycle late. This can only delay a
  // release, because a half becomes held at the end of its group, at least
  // a frame before ingest can ask for it again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_held <= '0;
    end else begin
      carrier_held <= held;
    end
  end

  // ===========================================================================
  // Counters
  // ===========================================================================
  // One saturating incrementer each for discards and errors, fed by the
  // registered ingest events. The counters of the carrier that ingest
  // evaluates are read a cycle ahead, and an event of the same carrier in
  // that cycle is taken from the incrementer, so back-to-back events of one
  // carrier still count.
  logic                event_ahead;
  logic [15:0]         discards_read_q;
  logic [15:0]         errors_read_q;
  logic [CARRIERS-1:0] blocks_write_q;
  logic [15:0]         blocks_read_q;
  logic [15:0]         beat_discards;
  logic [15:0]         beat_errors;

  always_comb begin
    beat_discards = '0;
    beat_errors   = '0;
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      beat_discards |= {16{beat_select[carrier]}} & carrier_discards[carrier];
      beat_errors   |= {16{beat_select[carrier]}} & carrier_errors[carrier];
    end
  end

  assign event_ahead   = event_carrier == beat_carrier;
  assign discards_next = discards_read_q + {15'd0, discards_read_q != 16'hFFFF};
  assign errors_next   = errors_read_q + {15'd0, errors_read_q != 16'hFFFF};

  // The blocks counter is written a cycle after dispatch, which is before
  // the next dispatch reads it.
  assign blocks_next = blocks_read_q + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discards_read_q <= '0;
      errors_read_q   <= '0;
      blocks_write_q  <= '0;
      blocks_read_q   <= '0;
    end else begin
      discards_read_q <= (discard_event && event_ahead) ? discards_next : beat_discards;
      errors_read_q   <= (error_event && event_ahead) ? errors_next : beat_errors;
      blocks_write_q  <= go ? select_q : '0;
      blocks_read_q   <= selected_blocks;
    end
  end

  for (genvar carrier = 0; carrier < CARRIERS; carrier++) begin : g_counter
    logic        discards_clk;
    logic        errors_clk;
    logic        blocks_clk;
    logic [15:0] discards;
    logic [15:0] errors;
    logic [15:0] blocks;

    clock_gate u_discards_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (discard_event && (event_carrier == 3'(carrier))),
      .scan_en   (scan_en),
      .gated_clk (discards_clk)
    );

    clock_gate u_errors_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (error_event && (event_carrier == 3'(carrier))),
      .scan_en   (scan_en),
      .gated_clk (errors_clk)
    );

    clock_gate u_blocks_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (blocks_write_q[carrier]),
      .scan_en   (scan_en),
      .gated_clk (blocks_clk)
    );

    always_ff @(posedge discards_clk or negedge rst_n) begin
      if (!rst_n) begin
        discards <= '0;
      end else begin
        discards <= discards_next;
      end
    end

    always_ff @(posedge errors_clk or negedge rst_n) begin
      if (!rst_n) begin
        errors <= '0;
      end else begin
        errors <= errors_next;
      end
    end

    always_ff @(posedge blocks_clk or negedge rst_n) begin
      if (!rst_n) begin
        blocks <= '0;
      end else begin
        blocks <= blocks_next;
      end
    end

    assign carrier_discards[carrier] = discards;
    assign carrier_errors[carrier]   = errors;
    assign carrier_blocks[carrier]   = blocks;
  end

  // ===========================================================================
  // Readers
  // ===========================================================================
  // Busy runs from dispatch to the descriptor credit, active from dispatch
  // to the grant of the block's last word.
  assign reader_credit = {viterbi_desc_credit, engine_credit_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_credit_q  <= '0;
      reader_busy      <= '0;
      reader_active_q  <= '0;
      reader_carrier_q <= '0;
      reader_half_q    <= '0;
    end else begin
      engine_credit_q <= engine_desc_credit;
      reader_busy     <= (reader_busy & ~reader_credit) | ({READERS{go}} & target);
      reader_active_q <= (reader_active_q & ~block_done) | ({READERS{go}} & target);
      for (int reader = 0; reader < READERS; reader++) begin
        if (go && target[reader]) begin
          reader_carrier_q[reader] <= selected_carrier;
          reader_half_q[reader]    <= selected_half;
        end
      end
    end
  end

  // ===========================================================================
  // Dispatch, stage 0: carrier selection
  // ===========================================================================
  logic [3:0]          engine_free;
  logic                viterbi_free;
  logic [CARRIERS-1:0] eligible;
  logic [CARRIERS-1:0] eligible_q;
  logic [CARRIERS-1:0] select_request;
  logic [CARRIERS-1:0] select_grant;

  assign engine_free  = engine_enable & ~reader_busy[3:0];
  assign viterbi_free = viterbi_enable && !reader_busy[VITERBI];

  for (genvar carrier = 0; carrier < CARRIERS; carrier++) begin : g_eligible
    assign eligible[carrier] = carrier_enable[carrier] &&
                               ready_q[carrier][dispatch_half_q[carrier]] &&
                               ((carrier_code[carrier] == 2'd1) ? viterbi_free :
                                                                  (engine_free != 4'd0));
  end

  // The selection works on registered eligibility and pauses in the cycle
  // after a dispatch, which that eligibility does not show yet. Stage 1
  // checks the live eligibility again.
  assign select_request = (dispatch_hold || select_valid_q || d2_valid_q) ? '0 : eligible_q;

  round_robin #(
    .WIDTH (CARRIERS)
  ) u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (select_request),
    .advance (select_request != '0),
    .grant   (select_grant)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible_q     <= '0;
      select_q       <= '0;
      select_valid_q <= 1'b0;
    end else begin
      eligible_q     <= eligible;
      select_q       <= select_grant;
      select_valid_q <= select_request != '0;
    end
  end

  // ===========================================================================
  // Dispatch, stage 1: state update and descriptor
  // ===========================================================================
  // The selection is checked again, because ENGINE_CTRL or the carrier may
  // have changed since stage 0.
  logic        selected_conv;
  logic [3:0]  lowest_engine;
  logic [1:0]  selected_span_m1;
  logic [1:0]  selected_block;
  logic [1:0]  selected_code;
  logic [1:0]  selected_punct;
  logic [2:0]  selected_iterations;
  logic [1:0]  selected_ext_scale;
  logic [12:0] selected_base;
  logic [8:0]  selected_frame_words;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]  selected_last_word;
  logic [3:0]  selected_last_position;
  /* verilator lint_on UNUSEDSIGNAL */

  // The one-hot selection picks every field directly
  always_comb begin
    selected_carrier    = '0;
    selected_code       = '0;
    selected_punct      = '0;
    selected_span_m1    = '0;
    selected_block      = '0;
    selected_half       = 1'b0;
    selected_iterations = '0;
    selected_ext_scale  = '0;
    selected_base       = '0;
    selected_blocks     = '0;
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      selected_carrier    |= {3{select_q[carrier]}} & 3'(carrier);
      selected_code       |= {2{select_q[carrier]}} & carrier_code[carrier];
      selected_punct      |= {2{select_q[carrier]}} & carrier_punct[carrier];
      selected_span_m1    |= {2{select_q[carrier]}} & carrier_span_m1[carrier];
      selected_block      |= {2{select_q[carrier]}} & dispatch_block_q[carrier];
      selected_half       |= select_q[carrier] && dispatch_half_q[carrier];
      selected_iterations |= {3{select_q[carrier]}} & carrier_iterations[carrier];
      selected_ext_scale  |= {2{select_q[carrier]}} & carrier_ext_scale[carrier];
      selected_base       |= {13{select_q[carrier]}} & carrier_base[carrier];
      selected_blocks     |= {16{select_q[carrier]}} & carrier_blocks[carrier];
    end
  end

  assign selected_conv  = selected_code == 2'd1;
  assign lowest_engine  = engine_free & ~(engine_free - 4'd1);
  assign target         = selected_conv ? 5'b10000 : {1'b0, lowest_engine};
  assign go             = select_valid_q && ((select_q & eligible) != '0);

  frame_format u_frame_format (
    .code          (selected_code),
    .punct         (selected_punct),
    .frame_words   (selected_frame_words),
    .last_word     (selected_last_word),
    .last_position (selected_last_position)
  );

  // ===========================================================================
  // Dispatch, stages 2 and 3: block start address
  // ===========================================================================
  // Block b of half h starts at base + (h * S + b) * frame_words. The frame
  // slot index has three bits, so the product is a sum of shifted copies.
  logic [READERS-1:0]  d2_target_q;
  logic [2:0]          d2_carrier_q;
  logic [1:0]          d2_punct_q;
  logic [2:0]          d2_iterations_q;
  logic [1:0]          d2_ext_scale_q;
  logic [12:0]         d2_base_q;
  logic [8:0]          d2_frame_words_q;
  logic [1:0]          d2_span_m1_q;
  logic [1:0]          d2_block_q;
  logic [2:0]          d2_slot_q;
  logic                d3_valid_q;
  logic [READERS-1:0]  d3_target_q;
  logic [2:0]          d3_carrier_q;
  logic [1:0]          d3_punct_q;
  logic [2:0]          d3_iterations_q;
  logic [1:0]          d3_ext_scale_q;
  logic [12:0]         d3_partial_low_q;
  logic [12:0]         d3_partial_high_q;
  logic [12:0]         d3_wrap_product_q;
  logic [8:0]          d3_frame_words_q;
  logic [1:0]          d3_span_m1_q;
  logic [1:0]          d3_block_q;
  logic [12:0]         frame_words_1;
  logic [12:0]         frame_words_2;
  logic [12:0]         frame_words_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d2_valid_q       <= 1'b0;
      d2_target_q      <= '0;
      d2_carrier_q     <= '0;
      d2_punct_q       <= '0;
      d2_iterations_q  <= '0;
      d2_ext_scale_q   <= '0;
      d2_base_q        <= '0;
      d2_frame_words_q <= '0;
      d2_span_m1_q     <= '0;
      d2_block_q       <= '0;
      d2_slot_q        <= '0;
    end else begin
      d2_valid_q       <= go;
      d2_target_q      <= target;
      d2_carrier_q     <= selected_carrier;
      d2_punct_q       <= selected_punct;
      d2_iterations_q  <= selected_iterations;
      d2_ext_scale_q   <= selected_ext_scale;
      d2_base_q        <= selected_base;
      d2_frame_words_q <= selected_frame_words;
      d2_span_m1_q     <= selected_span_m1;
      d2_block_q       <= selected_block;
      d2_slot_q        <= (selected_half ? {1'b0, selected_span_m1} + 3'd1 : 3'd0) +
                          {1'b0, selected_block};
    end
  end

  // The output arbiter records the dispatch order from stage 2. The sequence
  // number is the blocks counter read at dispatch.
  assign order_push     = d2_valid_q ? d2_target_q : '0;
  assign order_carrier  = d2_carrier_q;
  assign order_sequence = blocks_read_q[3:0];

  assign frame_words_1 = {4'd0, d2_frame_words_q};
  assign frame_words_2 = {3'd0, d2_frame_words_q, 1'b0};
  assign frame_words_4 = {2'd0, d2_frame_words_q, 2'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d3_valid_q        <= 1'b0;
      d3_target_q       <= '0;
      d3_carrier_q      <= '0;
      d3_punct_q        <= '0;
      d3_iterations_q   <= '0;
      d3_ext_scale_q    <= '0;
      d3_frame_words_q  <= '0;
      d3_span_m1_q      <= '0;
      d3_block_q        <= '0;
      d3_partial_low_q  <= '0;
      d3_partial_high_q <= '0;
      d3_wrap_product_q <= '0;
    end else begin
      d3_valid_q        <= d2_valid_q;
      d3_target_q       <= d2_target_q;
      d3_carrier_q      <= d2_carrier_q;
      d3_punct_q        <= d2_punct_q;
      d3_iterations_q   <= d2_iterations_q;
      d3_ext_scale_q    <= d2_ext_scale_q;
      d3_frame_words_q  <= d2_frame_words_q;
      d3_span_m1_q      <= d2_span_m1_q;
      d3_block_q        <= d2_block_q;
      d3_partial_low_q  <= d2_base_q + (d2_slot_q[0] ? frame_words_1 : 13'd0);
      d3_partial_high_q <= (d2_slot_q[1] ? frame_words_2 : 13'd0) +
                           (d2_slot_q[2] ? frame_words_4 : 13'd0);
      d3_wrap_product_q <= (d2_span_m1_q[0] ? frame_words_1 : 13'd0) +
                           (d2_span_m1_q[1] ? frame_words_2 : 13'd0);
    end
  end

  // Read port setup, registered in the port at the descriptor's edge
  assign setup_valid       = d3_valid_q ? d3_target_q : '0;
  assign setup_start       = d3_partial_low_q + d3_partial_high_q;
  assign setup_wrap_step   = 13'd1 - d3_wrap_product_q;
  assign setup_frame_words = d3_frame_words_q;
  assign setup_span_m1     = d3_span_m1_q;
  assign setup_block       = d3_block_q;

  // ===========================================================================
  // Descriptors
  // ===========================================================================
  // Every decoder has its own descriptor register at its boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_desc_valid      <= '0;
      engine_desc_carrier    <= '0;
      engine_desc_punct      <= '0;
      engine_desc_iterations <= '0;
      engine_desc_ext_scale  <= '0;
      viterbi_desc_valid     <= 1'b0;
      viterbi_desc_carrier   <= '0;
      viterbi_desc_punct     <= '0;
    end else begin
      engine_desc_valid  <= d3_valid_q ? d3_target_q[3:0] : '0;
      viterbi_desc_valid <= d3_valid_q && d3_target_q[VITERBI];
      for (int engine = 0; engine < 4; engine++) begin
        engine_desc_carrier[engine]    <= d3_carrier_q;
        engine_desc_punct[engine]      <= d3_punct_q;
        engine_desc_iterations[engine] <= d3_iterations_q;
        engine_desc_ext_scale[engine]  <= d3_ext_scale_q;
      end
      viterbi_desc_carrier <= d3_carrier_q;
      viterbi_desc_punct   <= d3_punct_q;
    end
  end

endmodule
