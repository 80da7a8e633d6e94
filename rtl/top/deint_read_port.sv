// ============================================================================
// deint_read_port.sv : permuted word addresses for one bank reader
// ============================================================================
module deint_read_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        setup_valid,
  input  logic [12:0] setup_start,
  input  logic [8:0]  setup_frame_words,
  input  logic [12:0] setup_wrap_step,
  input  logic [1:0]  setup_span_m1,
  input  logic [1:0]  setup_block,
  input  logic        fetch_req,
  input  logic        grant,
  output logic        want,
  output logic [12:0] address,
  output logic        block_done,
  output logic        select_valid,
  output logic [2:0]  select_bank
);

  logic        request_q;
  logic        want_q;
  logic [2:0]  backlog_q;
  logic [2:0]  backlog_up;
  logic [12:0] address_q;
  logic [1:0]  frame_q;
  logic [1:0]  span_m1_q;
  logic [9:0]  step_up_q;
  logic [12:0] wrap_step_q;
  logic [8:0]  remaining_q;
  logic        wrap_q;
  logic [12:0] step;
  logic [2:0]  pipe_valid_q;
  logic [2:0]  pipe_bank_q [3];

  // ---------------------------------------------------------------------------
  // Request register and backlog
  // ---------------------------------------------------------------------------
  // want is registered as well. Both outcomes of the grant are prepared from
  // the flops, so the grant only selects.
  assign want       = want_q;
  assign address    = address_q;
  assign backlog_up = backlog_q + {2'd0, request_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      want_q    <= 1'b0;
      backlog_q <= '0;
    end else begin
      request_q <= fetch_req;
      want_q    <= fetch_req || (grant ? (backlog_up > 3'd1) : (backlog_up != 3'd0));
      backlog_q <= grant ? backlog_up - 3'd1 : backlog_up;
    end
  end

  // ---------------------------------------------------------------------------
  // Next word address
  // ---------------------------------------------------------------------------
  // Word j + 1 lies one frame slot and one word further on, or, after the
  // last frame of the group, back to frame 0 of the group and one word on.
  // The address of the next request is therefore ready before it arrives.
  assign step = wrap_q ? wrap_step_q : {3'd0, step_up_q};

  logic block_clk;
  logic word_clk;

  clock_gate u_block_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (setup_valid),
    .scan_en   (scan_en),
    .gated_clk (block_clk)
  );

  clock_gate u_word_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (setup_valid || grant),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      span_m1_q   <= '0;
      step_up_q   <= '0;
      wrap_step_q <= '0;
    end else begin
      span_m1_q   <= setup_span_m1;
      step_up_q   <= {1'b0, setup_frame_words} + 10'd1;
      wrap_step_q <= setup_wrap_step;
    end
  end

  // The wrap flag belongs to the frame in frame_q and is set with it
  logic [1:0] frame_next;

  assign frame_next = wrap_q ? 2'd0 : frame_q + 2'd1;

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      address_q   <= '0;
      frame_q     <= '0;
      wrap_q      <= 1'b1;
      remaining_q <= '0;
    end else if (setup_valid) begin
      address_q   <= setup_start;
      frame_q     <= setup_block;
      wrap_q      <= setup_block == setup_span_m1;
      remaining_q <= setup_frame_words;
    end else begin
      address_q   <= address_q + step;
      frame_q     <= frame_next;
      wrap_q      <= frame_next == span_m1_q;
      remaining_q <= remaining_q - 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_done <= 1'b0;
    end else begin
      block_done <= grant && (remaining_q == 9'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Response pipeline
  // ---------------------------------------------------------------------------
  // Grant, bank input register, SRAM access, bank data-out register: the
  // crossbar selects the bank three cycles after the grant.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid_q <= '0;
      for (int stage = 0; stage < 3; stage++) begin
        pipe_bank_q[stage] <= '0;
      end
    end else begin
      pipe_valid_q   <= {pipe_valid_q[1:0], grant};
      pipe_bank_q[0] <= address_q[2:0];
      pipe_bank_q[1] <= pipe_bank_q[0];
      pipe_bank_q[2] <= pipe_bank_q[1];
    end
  end

  assign select_valid = pipe_valid_q[2];
  assign select_bank  = pipe_bank_q[2];

endmodule
