// ============================================================================
// turbo_engine.sv : turbo decoder partition with its three SRAMs
// ============================================================================
module turbo_engine #(
  parameter int WINDOW = 20
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        desc_valid,
  input  logic [2:0]  desc_carrier,
  input  logic [1:0]  desc_punct,
  input  logic [2:0]  desc_iterations,
  input  logic [1:0]  desc_ext_scale,
  output logic        desc_credit,
  output logic        fetch_req,
  input  logic        fetch_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] fetch_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        dec_valid,
  output logic [31:0] dec_data,
  output logic        dec_last,
  output logic [2:0]  dec_carrier,
  input  logic        dec_credit,
  input  logic        tbl_we,
  input  logic [9:0]  tbl_addr,
  input  logic [9:0]  tbl_data,
  output logic        stat_busy,
  output logic [2:0]  stat_carrier,
  output logic [1:0]  stat_ext_scale,
  output logic [15:0] stat_block_cycles,
  output logic [7:0]  stat_load_latency,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  // ==========================================================================
  // Reset and clocks
  // ==========================================================================

  logic reset_n;
  logic engine_clk;
  logic clock_enable;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (reset_n)
  );

  // fetch, unpacking and SISO stop between blocks
  clock_gate u_clock_gate (
    .clk       (clk),
    .rst_n     (reset_n),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  // chains are stitched by the flow
  assign scan_out = 2'b00;

  // ==========================================================================
  // Boundary registers
  // ==========================================================================

  logic        desc_valid_q;
  logic [2:0]  desc_carrier_q;
  logic [1:0]  desc_punct_q;
  logic [2:0]  desc_iterations_q;
  logic [1:0]  desc_ext_scale_q;
  logic        fetch_valid_q;
  logic [59:0] fetch_data_q;
  logic        dec_credit_q;
  logic        tbl_we_q;
  logic [9:0]  tbl_addr_q;
  logic [9:0]  tbl_data_q;

  logic        block_end;
  logic        fetch_request;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;
  logic        busy;
  logic [2:0]  carrier;
  logic [1:0]  ext_scale;
  logic [15:0] block_cycles;
  logic [7:0]  load_latency;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      desc_valid_q  <= 1'b0;
      fetch_valid_q <= 1'b0;
      dec_credit_q  <= 1'b0;
      tbl_we_q      <= 1'b0;
    end else begin
      desc_valid_q  <= desc_valid;
      fetch_valid_q <= fetch_valid;
      dec_credit_q  <= dec_credit;
      tbl_we_q      <= tbl_we;
    end
  end

  always_ff @(posedge clk) begin
    desc_carrier_q    <= desc_carrier;
    desc_punct_q      <= desc_punct;
    desc_iterations_q <= desc_iterations;
    desc_ext_scale_q  <= desc_ext_scale;
    fetch_data_q      <= fetch_data[59:0];
    tbl_addr_q        <= tbl_addr;
    tbl_data_q        <= tbl_data;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      desc_credit       <= 1'b0;
      fetch_req         <= 1'b0;
      dec_valid         <= 1'b0;
      dec_data          <= '0;
      dec_last          <= 1'b0;
      dec_carrier       <= '0;
      stat_busy         <= 1'b0;
      stat_carrier      <= '0;
      stat_ext_scale    <= '0;
      stat_block_cycles <= '0;
      stat_load_latency <= '0;
    end else begin
      desc_credit       <= block_end;
      fetch_req         <= fetch_request;
      dec_valid         <= word_valid;
      dec_data          <= word_data;
      dec_last          <= word_valid & word_last;
      dec_carrier       <= carrier;
      stat_busy         <= busy;
      stat_carrier      <= carrier;
      stat_ext_scale    <= ext_scale;
      stat_block_cycles <= block_cycles;
      stat_load_latency <= load_latency;
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  logic       start;
  logic [1:0] punct;
  logic       loaded;
  logic       siso_done;
  logic       pass_start;
  logic       interleaved;
  logic       readout_start;
  logic       step_loaded;

  engine_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (reset_n),
    .desc_valid      (desc_valid_q),
    .desc_carrier    (desc_carrier_q),
    .desc_punct      (desc_punct_q),
    .desc_iterations (desc_iterations_q),
    .desc_ext_scale  (desc_ext_scale_q),
    .loaded          (loaded),
    .siso_done       (siso_done),
    .last_word_sent  (dec_valid & dec_last),
    .start           (start),
    .busy            (busy),
    .clock_enable    (clock_enable),
    .carrier         (carrier),
    .punct           (punct),
    .ext_scale       (ext_scale),
    .pass_start      (pass_start),
    .interleaved     (interleaved),
    .readout_start   (readout_start),
    .block_end       (block_end)
  );

  perf_counters u_perf (
    .clk          (clk),
    .rst_n        (reset_n),
    .start        (start),
    .step_loaded  (step_loaded),
    .block_end    (desc_credit),
    .block_cycles (block_cycles),
    .load_latency (load_latency)
  );

  // ==========================================================================
  // Fetch and unpacking
  // ==========================================================================

  logic        load_valid;
  logic [8:0]  load_systematic;
  logic [5:0]  load_parity;
  logic [9:0]  load_address;
  logic        load_write;
  logic [9:0]  load_write_address;
  logic [5:0]  load_write_systematic;
  logic [11:0] load_write_parity;
  logic [71:0] tail;

  fetch_unpack u_fetch (
    .clk              (engine_clk),
    .rst_n            (reset_n),
    .start            (start),
    .punct            (punct),
    .fetch_request    (fetch_request),
    .fetch_valid      (fetch_valid_q),
    .fetch_data       (fetch_data_q),
    .step_valid       (load_valid),
    .step_systematic  (load_systematic),
    .step_parity      (load_parity),
    .step_address     (load_address),
    .write_enable     (load_write),
    .write_address    (load_write_address),
    .write_systematic (load_write_systematic),
    .write_parity     (load_write_parity),
    .tail             (tail),
    .loaded           (loaded)
  );

  // ==========================================================================
  // Interleaver and step reads
  // ==========================================================================

  logic        table_read;
  logic        table_write;
  logic [9:0]  table_address;
  logic [15:0] table_data;
  logic        row_read;
  logic [9:0]  row_address;
  logic [9:0]  parity_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] table_q;
  logic [31:0] sysext_a_q;
  logic [31:0] sysext_b_q;
  logic [15:0] parity_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        read_valid;
  logic [8:0]  read_systematic;
  logic [5:0]  read_parity;
  logic [9:0]  read_address;

  interleave_addr u_interleave_addr (
    .clk                (clk),
    .rst_n              (reset_n),
    .busy               (busy),
    .table_write        (tbl_we_q),
    .table_address      (tbl_addr_q),
    .table_entry        (tbl_data_q),
    .pass_start         (pass_start),
    .interleaved        (interleaved),
    .table_read_enable  (table_read),
    .table_write_enable (table_write),
    .table_sram_address (table_address),
    .table_sram_data    (table_data),
    .table_q            (table_q[9:0]),
    .row_read           (row_read),
    .row_address        (row_address),
    .parity_address     (parity_address),
    .row_q              (sysext_a_q[13:0]),
    .parity_q           (parity_q[11:0]),
    .tail               (tail),
    .step_valid         (read_valid),
    .step_systematic    (read_systematic),
    .step_parity        (read_parity),
    .step_address       (read_address)
  );

  // ==========================================================================
  // SISO and extrinsic scaling
  // ==========================================================================

  logic        out_valid;
  logic [11:0] out_extrinsic;
  logic        out_decision;
  logic [9:0]  out_address;
  logic [7:0]  scaled;

  siso #(
    .WINDOW (WINDOW)
  ) u_siso (
    .clk             (engine_clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .load_valid      (load_valid),
    .load_systematic (load_systematic),
    .load_parity     (load_parity),
    .load_address    (load_address),
    .read_valid      (read_valid),
    .read_systematic (read_systematic),
    .read_parity     (read_parity),
    .read_address    (read_address),
    .step_loaded     (step_loaded),
    .out_valid       (out_valid),
    .out_extrinsic   (out_extrinsic),
    .out_decision    (out_decision),
    .out_address     (out_address),
    .done            (siso_done)
  );

  ext_scale u_ext_scale (
    .extrinsic    (out_extrinsic),
    .scale_select (ext_scale),
    .scaled       (scaled)
  );

  // ==========================================================================
  // Read-out
  // ==========================================================================

  logic       readout_read;
  logic [9:0] readout_address_a;
  logic [9:0] readout_address_b;

  decoded_out u_decoded_out (
    .clk           (clk),
    .rst_n         (reset_n),
    .start         (readout_start),
    .credit_return (dec_credit_q),
    .read          (readout_read),
    .address_a     (readout_address_a),
    .address_b     (readout_address_b),
    .decision_a    (sysext_a_q[14]),
    .decision_b    (sysext_b_q[14]),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_last     (word_last)
  );

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  // Row of u_sysext: systematic LLR [5:0], stored extrinsic [13:6] and hard
  // decision [14]. The sources of each port never overlap in time.
  localparam logic [31:0] SYSTEMATIC_MASK = 32'h0000_003F;
  localparam logic [31:0] EXTRINSIC_MASK  = 32'h0000_7FC0;
  localparam logic [15:0] PARITY_MASK     = 16'h0FFF;
  localparam logic [15:0] TABLE_MASK      = 16'h03FF;

  logic       sysext_a_read;
  logic [9:0] sysext_a_address;
  logic       sysext_b_read;
  logic [9:0] sysext_b_address;
  logic       parity_read;
  logic [9:0] parity_sram_address;

  assign sysext_a_read       = row_read | readout_read;
  assign sysext_a_address    = ({10{load_write}} & load_write_address)
                             | ({10{row_read}} & row_address)
                             | ({10{readout_read}} & readout_address_a);
  assign sysext_b_read       = readout_read;
  assign sysext_b_address    = out_valid ? out_address : readout_address_b;
  assign parity_read         = row_read;
  assign parity_sram_address = load_write ? load_write_address : parity_address;

  sram_2p_1024x32 u_sysext (
    .clk       (clk),
    .a_read    (sysext_a_read),
    .a_write   (load_write),
    .a_address (sysext_a_address),
    .a_data    ({26'd0, load_write_systematic}),
    .a_mask    (SYSTEMATIC_MASK),
    .a_q       (sysext_a_q),
    .b_read    (sysext_b_read),
    .b_write   (out_valid),
    .b_address (sysext_b_address),
    .b_data    ({17'd0, out_decision, scaled, 6'd0}),
    .b_mask    (EXTRINSIC_MASK),
    .b_q       (sysext_b_q)
  );

  sram_1p_1024x16 u_parity (
    .clk     (clk),
    .read    (parity_read),
    .write   (load_write),
    .address (parity_sram_address),
    .data    ({4'd0, load_write_parity}),
    .mask    (PARITY_MASK),
    .q       (parity_q)
  );

  sram_1p_1024x16 u_interleave (
    .clk     (clk),
    .read    (table_read),
    .write   (table_write),
    .address (table_address),
    .data    (table_data),
    .mask    (TABLE_MASK),
    .q       (table_q)
  );

endmodule
