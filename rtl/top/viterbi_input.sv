// ============================================================================
// viterbi_input.sv : fetch requests, word queue and depuncturing
// ============================================================================
module viterbi_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        active,
  input  logic [1:0]  punct,
  output logic        fetch_req,
  input  logic        fetch_valid,
  input  logic [59:0] fetch_data,
  input  logic        step_go,
  output logic        branch_valid,
  output logic [5:0]  llr0,
  output logic [5:0]  llr1,
  output logic [6:0]  llr_sum,
  output logic [6:0]  llr_difference,
  output logic [7:0]  llr_sum_negated,
  output logic [6:0]  llr_difference_negated
);

  localparam int STEPS = 1028;

  logic       punct1;
  logic       punct2;
  logic [7:0] frame_words;

  assign punct1      = (punct == 2'd1);
  assign punct2      = (punct == 2'd2);
  assign frame_words = punct1 ? 8'd155 : punct2 ? 8'd138 : 8'd206;

  // ---------------------------------------------------------------------------
  // Fetch requests
  // ---------------------------------------------------------------------------
  // A credit stands for one queue entry, so the queue never overflows while up
  // to four requests are outstanding.
  logic [7:0] requested;
  logic [2:0] fetch_credits;
  logic       issue;
  logic       pop;

  assign issue = active && (fetch_credits != 3'd0) && (requested != frame_words);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_req     <= 1'b0;
      requested     <= '0;
      fetch_credits <= 3'd4;
    end else if (start) begin
      fetch_req     <= 1'b0;
      requested     <= '0;
      fetch_credits <= 3'd4;
    end else begin
      fetch_req     <= issue;
      requested     <= requested + {7'd0, issue};
      fetch_credits <= fetch_credits - {2'd0, issue} + {2'd0, pop};
    end
  end

  // ---------------------------------------------------------------------------
  // Word queue
  // ---------------------------------------------------------------------------
  // The fill state is a thermometer code, one bit per entry. Each entry has
  // its own gated clock and takes the next entry while that is filled, else
  // the fetched word, so the data select does not wait for the pop.
  logic [3:0][59:0] queue;
  logic [3:0]       filled_q;
  logic [3:0]       kept;
  logic [3:0]       kept_below;

  assign kept       = pop ? {1'b0, filled_q[3:1]} : filled_q;
  assign kept_below = {kept[2:0], 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled_q <= '0;
    end else if (start) begin
      filled_q <= '0;
    end else begin
      filled_q <= fetch_valid ? {kept[2:0], 1'b1} : kept;
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_queue
    logic        slot_clk;
    logic        shift;
    logic        load;
    logic [59:0] slot_data;
    logic [59:0] slot_q;

    if (slot < 3) begin : g_shift
      assign shift     = filled_q[slot + 1];
      assign slot_data = shift ? queue[slot + 1] : fetch_data;
    end else begin : g_last
      assign shift     = 1'b0;
      assign slot_data = fetch_data;
    end

    assign load = (pop && shift) || (fetch_valid && kept_below[slot] && !kept[slot]);

    clock_gate u_slot_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= slot_data;
    end

    assign queue[slot] = slot_q;
  end

  // ---------------------------------------------------------------------------
  // Depuncturing
  // ---------------------------------------------------------------------------
  // Position 10 of the window is the first LLR of the next word, for a step
  // whose two LLRs straddle a word boundary.
  logic [5:0]  window [11];
  logic [3:0]  pointer;
  logic [3:0]  pointer_sum;
  logic [1:0]  phase;
  logic [10:0] step;
  logic        keep0;
  logic        keep1;
  logic        both;
  logic        available;
  logic        advance;
  logic [5:0]  first;
  logic [5:0]  second;
  logic [5:0]  value0;
  logic [5:0]  value1;

  for (genvar position = 0; position < 10; position++) begin : g_window
    assign window[position] = queue[0][6 * position +: 6];
  end
  assign window[10] = queue[1][5:0];

  assign keep0 = !(punct2 && (phase == 2'd2));
  assign keep1 = !(punct1 && phase[0]) && !(punct2 && (phase == 2'd1));
  assign both  = keep0 && keep1;

  assign first       = window[pointer];
  assign second      = window[pointer + 4'd1];
  assign pointer_sum = pointer + 4'd1 + {3'd0, both};
  assign pop         = advance && (pointer_sum >= 4'd10);

  assign available = filled_q[0] && !(both && (pointer == 4'd9) && !filled_q[1]);
  assign advance   = available && (step != 11'(STEPS)) && (!branch_valid || step_go);

  // The branch register and the read position move only on an advance, on
  // their own gated clock
  logic branch_clk;

  clock_gate u_branch_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (start || advance),
    .scan_en   (scan_en),
    .gated_clk (branch_clk)
  );

  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
      phase   <= '0;
      step    <= '0;
    end else if (start) begin
      pointer <= '0;
      phase   <= '0;
      step    <= '0;
    end else begin
      pointer <= (pointer_sum >= 4'd10) ? pointer_sum - 4'd10 : pointer_sum;
      phase   <= (phase == (punct2 ? 2'd2 : 2'd1)) ? 2'd0 : phase + 2'd1;
      step    <= step + 11'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Branch register
  // ---------------------------------------------------------------------------
  assign value0 = keep0 ? first : 6'd0;
  assign value1 = !keep1 ? 6'd0 : keep0 ? second : first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_valid <= 1'b0;
    end else if (start) begin
      branch_valid <= 1'b0;
    end else if (advance) begin
      branch_valid <= 1'b1;
    end else if (step_go) begin
      branch_valid <= 1'b0;
    end
  end

  always_ff @(posedge branch_clk) begin
    llr0                   <= value0;
    llr1                   <= value1;
    llr_sum                <= {value0[5], value0} + {value1[5], value1};
    llr_difference         <= {value0[5], value0} - {value1[5], value1};
    llr_sum_negated        <= 8'd0 - {{2{value0[5]}}, value0} - {{2{value1[5]}}, value1};
    llr_difference_negated <= {value1[5], value1} - {value0[5], value0};
  end

endmodule
