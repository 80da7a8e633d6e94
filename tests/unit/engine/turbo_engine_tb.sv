// ============================================================================
// turbo_engine_tb.sv : unit testbench of the turbo decoder partition
// ============================================================================
module turbo_engine_tb #(
  parameter int WINDOW = 20
);

  localparam int MAX_CASES   = 8;
  localparam int MAX_WORDS   = 309;
  localparam int BLOCK_WORDS = 32;
  localparam int MAX_HALVES  = 16;

  // ==========================================================================
  // Settings (plusargs)
  // ==========================================================================
  // +case0=DIR +case1=DIR ...  case folders, run in order
  // +repeats=N                 passes over the case list
  // +latency=N                 fetch response N cycles after the request
  // +gap=P                     percent chance of holding back a due response
  // +credit_delay=N            dec_credit returned 1 to N+1 cycles late
  // +desc_delay=N              descriptor sent 0 to N cycles after the credit
  // +extrinsics=0              skip the comparison of the stored extrinsics
  // +expect_latency=N          load latency that must be reported (0 = any up to 11)
  // +busy_table=1              table writes with junk while busy, to be ignored
  // +wave=FILE +wave_cycles=N  waveform of the first N cycles (trace builds only)
  int    repeats        = 1;
  int    latency        = 5;
  int    gap            = 0;
  int    credit_delay   = 0;
  int    desc_delay     = 0;
  int    extrinsics     = 1;
  int    expect_latency = 0;
  int    busy_table     = 0;
  int    case_count     = 0;
  int    wave_cycles    = 20000;
  string wave_file;
  string case_dir [MAX_CASES];

  // ==========================================================================
  // Case data
  // ==========================================================================
  logic [31:0] desc_file   [1];
  logic [63:0] fetch_file  [MAX_WORDS];
  logic [31:0] expect_file [BLOCK_WORDS];
  logic [9:0]  table_file  [1024];
  logic [7:0]  ext_file    [1024];

  logic [31:0] case_desc    [MAX_CASES];
  logic [63:0] case_fetch   [MAX_CASES][MAX_WORDS];
  logic [31:0] case_expect  [MAX_CASES][BLOCK_WORDS];
  logic [9:0]  case_table   [MAX_CASES][1024];
  logic [7:0]  case_ext     [MAX_CASES][MAX_HALVES][1024];
  int          case_halves  [MAX_CASES];
  bit          case_has_ext [MAX_CASES][MAX_HALVES];

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        desc_valid = 1'b0;
  logic [2:0]  desc_carrier = '0;
  logic [1:0]  desc_punct = '0;
  logic [2:0]  desc_iterations = '0;
  logic [1:0]  desc_ext_scale = '0;
  logic        desc_credit;
  logic        fetch_req;
  logic        fetch_valid = 1'b0;
  logic [63:0] fetch_data = '0;
  logic        dec_valid;
  logic [31:0] dec_data;
  logic        dec_last;
  logic [2:0]  dec_carrier;
  logic        dec_credit = 1'b0;
  logic        tbl_we = 1'b0;
  logic [9:0]  tbl_addr = '0;
  logic [9:0]  tbl_data = '0;
  logic        stat_busy;
  logic [2:0]  stat_carrier;
  logic [1:0]  stat_ext_scale;
  logic [15:0] stat_block_cycles;
  logic [7:0]  stat_load_latency;
  logic [1:0]  scan_out;

  always #5 clk = ~clk;

  turbo_engine #(
    .WINDOW (WINDOW)
  ) u_engine (
    .clk               (clk),
    .rst_n             (rst_n),
    .desc_valid        (desc_valid),
    .desc_carrier      (desc_carrier),
    .desc_punct        (desc_punct),
    .desc_iterations   (desc_iterations),
    .desc_ext_scale    (desc_ext_scale),
    .desc_credit       (desc_credit),
    .fetch_req         (fetch_req),
    .fetch_valid       (fetch_valid),
    .fetch_data        (fetch_data),
    .dec_valid         (dec_valid),
    .dec_data          (dec_data),
    .dec_last          (dec_last),
    .dec_carrier       (dec_carrier),
    .dec_credit        (dec_credit),
    .tbl_we            (tbl_we),
    .tbl_addr          (tbl_addr),
    .tbl_data          (tbl_data),
    .stat_busy         (stat_busy),
    .stat_carrier      (stat_carrier),
    .stat_ext_scale    (stat_ext_scale),
    .stat_block_cycles (stat_block_cycles),
    .stat_load_latency (stat_load_latency),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (2'b00),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================
  int cycle = 0;
  int errors = 0;
  int passed = 0;
  int failed = 0;
  int current = -1;
  int block_errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    block_errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // ==========================================================================
  // Fetch responder
  // ==========================================================================
  // Responses leave in request order, one per cycle at most, never before
  // the fixed latency and later when a gap is drawn.
  int due [$];
  int fetch_index = 0;
  int fetch_served = 0;
  int outstanding = 0;

  always @(posedge clk) begin
    logic send;
    send = 1'b0;
    if (fetch_req) begin
      due.push_back(cycle + latency);
      outstanding++;
      fetch_index++;
      if (outstanding > 4) fail("more than 4 fetch requests outstanding");
      if (current < 0) fail("fetch request without a block");
    end
    if (due.size() > 0 && due[0] <= cycle + 1) begin
      send = ($urandom_range(99) >= gap);
    end
    if (send) begin
      void'(due.pop_front());
      fetch_valid <= 1'b1;
      fetch_data  <= (current >= 0) ? case_fetch[current][fetch_served] : 64'hx;
      fetch_served++;
      outstanding--;
    end else begin
      fetch_valid <= 1'b0;
      fetch_data  <= {$urandom, $urandom};
    end
  end

  // ==========================================================================
  // Decoded words and credits
  // ==========================================================================
  int word_count = 0;
  int credit_due [$];
  int words_in_flight = 0;

  always @(posedge clk) begin
    if (dec_valid) begin
      words_in_flight++;
      if (words_in_flight > 4) fail("dec_ word sent without a credit");
      if (current < 0) begin
        fail("decoded word without a block");
      end else begin
        if (dec_data !== case_expect[current][word_count]) begin
          fail($sformatf("word %0d is %08x, expected %08x", word_count, dec_data,
                         case_expect[current][word_count]));
        end
        if (dec_last !== (word_count == BLOCK_WORDS - 1)) fail($sformatf("dec_last wrong on word %0d", word_count));
        if (dec_carrier !== case_desc[current][2:0]) fail("dec_carrier wrong");
      end
      word_count++;
      credit_due.push_back(cycle + 1 + $urandom_range(credit_delay));
    end
    if (credit_due.size() > 0 && credit_due[0] <= cycle + 1) begin
      void'(credit_due.pop_front());
      dec_credit <= 1'b1;
      words_in_flight--;
    end else begin
      dec_credit <= 1'b0;
    end
  end

  // ==========================================================================
  // Stored extrinsics after each half-iteration
  // ==========================================================================
  int half = 0;
  int half_start = 0;
  int half_cycles [MAX_HALVES];

  always @(posedge clk) begin
    if (u_engine.u_siso.done) begin
      half_cycles[half] = cycle - half_start;
      half_start = cycle;
      half++;
      if (extrinsics != 0 && current >= 0 && half <= MAX_HALVES && case_has_ext[current][half-1]) begin
        fork
          check_extrinsics(current, half);
        join_none
      end
    end
  end

  task automatic check_extrinsics(input int index, input int number);
    int wrong;
    int first;
    logic [31:0] row;
    repeat (4) @(posedge clk);
    wrong = 0;
    first = -1;
    for (int a = 0; a < 1024; a++) begin
      row = u_engine.u_sysext.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a];
      if (row[13:6] !== case_ext[index][number-1][a]) begin
        if (first < 0) first = a;
        wrong++;
      end
    end
    if (wrong != 0) begin
      row = u_engine.u_sysext.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[first];
      fail($sformatf("half-iteration %0d: %0d stored extrinsics differ, first at %0d (%02x, expected %02x)",
                     number, wrong, first, row[13:6], case_ext[index][number-1][first]));
    end
  endtask

  // ==========================================================================
  // Case loading
  // ==========================================================================
  task automatic load_case(input int index, input string directory);
    string path;
    int iterations;
    $readmemh({directory, "/desc.hex"}, desc_file);
    $readmemh({directory, "/table.hex"}, table_file);
    $readmemh({directory, "/expect.hex"}, expect_file);
    for (int w = 0; w < MAX_WORDS; w++) fetch_file[w] = 'x;
    $readmemh({directory, "/fetch.hex"}, fetch_file);
    case_desc[index] = desc_file[0];
    iterations = int'(desc_file[0][10:8]) + 1;
    case_halves[index] = 2 * iterations;
    for (int w = 0; w < MAX_WORDS; w++) case_fetch[index][w] = fetch_file[w];
    for (int w = 0; w < BLOCK_WORDS; w++) case_expect[index][w] = expect_file[w];
    for (int a = 0; a < 1024; a++) case_table[index][a] = table_file[a];
    for (int h = 0; h < MAX_HALVES; h++) begin
      int file;
      case_has_ext[index][h] = 1'b0;
      path = $sformatf("%s/ext_h%0d.hex", directory, h + 1);
      file = $fopen(path, "r");
      if (file != 0) begin
        $fclose(file);
        $readmemh(path, ext_file);
        for (int a = 0; a < 1024; a++) case_ext[index][h][a] = ext_file[a];
        case_has_ext[index][h] = 1'b1;
      end
    end
  endtask

  // ==========================================================================
  // Block sequence
  // ==========================================================================
  logic [9:0] written_table [1024];
  bit         table_written = 1'b0;

  // blocks with the same table follow each other without a pause
  task automatic write_table(input int index);
    bit same;
    same = table_written;
    for (int a = 0; a < 1024; a++) begin
      if (written_table[a] !== case_table[index][a]) same = 1'b0;
    end
    if (same) return;
    table_written = 1'b1;
    for (int a = 0; a < 1024; a++) written_table[a] = case_table[index][a];
    for (int a = 0; a < 1024; a++) begin
      @(negedge clk);
      tbl_we   = 1'b1;
      tbl_addr = 10'(a);
      tbl_data = case_table[index][a];
    end
    @(negedge clk);
    tbl_we = 1'b0;
  endtask

  // The engine must ignore table writes while it is busy. They stop with the
  // first decoded word, well before the engine becomes idle.
  task automatic junk_table_writes();
    repeat (3) @(negedge clk);
    while (word_count == 0) begin
      tbl_we   = $urandom_range(3) == 0;
      tbl_addr = 10'($urandom);
      tbl_data = 10'($urandom);
      @(negedge clk);
    end
    tbl_we = 1'b0;
  endtask

  task automatic run_block(input int index, input int round);
    int start_cycle;
    int credit_cycle;
    int frame_words;
    logic [31:0] d;
    d = case_desc[index];
    case (d[5:4])
      2'd1:    frame_words = 206;
      2'd2:    frame_words = 155;
      default: frame_words = 309;
    endcase
    current      = index;
    block_errors = 0;
    word_count   = 0;
    fetch_index  = 0;
    fetch_served = 0;
    half         = 0;
    for (int h = 0; h < MAX_HALVES; h++) half_cycles[h] = 0;
    repeat ($urandom_range(desc_delay)) @(posedge clk);

    // the descriptor register holds it in the cycle after the port
    @(negedge clk);
    desc_valid      = 1'b1;
    desc_carrier    = d[2:0];
    desc_punct      = d[5:4];
    desc_iterations = d[10:8];
    desc_ext_scale  = d[13:12];
    @(negedge clk);
    desc_valid      = 1'b0;
    start_cycle = cycle;
    half_start  = cycle;

    if (busy_table != 0) begin
      fork
        junk_table_writes();
      join_none
    end

    // busy from the descriptor on
    repeat (4) @(posedge clk);
    if (stat_busy !== 1'b1) fail("stat_busy low during the block");
    if (stat_ext_scale !== d[13:12]) fail("stat_ext_scale does not echo the descriptor");
    if (stat_carrier !== d[2:0]) fail("stat_carrier does not echo the descriptor");

    while (desc_credit !== 1'b1) begin
      @(posedge clk);
      if (cycle - start_cycle > 40000) begin
        fail("no desc_credit within 40000 cycles");
        break;
      end
    end
    credit_cycle = cycle;
    repeat (3) @(posedge clk);

    // results
    if (word_count != BLOCK_WORDS) fail($sformatf("%0d words instead of 32", word_count));
    if (fetch_index != frame_words) fail($sformatf("%0d fetch requests instead of %0d", fetch_index, frame_words));
    if (stat_busy !== 1'b0) fail("stat_busy high after desc_credit");
    if (stat_ext_scale !== d[13:12]) fail("stat_ext_scale changed after the block");
    // the limits hold without contention and for six iterations
    if (latency <= 5 && gap == 0 && stat_load_latency > 8'd11) begin
      fail($sformatf("load latency %0d above 11", stat_load_latency));
    end
    if (expect_latency != 0 && stat_load_latency != 8'(expect_latency)) begin
      fail($sformatf("load latency %0d, expected %0d", stat_load_latency, expect_latency));
    end
    if (int'(stat_block_cycles) != credit_cycle - start_cycle + 1) begin
      fail($sformatf("stat_block_cycles %0d, bench counts %0d", stat_block_cycles,
                     credit_cycle - start_cycle + 1));
    end
    if (d[10:8] <= 3'd5 && int'(stat_block_cycles) > 16000) fail("block above 16000 cycles");
    $display("block %0d.%0d %s: punct %0d, iterations %0d, load latency %0d, block cycles %0d, half-iterations %0d %0d %0d (cycles)",
             round, index, case_dir[index], d[5:4], int'(d[10:8]) + 1, stat_load_latency, stat_block_cycles,
             half_cycles[0], half_cycles[1], half_cycles[2]);
    if (block_errors == 0) passed++;
    else failed++;
    current = -1;
  endtask

  initial begin
    void'($value$plusargs("repeats=%d", repeats));
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("credit_delay=%d", credit_delay));
    void'($value$plusargs("desc_delay=%d", desc_delay));
    void'($value$plusargs("extrinsics=%d", extrinsics));
    void'($value$plusargs("expect_latency=%d", expect_latency));
    void'($value$plusargs("busy_table=%d", busy_table));
    for (int c = 0; c < MAX_CASES; c++) begin
      string directory;
      if ($value$plusargs($sformatf("case%0d=%%s", c), directory)) begin
        case_dir[c] = directory;
        load_case(c, directory);
        case_count = c + 1;
      end
    end
    if ($value$plusargs("wave=%s", wave_file)) begin
      void'($value$plusargs("wave_cycles=%d", wave_cycles));
      $dumpfile(wave_file);
      $dumpvars(0, turbo_engine_tb);
      fork
        begin
          repeat (wave_cycles) @(posedge clk);
          $dumpoff;
        end
      join_none
    end
    $display("settings: latency %0d, gap %0d%%, credit delay %0d, desc delay %0d, window %0d",
             latency, gap, credit_delay, desc_delay, WINDOW);

    // a falling edge, so that flops on stopped clocks are reset too
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    if (stat_busy !== 1'b0 || desc_credit !== 1'b0 || fetch_req !== 1'b0 || dec_valid !== 1'b0) begin
      fail("outputs not idle after reset");
    end

    for (int r = 0; r < repeats; r++) begin
      for (int c = 0; c < case_count; c++) begin
        write_table(c);
        run_block(c, r);
      end
    end

    repeat (20) @(posedge clk);
    $display("turbo_engine: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
