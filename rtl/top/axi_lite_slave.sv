// ============================================================================
// axi_lite_slave.sv : AXI4-Lite handshakes, one access at a time
// ============================================================================
module axi_lite_slave (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  input  logic        core_rst_n,
  input  logic [13:0] s_axi_awaddr,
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
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        access,
  output logic        access_write,
  output logic [13:0] access_address,
  output logic [31:0] access_data,
  output logic [3:0]  access_strobe,
  input  logic        done,
  input  logic [1:0]  done_response,
  input  logic [31:0] done_data
);

  typedef enum logic [1:0] {
    IDLE,
    ACCEPT,
    BUSY,
    RESPOND
  } state_t;

  state_t state_q;
  logic   ready_rst_n;
  logic   write_ready_q;
  logic   read_ready_q;
  logic   start_write;
  logic   start_read;

  // ---------------------------------------------------------------------------
  // Address and data ready
  // ---------------------------------------------------------------------------
  // The ready flops are also cleared by the control-domain view of the core
  // reset, so no access is taken while the core is in reset. A ready cleared
  // this way in its own cycle means that no handshake took place.
  assign ready_rst_n   = ctrl_rst_n && core_rst_n;
  assign s_axi_awready = write_ready_q;
  assign s_axi_wready  = write_ready_q;
  assign s_axi_arready = read_ready_q;

  // The write is served first when both are pending
  assign start_write = (state_q == IDLE) && core_rst_n && s_axi_awvalid && s_axi_wvalid;
  assign start_read  = (state_q == IDLE) && core_rst_n && !start_write && s_axi_arvalid;

  always_ff @(posedge ctrl_clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      write_ready_q <= 1'b0;
      read_ready_q  <= 1'b0;
    end else begin
      write_ready_q <= start_write;
      read_ready_q  <= start_read;
    end
  end

  // The payload is held without reset, so a control reset never changes a
  // request that the core is still serving.
  always_ff @(posedge ctrl_clk) begin
    if (start_write) begin
      access_write   <= 1'b1;
      access_address <= s_axi_awaddr;
      access_data    <= s_axi_wdata;
      access_strobe  <= s_axi_wstrb;
    end else if (start_read) begin
      access_write   <= 1'b0;
      access_address <= s_axi_araddr;
    end
  end

  assign access = (state_q == ACCEPT) && (write_ready_q || read_ready_q);

  // ---------------------------------------------------------------------------
  // Sequence and response
  // ---------------------------------------------------------------------------
  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      state_q      <= IDLE;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= '0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= '0;
      s_axi_rdata  <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start_write || start_read) begin
            state_q <= ACCEPT;
          end
        end
        ACCEPT: begin
          if (access) begin
            state_q <= BUSY;
          end else begin
            state_q <= IDLE;
          end
        end
        BUSY: begin
          if (done) begin
            state_q <= RESPOND;
            if (access_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp  <= done_response;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp  <= done_response;
              s_axi_rdata  <= done_data;
            end
          end
        end
        default: begin
          if (s_axi_bvalid && s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state_q      <= IDLE;
          end
          if (s_axi_rvalid && s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state_q      <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
