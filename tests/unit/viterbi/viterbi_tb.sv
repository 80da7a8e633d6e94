// ============================================================================
// viterbi_tb.sv : unit testbench of the convolutional decoder
// ============================================================================
module viterbi_tb;

  localparam int MAX_CASES   = 8;
  localparam int MAX_WORDS   = 256;
  localparam int BLOCK_WORDS = 32;

  // ---------------------------------------------------------------------------
  // Settings (plusargs)
  // ---------------------------------------------------------------------------
  // +case0=DIR +case1=DIR ...   case folders, run in order
  // +repeats=N                  passes over the case list
  // +latency=N                  fetch response N cycles after the request
  // +gap=P                      percent chance of holding back a due response
  // +credit_delay=N             dec_credit returned 0 to N cycles late
  // +desc_delay=N               descriptor sent 0 to N cycles after the credit
  int    repeats      = 1;
  int    latency      = 7;
  int    gap          = 0;
  int    credit_delay = 0;
  int    desc_delay   = 0;
  int    case_count   = 0;
  string case_dir [MAX_CASES];

  // ---------------------------------------------------------------------------
  // Case data
  // ---------------------------------------------------------------------------
  logic [31:0] desc_file   [1];
  logic [63:0] fetch_file  [MAX_WORDS];
  logic [31:0] expect_file [BLOCK_WORDS];
  logic [63:0] fetch_words  [MAX_CASES * MAX_WORDS];
  logic [31:0] expect_words [MAX_CASES * BLOCK_WORDS];
  logic [2:0]  case_carrier [MAX_CASES];
  logic [1:0]  case_punct   [MAX_CASES];
  int          case_frame_words [MAX_CASES];

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        desc_valid = 1'b0;
  logic [2:0]  desc_carrier = '0;
  logic [1:0]  desc_punct = '0;
  logic        desc_credit;
  logic        fetch_req;
  logic        fetch_valid = 1'b0;
  logic [63:0] fetch_data = '0;
  logic        dec_valid;
  logic [31:0] dec_data;
  logic        dec_last;
  logic [2:0]  dec_carrier;
  logic        dec_credit = 1'b0;
  logic        stat_busy;

  always #5 clk = ~clk;

  viterbi u_viterbi (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .desc_valid   (desc_valid),
    .desc_carrier (desc_carrier),
    .desc_punct   (desc_punct),
    .desc_credit  (desc_credit),
    .fetch_req    (fetch_req),
    .fetch_valid  (fetch_valid),
    .fetch_data   (fetch_data),
    .dec_valid    (dec_valid),
    .dec_data     (dec_data),
    .dec_last     (dec_last),
    .dec_carrier  (dec_carrier),
    .dec_credit   (dec_credit),
    .stat_busy    (stat_busy)
  );

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------
  int cycle         = 0;
  int total_blocks  = 0;
  int blocks_sent   = 0;
  int blocks_done   = 0;
  int blocks_failed = 0;
  int errors        = 0;
  int errors_before = 0;
  int current_case  = 0;
  int block_start   = 0;
  int block_cycles  = 0;
  int longest_block = 0;
  int total_cycles  = 0;
  bit holding       = 1'b1;
  bit in_progress   = 1'b0;
  int desc_wait     = 0;

  int requests      = 0;
  int responses     = 0;
  int response_due [$];

  int tail_cycles   = 0;
  int gated_edges   = 0;
  int idle_edges    = -1;

  int words_seen    = 0;
  int dut_credits   = 4;
  int last_credit   = 0;
  int credit_due [$];

  function automatic int case_of_block(int block);
    return block % case_count;
  endfunction

  task automatic fail(string message);
    $display("ERROR cycle %0d block %0d: %s", cycle, blocks_sent - 1, message);
    errors++;
  endtask

  // ---------------------------------------------------------------------------
  // Setup
  // ---------------------------------------------------------------------------
  initial begin
    string name;
    string path;

    void'($value$plusargs("repeats=%d", repeats));
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("credit_delay=%d", credit_delay));
    void'($value$plusargs("desc_delay=%d", desc_delay));

    for (int index = 0; index < MAX_CASES; index++) begin
      name = $sformatf("case%0d=%%s", index);
      if ($value$plusargs(name, path)) begin
        case_dir[case_count] = path;
        case_count++;
      end
    end
    if (case_count == 0) begin
      $display("ERROR: no case given (+case0=DIR)");
      $finish;
    end

    for (int index = 0; index < case_count; index++) begin
      $readmemh({case_dir[index], "/desc.hex"}, desc_file);
      case_carrier[index] = desc_file[0][2:0];
      case_punct[index]   = desc_file[0][5:4];
      case (desc_file[0][5:4])
        2'd1:    case_frame_words[index] = 155;
        2'd2:    case_frame_words[index] = 138;
        default: case_frame_words[index] = 206;
      endcase
      for (int word = 0; word < MAX_WORDS; word++) fetch_file[word] = 'x;
      $readmemh({case_dir[index], "/fetch.hex"}, fetch_file, 0, case_frame_words[index] - 1);
      $readmemh({case_dir[index], "/expect.hex"}, expect_file);
      for (int word = 0; word < MAX_WORDS; word++) fetch_words[index * MAX_WORDS + word] = fetch_file[word];
      for (int word = 0; word < BLOCK_WORDS; word++) expect_words[index * BLOCK_WORDS + word] = expect_file[word];
      $display("case %0d: %s carrier %0d punct %0d frame_words %0d", index, case_dir[index],
               case_carrier[index], case_punct[index], case_frame_words[index]);
    end

    total_blocks = repeats * case_count;
    $display("settings: latency %0d gap %0d%% credit_delay %0d desc_delay %0d blocks %0d",
             latency, gap, credit_delay, desc_delay, total_blocks);

    // release on a falling edge, away from the sampling edge
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Cycle
  // ---------------------------------------------------------------------------
  // One process samples the outputs and drives the inputs, so that the bench
  // state has no race between processes.
  always @(posedge u_viterbi.gated_clk) gated_edges++;

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      check_gating();
      check_outputs();
      respond_fetch();
      drive_descriptor();
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  // Between two idle samples the gated clock must not run. The descriptor edge
  // and the edge that ends the block both lie outside such a pair.
  task automatic check_gating();
    bit idle;

    idle = !in_progress && !desc_valid;
    if (idle && idle_edges >= 0 && gated_edges != idle_edges) fail("gated clock running while idle");
    idle_edges = idle ? gated_edges : -1;
  endtask

  // ---------------------------------------------------------------------------
  // Descriptors and status
  // ---------------------------------------------------------------------------
  task automatic drive_descriptor();
    if (in_progress && !desc_credit && stat_busy !== 1'b1) fail("stat_busy low during a block");
    if (!in_progress && stat_busy !== 1'b0) fail("stat_busy high while idle");

    if (desc_valid) begin
      in_progress = 1'b1;
      block_start = cycle;
    end

    if (desc_credit) begin
      if (!in_progress) fail("desc_credit without a block");
      if (words_seen != BLOCK_WORDS) fail($sformatf("desc_credit after %0d words", words_seen));
      if (requests != case_frame_words[current_case])
        fail($sformatf("%0d fetch requests, expected %0d", requests, case_frame_words[current_case]));
      block_cycles = cycle - block_start;
      total_cycles += block_cycles;
      if (block_cycles > longest_block) longest_block = block_cycles;
      $display("block %0d case %0d: %0d cycles, %0s", blocks_done, current_case, block_cycles,
               errors == errors_before ? "pass" : "FAIL");
      if (errors != errors_before) blocks_failed++;
      errors_before = errors;
      blocks_done++;
      in_progress = 1'b0;
      holding     = 1'b1;
      desc_wait   = (desc_delay == 0) ? 0 : $urandom_range(desc_delay, 0);
    end

    desc_valid <= 1'b0;
    if (holding && blocks_sent < total_blocks) begin
      if (desc_wait > 0) begin
        desc_wait--;
      end else begin
        current_case = case_of_block(blocks_sent);
        desc_valid   <= 1'b1;
        desc_carrier <= case_carrier[current_case];
        desc_punct   <= case_punct[current_case];
        holding      = 1'b0;
        blocks_sent++;
        requests     = 0;
        responses    = 0;
        words_seen   = 0;
      end
    end

    // a short idle tail checks the clock gate after the last block
    if (blocks_done == total_blocks) begin
      tail_cycles++;
      if (tail_cycles == 20) begin
        if (errors != errors_before && blocks_failed < total_blocks) blocks_failed++;
        $display("cycles per block: mean %0d, longest %0d", total_cycles / total_blocks, longest_block);
        $display("gated clock: %0d edges in %0d cycles", gated_edges, cycle);
        $display("viterbi: %0d passed, %0d failed", total_blocks - blocks_failed, blocks_failed);
        $finish;
      end
    end
    if (in_progress && cycle - block_start > 20000) begin
      fail("block timeout");
      $display("viterbi: %0d passed, %0d failed", blocks_done - blocks_failed, total_blocks - blocks_done + blocks_failed);
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Fetch responder
  // ---------------------------------------------------------------------------
  // Responses keep request order. A held-back response delays every later one.
  task automatic respond_fetch();
    if (fetch_req) begin
      if (!in_progress) fail("fetch_req while idle");
      if (requests - responses >= 4) fail("more than 4 fetch requests outstanding");
      if (requests >= case_frame_words[current_case]) fail("fetch request beyond the frame");
      requests++;
      response_due.push_back(cycle + latency - 1);
    end

    fetch_valid <= 1'b0;
    if (response_due.size() != 0 && response_due[0] <= cycle && ($urandom_range(99, 0) >= gap)) begin
      void'(response_due.pop_front());
      fetch_valid <= 1'b1;
      fetch_data  <= fetch_words[current_case * MAX_WORDS + responses];
      responses++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Output checker and credits
  // ---------------------------------------------------------------------------
  task automatic check_outputs();
    int due;

    if (dec_credit) dut_credits++;

    if (dec_valid) begin
      if (dut_credits == 0) fail("dec_valid without a credit");
      dut_credits--;
      if (words_seen >= BLOCK_WORDS) begin
        fail("more than 32 words");
      end else begin
        if (dec_data !== expect_words[current_case * BLOCK_WORDS + words_seen])
          fail($sformatf("word %0d: got %08x, expected %08x", words_seen, dec_data,
                         expect_words[current_case * BLOCK_WORDS + words_seen]));
        if (dec_last !== (words_seen == BLOCK_WORDS - 1)) fail($sformatf("dec_last %0b on word %0d", dec_last, words_seen));
        if (dec_carrier !== case_carrier[current_case]) fail($sformatf("dec_carrier %0d", dec_carrier));
      end
      words_seen++;
      due = cycle + ((credit_delay == 0) ? 0 : $urandom_range(credit_delay, 0));
      if (due <= last_credit) due = last_credit + 1;
      last_credit = due;
      credit_due.push_back(due);
    end

    dec_credit <= 1'b0;
    if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      dec_credit <= 1'b1;
    end
  endtask

endmodule
