// ============================================================================
// core_regs.sv : core side of register accesses
// ============================================================================
module core_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             late_rst_n,
  input  logic             request,
  input  logic             request_write,
  input  logic [11:0]      request_address,
  input  logic [31:0]      request_data,
  output logic             acknowledge,
  output logic [1:0]       response,
  output logic [31:0]      read_data,
  output logic             config_write,
  output logic             carrier_clear,
  output logic             region_write,
  output logic [2:0]       write_carrier,
  output logic [31:0]      write_data,
  output logic [3:0]       engine_enable,
  output logic             viterbi_enable,
  input  logic [7:0]       carrier_enable,
  input  logic [7:0][1:0]  carrier_code,
  input  logic [7:0][1:0]  carrier_punct,
  input  logic [7:0][1:0]  carrier_span_m1,
  input  logic [7:0][2:0]  carrier_iterations,
  input  logic [7:0][1:0]  carrier_ext_scale,
  input  logic [7:0][12:0] carrier_base,
  input  logic [7:0]       carrier_idle,
  input  logic [7:0]       carrier_synced,
  input  logic [7:0][1:0]  carrier_groups,
  input  logic [7:0][15:0] carrier_discards,
  input  logic [7:0][15:0] carrier_errors,
  input  logic [7:0][15:0] carrier_blocks,
  input  logic [4:0]       reader_busy,
  input  logic             viterbi_busy,
  output logic [3:0]       tbl_we,
  output logic [3:0][9:0]  tbl_addr,
  output logic [3:0][9:0]  tbl_data,
  input  logic [3:0]       stat_busy,
  input  logic [3:0][2:0]  stat_carrier,
  input  logic [3:0][1:0]  stat_ext_scale,
  input  logic [3:0][15:0] stat_block_cycles,
  input  logic [3:0][7:0]  stat_load_latency
);

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // ===========================================================================
  // Engine status boundary registers
  // ===========================================================================
  logic [3:0]       stat_busy_q;
  logic [3:0][2:0]  stat_carrier_q;
  logic [3:0][1:0]  stat_ext_scale_q;
  logic [3:0][15:0] stat_block_cycles_q;
  logic [3:0][7:0]  stat_load_latency_q;
  logic [4:0]       decoder_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_busy_q         <= '0;
      stat_carrier_q      <= '0;
      stat_ext_scale_q    <= '0;
      stat_block_cycles_q <= '0;
      stat_load_latency_q <= '0;
    end else begin
      stat_busy_q         <= stat_busy;
      stat_carrier_q      <= stat_carrier;
      stat_ext_scale_q    <= stat_ext_scale;
      stat_block_cycles_q <= stat_block_cycles;
      stat_load_latency_q <= stat_load_latency;
    end
  end

  // A decoder is busy from dispatch until its credit returns, which covers
  // the cycles before its own busy flag reaches this side.
  assign decoder_busy = reader_busy | {viterbi_busy, stat_busy_q};

  // ===========================================================================
  // Request edge and decode
  // ===========================================================================
  // The request level lasts one ctrl_clk cycle, two clk cycles, so only its
  // rising edge starts an access. Address and data stay stable until the
  // next request.
  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    EXECUTE
  } state_t;

  state_t      state_q;
  logic        request_q;
  logic        start;
  logic        is_control;
  logic        is_status;
  logic        is_engine_perf;
  logic        is_carrier;
  logic        is_table;
  logic [2:0]  carrier;
  logic [2:0]  carrier_register;
  logic [1:0]  engine;
  logic        decode_control_q;
  logic        decode_status_q;
  logic        decode_engine_perf_q;
  logic        decode_carrier_q;
  logic        decode_config_q;
  logic        decode_region_q;
  logic [7:0]  decode_select_q;
  logic        decode_table_q;

  assign start            = request && !request_q;
  assign carrier          = request_address[5:3];
  assign carrier_register = request_address[2:0];
  assign engine           = request_address[1:0];
  assign is_table         = request_address[11];
  assign is_control       = request_address == 12'h001;
  assign is_status        = request_address == 12'h002;
  assign is_engine_perf   = request_address[11:2] == 10'h003;
  assign is_carrier       = request_address[11:6] == 6'h01;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q            <= 1'b0;
      state_q              <= IDLE;
      decode_control_q     <= 1'b0;
      decode_status_q      <= 1'b0;
      decode_engine_perf_q <= 1'b0;
      decode_carrier_q     <= 1'b0;
      decode_config_q      <= 1'b0;
      decode_region_q      <= 1'b0;
      decode_select_q      <= '0;
      decode_table_q       <= 1'b0;
    end else begin
      request_q <= request;
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= DECODE;
          end
        end
        DECODE:  state_q <= EXECUTE;
        default: state_q <= IDLE;
      endcase
      if (start) begin
        decode_control_q     <= is_control;
        decode_status_q      <= is_status;
        decode_engine_perf_q <= is_engine_perf;
        decode_carrier_q     <= is_carrier;
        decode_config_q      <= is_carrier && (carrier_register == 3'd0);
        decode_region_q      <= is_carrier && (carrier_register == 3'd1);
        decode_select_q      <= 8'd1 << carrier;
        decode_table_q       <= is_table;
      end
    end
  end

  // ===========================================================================
  // Selected carrier
  // ===========================================================================
  // Reads and write checks take the carrier's fields through the one-hot
  // decode registered at the request edge
  logic        selected_enable;
  logic        selected_idle;
  logic        selected_synced;
  logic [1:0]  selected_code;
  logic [1:0]  selected_punct;
  logic [1:0]  selected_span_m1;
  logic [2:0]  selected_iterations;
  logic [1:0]  selected_ext_scale;
  logic [12:0] selected_base;
  logic [1:0]  selected_groups;
  logic [15:0] selected_discards;
  logic [15:0] selected_errors;
  logic [15:0] selected_blocks;

  always_comb begin
    selected_enable     = 1'b0;
    selected_idle       = 1'b0;
    selected_synced     = 1'b0;
    selected_code       = '0;
    selected_punct      = '0;
    selected_span_m1    = '0;
    selected_iterations = '0;
    selected_ext_scale  = '0;
    selected_base       = '0;
    selected_groups     = '0;
    selected_discards   = '0;
    selected_errors     = '0;
    selected_blocks     = '0;
    for (int index = 0; index < 8; index++) begin
      selected_enable     |= decode_select_q[index] && carrier_enable[index];
      selected_idle       |= decode_select_q[index] && carrier_idle[index];
      selected_synced     |= decode_select_q[index] && carrier_synced[index];
      selected_code       |= {2{decode_select_q[index]}} & carrier_code[index];
      selected_punct      |= {2{decode_select_q[index]}} & carrier_punct[index];
      selected_span_m1    |= {2{decode_select_q[index]}} & carrier_span_m1[index];
      selected_iterations |= {3{decode_select_q[index]}} & carrier_iterations[index];
      selected_ext_scale  |= {2{decode_select_q[index]}} & carrier_ext_scale[index];
      selected_base       |= {13{decode_select_q[index]}} & carrier_base[index];
      selected_groups     |= {2{decode_select_q[index]}} & carrier_groups[index];
      selected_discards   |= {16{decode_select_q[index]}} & carrier_discards[index];
      selected_errors     |= {16{decode_select_q[index]}} & carrier_errors[index];
      selected_blocks     |= {16{decode_select_q[index]}} & carrier_blocks[index];
    end
  end

  // ===========================================================================
  // Writes
  // ===========================================================================
  // Code, punct, span and base change only while the carrier is disabled and
  // idle. A table is written only while its engine is disabled and not busy,
  // two entries per access.
  logic        error_q;
  logic        carrier_locked;
  logic        config_change;
  logic        region_change;
  logic        write_error;
  logic        write_config;
  logic        table_allowed;
  logic [3:0]  engine_select;

  assign carrier_locked = selected_enable || !selected_idle;
  assign config_change  = (request_data[2:1] != selected_code) ||
                          (request_data[5:4] != selected_punct) ||
                          (request_data[9:8] != selected_span_m1);
  assign region_change  = request_data[12:0] != selected_base;
  assign table_allowed  = !engine_enable[request_address[10:9]] &&
                          !decoder_busy[{1'b0, request_address[10:9]}];
  assign engine_select  = 4'b0001 << request_address[10:9];

  always_comb begin
    write_error = 1'b0;
    if (decode_config_q) begin
      write_error = carrier_locked && config_change;
    end else if (decode_region_q) begin
      write_error = carrier_locked && region_change;
    end else if (decode_table_q) begin
      write_error = !table_allowed;
    end
  end

  // A write that enables a carrier also clears its pointers, which the
  // scheduler takes straight from this register.
  assign write_config = (state_q == DECODE) && request_write && decode_config_q && !write_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_write   <= 1'b0;
      carrier_clear  <= 1'b0;
      region_write   <= 1'b0;
      write_carrier  <= '0;
      write_data     <= '0;
      engine_enable  <= '0;
      viterbi_enable <= 1'b0;
    end else begin
      config_write  <= write_config;
      carrier_clear <= write_config && request_data[0] && !selected_enable;
      region_write  <= (state_q == DECODE) && request_write && decode_region_q && !write_error;
      write_carrier <= carrier;
      write_data    <= request_data;
      if ((state_q == DECODE) && request_write && decode_control_q) begin
        engine_enable  <= request_data[3:0];
        viterbi_enable <= request_data[4];
      end
    end
  end

  // ===========================================================================
  // Table writes
  // ===========================================================================
  // The two entries of a word reach the engine in consecutive cycles. So that
  // a core reset never falls between them, the second entry is cleared only
  // by the late reset, two cycles after the core's: once the first entry has
  // left, the second follows. The engine's own synchronizer holds it out of
  // reset for two more cycles, so both entries are written.
  logic [3:0] tbl_first_we;
  logic [3:0] tbl_second_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_first_we <= '0;
    end else begin
      tbl_first_we <= '0;
      if ((state_q == DECODE) && request_write && decode_table_q && table_allowed) begin
        tbl_first_we <= engine_select;
      end
    end
  end

  always_ff @(posedge clk or negedge late_rst_n) begin
    if (!late_rst_n) begin
      tbl_second_we <= '0;
      tbl_addr      <= '0;
      tbl_data      <= '0;
    end else begin
      tbl_second_we <= '0;
      if ((state_q == EXECUTE) && request_write && decode_table_q && !error_q) begin
        tbl_second_we <= engine_select;
      end
      for (int index = 0; index < 4; index++) begin
        tbl_addr[index] <= {request_address[8:0], state_q == EXECUTE};
        tbl_data[index] <= (state_q == EXECUTE) ? request_data[25:16] : request_data[9:0];
      end
    end
  end

  assign tbl_we = tbl_first_we | tbl_second_we;

  // ===========================================================================
  // Reads
  // ===========================================================================
  logic [31:0] carrier_word;
  logic [31:0] engine_word;
  logic [31:0] other_word;
  logic [31:0] carrier_word_q;
  logic [31:0] other_word_q;
  logic [8:0]  frame_words;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]  last_word;
  logic [3:0]  last_position;
  /* verilator lint_on UNUSEDSIGNAL */

  frame_format u_frame_format (
    .code          (selected_code),
    .punct         (selected_punct),
    .frame_words   (frame_words),
    .last_word     (last_word),
    .last_position (last_position)
  );

  always_comb begin
    case (carrier_register)
      3'd0:    carrier_word = {14'd0, selected_ext_scale, 1'b0, selected_iterations, 2'd0,
                               selected_span_m1, 2'd0, selected_punct, 1'b0, selected_code,
                               selected_enable};
      3'd1:    carrier_word = {19'd0, selected_base};
      3'd2:    carrier_word = {7'd0, frame_words, 12'd0, selected_groups, selected_synced,
                               selected_idle};
      3'd3:    carrier_word = {16'd0, selected_discards};
      3'd4:    carrier_word = {16'd0, selected_errors};
      default: carrier_word = {16'd0, selected_blocks};
    endcase
  end

  always_comb begin
    if (decode_engine_perf_q) begin
      engine_word = {8'd0, stat_load_latency_q[engine], stat_block_cycles_q[engine]};
    end else begin
      engine_word = {23'd0, stat_busy_q[engine], 2'd0, stat_ext_scale_q[engine], 1'b0,
                     stat_carrier_q[engine]};
    end
  end

  always_comb begin
    other_word = engine_word;
    if (decode_control_q) begin
      other_word = {27'd0, viterbi_enable, engine_enable};
    end else if (decode_status_q) begin
      other_word = {16'd0, carrier_idle, 3'd0, decoder_busy};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_word_q <= '0;
      other_word_q   <= '0;
    end else if (state_q == DECODE) begin
      carrier_word_q <= carrier_word;
      other_word_q   <= other_word;
    end
  end

  // ===========================================================================
  // Response
  // ===========================================================================
  // The acknowledge is high for two clk cycles, so exactly one ctrl_clk edge
  // samples it. Response and data hold until the next access ends. They are
  // cleared by the late reset, so an access that reached EXECUTE before a
  // core reset is still answered, as its table entries are still written.
  logic acknowledge_first_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q <= 1'b0;
    end else if (state_q == DECODE) begin
      error_q <= request_write && write_error;
    end
  end

  always_ff @(posedge clk or negedge late_rst_n) begin
    if (!late_rst_n) begin
      acknowledge_first_q <= 1'b0;
      acknowledge         <= 1'b0;
      response            <= OKAY;
      read_data           <= '0;
    end else begin
      acknowledge_first_q <= state_q == EXECUTE;
      acknowledge         <= (state_q == EXECUTE) || acknowledge_first_q;
      if (state_q == EXECUTE) begin
        response  <= error_q ? SLVERR : OKAY;
        read_data <= request_write ? 32'd0 :
                     decode_carrier_q ? carrier_word_q : other_word_q;
      end
    end
  end

endmodule
