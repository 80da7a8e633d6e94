// ============================================================================
// lerma_fec.sv : turbo and convolutional channel decoder, top level
// ============================================================================
module lerma_fec (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out,
  input  logic        dm_valid,
  output logic        dm_ready,
  input  logic [23:0] dm_llr,
  input  logic [2:0]  dm_carrier,
  input  logic        dm_sof,
  input  logic        dm_sos,
  output logic        fr_valid,
  input  logic        fr_ready,
  output logic [31:0] fr_data,
  output logic [2:0]  fr_carrier,
  output logic [2:0]  fr_status,
  input  logic [13:0] s_axi_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  s_axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [13:0] s_axi_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  s_axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready
);

  localparam int ENGINES = 4;
  localparam int VITERBI = 4;

  // ===========================================================================
  // Resets
  // ===========================================================================
  // rst_n is synchronized twice: for the core, and for the control domain,
  // where it holds the AXI ready outputs low while the core is in reset.
  logic core_rst_n;
  logic core_late_rst_n;
  logic ctrl_sync_rst_n;
  logic core_view_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_ctrl_reset (
    .clk       (ctrl_clk),
    .rst_in_n  (ctrl_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ctrl_sync_rst_n)
  );

  // The core's reset delayed by two clk cycles, for the register accesses
  // that a core reset must not split (core_regs)
  reset_sync u_core_late_reset (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_late_rst_n)
  );

  reset_sync u_core_view_reset (
    .clk       (ctrl_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_view_rst_n)
  );

  // ===========================================================================
  // Signals
  // ===========================================================================
  // Scheduler and register file
  logic             config_write;
  logic             carrier_clear;
  logic             region_write;
  logic [2:0]       write_carrier;
  logic [31:0]      write_data;
  logic [3:0]       engine_enable;
  logic             viterbi_enable;
  logic [7:0]       carrier_enable;
  logic [7:0][1:0]  carrier_code;
  logic [7:0][1:0]  carrier_punct;
  logic [7:0][1:0]  carrier_span_m1;
  logic [7:0][2:0]  carrier_iterations;
  logic [7:0][1:0]  carrier_ext_scale;
  logic [7:0][12:0] carrier_base;
  logic [7:0]       carrier_idle;
  logic [7:0]       carrier_synced;
  logic [7:0][1:0]  carrier_groups;
  logic [7:0][15:0] carrier_discards;
  logic [7:0][15:0] carrier_errors;
  logic [7:0][15:0] carrier_blocks;
  logic [4:0]       reader_busy;

  // Ingest and scheduler
  logic [2:0]       view_carrier;
  logic             view_enable;
  logic [1:0]       view_code;
  logic [1:0]       view_punct;
  logic [1:0]       view_span_m1;
  logic [12:0]      view_base;
  logic             view_synced;
  logic             view_half;
  logic [1:0]       view_frame;
  logic [8:0]       view_word;
  logic [3:0]       view_position;
  logic [12:0]      view_slot_start;
  logic [12:0]      view_group_start;
  logic [7:0][1:0]  carrier_held;
  logic             pointer_hold;
  logic [2:0]       beat_carrier;
  logic [7:0]       beat_select;
  logic             pointer_write;
  logic             pointer_synced;
  logic             pointer_half;
  logic [1:0]       pointer_frame;
  logic [8:0]       pointer_word;
  logic [3:0]       pointer_position;
  logic [12:0]      pointer_slot_start;
  logic [12:0]      pointer_group_start;
  logic             group_done;
  logic             group_half;
  logic             discard_event;
  logic             error_event;
  logic [2:0]       event_carrier;
  logic             dispatch_hold;

  // Bank writes
  logic             write_first;
  logic             write_second;
  logic [12:0]      write_address;
  logic [9:0]       write_second_row;
  logic [9:0]       write_first_mask;
  logic [9:0]       write_second_mask;
  logic [59:0]      bank_write_data;
  logic             write_first_grant;
  logic             write_second_grant;

  // Read ports
  logic [4:0]       setup_valid;
  logic [12:0]      setup_start;
  logic [8:0]       setup_frame_words;
  logic [12:0]      setup_wrap_step;
  logic [1:0]       setup_span_m1;
  logic [1:0]       setup_block;
  logic [4:0]       block_done;
  logic [4:0]       fetch_req;
  logic [4:0]       fetch_valid;
  logic [4:0][59:0] fetch_data;

  // Banks
  logic [7:0]       bank_access;
  logic [7:0]       bank_write;
  logic [7:0][9:0]  bank_row;
  logic [7:0][9:0]  bank_mask;
  logic [7:0][59:0] bank_read_data;

  // Decoders
  logic [3:0]       engine_desc_valid;
  logic [3:0][2:0]  engine_desc_carrier;
  logic [3:0][1:0]  engine_desc_punct;
  logic [3:0][2:0]  engine_desc_iterations;
  logic [3:0][1:0]  engine_desc_ext_scale;
  logic [3:0]       engine_desc_credit;
  logic [3:0]       engine_dec_valid;
  logic [3:0][31:0] engine_dec_data;
  logic [3:0]       engine_dec_last;
  logic [3:0]       engine_dec_credit;
  logic [3:0]       tbl_we;
  logic [3:0][9:0]  tbl_addr;
  logic [3:0][9:0]  tbl_data;
  logic [3:0]       stat_busy;
  logic [3:0][2:0]  stat_carrier;
  logic [3:0][1:0]  stat_ext_scale;
  logic [3:0][15:0] stat_block_cycles;
  logic [3:0][7:0]  stat_load_latency;
  logic             viterbi_desc_valid;
  logic [2:0]       viterbi_desc_carrier;
  logic [1:0]       viterbi_desc_punct;
  logic             viterbi_desc_credit;
  logic             viterbi_dec_valid;
  logic [31:0]      viterbi_dec_data;
  logic             viterbi_dec_last;
  logic             viterbi_dec_credit;
  logic             viterbi_busy;

  // Dispatch order
  logic [4:0]       order_push;
  logic [2:0]       order_carrier;
  logic [3:0]       order_sequence;

  // Register access
  logic             access;
  logic             access_write;
  logic [13:0]      access_address;
  logic [31:0]      access_data;
  logic [3:0]       access_strobe;
  logic             done;
  logic [1:0]       done_response;
  logic [31:0]      done_data;
  logic             request;
  logic             request_write;
  logic [11:0]      request_address;
  logic [31:0]      request_data;
  logic             acknowledge;
  logic [1:0]       response;
  logic [31:0]      read_data;

  // ===========================================================================
  // Data path
  // ===========================================================================
  ingest u_ingest (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .dm_valid            (dm_valid),
    .dm_ready            (dm_ready),
    .dm_llr              (dm_llr),
    .dm_carrier          (dm_carrier),
    .dm_sof              (dm_sof),
    .dm_sos              (dm_sos),
    .view_carrier        (view_carrier),
    .view_enable         (view_enable),
    .view_code           (view_code),
    .view_punct          (view_punct),
    .view_span_m1        (view_span_m1),
    .view_base           (view_base),
    .view_synced         (view_synced),
    .view_half           (view_half),
    .view_frame          (view_frame),
    .view_word           (view_word),
    .view_position       (view_position),
    .view_slot_start     (view_slot_start),
    .view_group_start    (view_group_start),
    .carrier_enable      (carrier_enable),
    .carrier_held        (carrier_held),
    .pointer_hold        (pointer_hold),
    .beat_carrier        (beat_carrier),
    .beat_select         (beat_select),
    .pointer_write       (pointer_write),
    .pointer_synced      (pointer_synced),
    .pointer_half        (pointer_half),
    .pointer_frame       (pointer_frame),
    .pointer_word        (pointer_word),
    .pointer_position    (pointer_position),
    .pointer_slot_start  (pointer_slot_start),
    .pointer_group_start (pointer_group_start),
    .group_done          (group_done),
    .group_half          (group_half),
    .discard_event       (discard_event),
    .error_event         (error_event),
    .event_carrier       (event_carrier),
    .dispatch_hold       (dispatch_hold),
    .write_first         (write_first),
    .write_second        (write_second),
    .write_address       (write_address),
    .write_second_row    (write_second_row),
    .write_first_mask    (write_first_mask),
    .write_second_mask   (write_second_mask),
    .write_data          (bank_write_data),
    .write_first_grant   (write_first_grant),
    .write_second_grant  (write_second_grant)
  );

  scheduler u_scheduler (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .config_write           (config_write),
    .carrier_clear          (carrier_clear),
    .region_write           (region_write),
    .write_carrier          (write_carrier),
    .write_data             (write_data),
    .engine_enable          (engine_enable),
    .viterbi_enable         (viterbi_enable),
    .carrier_enable         (carrier_enable),
    .carrier_code           (carrier_code),
    .carrier_punct          (carrier_punct),
    .carrier_span_m1        (carrier_span_m1),
    .carrier_iterations     (carrier_iterations),
    .carrier_ext_scale      (carrier_ext_scale),
    .carrier_base           (carrier_base),
    .carrier_idle           (carrier_idle),
    .carrier_synced         (carrier_synced),
    .carrier_groups         (carrier_groups),
    .carrier_discards       (carrier_discards),
    .carrier_errors         (carrier_errors),
    .carrier_blocks         (carrier_blocks),
    .reader_busy            (reader_busy),
    .view_carrier           (view_carrier),
    .view_enable            (view_enable),
    .view_code              (view_code),
    .view_punct             (view_punct),
    .view_span_m1           (view_span_m1),
    .view_base              (view_base),
    .view_synced            (view_synced),
    .view_half              (view_half),
    .view_frame             (view_frame),
    .view_word              (view_word),
    .view_position          (view_position),
    .view_slot_start        (view_slot_start),
    .view_group_start       (view_group_start),
    .carrier_held           (carrier_held),
    .pointer_hold           (pointer_hold),
    .beat_carrier           (beat_carrier),
    .beat_select            (beat_select),
    .pointer_write          (pointer_write),
    .pointer_synced         (pointer_synced),
    .pointer_half           (pointer_half),
    .pointer_frame          (pointer_frame),
    .pointer_word           (pointer_word),
    .pointer_position       (pointer_position),
    .pointer_slot_start     (pointer_slot_start),
    .pointer_group_start    (pointer_group_start),
    .group_done             (group_done),
    .group_half             (group_half),
    .discard_event          (discard_event),
    .error_event            (error_event),
    .event_carrier          (event_carrier),
    .dispatch_hold          (dispatch_hold),
    .setup_valid            (setup_valid),
    .setup_start            (setup_start),
    .setup_frame_words      (setup_frame_words),
    .setup_wrap_step        (setup_wrap_step),
    .setup_span_m1          (setup_span_m1),
    .setup_block            (setup_block),
    .block_done             (block_done),
    .engine_desc_valid      (engine_desc_valid),
    .engine_desc_carrier    (engine_desc_carrier),
    .engine_desc_punct      (engine_desc_punct),
    .engine_desc_iterations (engine_desc_iterations),
    .engine_desc_ext_scale  (engine_desc_ext_scale),
    .engine_desc_credit     (engine_desc_credit),
    .viterbi_desc_valid     (viterbi_desc_valid),
    .viterbi_desc_carrier   (viterbi_desc_carrier),
    .viterbi_desc_punct     (viterbi_desc_punct),
    .viterbi_desc_credit    (viterbi_desc_credit),
    .order_push             (order_push),
    .order_carrier          (order_carrier),
    .order_sequence         (order_sequence)
  );

  deint_arbiter u_deint_arbiter (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .setup_valid        (setup_valid),
    .setup_start        (setup_start),
    .setup_frame_words  (setup_frame_words),
    .setup_wrap_step    (setup_wrap_step),
    .setup_span_m1      (setup_span_m1),
    .setup_block        (setup_block),
    .block_done         (block_done),
    .fetch_req          (fetch_req),
    .fetch_valid        (fetch_valid),
    .fetch_data         (fetch_data),
    .write_first        (write_first),
    .write_second       (write_second),
    .write_address      (write_address),
    .write_second_row   (write_second_row),
    .write_first_mask   (write_first_mask),
    .write_second_mask  (write_second_mask),
    .write_first_grant  (write_first_grant),
    .write_second_grant (write_second_grant),
    .bank_access        (bank_access),
    .bank_write         (bank_write),
    .bank_row           (bank_row),
    .bank_mask          (bank_mask),
    .bank_read_data     (bank_read_data)
  );

  deint_bank u_bank_0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .access     (bank_access[0]),
    .write      (bank_write[0]),
    .row        (bank_row[0]),
    .mask       (bank_mask[0]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[0])
  );

  deint_bank u_bank_1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .access     (bank_access[1]),
    .write      (bank_write[1]),
    .row        (bank_row[1]),
    .mask       (bank_mask[1]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[1])
  );

  deint_bank u_bank_2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .access     (bank_access[2]),
    .write      (bank_write[2]),
    .row        (bank_row[2]),
    .mask       (bank_mask[2]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[2])
  );

  deint_bank u_bank_3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .access     (bank_access[3]),
    .write      (bank_write[3]),
    .row        (bank_row[3]),
    .mask       (bank_mask[3]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[3])
  );

  deint_bank u_bank_4 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .access     (bank_access[4]),
    .write      (bank_write[4]),
    .row        (bank_row[4]),
    .mask       (bank_mask[4]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[4])
  );

  deint_bank u_bank_5 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .access     (bank_access[5]),
    .write      (bank_write[5]),
    .row        (bank_row[5]),
    .mask       (bank_mask[5]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[5])
  );

  deint_bank u_bank_6 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .access     (bank_access[6]),
    .write      (bank_write[6]),
    .row        (bank_row[6]),
    .mask       (bank_mask[6]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[6])
  );

  deint_bank u_bank_7 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .access     (bank_access[7]),
    .write      (bank_write[7]),
    .row        (bank_row[7]),
    .mask       (bank_mask[7]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[7])
  );

  out_arbiter u_out_arbiter (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .engine_dec_valid   (engine_dec_valid),
    .engine_dec_data    (engine_dec_data),
    .engine_dec_last    (engine_dec_last),
    .engine_dec_credit  (engine_dec_credit),
    .viterbi_dec_valid  (viterbi_dec_valid),
    .viterbi_dec_data   (viterbi_dec_data),
    .viterbi_dec_last   (viterbi_dec_last),
    .viterbi_dec_credit (viterbi_dec_credit),
    .order_push         (order_push),
    .order_carrier      (order_carrier),
    .order_sequence     (order_sequence),
    .fr_valid           (fr_valid),
    .fr_ready           (fr_ready),
    .fr_data            (fr_data),
    .fr_carrier         (fr_carrier),
    .fr_status          (fr_status)
  );

  // ===========================================================================
  // Decoders
  // ===========================================================================
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] engine_dec_carrier [ENGINES];
  /* verilator lint_on UNUSEDSIGNAL */

  turbo_engine u_engine_0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .desc_valid        (engine_desc_valid[0]),
    .desc_carrier      (engine_desc_carrier[0]),
    .desc_punct        (engine_desc_punct[0]),
    .desc_iterations   (engine_desc_iterations[0]),
    .desc_ext_scale    (engine_desc_ext_scale[0]),
    .desc_credit       (engine_desc_credit[0]),
    .fetch_req         (fetch_req[0]),
    .fetch_valid       (fetch_valid[0]),
    .fetch_data        ({4'd0, fetch_data[0]}),
    .dec_valid         (engine_dec_valid[0]),
    .dec_data          (engine_dec_data[0]),
    .dec_last          (engine_dec_last[0]),
    .dec_carrier       (engine_dec_carrier[0]),
    .dec_credit        (engine_dec_credit[0]),
    .tbl_we            (tbl_we[0]),
    .tbl_addr          (tbl_addr[0]),
    .tbl_data          (tbl_data[0]),
    .stat_busy         (stat_busy[0]),
    .stat_carrier      (stat_carrier[0]),
    .stat_ext_scale    (stat_ext_scale[0]),
    .stat_block_cycles (stat_block_cycles[0]),
    .stat_load_latency (stat_load_latency[0]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1:0]),
    .scan_out          (scan_out[1:0])
  );

  turbo_engine u_engine_1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .desc_valid        (engine_desc_valid[1]),
    .desc_carrier      (engine_desc_carrier[1]),
    .desc_punct        (engine_desc_punct[1]),
    .desc_iterations   (engine_desc_iterations[1]),
    .desc_ext_scale    (engine_desc_ext_scale[1]),
    .desc_credit       (engine_desc_credit[1]),
    .fetch_req         (fetch_req[1]),
    .fetch_valid       (fetch_valid[1]),
    .fetch_data        ({4'd0, fetch_data[1]}),
    .dec_valid         (engine_dec_valid[1]),
    .dec_data          (engine_dec_data[1]),
    .dec_last          (engine_dec_last[1]),
    .dec_carrier       (engine_dec_carrier[1]),
    .dec_credit        (engine_dec_credit[1]),
    .tbl_we            (tbl_we[1]),
    .tbl_addr          (tbl_addr[1]),
    .tbl_data          (tbl_data[1]),
    .stat_busy         (stat_busy[1]),
    .stat_carrier      (stat_carrier[1]),
    .stat_ext_scale    (stat_ext_scale[1]),
    .stat_block_cycles (stat_block_cycles[1]),
    .stat_load_latency (stat_load_latency[1]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:2]),
    .scan_out          (scan_out[3:2])
  );

  turbo_engine u_engine_2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .desc_valid        (engine_desc_valid[2]),
    .desc_carrier      (engine_desc_carrier[2]),
    .desc_punct        (engine_desc_punct[2]),
    .desc_iterations   (engine_desc_iterations[2]),
    .desc_ext_scale    (engine_desc_ext_scale[2]),
    .desc_credit       (engine_desc_credit[2]),
    .fetch_req         (fetch_req[2]),
    .fetch_valid       (fetch_valid[2]),
    .fetch_data        ({4'd0, fetch_data[2]}),
    .dec_valid         (engine_dec_valid[2]),
    .dec_data          (engine_dec_data[2]),
    .dec_last          (engine_dec_last[2]),
    .dec_carrier       (engine_dec_carrier[2]),
    .dec_credit        (engine_dec_credit[2]),
    .tbl_we            (tbl_we[2]),
    .tbl_addr          (tbl_addr[2]),
    .tbl_data          (tbl_data[2]),
    .stat_busy         (stat_busy[2]),
    .stat_carrier      (stat_carrier[2]),
    .stat_ext_scale    (stat_ext_scale[2]),
    .stat_block_cycles (stat_block_cycles[2]),
    .stat_load_latency (stat_load_latency[2]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4])
  );

  turbo_engine u_engine_3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .desc_valid        (engine_desc_valid[3]),
    .desc_carrier      (engine_desc_carrier[3]),
    .desc_punct        (engine_desc_punct[3]),
    .desc_iterations   (engine_desc_iterations[3]),
    .desc_ext_scale    (engine_desc_ext_scale[3]),
    .desc_credit       (engine_desc_credit[3]),
    .fetch_req         (fetch_req[3]),
    .fetch_valid       (fetch_valid[3]),
    .fetch_data        ({4'd0, fetch_data[3]}),
    .dec_valid         (engine_dec_valid[3]),
    .dec_data          (engine_dec_data[3]),
    .dec_last          (engine_dec_last[3]),
    .dec_carrier       (engine_dec_carrier[3]),
    .dec_credit        (engine_dec_credit[3]),
    .tbl_we            (tbl_we[3]),
    .tbl_addr          (tbl_addr[3]),
    .tbl_data          (tbl_data[3]),
    .stat_busy         (stat_busy[3]),
    .stat_carrier      (stat_carrier[3]),
    .stat_ext_scale    (stat_ext_scale[3]),
    .stat_block_cycles (stat_block_cycles[3]),
    .stat_load_latency (stat_load_latency[3]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:6]),
    .scan_out          (scan_out[7:6])
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] viterbi_dec_carrier;
  /* verilator lint_on UNUSEDSIGNAL */

  viterbi u_viterbi (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .desc_valid   (viterbi_desc_valid),
    .desc_carrier (viterbi_desc_carrier),
    .desc_punct   (viterbi_desc_punct),
    .desc_credit  (viterbi_desc_credit),
    .fetch_req    (fetch_req[VITERBI]),
    .fetch_valid  (fetch_valid[VITERBI]),
    .fetch_data   ({4'd0, fetch_data[VITERBI]}),
    .dec_valid    (viterbi_dec_valid),
    .dec_data     (viterbi_dec_data),
    .dec_last     (viterbi_dec_last),
    .dec_carrier  (viterbi_dec_carrier),
    .dec_credit   (viterbi_dec_credit),
    .stat_busy    (viterbi_busy)
  );

  // The flow stitches the top-level chains 8 to 11
  assign scan_out[11:8] = 4'd0;

  // ===========================================================================
  // Register access
  // ===========================================================================
  axi_lite_slave u_axi_lite_slave (
    .ctrl_clk       (ctrl_clk),
    .ctrl_rst_n     (ctrl_sync_rst_n),
    .core_rst_n     (core_view_rst_n),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .access_strobe  (access_strobe),
    .done           (done),
    .done_response  (done_response),
    .done_data      (done_data)
  );

  reg_file u_reg_file (
    .ctrl_clk        (ctrl_clk),
    .ctrl_rst_n      (ctrl_sync_rst_n),
    .core_rst_n      (core_view_rst_n),
    .access          (access),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .access_strobe   (access_strobe),
    .done            (done),
    .done_response   (done_response),
    .done_data       (done_data),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response        (response),
    .read_data       (read_data)
  );

  core_regs u_core_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .late_rst_n         (core_late_rst_n),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge        (acknowledge),
    .response           (response),
    .read_data          (read_data),
    .config_write       (config_write),
    .carrier_clear      (carrier_clear),
    .region_write       (region_write),
    .write_carrier      (write_carrier),
    .write_data         (write_data),
    .engine_enable      (engine_enable),
    .viterbi_enable     (viterbi_enable),
    .carrier_enable     (carrier_enable),
    .carrier_code       (carrier_code),
    .carrier_punct      (carrier_punct),
    .carrier_span_m1    (carrier_span_m1),
    .carrier_iterations (carrier_iterations),
    .carrier_ext_scale  (carrier_ext_scale),
    .carrier_base       (carrier_base),
    .carrier_idle       (carrier_idle),
    .carrier_synced     (carrier_synced),
    .carrier_groups     (carrier_groups),
    .carrier_discards   (carrier_discards),
    .carrier_errors     (carrier_errors),
    .carrier_blocks     (carrier_blocks),
    .reader_busy        (reader_busy),
    .viterbi_busy       (viterbi_busy),
    .tbl_we             (tbl_we),
    .tbl_addr           (tbl_addr),
    .tbl_data           (tbl_data),
    .stat_busy          (stat_busy),
    .stat_carrier       (stat_carrier),
    .stat_ext_scale     (stat_ext_scale),
    .stat_block_cycles  (stat_block_cycles),
    .stat_load_latency  (stat_load_latency)
  );

endmodule
