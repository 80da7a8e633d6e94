// ============================================================================
// round_robin.sv : round-robin arbiter with one-hot grant
// ============================================================================
module round_robin #(
  parameter int WIDTH = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] after_last_q;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] candidates;

  // Lowest requester after the last grant, else the lowest requester
  assign masked     = request & after_last_q;
  assign candidates = (masked != '0) ? masked : request;
  assign grant      = candidates & ~(candidates - WIDTH'(1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_last_q <= '0;
    end else if (advance) begin
      after_last_q <= ~((grant << 1) - WIDTH'(1));
    end
  end

endmodule
