// ============================================================================
// lerma_fec_tb.sv : top-level unit testbench with stand-in engines
// ============================================================================
module lerma_fec_tb;

  // ===========================================================================
  // Settings (plusargs)
  // ===========================================================================
  // +test=case|regs|rules|reset   scenario
  // +case=DIR +expect=DIR          case folder and expected words (test case)
  // +beat_gap=N                    idle cycles after every accepted beat
  // +fr_stall=P                    percent of cycles with fr_ready low
  // +tables=1                      write the interleaver table of every engine
  string       test_name;
  string       case_dir;
  string       expect_dir;
  int unsigned beat_gap;
  int unsigned fr_stall;
  int unsigned load_tables;
  int unsigned passed;
  int unsigned failed;

  // ===========================================================================
  // Clocks and design
  // ===========================================================================
  // Both clocks change in the same time step, so ctrl_clk edges coincide with
  // every second clk edge without a delta cycle between them.
  logic clk;
  logic ctrl_clk;
  logic rst_n;
  logic ctrl_rst_n;
  int unsigned cycle;

  initial begin
    clk      = 1'b0;
    ctrl_clk = 1'b0;
    forever begin
      #5;
      clk      = 1'b1;
      ctrl_clk = !ctrl_clk;
      #5;
      clk      = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  logic        dm_valid;
  logic        dm_ready;
  logic [23:0] dm_llr;
  logic [2:0]  dm_carrier;
  logic        dm_sof;
  logic        dm_sos;
  logic        fr_valid;
  logic        fr_ready;
  logic [31:0] fr_data;
  logic [2:0]  fr_carrier;
  logic [2:0]  fr_status;
  logic [13:0] awaddr;
  logic        awvalid;
  logic        awready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        wvalid;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready;
  logic [13:0] araddr;
  logic        arvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready;
  logic [11:0] scan_out;

  lerma_fec u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ctrl_clk      (ctrl_clk),
    .ctrl_rst_n    (ctrl_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out),
    .dm_valid      (dm_valid),
    .dm_ready      (dm_ready),
    .dm_llr        (dm_llr),
    .dm_carrier    (dm_carrier),
    .dm_sof        (dm_sof),
    .dm_sos        (dm_sos),
    .fr_valid      (fr_valid),
    .fr_ready      (fr_ready),
    .fr_data       (fr_data),
    .fr_carrier    (fr_carrier),
    .fr_status     (fr_status),
    .s_axi_awaddr  (awaddr),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_araddr  (araddr),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready)
  );

  // ===========================================================================
  // Checks
  // ===========================================================================
  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic check_value(input logic [31:0] actual, input logic [31:0] expected,
                             input string message);
    check(actual === expected, $sformatf("%s: got %08h, expected %08h", message, actual, expected));
  endtask

  // ===========================================================================
  // AXI4-Lite master
  // ===========================================================================
  // Inputs change 1 ns after a ctrl_clk edge, outputs are sampled at the edge.
  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  int unsigned ready_wait_limit = 400;

  task automatic axi_write(input logic [13:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response);
    int unsigned waited;
    @(posedge ctrl_clk);
    #1;
    awaddr  = address;
    awvalid = 1'b1;
    wdata   = data;
    wstrb   = strobe;
    wvalid  = 1'b1;
    waited  = 0;
    do begin
      @(posedge ctrl_clk);
      waited++;
    end while (!(awready && wready) && waited < ready_wait_limit);
    #1;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b1;
    waited  = 0;
    do begin
      @(posedge ctrl_clk);
      waited++;
    end while (!bvalid && waited < ready_wait_limit);
    response = bvalid ? bresp : 2'bxx;
    #1;
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [13:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    int unsigned waited;
    @(posedge ctrl_clk);
    #1;
    araddr  = address;
    arvalid = 1'b1;
    waited  = 0;
    do begin
      @(posedge ctrl_clk);
      waited++;
    end while (!arready && waited < ready_wait_limit);
    #1;
    arvalid = 1'b0;
    rready  = 1'b1;
    waited  = 0;
    do begin
      @(posedge ctrl_clk);
      waited++;
    end while (!rvalid && waited < ready_wait_limit);
    data     = rdata;
    response = rvalid ? rresp : 2'bxx;
    #1;
    rready = 1'b0;
  endtask

  task automatic write_expect(input logic [13:0] address, input logic [31:0] data,
                              input logic [1:0] expected, input string message);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    check_value(32'(response), 32'(expected), $sformatf("%s, write response", message));
  endtask

  task automatic read_expect(input logic [13:0] address, input logic [31:0] expected,
                             input logic [1:0] expected_response, input string message);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    check_value(32'(response), 32'(expected_response), $sformatf("%s, read response", message));
    check_value(data, expected, message);
  endtask

  function automatic logic [13:0] carrier_address(input int carrier, input int register);
    return 14'(32'h100 + 32 * carrier + 4 * register);
  endfunction

  // AXI protocol checks: awready and wready together, ready only with valid
  always @(posedge ctrl_clk) begin
    if (awready !== wready) begin
      failed++;
      $display("ERROR cycle %0d: awready and wready differ", cycle);
    end
    if (awready && !(awvalid && wvalid)) begin
      failed++;
      $display("ERROR cycle %0d: awready without a pending write", cycle);
    end
  end

  // ===========================================================================
  // Demodulator driver
  // ===========================================================================
  logic [31:0] beats [$];
  bit          beats_running;

  initial begin
    dm_valid = 1'b0;
    dm_llr   = '0;
    dm_carrier = '0;
    dm_sof   = 1'b0;
    dm_sos   = 1'b0;
    beats_running = 1'b0;
  end

  // Beats follow each other without a gap unless beat_gap is set. Inputs
  // change 1 ns after a clk edge (clk rises at 5 ns modulo 10 ns).
  task automatic send_beat(input logic [31:0] beat);
    if ($time % 10 != 6) begin
      @(posedge clk);
      #1;
    end
    dm_valid   = 1'b1;
    dm_llr     = beat[23:0];
    dm_carrier = beat[26:24];
    dm_sof     = beat[28];
    dm_sos     = beat[29];
    do @(posedge clk); while (!dm_ready);
    #1;
    dm_valid = 1'b0;
    repeat (beat_gap) begin
      @(posedge clk);
      #1;
    end
  endtask

  int unsigned beats_accepted;
  int unsigned beats_stalled;

  always @(posedge clk) begin
    if (dm_valid && dm_ready) beats_accepted++;
    if (dm_valid && !dm_ready) beats_stalled++;
  end

  task automatic send_beats();
    beats_running = 1'b1;
    while (beats.size() != 0) begin
      send_beat(beats.pop_front());
    end
    beats_running = 1'b0;
  endtask

  // ===========================================================================
  // Framer monitor
  // ===========================================================================
  logic [34:0] expected_words [8][$];
  int unsigned received_words [8];
  int unsigned word_errors;
  logic        held_valid;
  logic [37:0] held_word;

  initial fr_ready = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && {fr_valid, fr_data, fr_carrier, fr_status} !== {1'b1, held_word}) begin
        failed++;
        $display("ERROR cycle %0d: fr_ outputs changed while not taken", cycle);
      end
      held_valid = fr_valid && !fr_ready;
      held_word  = {fr_data, fr_carrier, fr_status};
      if (fr_valid && fr_ready) begin
        int unsigned carrier;
        carrier = fr_carrier;
        if (expected_words[carrier].size() == 0) begin
          word_errors++;
          if (word_errors < 10) begin
            $display("ERROR cycle %0d: unexpected word %08h status %0d on carrier %0d", cycle,
                     fr_data, fr_status, carrier);
          end
        end else begin
          logic [34:0] expected;
          expected = expected_words[carrier].pop_front();
          if ({fr_status, fr_data} !== expected) begin
            word_errors++;
            if (word_errors < 10) begin
              $display("ERROR cycle %0d: carrier %0d word %0d got %0d_%08h, expected %0d_%08h",
                       cycle, carrier, received_words[carrier], fr_status, fr_data,
                       expected[34:32], expected[31:0]);
            end
          end
        end
        received_words[carrier]++;
      end
    end
    #1;
    fr_ready = ($urandom % 100) >= fr_stall;
  end

  function automatic int unsigned words_left();
    int unsigned total;
    total = 0;
    for (int carrier = 0; carrier < 8; carrier++) total += expected_words[carrier].size();
    return total;
  endfunction

  // ===========================================================================
  // Setup helpers
  // ===========================================================================
  // The resets start high so that the synchronized resets see a falling
  // edge, which the flops behind clock gates need in simulation.
  task automatic reset_all();
    rst_n      = 1'b1;
    ctrl_rst_n = 1'b1;
    if (!$test$plusargs("reset_low_at_start")) begin
      repeat (4) @(posedge clk);
    end
    #1;
    rst_n      = 1'b0;
    ctrl_rst_n = 1'b0;
    awvalid    = 1'b0;
    wvalid     = 1'b0;
    bready     = 1'b0;
    arvalid    = 1'b0;
    rready     = 1'b0;
    awaddr     = '0;
    wdata      = '0;
    wstrb      = '0;
    araddr     = '0;
    repeat (10) @(posedge clk);
    #1;
    rst_n      = 1'b1;
    ctrl_rst_n = 1'b1;
    repeat (10) @(posedge clk);
  endtask

  task automatic read_hex_file(input string path, ref logic [63:0] values [$]);
    int    file;
    string line;
    logic [63:0] value;
    values.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      failed++;
      return;
    end
    while ($fgets(line, file)) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      void'($sscanf(line, "%h", value));
      values.push_back(value);
    end
    $fclose(file);
  endtask

  task automatic write_table(input int engine, input logic [1:0] expected_response);
    logic [63:0] table_values [$];
    read_hex_file({case_dir, "/table.hex"}, table_values);
    for (int index = 0; index < 512; index++) begin
      logic [1:0] response;
      axi_write(14'(32'h2000 + 32'h800 * engine + 4 * index),
                {6'd0, table_values[2 * index + 1][9:0], 6'd0, table_values[2 * index][9:0]},
                4'hF, response);
      if (response !== expected_response) begin
        check_value(32'(response), 32'(expected_response), $sformatf("table %0d entry %0d", engine, index));
        break;
      end
    end
  endtask

  // ===========================================================================
  // Test: case run
  // ===========================================================================
  task automatic run_case();
    logic [63:0] registers [$];
    logic [63:0] counts [$];
    logic [63:0] values [$];
    logic [63:0] words [$];
    int unsigned timeout;

    read_hex_file({case_dir, "/carriers.hex"}, registers);
    read_hex_file({case_dir, "/counts.hex"}, counts);
    read_hex_file({case_dir, "/beats.hex"}, values);
    beats.delete();
    foreach (values[index]) beats.push_back(values[index][31:0]);
    for (int carrier = 0; carrier < 8; carrier++) begin
      read_hex_file($sformatf("%s/expect_c%0d.hex", expect_dir, carrier), words);
      expected_words[carrier].delete();
      foreach (words[index]) expected_words[carrier].push_back(words[index][34:0]);
      received_words[carrier] = 0;
    end

    if (load_tables != 0) begin
      for (int engine = 0; engine < 4; engine++) write_table(engine, OKAY);
    end
    for (int carrier = 0; carrier < 8; carrier++) begin
      write_expect(carrier_address(carrier, 1), registers[2 * carrier + 1][31:0], OKAY, "region");
      write_expect(carrier_address(carrier, 0), registers[2 * carrier][31:0], OKAY, "config");
    end
    write_expect(14'h0004, 32'h1F, OKAY, "ENGINE_CTRL");

    fork
      send_beats();
    join_none
    timeout = 0;
    while ((words_left() != 0 || beats_running) && timeout < 2000000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (20) @(posedge clk);
    $display("beats: %0d accepted, %0d cycles stalled", beats_accepted, beats_stalled);
    check(words_left() == 0, $sformatf("all words received, %0d missing", words_left()));
    check(word_errors == 0, $sformatf("%0d word mismatches", word_errors));

    // Counters and status after the run
    for (int carrier = 0; carrier < 8; carrier++) begin
      logic [31:0] config_value;
      config_value = registers[2 * carrier][31:0];
      read_expect(carrier_address(carrier, 5), counts[carrier + 1][31:0] / 32, OKAY,
                  $sformatf("CARRIER_BLOCKS(%0d)", carrier));
      read_expect(carrier_address(carrier, 3), 0, OKAY, $sformatf("CARRIER_DISCARDS(%0d)", carrier));
      read_expect(carrier_address(carrier, 4), 0, OKAY, $sformatf("CARRIER_ERRORS(%0d)", carrier));
      read_expect(carrier_address(carrier, 0), config_value, OKAY, $sformatf("CARRIER_CFG(%0d)", carrier));
    end
    for (int engine = 0; engine < 4; engine++) begin
      logic [31:0] perf;
      read_field(14'(32'h30 + 4 * engine), perf);
      $display("ENGINE_PERF(%0d): block cycles %0d, load latency %0d", engine, perf[15:0], perf[23:16]);
    end
`ifdef STAND_IN_ENGINE
    if (load_tables != 0) begin
      logic [63:0] table_values [$];
      read_hex_file({case_dir, "/table.hex"}, table_values);
      check(u_dut.u_engine_0.table_memory[5] == table_values[5][9:0] &&
            u_dut.u_engine_3.table_memory[1023] == table_values[1023][9:0],
            "interleaver tables written");
    end
`endif
  endtask

  // Fetch latency at the engine ports, from the request flop to the response
  int unsigned request_cycles [4][$];
  int unsigned latency_min [4];
  int unsigned latency_max [4];
  int unsigned orphan_responses;

  initial begin
    for (int engine = 0; engine < 4; engine++) begin
      latency_min[engine] = 1000;
      latency_max[engine] = 0;
    end
    orphan_responses = 0;
  end

  always @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      if (!rst_n) begin
        request_cycles[engine].delete();
      end else begin
        if (u_dut.fetch_req[engine]) request_cycles[engine].push_back(cycle);
        if (u_dut.fetch_valid[engine]) begin
          if (request_cycles[engine].size() == 0) begin
            orphan_responses++;
          end else begin
            int unsigned latency;
            latency = cycle - request_cycles[engine].pop_front();
            if (latency < latency_min[engine]) latency_min[engine] = latency;
            if (latency > latency_max[engine]) latency_max[engine] = latency;
          end
        end
      end
    end
  end

  task automatic report_latency();
    for (int engine = 0; engine < 4; engine++) begin
      $display("fetch latency engine %0d: min %0d max %0d", engine, latency_min[engine],
               latency_max[engine]);
      if (latency_max[engine] != 0) begin
        check_value(latency_min[engine], 5, $sformatf("fixed fetch latency of engine %0d", engine));
      end
    end
    check(orphan_responses == 0, "no response without a request");
  endtask

  // ===========================================================================
  // Frames built by the testbench
  // ===========================================================================
  // LLR n of frame id is a fixed function of both, so that a block's words can
  // be folded here the same way as in the stand-in engine.
  function automatic logic [5:0] frame_llr(input int unsigned id, input int unsigned n);
    return 6'((id * 37) + (n * 11) + (n >> 3));
  endfunction

  function automatic int unsigned turbo_llrs(input int unsigned punct);
    return (punct == 1) ? 2060 : (punct == 2) ? 1548 : 3084;
  endfunction

  // Sends count LLRs of frame id (all of it when count is 0), padded to beats
  task automatic send_frame(input int unsigned carrier, input int unsigned id, input bit sos,
                            input int unsigned llrs, input int unsigned count);
    int unsigned total;
    total = (count == 0) ? llrs : count;
    for (int unsigned start = 0; start < total; start += 4) begin
      logic [31:0] beat;
      beat = {2'd0, sos && (start == 0), start == 0, 1'b0, 3'(carrier), 24'd0};
      for (int unsigned k = 0; k < 4; k++) begin
        if (start + k < llrs) beat[6 * k +: 6] = frame_llr(id, start + k);
      end
      send_beat(beat);
    end
  endtask

  function automatic logic [31:0] rotate_left(input logic [31:0] value, input int unsigned amount);
    return (value << (amount % 32)) | (value >> ((32 - amount % 32) % 32));
  endfunction

  // Expected words of block b of a group made of the given frame ids
  task automatic expect_group(input int unsigned carrier, input int unsigned ids [4],
                              input int unsigned span, input int unsigned punct,
                              input int unsigned iterations_m1, input int unsigned ext_scale);
    int unsigned llrs;
    int unsigned words;
    llrs  = turbo_llrs(punct);
    words = (llrs + 9) / 10;
    for (int unsigned block = 0; block < span; block++) begin
      logic [31:0] fold [32];
      for (int index = 0; index < 32; index++) fold[index] = '0;
      for (int unsigned j = 0; j < words; j++) begin
        logic [59:0] word;
        logic [31:0] mixed;
        int unsigned id;
        id   = ids[(block + j) % span];
        word = '0;
        for (int unsigned k = 0; k < 10; k++) begin
          if (10 * j + k < llrs) word[6 * k +: 6] = frame_llr(id, 10 * j + k);
        end
        mixed = word[31:0] ^ {4'd0, word[59:32]} ^ (j * 32'h9E3779B1);
        fold[j % 32] ^= rotate_left(mixed, j / 32);
      end
      fold[31] ^= {25'd0, 3'(iterations_m1), 2'(ext_scale), 2'(punct)};
      for (int index = 0; index < 32; index++) begin
        expected_words[carrier].push_back({1'b0, index == 31, index == 0, fold[index]});
      end
    end
  endtask

  task automatic wait_words(input int unsigned limit);
    int unsigned waited;
    waited = 0;
    while (words_left() != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic read_field(input logic [13:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
  endtask

  // ===========================================================================
  // Test: registers
  // ===========================================================================
  task automatic test_registers();
    logic [31:0] data;
    logic [1:0]  response;
    int unsigned ids [4];

    // Identification, scratch and unmapped addresses
    read_expect(14'h0000, 32'h4C46_4543, OKAY, "ID");
    read_expect(14'h000C, 32'h0, OKAY, "SCRATCH after reset");
    write_expect(14'h000C, 32'h1234_5678, OKAY, "SCRATCH");
    read_expect(14'h000C, 32'h1234_5678, OKAY, "SCRATCH readback");
    axi_write(14'h000C, 32'hFFFF_FFFF, 4'h3, response);
    check_value(32'(response), 32'(SLVERR), "SCRATCH partial strobe");
    read_expect(14'h000C, 32'h1234_5678, OKAY, "SCRATCH after partial strobe");
    for (int index = 0; index < 7; index++) begin
      logic [13:0] address;
      case (index)
        0:       address = 14'h0010;
        1:       address = 14'h001C;
        2:       address = 14'h0040;
        3:       address = 14'h0118;
        4:       address = 14'h011C;
        5:       address = 14'h0200;
        default: address = 14'h1FFC;
      endcase
      read_expect(address, 32'h0, DECERR, $sformatf("unmapped read %04h", address));
      write_expect(address, 32'h1, DECERR, $sformatf("unmapped write %04h", address));
    end
    write_expect(14'h0000, 32'h1, SLVERR, "write to ID");
    write_expect(14'h0008, 32'h1, SLVERR, "write to ENGINE_STATUS");
    write_expect(carrier_address(1, 2), 32'h1, SLVERR, "write to CARRIER_STATUS");
    write_expect(carrier_address(1, 5), 32'h1, SLVERR, "write to CARRIER_BLOCKS");
    read_expect(14'h2000, 32'h0, SLVERR, "table read");
    read_expect(14'h3FFC, 32'h0, SLVERR, "table read, engine 3");

    // Reset values
    read_expect(14'h0004, 32'h0, OKAY, "ENGINE_CTRL after reset");
    read_expect(14'h0008, 32'h0000_FF00, OKAY, "ENGINE_STATUS after reset");
    for (int carrier = 0; carrier < 8; carrier++) begin
      read_expect(carrier_address(carrier, 0), 32'h5000, OKAY, $sformatf("CARRIER_CFG(%0d) reset", carrier));
      read_expect(carrier_address(carrier, 1), 32'h0, OKAY, $sformatf("CARRIER_REGION(%0d) reset", carrier));
      read_expect(carrier_address(carrier, 2), 32'h0135_0001, OKAY, $sformatf("CARRIER_STATUS(%0d) reset", carrier));
    end

    // ENGINE_CTRL and configuration rules
    write_expect(14'h0004, 32'hFFFF_FFFF, OKAY, "ENGINE_CTRL");
    read_expect(14'h0004, 32'h1F, OKAY, "ENGINE_CTRL readback");
    write_expect(14'h0004, 32'h0, OKAY, "ENGINE_CTRL clear");
    write_expect(carrier_address(6, 0), 32'hFFFF_FFF2, OKAY, "CFG while disabled");
    read_expect(carrier_address(6, 0), 32'h0003_7332, OKAY, "CFG readback, unused bits 0");
    read_expect(carrier_address(6, 2), 32'h00CE_0001, OKAY, "STATUS frame_words 206, punct 3 as 0");
    write_expect(carrier_address(6, 1), 32'hFFFF_0123, OKAY, "REGION");
    read_expect(carrier_address(6, 1), 32'h0000_0123, OKAY, "REGION readback");
    write_expect(carrier_address(6, 0), 32'h0003_7333, OKAY, "enable");
    write_expect(carrier_address(6, 0), 32'h0003_7323, SLVERR, "punct change while enabled");
    write_expect(carrier_address(6, 0), 32'h0003_7233, SLVERR, "span change while enabled");
    write_expect(carrier_address(6, 0), 32'h0003_7331, SLVERR, "code change while enabled");
    read_expect(carrier_address(6, 0), 32'h0003_7333, OKAY, "CFG unchanged after SLVERR");
    write_expect(carrier_address(6, 0), 32'h0001_2333, OKAY, "iterations and ext_scale while enabled");
    read_expect(carrier_address(6, 0), 32'h0001_2333, OKAY, "iterations readback");
    write_expect(carrier_address(6, 1), 32'h0000_0124, SLVERR, "base change while enabled");
    write_expect(carrier_address(6, 1), 32'h0000_0123, OKAY, "same base while enabled");
    read_expect(carrier_address(6, 1), 32'h0000_0123, OKAY, "base unchanged after SLVERR");
    read_expect(carrier_address(6, 2), 32'h00CE_0001, OKAY, "STATUS enabled, not synced");
    write_expect(carrier_address(6, 0), 32'h0001_2332, OKAY, "disable");
    write_expect(carrier_address(6, 0), 32'h0000_5000, OKAY, "change while disabled and idle");
    read_expect(carrier_address(6, 0), 32'h0000_5000, OKAY, "CFG after change");

    // Interleaver table rules
    write_expect(14'h0004, 32'h02, OKAY, "enable engine 1");
    write_expect(14'h2800 + 14'd8, 32'h0155_02AA, SLVERR, "table write to enabled engine");
    write_expect(14'h2000 + 14'd8, 32'h0155_02AA, OKAY, "table write to disabled engine");
`ifdef STAND_IN_ENGINE
    repeat (4) @(posedge clk);
    check(u_dut.u_engine_0.table_memory[4] == 10'h2AA &&
          u_dut.u_engine_0.table_memory[5] == 10'h155, "table entries 2i and 2i+1");
    check(u_dut.u_engine_1.table_memory[4] !== 10'h2AA, "no table write to enabled engine");
`endif

    // A block in an engine: busy, idle bit, reconfiguration and table rules
    write_expect(carrier_address(2, 1), 32'd50, OKAY, "region carrier 2");
    write_expect(carrier_address(2, 0), 32'h0002_4011, OKAY, "carrier 2 turbo punct 1 span 1");
    write_expect(14'h0004, 32'h01, OKAY, "enable engine 0 only");
    ids[0] = 7;
    expect_group(2, ids, 1, 1, 4, 2);
    send_frame(2, 7, 1'b1, 2060, 0);
    repeat (200) @(posedge clk);
    read_expect(14'h0008, 32'h0000_FB01, OKAY, "ENGINE_STATUS engine 0 busy, carrier 2 not idle");
    read_expect(14'h0020, 32'h0000_0122, OKAY, "ENGINE_STAT(0) busy, ext_scale 2, carrier 2");
    write_expect(14'h0004, 32'h00, OKAY, "disable engine 0 while busy");
    write_expect(14'h2000 + 14'd12, 32'h0001_0001, SLVERR, "table write to busy engine");
    write_expect(carrier_address(2, 0), 32'h0002_4010, OKAY, "disable carrier 2 while busy");
    write_expect(carrier_address(2, 0), 32'h0002_4000, SLVERR, "punct change while not idle");
    write_expect(carrier_address(2, 1), 32'd60, SLVERR, "base change while not idle");
    repeat (300) @(posedge clk);
    read_expect(carrier_address(2, 2), 32'h00CE_0002, OKAY, "STATUS not idle, synced, no group");
    wait_words(20000);
    check(words_left() == 0 && word_errors == 0, "block of a disabled carrier completes");
    repeat (20) @(posedge clk);
    read_expect(carrier_address(2, 2), 32'h00CE_0003, OKAY, "STATUS idle again");
    write_expect(carrier_address(2, 0), 32'h0002_4000, OKAY, "punct change when idle");
    read_expect(14'h0020, 32'h0000_0022, OKAY, "ENGINE_STAT(0) not busy");
    read_field(14'h0030, data);
    check(data[23:16] != 8'd0 && data[23:16] <= 8'd11, "ENGINE_PERF(0) load latency");
    $display("ENGINE_PERF(0): load latency %0d, block cycles %0d", data[23:16], data[15:0]);
    check(data[15:0] > 16'd500, "ENGINE_PERF(0) block cycles");
    read_expect(carrier_address(2, 5), 32'd1, OKAY, "BLOCKS(2)");
    write_expect(14'h2000 + 14'd12, 32'h0001_0001, OKAY, "table write to idle disabled engine");
  endtask

  // ===========================================================================
  // Test: ingest rules
  // ===========================================================================
  task automatic test_rules();
    int unsigned ids [4];
    logic [31:0] data;
    int unsigned waited;
    bit          frame_sent;
    localparam int unsigned C = 3;

    // Carrier 3: turbo punct 1, span 2, 4 iterations, ext_scale 1, base 201
    write_expect(carrier_address(C, 1), 32'd201, OKAY, "region");

    // Rule 1: disabled carrier
    send_frame(C, 1, 1'b1, 2060, 12);
    read_expect(carrier_address(C, 3), 32'd3, OKAY, "DISCARDS after disabled beats");
    write_expect(carrier_address(C, 0), 32'h0001_3111, OKAY, "enable");

    // Rule 2: not synced, no dm_sos; a dm_sof alone does not sync
    send_frame(C, 1, 1'b0, 2060, 8);
    read_expect(carrier_address(C, 3), 32'd5, OKAY, "DISCARDS while not synced");
    read_expect(carrier_address(C, 2), 32'h00CE_0001, OKAY, "not synced");

    // Rule 3: dm_sof without dm_sos at frame 0 ends the sync
    send_frame(C, 2, 1'b1, 2060, 400);
    read_expect(carrier_address(C, 2), 32'h00CE_0003, OKAY, "synced");
    send_frame(C, 3, 1'b0, 2060, 4);
    read_expect(carrier_address(C, 3), 32'd6, OKAY, "DISCARDS after lost sync");
    read_expect(carrier_address(C, 4), 32'd1, OKAY, "ERRORS after lost sync");
    read_expect(carrier_address(C, 2), 32'h00CE_0001, OKAY, "sync lost");

    // Group 1: frame 0, a partial frame 1 restarted by dm_sof (rule 5), frame 1
    send_frame(C, 10, 1'b1, 2060, 0);
    send_frame(C, 11, 1'b0, 2060, 600);
    send_frame(C, 12, 1'b0, 2060, 0);
    read_expect(carrier_address(C, 4), 32'd2, OKAY, "ERRORS after frame restart");
    read_expect(carrier_address(C, 2), 32'h00CE_0007, OKAY, "one group stored");

    // Rule 6: a beat without dm_sof while a new frame is expected
    send_beat({8'h03, 24'h123456});
    read_expect(carrier_address(C, 3), 32'd7, OKAY, "DISCARDS, no dm_sof at a frame start");

    // Group 2: a partial group restarted by dm_sos (rule 4), then frames 0 and 1
    send_frame(C, 13, 1'b1, 2060, 100);
    send_frame(C, 20, 1'b1, 2060, 0);
    read_expect(carrier_address(C, 4), 32'd3, OKAY, "ERRORS after group restart");
    send_frame(C, 21, 1'b0, 2060, 0);
    read_expect(carrier_address(C, 3), 32'd7, OKAY, "DISCARDS unchanged");
    read_expect(carrier_address(C, 2), 32'h00CE_000B, OKAY, "two groups stored");

    // Group 3 waits for a free half
    frame_sent = 1'b0;
    fork
      begin
        send_frame(C, 30, 1'b1, 2060, 0);
        frame_sent = 1'b1;
      end
    join_none
    repeat (300) @(posedge clk);
    check(dm_valid && !dm_ready, "start-of-group beat waits while both halves are held");
    ids = '{10, 12, 0, 0};
    expect_group(C, ids, 2, 1, 3, 1);
    ids = '{20, 21, 0, 0};
    expect_group(C, ids, 2, 1, 3, 1);
    write_expect(14'h0004, 32'h0F, OKAY, "enable engines");
    waited = 0;
    while (dm_valid && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    check(!dm_valid || dm_ready, "waiting beat accepted after the half is fetched");
    while (!frame_sent) @(posedge clk);
    send_frame(C, 31, 1'b0, 2060, 0);
    ids = '{30, 31, 0, 0};
    expect_group(C, ids, 2, 1, 3, 1);
    wait_words(40000);
    check(words_left() == 0 && word_errors == 0, "groups decoded after rule events");
    read_expect(carrier_address(C, 5), 32'd6, OKAY, "BLOCKS");
    read_expect(carrier_address(C, 2), 32'h00CE_0003, OKAY, "all groups freed");

    // Re-enable clears pointers and stored groups
    write_expect(14'h0004, 32'h00, OKAY, "disable engines");
    send_frame(C, 40, 1'b1, 2060, 0);
    send_frame(C, 41, 1'b0, 2060, 0);
    read_expect(carrier_address(C, 2), 32'h00CE_0007, OKAY, "group stored before re-enable");
    write_expect(carrier_address(C, 0), 32'h0001_3110, OKAY, "disable");
    write_expect(carrier_address(C, 0), 32'h0001_3111, OKAY, "enable again");
    read_expect(carrier_address(C, 2), 32'h00CE_0001, OKAY, "cleared by enable");
    send_frame(C, 50, 1'b1, 2060, 0);
    send_frame(C, 51, 1'b0, 2060, 0);
    ids = '{50, 51, 0, 0};
    expect_group(C, ids, 2, 1, 3, 1);
    write_expect(14'h0004, 32'h0F, OKAY, "enable engines");
    wait_words(40000);
    check(words_left() == 0 && word_errors == 0, "group after re-enable");
    read_field(carrier_address(C, 5), data);
    check_value(data, 32'd8, "BLOCKS after re-enable");
  endtask

  // ===========================================================================
  // Test: resets
  // ===========================================================================
  // Readies are checked at every ctrl_clk edge while a reset is seen
  bit check_ready_low;
  bit check_port_low;

  always @(posedge ctrl_clk) begin
    if (check_ready_low && (awready || wready || arready)) begin
      failed++;
      $display("ERROR cycle %0d: AXI ready high while the core is in reset", cycle);
    end
  end

  always @(posedge clk) begin
    if (check_port_low && (dm_ready || fr_valid)) begin
      failed++;
      $display("ERROR cycle %0d: dm_ready or fr_valid high in reset", cycle);
    end
  end

  task automatic configure_case();
    logic [63:0] registers [$];
    read_hex_file({case_dir, "/carriers.hex"}, registers);
    for (int carrier = 0; carrier < 8; carrier++) begin
      write_expect(carrier_address(carrier, 1), registers[2 * carrier + 1][31:0], OKAY, "region");
      write_expect(carrier_address(carrier, 0), registers[2 * carrier][31:0], OKAY, "config");
    end
    write_expect(14'h0004, 32'h1F, OKAY, "ENGINE_CTRL");
  endtask

  task automatic load_case_stimulus();
    logic [63:0] values [$];
    logic [63:0] words [$];
    read_hex_file({case_dir, "/beats.hex"}, values);
    beats.delete();
    foreach (values[index]) beats.push_back(values[index][31:0]);
    for (int carrier = 0; carrier < 8; carrier++) begin
      read_hex_file($sformatf("%s/expect_c%0d.hex", expect_dir, carrier), words);
      expected_words[carrier].delete();
      foreach (words[index]) expected_words[carrier].push_back(words[index][34:0]);
    end
  endtask

  task automatic core_reset_pulse(input int unsigned length);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    check_port_low = 1'b1;
    repeat (6) @(posedge ctrl_clk);
    check_ready_low = 1'b1;
    repeat (length) @(posedge clk);
    #1;
    rst_n = 1'b1;
    check_port_low = 1'b0;
    repeat (4) @(posedge clk);
    check(dm_ready, "dm_ready high within four cycles of the reset release");
    check_ready_low = 1'b0;
  endtask

  task automatic test_reset();
    logic [31:0] data;
    logic [1:0]  response;
    int unsigned waited;
    int unsigned slverr_count;
    int unsigned okay_count;
    bit          write_done;
    logic [1:0]  write_response;

    // Control reset alone in mid-traffic: decoding goes on
    load_case_stimulus();
    configure_case();
    write_expect(14'h000C, 32'hCAFE_0001, OKAY, "SCRATCH");
    fork
      send_beats();
    join_none
    repeat (4000) @(posedge clk);
    // A response not yet taken is dropped
    @(posedge ctrl_clk);
    #1;
    awaddr  = 14'h000C;
    wdata   = 32'h5555_AAAA;
    wstrb   = 4'hF;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    do @(posedge ctrl_clk); while (!(awready && wready));
    #1;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    do @(posedge ctrl_clk); while (!bvalid);
    #1;
    ctrl_rst_n = 1'b0;
    repeat (3) @(posedge ctrl_clk);
    for (int index = 0; index < 8; index++) begin
      @(posedge ctrl_clk);
      check(!awready && !wready && !arready && !bvalid && !rvalid, "AXI outputs low in control reset");
    end
    #1;
    ctrl_rst_n = 1'b1;
    repeat (4) @(posedge ctrl_clk);
    check(!bvalid, "pending response dropped by control reset");
    read_expect(14'h0000, 32'h4C46_4543, OKAY, "first access after control reset");
    read_expect(14'h000C, 32'h0, OKAY, "SCRATCH cleared by control reset");

    // A request already sent completes in the core
    write_done = 1'b0;
    fork
      begin
        axi_write(carrier_address(7, 0), 32'h0002_3000, 4'hF, write_response);
        write_done = 1'b1;
      end
    join_none
    do @(posedge ctrl_clk); while (!(awready && wready));
    #1;
    ctrl_rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #1;
    ctrl_rst_n = 1'b1;
    while (!write_done) @(posedge clk);
    read_expect(carrier_address(7, 0), 32'h0002_3000, OKAY, "request sent before control reset acts");

    wait_words(200000);
    check(words_left() == 0 && word_errors == 0, "traffic unaffected by control resets");

    // Core reset in mid-traffic, with a write waiting in the control domain
    load_case_stimulus();
    configure_case();
    write_expect(14'h000C, 32'hCAFE_0002, OKAY, "SCRATCH");
    fork
      send_beats();
    join_none
    repeat (3000) @(posedge clk);
    for (int carrier = 0; carrier < 8; carrier++) expected_words[carrier].delete();
    write_done = 1'b0;
    fork
      begin
        repeat (8) @(posedge ctrl_clk);
        axi_write(carrier_address(4, 1), 32'd77, 4'hF, write_response);
        write_done = 1'b1;
      end
    join_none
    core_reset_pulse(12);
    waited = 0;
    while (!write_done && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    check_value(32'(write_response), 32'(OKAY), "write waiting through a core reset");
    read_expect(carrier_address(4, 1), 32'd77, OKAY, "write after core reset took effect");
    read_expect(14'h000C, 32'hCAFE_0002, OKAY, "SCRATCH kept by core reset");
    read_expect(14'h0004, 32'h0, OKAY, "ENGINE_CTRL cleared");
    read_expect(carrier_address(0, 0), 32'h5000, OKAY, "CARRIER_CFG cleared");
    read_expect(carrier_address(1, 5), 32'h0, OKAY, "CARRIER_BLOCKS cleared");
    read_expect(14'h0008, 32'h0000_FF00, OKAY, "ENGINE_STATUS after core reset");
    while (beats_running) @(posedge clk);
    read_field(carrier_address(0, 3), data);
    check(data > 0, "beats after a core reset discarded and counted");
    repeat (500) @(posedge clk);
    check(word_errors == 0, "no word leaves after a core reset");

    // Core reset while a register access waits for the core
    slverr_count = 0;
    okay_count   = 0;
    for (int unsigned delay = 0; delay < 12; delay++) begin
      write_done = 1'b0;
      fork
        begin
          axi_write(carrier_address(5, 1), 32'd99, 4'hF, write_response);
          write_done = 1'b1;
        end
      join_none
      do @(posedge ctrl_clk); while (!(awready && wready));
      repeat (delay) @(posedge clk);
      #1;
      rst_n = 1'b0;
      repeat (12) @(posedge clk);
      #1;
      rst_n = 1'b1;
      waited = 0;
      while (!write_done && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      check(write_response == OKAY || write_response == SLVERR,
            $sformatf("response of an access cut by a core reset, delay %0d", delay));
      if (write_response == SLVERR) slverr_count++;
      if (write_response == OKAY) okay_count++;
      read_expect(14'h0000, 32'h4C46_4543, OKAY, "access after core reset");
    end
    $display("accesses cut by a core reset: %0d SLVERR, %0d OKAY", slverr_count, okay_count);
    check(slverr_count > 0, "SLVERR for an access that the core did not complete");
    read_expect(carrier_address(5, 1), 32'd0, OKAY, "REGION(5) cleared");
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin
    passed = 0;
    failed = 0;
    check_ready_low = 1'b0;
    check_port_low  = 1'b0;
    word_errors = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "case";
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "";
    if (!$value$plusargs("expect=%s", expect_dir)) expect_dir = case_dir;
    if (!$value$plusargs("beat_gap=%d", beat_gap)) beat_gap = 0;
    if (!$value$plusargs("fr_stall=%d", fr_stall)) fr_stall = 0;
    if (!$value$plusargs("tables=%d", load_tables)) load_tables = 0;
    $display("settings: test %s case %s beat_gap %0d fr_stall %0d", test_name, case_dir, beat_gap,
             fr_stall);

    reset_all();
    case (test_name)
      "case": begin
        run_case();
        report_latency();
      end
      "regs": test_registers();
      "rules": test_rules();
      "reset": test_reset();
      default: begin
        $display("ERROR unknown test %s", test_name);
        failed++;
      end
    endcase
    $display("cycles: %0d", cycle);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog, so that a hung handshake still ends with a result line
  initial begin
    int unsigned limit;
    if (!$value$plusargs("timeout=%d", limit)) limit = 3000000;
    #(longint'(limit) * 10);
    failed++;
    $display("ERROR watchdog after %0d cycles in test %s", cycle, test_name);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
