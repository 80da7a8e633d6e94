// ============================================================================
// scan_shift_tb.sv : scan shift bench, one vector a cycle
// ============================================================================
module scan_shift_tb #(
  parameter int CHAINS = 2
) ();

  localparam time HALF_PERIOD = 20ns;

  logic              clk;
  logic              rst_n;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_dut u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  string             stimulus_path;
  string             response_path;
  int                stimulus;
  int                response;
  int                count;
  logic [CHAINS-1:0] vector;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path)) begin
      $fatal(1, "scan_shift_tb: +stimulus= and +response= are required");
    end
    stimulus = $fopen(stimulus_path, "r");
    response = $fopen(response_path, "w");
    if (stimulus == 0 || response == 0) begin
      $fatal(1, "scan_shift_tb: cannot open the stimulus or the response file");
    end

    // Shift mode with both resets released
    clk       = 1'b0;
    rst_n     = 1'b1;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;
    #(HALF_PERIOD);

    // Each vector is applied while the clock is low and the outputs are
    // recorded half a period after the rising edge that follows.
    count = $fscanf(stimulus, "%b\n", vector);
    while (count == 1) begin
      scan_in = vector;
      #(HALF_PERIOD) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
      $fdisplay(response, "%b", scan_out);
      count = $fscanf(stimulus, "%b\n", vector);
    end

    $fclose(stimulus);
    $fclose(response);
    $finish;
  end

endmodule
