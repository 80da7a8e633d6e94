// ============================================================================
// siso.sv : sliding-window max-log-MAP decoder of one half-iteration
// ============================================================================
module siso #(
  parameter int WINDOW = 20
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load_valid,
  input  logic [8:0]  load_systematic,
  input  logic [5:0]  load_parity,
  input  logic [9:0]  load_address,
  input  logic        read_valid,
  input  logic [8:0]  read_systematic,
  input  logic [5:0]  read_parity,
  input  logic [9:0]  read_address,
  output logic        step_loaded,
  output logic        out_valid,
  output logic [11:0] out_extrinsic,
  output logic        out_decision,
  output logic [9:0]  out_address,
  output logic        done
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // Window n arrives in period n. Period p runs the acquisition over window
  // p-1, the forward recursion over window p-2 and the backward recursion
  // with the outputs over window p-3. The last period is the one that gives
  // the output of step 1023.
  localparam int STEPS       = 1027;
  localparam int DATA_STEPS  = 1024;
  localparam int WINDOWS     = (STEPS + WINDOW - 1) / WINDOW;
  localparam int LAST_WINDOW = WINDOWS - 1;
  localparam int LAST_LENGTH = STEPS - LAST_WINDOW * WINDOW;
  localparam int DATA_WINDOW = (DATA_STEPS - 1) / WINDOW;
  localparam int DATA_OFFSET = DATA_STEPS - 1 - DATA_WINDOW * WINDOW;
  localparam int PERIODS     = DATA_WINDOW + 4;
  localparam int DEPTH       = 4 * WINDOW - 2;
  localparam int PHASE_BITS  = $clog2(WINDOW);
  localparam int PERIOD_BITS = $clog2(PERIODS + 1);

  // phases of the partial last window, and of step 1023
  localparam int LAST_FIRST_PHASE = WINDOW - LAST_LENGTH;
  localparam int LAST_STEP_PHASE  = LAST_LENGTH - 1;
  localparam int DATA_FIRST_PHASE = WINDOW - 1 - DATA_OFFSET;

  localparam logic [PHASE_BITS-1:0]  PHASE_END        = PHASE_BITS'(WINDOW - 1);
  localparam logic [PERIOD_BITS-1:0] PERIOD_END       = PERIOD_BITS'(PERIODS - 1);
  localparam logic [PERIOD_BITS-1:0] ACQUIRE_LAST     = PERIOD_BITS'(LAST_WINDOW + 1);
  localparam logic [PERIOD_BITS-1:0] FORWARD_LAST     = PERIOD_BITS'(LAST_WINDOW + 2);
  localparam logic [PERIOD_BITS-1:0] BACKWARD_LAST    = PERIOD_BITS'(LAST_WINDOW + 3);
  localparam logic [PERIOD_BITS-1:0] OUTPUT_LAST      = PERIOD_BITS'(DATA_WINDOW + 3);
  localparam logic [PERIOD_BITS-1:0] LAST_ARRIVAL    = PERIOD_BITS'(LAST_WINDOW);

  localparam logic [11:0] MINUS_B  = 12'hF80;
  localparam logic [95:0] TERMINAL = {{7{MINUS_B}}, 12'h000};

  // ==========================================================================
  // Trellis
  // ==========================================================================

  function automatic int next_state(input int state, input int input_bit);
    int feedback;
    feedback = input_bit ^ ((state >> 1) & 1) ^ (state & 1);
    return 4 * feedback + 2 * ((state >> 2) & 1) + ((state >> 1) & 1);
  endfunction

  function automatic int previous_state(input int state, input int input_bit);
    return 4 * ((state >> 1) & 1) + 2 * (state & 1) + (((state >> 2) & 1) ^ input_bit ^ (state & 1));
  endfunction

  // The candidate with input 0 carries Ls, so it is the upper one. The compare
  // forms upper - lower + (upper branch - lower branch) in carry-save form, so
  // the sign does not wait for the candidate adders. The +1 of the two's
  // complement of the lower metric enters as the free low carry bit.
  function automatic logic [11:0] compare_select(
    input logic [11:0] upper,
    input logic [11:0] lower,
    input logic [8:0]  upper_branch,
    input logic [8:0]  lower_branch,
    input logic [8:0]  branch_difference
  );
    logic [11:0] upper_candidate;
    logic [11:0] lower_candidate;
    logic [11:0] addend;
    logic [11:0] lower_inverted;
    logic [11:0] partial_sum;
    logic [11:0] partial_carry;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [11:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    upper_candidate = upper + {{3{upper_branch[8]}}, upper_branch};
    lower_candidate = lower + {{3{lower_branch[8]}}, lower_branch};
    addend          = {{3{branch_difference[8]}}, branch_difference};
    lower_inverted  = ~lower;
    partial_sum     = upper ^ lower_inverted ^ addend;
    partial_carry   = {(upper[10:0] & lower_inverted[10:0]) | (upper[10:0] & addend[10:0])
                       | (lower_inverted[10:0] & addend[10:0]), 1'b1};
    difference      = partial_sum + partial_carry;
    return difference[11] ? lower_candidate : upper_candidate;
  endfunction

  // Entry j of class c: states 0, 1, 6, 7 for r1 = r2 and 2, 3, 4, 5 else
  function automatic int class_state(input int class_index, input int j);
    return (class_index == 0) ? ((j < 2) ? j : j + 4) : j + 2;
  endfunction

  // modulo maximum
  function automatic logic [11:0] larger(input logic [11:0] first, input logic [11:0] second);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [11:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    difference = first - second;
    return difference[11] ? second : first;
  endfunction

  // ==========================================================================
  // Input register and step clock
  // ==========================================================================

  // entry: systematic [24:16], parity [15:10], write address [9:0]
  logic        input_valid;
  logic [24:0] input_entry;
  logic        draining;
  logic        advance;
  logic        step_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= load_valid | read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      input_entry <= {load_systematic, load_parity, load_address};
    end else begin
      input_entry <= {read_systematic, read_parity, read_address};
    end
  end

  assign step_loaded = input_valid;

  // Everything behind the input register moves only on a step, so it runs on
  // its own gated clock and needs no enables.
  assign advance = input_valid | draining;

  clock_gate u_step_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  // ==========================================================================
  // Step coordinates
  // ==========================================================================

  // Period and phase of the next step, for the read stage. Reset leaves the
  // registered flags of step (0, 0), so the count restarts at phase 1, which
  // is also where it stands after the last step of a half-iteration.
  logic [PERIOD_BITS-1:0] period;
  logic [PHASE_BITS-1:0]  phase;

  logic                   forward_valid;
  logic                   acquire_valid;
  logic                   backward_valid;
  logic                   backward_data;
  logic                   window_end;
  logic                   acquire_terminal;
  logic                   handoff_terminal;
  logic                   last_step;
  logic                   final_step;
  logic [PHASE_BITS-1:0]  stack_address;

  // the same, registered for the recursion stage
  logic                   x_forward_valid;
  logic                   x_acquire_valid;
  logic                   x_backward_valid;
  logic                   x_backward_data;
  logic                   x_window_end;
  logic                   x_acquire_terminal;
  logic                   x_handoff_terminal;
  logic                   x_last_step;
  logic                   x_final_step;
  logic [PHASE_BITS-1:0]  x_stack_address;

  assign acquire_valid    = (period >= PERIOD_BITS'(1))
                          & ((period < ACQUIRE_LAST) | ((period == ACQUIRE_LAST) & (int'(phase) >= LAST_FIRST_PHASE)));
  assign forward_valid    = (period >= PERIOD_BITS'(2))
                          & ((period < FORWARD_LAST) | ((period == FORWARD_LAST) & (int'(phase) <= LAST_STEP_PHASE)));
  assign backward_valid   = (period >= PERIOD_BITS'(3))
                          & ((period < BACKWARD_LAST) | ((period == BACKWARD_LAST) & (int'(phase) >= LAST_FIRST_PHASE)));
  assign backward_data    = (period >= PERIOD_BITS'(3))
                          & ((period < OUTPUT_LAST) | ((period == OUTPUT_LAST) & (int'(phase) >= DATA_FIRST_PHASE)));
  assign window_end       = phase == PHASE_END;
  assign acquire_terminal = period == LAST_ARRIVAL;
  assign handoff_terminal = period == FORWARD_LAST;
  assign last_step        = (period == LAST_ARRIVAL) & (int'(phase) == LAST_STEP_PHASE);
  assign final_step       = (period == PERIOD_END) & window_end;
  assign stack_address    = period[0] ? PHASE_END - phase : phase;

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      period             <= '0;
      phase              <= PHASE_BITS'(1);
      x_forward_valid    <= 1'b0;
      x_acquire_valid    <= 1'b0;
      x_backward_valid   <= 1'b0;
      x_backward_data    <= 1'b0;
      x_window_end       <= 1'b0;
      x_acquire_terminal <= 1'b0;
      x_handoff_terminal <= 1'b0;
      x_last_step        <= 1'b0;
      x_final_step       <= 1'b0;
      x_stack_address    <= '0;
    end else begin
      if (window_end) begin
        phase <= '0;
        if (period == PERIOD_END) begin
          period <= '0;
        end else begin
          period <= period + PERIOD_BITS'(1);
        end
      end else begin
        phase <= phase + PHASE_BITS'(1);
      end
      x_forward_valid    <= forward_valid;
      x_acquire_valid    <= acquire_valid;
      x_backward_valid   <= backward_valid;
      x_backward_data    <= backward_data;
      x_window_end       <= window_end;
      x_acquire_terminal <= acquire_terminal;
      x_handoff_terminal <= handoff_terminal;
      x_last_step        <= last_step;
      x_final_step       <= final_step;
      x_stack_address    <= stack_address;
    end
  end

  // After the block's last step the window machinery runs on by itself
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
    end else if (x_final_step) begin
      draining <= 1'b0;
    end else if (x_last_step) begin
      draining <= 1'b1;
    end
  end

  // ==========================================================================
  // Input buffer
  // ==========================================================================

  // Position d holds the step that arrived d steps ago, position 0 being the
  // input register. Each recursion reads the step it needs one step ahead.
  logic [24:0] line [1:DEPTH];
  logic [14:0] acquire_tap  [WINDOW];
  logic [24:0] backward_tap [WINDOW];
  logic [14:0] acquire_read;
  logic [14:0] forward_read;
  logic [24:0] backward_read;

  always_ff @(posedge step_clk) begin
    line[1] <= input_entry;
    for (int position = 2; position <= DEPTH; position++) begin
      line[position] <= line[position-1];
    end
  end

  for (genvar j = 0; j < WINDOW; j++) begin : g_tap
    if (j == 0) begin : g_input
      assign acquire_tap[j] = input_entry[24:10];
    end else begin : g_line
      assign acquire_tap[j] = line[2*j][24:10];
    end
    assign backward_tap[j] = line[2*WINDOW + 2*j];
  end

  assign acquire_read  = acquire_tap[phase];
  assign forward_read  = line[2*WINDOW - 1][24:10];
  assign backward_read = backward_tap[phase];

  // ==========================================================================
  // Branch registers
  // ==========================================================================

  logic [8:0] forward_systematic;
  logic [5:0] forward_parity;
  logic [8:0] forward_sum;
  logic [8:0] forward_difference;
  logic [8:0] acquire_systematic;
  logic [5:0] acquire_parity;
  logic [8:0] acquire_sum;
  logic [8:0] acquire_difference;
  logic [8:0] backward_systematic;
  logic [5:0] backward_parity;
  logic [8:0] backward_sum;
  logic [8:0] backward_difference;
  logic [9:0] backward_address;

  always_ff @(posedge step_clk) begin
    forward_systematic  <= forward_read[14:6];
    forward_parity      <= forward_read[5:0];
    forward_sum         <= forward_read[14:6] + {{3{forward_read[5]}}, forward_read[5:0]};
    forward_difference  <= forward_read[14:6] - {{3{forward_read[5]}}, forward_read[5:0]};
    acquire_systematic  <= acquire_read[14:6];
    acquire_parity      <= acquire_read[5:0];
    acquire_sum         <= acquire_read[14:6] + {{3{acquire_read[5]}}, acquire_read[5:0]};
    acquire_difference  <= acquire_read[14:6] - {{3{acquire_read[5]}}, acquire_read[5:0]};
    backward_systematic <= backward_read[24:16];
    backward_parity     <= backward_read[15:10];
    backward_sum        <= backward_read[24:16] + {{3{backward_read[15]}}, backward_read[15:10]};
    backward_difference <= backward_read[24:16] - {{3{backward_read[15]}}, backward_read[15:10]};
    backward_address    <= backward_read[9:0];
  end

  // ==========================================================================
  // Recursions
  // ==========================================================================

  logic [7:0][11:0] alpha;
  logic [7:0][11:0] acquire_beta;
  logic [7:0][11:0] backward_beta;
  logic [7:0][11:0] forward_next;
  logic [7:0][11:0] acquire_next;
  logic [7:0][11:0] backward_next;

  for (genvar s = 0; s < 8; s++) begin : g_state
    localparam int  UPPER_PREVIOUS = previous_state(s, 0);
    localparam int  LOWER_PREVIOUS = previous_state(s, 1);
    localparam int  UPPER_NEXT     = next_state(s, 0);
    localparam int  LOWER_NEXT     = next_state(s, 1);
    localparam bit  FORWARD_FULL   = ((s >> 1) & 1) == (s & 1);
    localparam bit  BACKWARD_FULL  = ((s >> 2) & 1) == ((s >> 1) & 1);

    // The pair either has the branches Ls + Lp and 0 (full) or Ls and Lp
    if (FORWARD_FULL) begin : g_forward_full
      assign forward_next[s] = compare_select(alpha[UPPER_PREVIOUS], alpha[LOWER_PREVIOUS],
                                              forward_sum, 9'd0, forward_sum);
    end else begin : g_forward_split
      assign forward_next[s] = compare_select(alpha[UPPER_PREVIOUS], alpha[LOWER_PREVIOUS],
                                              forward_systematic,
                                              {{3{forward_parity[5]}}, forward_parity},
                                              forward_difference);
    end

    if (BACKWARD_FULL) begin : g_backward_full
      assign acquire_next[s]  = compare_select(acquire_beta[UPPER_NEXT], acquire_beta[LOWER_NEXT],
                                               acquire_sum, 9'd0, acquire_sum);
      assign backward_next[s] = compare_select(backward_beta[UPPER_NEXT], backward_beta[LOWER_NEXT],
                                               backward_sum, 9'd0, backward_sum);
    end else begin : g_backward_split
      assign acquire_next[s]  = compare_select(acquire_beta[UPPER_NEXT], acquire_beta[LOWER_NEXT],
                                               acquire_systematic,
                                               {{3{acquire_parity[5]}}, acquire_parity},
                                               acquire_difference);
      assign backward_next[s] = compare_select(backward_beta[UPPER_NEXT], backward_beta[LOWER_NEXT],
                                               backward_systematic,
                                               {{3{backward_parity[5]}}, backward_parity},
                                               backward_difference);
    end
  end

  // A step outside the block leaves the terminal vector, which is where the
  // first recursion and the recursions over the last window start.
  always_ff @(posedge step_clk) begin
    if (x_forward_valid) begin
      alpha <= forward_next;
    end else begin
      alpha <= TERMINAL;
    end

    if (x_window_end) begin
      acquire_beta <= x_acquire_terminal ? TERMINAL : '0;
    end else if (x_acquire_valid) begin
      acquire_beta <= acquire_next;
    end else begin
      acquire_beta <= TERMINAL;
    end

    if (x_window_end) begin
      backward_beta <= x_handoff_terminal ? TERMINAL : acquire_next;
    end else if (x_backward_valid) begin
      backward_beta <= backward_next;
    end else begin
      backward_beta <= TERMINAL;
    end
  end

  // ==========================================================================
  // Window stack
  // ==========================================================================

  // Alpha is stored relative to state 0, which leaves the output unchanged.
  // The read and the write of a step share one entry, and the direction of
  // the addresses alternates by period.
  logic [6:0][10:0] alpha_relative;
  logic [6:0][10:0] stack [WINDOW];
  logic [6:0][10:0] alpha_popped;

  for (genvar s = 1; s < 8; s++) begin : g_relative
    assign alpha_relative[s-1] = alpha[s][10:0] - alpha[0][10:0];
  end

  always_ff @(posedge step_clk) begin
    stack[x_stack_address] <= alpha_relative;
  end

  assign alpha_popped = stack[x_stack_address];

  // ==========================================================================
  // Output sums
  // ==========================================================================

  logic [1:0][7:0][11:0] sums;
  logic [1:0][7:0][11:0] s2_sums;
  logic                  s2_valid;
  logic                  s2_fresh;
  logic [8:0]            s2_systematic;
  logic [5:0]            s2_parity;
  logic [9:0]            s2_address;

  for (genvar u = 0; u < 2; u++) begin : g_sum_input
    for (genvar s = 0; s < 8; s++) begin : g_sum_state
      if (s == 0) begin : g_base
        assign sums[u][s] = backward_beta[next_state(s, u)];
      end else begin : g_offset
        assign sums[u][s] = {alpha_popped[s-1][10], alpha_popped[s-1]} + backward_beta[next_state(s, u)];
      end
    end
  end

  always_ff @(posedge step_clk) begin
    s2_sums       <= sums;
    s2_valid      <= x_backward_data;
    s2_systematic <= backward_systematic;
    s2_parity     <= backward_parity;
    s2_address    <= backward_address;
  end

  // ==========================================================================
  // Output pipeline
  // ==========================================================================

  // From here on the stages move every cycle, and a result enters once per
  // step. States with r1 = r2 have parity 0 for input 0, the others for 1.
  // Done is raised two cycles before the last extrinsic write, because the
  // next pass reads u_sysext no earlier than three cycles after it starts.

  logic [1:0][1:0][1:0][11:0] s3_pairs;
  logic                       s3_valid;
  logic [8:0]                 s3_systematic;
  logic [5:0]                 s3_parity;
  logic [9:0]                 s3_address;
  logic [1:0][1:0][11:0]      s4_classes;
  logic                       s4_valid;
  logic [8:0]                 s4_systematic;
  logic [9:0]                 s4_address;
  logic [1:0][11:0]           s5_maximum;
  logic                       s5_valid;
  logic [8:0]                 s5_systematic;
  logic [9:0]                 s5_address;
  logic [11:0]                extrinsic;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]                posterior;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                       final_2;
  logic                       final_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_fresh  <= 1'b0;
      s3_valid  <= 1'b0;
      s4_valid  <= 1'b0;
      s5_valid  <= 1'b0;
      out_valid <= 1'b0;
      final_2   <= 1'b0;
      final_3   <= 1'b0;
      done      <= 1'b0;
    end else begin
      s2_fresh  <= advance;
      s3_valid  <= s2_fresh & s2_valid;
      s4_valid  <= s3_valid;
      s5_valid  <= s4_valid;
      out_valid <= s5_valid;
      final_2   <= advance & x_final_step;
      final_3   <= final_2;
      done      <= final_3;
    end
  end

  logic [1:0][1:0][1:0][11:0] pairs;
  logic [1:0][1:0][11:0]      classes;
  logic [1:0][11:0]           maximum;

  for (genvar u = 0; u < 2; u++) begin : g_output_input
    for (genvar c = 0; c < 2; c++) begin : g_output_class
      // pairs
      for (genvar j = 0; j < 2; j++) begin : g_pair
        assign pairs[u][c][j] = larger(s2_sums[u][class_state(c, 2*j)], s2_sums[u][class_state(c, 2*j+1)]);
      end

      // classes, with the parity branch where the parity bit is 0
      if (c == u) begin : g_parity
        assign classes[u][c] = larger(s3_pairs[u][c][0], s3_pairs[u][c][1]) + {{6{s3_parity[5]}}, s3_parity};
      end else begin : g_plain
        assign classes[u][c] = larger(s3_pairs[u][c][0], s3_pairs[u][c][1]);
      end
    end

    // maximum per input bit
    assign maximum[u] = larger(s4_classes[u][0], s4_classes[u][1]);
  end

  always_ff @(posedge clk) begin
    s3_pairs      <= pairs;
    s3_systematic <= s2_systematic;
    s3_parity     <= s2_parity;
    s3_address    <= s2_address;
    s4_classes    <= classes;
    s4_systematic <= s3_systematic;
    s4_address    <= s3_address;
    s5_maximum    <= maximum;
    s5_systematic <= s4_systematic;
    s5_address    <= s4_address;
  end

  // extrinsic and hard decision
  assign extrinsic = s5_maximum[0] - s5_maximum[1];
  assign posterior = {{3{s5_systematic[8]}}, s5_systematic} + s5_maximum[0] - s5_maximum[1];

  always_ff @(posedge clk) begin
    out_extrinsic <= extrinsic;
    out_decision  <= posterior[11];
    out_address   <= s5_address;
  end

endmodule
