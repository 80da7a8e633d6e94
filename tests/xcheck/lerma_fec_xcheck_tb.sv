// ============================================================================
// lerma_fec_xcheck_tb.sv : four-state check of control outputs after reset
// ============================================================================
`timescale 1ns/1ps

module lerma_fec_xcheck_tb;

  localparam real PERIOD_NS = 9.708;

  logic        clk;
  logic        ctrl_clk;
  logic        rst_n;
  logic        ctrl_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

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

  logic [13:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [13:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  lerma_fec dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ctrl_clk      (ctrl_clk),
    .ctrl_rst_n    (ctrl_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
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
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    clk      = 0;
    ctrl_clk = 0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk      = 1;
      ctrl_clk = !ctrl_clk;
      #(PERIOD_NS / 2.0);
      clk      = 0;
    end
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  // Checked from the eighth clk edge on, when both resets have acted.
  integer cycle;
  integer failures;
  logic   checking;

  wire [21:0] control = {dm_ready, fr_valid, fr_status, fr_carrier,
                         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                         s_axi_arready, s_axi_rvalid, s_axi_rresp};

  task report(input string name, input logic [3:0] value);
    if (failures < 20)
      $display("XCHECK FAIL: %s is %b at cycle %0d (%0t)", name, value, cycle, $realtime);
    failures = failures + 1;
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (checking && $isunknown(control)) begin
      if ($isunknown(dm_ready))      report("dm_ready", {3'b0, dm_ready});
      if ($isunknown(fr_valid))      report("fr_valid", {3'b0, fr_valid});
      if ($isunknown(fr_status))     report("fr_status", {1'b0, fr_status});
      if ($isunknown(fr_carrier))    report("fr_carrier", {1'b0, fr_carrier});
      if ($isunknown(s_axi_awready)) report("s_axi_awready", {3'b0, s_axi_awready});
      if ($isunknown(s_axi_wready))  report("s_axi_wready", {3'b0, s_axi_wready});
      if ($isunknown(s_axi_bvalid))  report("s_axi_bvalid", {3'b0, s_axi_bvalid});
      if ($isunknown(s_axi_bresp))   report("s_axi_bresp", {2'b0, s_axi_bresp});
      if ($isunknown(s_axi_arready)) report("s_axi_arready", {3'b0, s_axi_arready});
      if ($isunknown(s_axi_rvalid))  report("s_axi_rvalid", {3'b0, s_axi_rvalid});
      if ($isunknown(s_axi_rresp))   report("s_axi_rresp", {2'b0, s_axi_rresp});
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  integer wait_edges;

  initial begin
    cycle         = 0;
    failures      = 0;
    checking      = 0;
    rst_n         = 0;
    ctrl_rst_n    = 0;
    test_mode     = 0;
    scan_en       = 0;
    scan_in       = 0;
    dm_valid      = 0;
    dm_llr        = 0;
    dm_carrier    = 0;
    dm_sof        = 0;
    dm_sos        = 0;
    fr_ready      = 1;
    s_axi_awaddr  = 0;
    s_axi_awprot  = 0;
    s_axi_awvalid = 0;
    s_axi_wdata   = 0;
    s_axi_wstrb   = 0;
    s_axi_wvalid  = 0;
    s_axi_bready  = 1;
    s_axi_araddr  = 0;
    s_axi_arprot  = 0;
    s_axi_arvalid = 0;
    s_axi_rready  = 1;

    // Both resets for 16 cycles, checked from the eighth
    repeat (8) @(posedge clk);
    checking = 1;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n      = 1;
    ctrl_rst_n = 1;
    repeat (200) @(posedge clk);

    // One write and one read, so that the response paths leave reset too
    @(posedge ctrl_clk);
    s_axi_awaddr  <= 14'h000C;
    s_axi_wdata   <= 32'h0000_00A5;
    s_axi_wstrb   <= 4'hF;
    s_axi_awvalid <= 1;
    s_axi_wvalid  <= 1;
    wait_edges = 0;
    while (!(s_axi_bvalid === 1'b1) && wait_edges < 64) begin
      @(posedge ctrl_clk);
      if (s_axi_awready === 1'b1) begin
        s_axi_awvalid <= 0;
        s_axi_wvalid  <= 0;
      end
      wait_edges = wait_edges + 1;
    end
    @(posedge ctrl_clk);
    s_axi_awvalid <= 0;
    s_axi_wvalid  <= 0;
    s_axi_araddr  <= 14'h0000;
    s_axi_arvalid <= 1;
    wait_edges = 0;
    while (!(s_axi_rvalid === 1'b1) && wait_edges < 64) begin
      @(posedge ctrl_clk);
      if (s_axi_arready === 1'b1)
        s_axi_arvalid <= 0;
      wait_edges = wait_edges + 1;
    end
    if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== 32'h4C46_4543) begin
      $display("XCHECK FAIL: ID read gave rvalid %b rdata %h", s_axi_rvalid, s_axi_rdata);
      failures = failures + 1;
    end
    @(posedge ctrl_clk);
    s_axi_arvalid <= 0;
    repeat (100) @(posedge clk);

    if (failures == 0)
      $display("XCHECK PASS: control outputs known from cycle 8 to %0d", cycle);
    else
      $display("XCHECK FAIL: %0d unknown control outputs", failures);
    $finish;
  end

endmodule
