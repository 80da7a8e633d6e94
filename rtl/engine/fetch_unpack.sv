// ============================================================================
// fetch_unpack.sv : frame fetch, unpacking and depuncturing
// ============================================================================
module fetch_unpack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [1:0]  punct,
  output logic        fetch_request,
  input  logic        fetch_valid,
  input  logic [59:0] fetch_data,
  output logic        step_valid,
  output logic [8:0]  step_systematic,
  output logic [5:0]  step_parity,
  output logic [9:0]  step_address,
  output logic        write_enable,
  output logic [9:0]  write_address,
  output logic [5:0]  write_systematic,
  output logic [11:0] write_parity,
  output logic [71:0] tail,
  output logic        loaded
);

  localparam int SLOTS = 4;

  // data steps, three tail steps of each encoder
  localparam logic [10:0] FIRST_TAIL  = 11'd1024;
  localparam logic [10:0] SECOND_TAIL = 11'd1027;
  localparam logic [10:0] LAST_PAIR   = 11'd1029;

  // ==========================================================================
  // Requests
  // ==========================================================================

  logic       active;
  logic [8:0] frame_words;
  logic [8:0] requested;
  logic [2:0] slots_used;
  logic       pop;
  logic       finish;

  // puncturing 3 reads as 0
  assign frame_words = (punct == 2'd1) ? 9'd206 : (punct == 2'd2) ? 9'd155 : 9'd309;

  // A slot is held from the request until the word has been unpacked, so the
  // queue can never overflow. The first request goes out with the start.
  assign fetch_request = start | (active & (requested != frame_words) & (slots_used != 3'(SLOTS)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requested  <= '0;
      slots_used <= '0;
    end else if (start) begin
      requested  <= 9'd1;
      slots_used <= 3'd1;
    end else begin
      if (fetch_request) begin
        requested <= requested + 9'd1;
      end
      if (finish) begin
        slots_used <= '0;
      end else begin
        slots_used <= slots_used + 3'(fetch_request) - 3'(pop);
      end
    end
  end

  // ==========================================================================
  // Word queue
  // ==========================================================================

  // The input register is the logical tail of the queue, so a word can be
  // unpacked in the cycle after it arrives.
  logic [59:0] queue [SLOTS];
  logic [2:0]  queued;
  logic [59:0] current;
  logic [59:0] following;
  logic        current_ready;
  logic        following_ready;

  assign current         = (queued != 3'd0) ? queue[0] : fetch_data;
  assign following       = (queued >= 3'd2) ? queue[1] : fetch_data;
  assign current_ready   = (queued != 3'd0) | fetch_valid;
  assign following_ready = (queued >= 3'd2) | ((queued == 3'd1) & fetch_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= '0;
    end else if (finish) begin
      queued <= '0;
    end else begin
      queued <= queued + 3'(fetch_valid) - 3'(pop);
    end
  end

  // on a pop every entry takes the one behind it
  logic [59:0] behind [SLOTS];

  for (genvar j = 0; j < SLOTS; j++) begin : g_behind
    if (j < SLOTS - 1) begin : g_entry
      assign behind[j] = queue[j+1];
    end else begin : g_input
      assign behind[j] = fetch_data;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      if (pop) begin
        queue[j] <= (3'(j + 1) < queued) ? behind[j] : fetch_data;
      end else if (3'(j) >= queued) begin
        queue[j] <= fetch_data;
      end
    end
  end

  // ==========================================================================
  // Unpacking
  // ==========================================================================

  logic [10:0]  step;
  logic [3:0]   position;
  logic [119:0] stream;
  logic [5:0]   llr [3];
  logic [1:0]   needed;
  logic [4:0]   position_sum;
  logic         available;
  logic         take;
  logic         is_tail;
  logic         first_kept;
  logic         second_kept;
  logic [5:0]   systematic;
  logic [5:0]   first_parity;
  logic [5:0]   second_parity;

  assign stream = {following, current};

  for (genvar j = 0; j < 3; j++) begin : g_llr
    assign llr[j] = stream[6 * (32'(position) + j) +: 6];
  end

  // LLRs of the step, from the puncturing pattern
  assign is_tail = step >= FIRST_TAIL;

  assign needed      = (is_tail | (punct == 2'd1)) ? 2'd2
                    : (punct == 2'd2) ? (step[0] ? 2'd1 : 2'd2)
                    : 2'd3;
  assign first_kept  = is_tail | ((punct == 2'd1) ? ~step[0] : (punct == 2'd2) ? (step[1:0] == 2'd0) : 1'b1);
  assign second_kept = ~is_tail & ((punct == 2'd1) ? step[0] : (punct == 2'd2) ? (step[1:0] == 2'd2) : 1'b1);

  assign systematic    = llr[0];
  assign first_parity  = first_kept ? llr[1] : 6'd0;
  assign second_parity = ~second_kept ? 6'd0 : (needed == 2'd3) ? llr[2] : llr[1];

  assign position_sum = {1'b0, position} + {3'b0, needed};
  assign available    = current_ready & ((position_sum <= 5'd10) | following_ready);
  assign take         = active & available;
  assign pop          = take & (position_sum >= 5'd10);
  assign finish       = take & (step == LAST_PAIR);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active   <= 1'b0;
      loaded   <= 1'b0;
      step     <= '0;
      position <= '0;
    end else if (start) begin
      active   <= 1'b1;
      loaded   <= 1'b0;
      step     <= '0;
      position <= '0;
    end else if (finish) begin
      active   <= 1'b0;
      loaded   <= 1'b1;
      position <= '0;
    end else if (take) begin
      step     <= step + 11'd1;
      position <= pop ? 4'(position_sum - 5'd10) : position_sum[3:0];
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // The second encoder's tail is only kept for the later half-iterations
  assign step_valid      = take & (step < SECOND_TAIL);
  assign step_systematic = {{3{systematic[5]}}, systematic};
  assign step_parity     = first_parity;
  assign step_address    = step[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= take & ~is_tail;
    end
  end

  always_ff @(posedge clk) begin
    write_address    <= step[9:0];
    write_systematic <= systematic;
    write_parity     <= {second_parity, first_parity};
  end

  // tail pairs: x(1024+t), z(1024+t) for t = 0..2, then x'(1024+t), z'(1024+t)
  always_ff @(posedge clk) begin
    for (int t = 0; t < 6; t++) begin
      if (take & (step == FIRST_TAIL + 11'(t))) begin
        tail[12*t +: 12] <= {llr[1], llr[0]};
      end
    end
  end

endmodule
