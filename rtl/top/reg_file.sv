// ============================================================================
// reg_file.sv : register decode, ID, SCRATCH and core requests
// ============================================================================
module reg_file (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  input  logic        core_rst_n,
  input  logic        access,
  input  logic        access_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0] access_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] access_data,
  input  logic [3:0]  access_strobe,
  output logic        done,
  output logic [1:0]  done_response,
  output logic [31:0] done_data,
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [1:0]  response,
  input  logic [31:0] read_data
);

  localparam logic [31:0] ID     = 32'h4C46_4543;
  localparam logic [1:0]  OKAY   = 2'd0;
  localparam logic [1:0]  SLVERR = 2'd2;
  localparam logic [1:0]  DECERR = 2'd3;

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  logic [11:0] word;
  logic        is_id;
  logic        is_scratch;
  logic        is_table;
  logic        is_carrier;
  logic        is_read_only;
  logic        is_mapped;

  assign word       = access_address[13:2];
  assign is_id      = word == 12'h000;
  assign is_scratch = word == 12'h003;
  assign is_table   = word[11];
  assign is_carrier = (word[11:6] == 6'h01) && (word[2:0] <= 3'd5);

  assign is_read_only = is_id || (word == 12'h002) || (word[11:3] == 9'h001) ||
                        (is_carrier && (word[2:0] >= 3'd2));
  assign is_mapped    = is_read_only || is_scratch || is_table || is_carrier ||
                        (word == 12'h001);

  assign request_write   = access_write;
  assign request_address = word;
  assign request_data    = access_data;

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------
  // The request level is cleared by either reset, so a reset alone never
  // makes one act. A request that sees the core go into reset before its
  // acknowledge ends with SLVERR.
  logic        request_rst_n;
  logic        waiting_q;
  logic [31:0] scratch_q;

  assign request_rst_n = ctrl_rst_n && core_rst_n;

  always_ff @(posedge ctrl_clk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= access && is_mapped && !(access_write && (access_strobe != 4'hF)) &&
                 !is_id && !is_scratch && !(access_write && is_read_only) &&
                 !(!access_write && is_table);
    end
  end

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      waiting_q     <= 1'b0;
      scratch_q     <= '0;
      done          <= 1'b0;
      done_response <= OKAY;
      done_data     <= '0;
    end else begin
      done <= 1'b0;
      if (access) begin
        done_data <= '0;
        if (!is_mapped) begin
          done          <= 1'b1;
          done_response <= DECERR;
        end else if (access_write && (access_strobe != 4'hF)) begin
          done          <= 1'b1;
          done_response <= SLVERR;
        end else if (is_scratch) begin
          done          <= 1'b1;
          done_response <= OKAY;
          done_data     <= access_write ? 32'd0 : scratch_q;
          if (access_write) begin
            scratch_q <= access_data;
          end
        end else if (is_id && !access_write) begin
          done          <= 1'b1;
          done_response <= OKAY;
          done_data     <= ID;
        end else if ((access_write && is_read_only) || (!access_write && is_table)) begin
          done          <= 1'b1;
          done_response <= SLVERR;
        end else begin
          waiting_q <= 1'b1;
        end
      end else if (waiting_q) begin
        if (acknowledge) begin
          waiting_q     <= 1'b0;
          done          <= 1'b1;
          done_response <= response;
          done_data     <= read_data;
        end else if (!core_rst_n) begin
          waiting_q     <= 1'b0;
          done          <= 1'b1;
          done_response <= SLVERR;
        end
      end
    end
  end

endmodule
