// ============================================================================
// engine_ctrl.sv : descriptor register and half-iteration sequencing
// ============================================================================
module engine_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       desc_valid,
  input  logic [2:0] desc_carrier,
  input  logic [1:0] desc_punct,
  input  logic [2:0] desc_iterations,
  input  logic [1:0] desc_ext_scale,
  input  logic       loaded,
  input  logic       siso_done,
  input  logic       last_word_sent,
  output logic       start,
  output logic       busy,
  output logic       clock_enable,
  output logic [2:0] carrier,
  output logic [1:0] punct,
  output logic [1:0] ext_scale,
  output logic       pass_start,
  output logic       interleaved,
  output logic       readout_start,
  output logic       block_end
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    PASS,
    READOUT
  } state_t;

  state_t     state;
  logic [2:0] iterations;
  logic [3:0] half;
  logic       half_done;
  logic       last_half;
  logic       load_complete;
  logic       pass_done;
  logic [1:0] readout_wait;

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  // The first half-iteration also waits for the second encoder's tail, which
  // can arrive after the SISO has finished when the banks are contended. The
  // SISO reports done two cycles ahead of its last write, and the read-out
  // reads in the cycle after its start, so the read-out waits two cycles.
  assign start         = desc_valid & (state == IDLE);
  assign busy          = state != IDLE;
  assign clock_enable  = busy | desc_valid;
  assign last_half     = half == {iterations, 1'b1};
  assign load_complete = (state == LOAD) & loaded & (siso_done | half_done);
  assign pass_done     = (state == PASS) & siso_done;
  assign pass_start    = load_complete | (pass_done & ~last_half);
  assign readout_start = readout_wait[1];
  assign block_end     = (state == READOUT) & last_word_sent;
  assign interleaved   = half[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      half      <= '0;
      half_done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state     <= LOAD;
            half      <= '0;
            half_done <= 1'b0;
          end
        end
        LOAD: begin
          if (load_complete) begin
            state <= PASS;
            half  <= half + 4'd1;
          end else if (siso_done) begin
            half_done <= 1'b1;
          end
        end
        PASS: begin
          if (pass_done & last_half) begin
            state <= READOUT;
          end else if (pass_start) begin
            half <= half + 4'd1;
          end
        end
        default: begin
          if (block_end) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_wait <= '0;
    end else begin
      readout_wait <= {readout_wait[0], pass_done & last_half};
    end
  end

  // ==========================================================================
  // Descriptor register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier    <= '0;
      punct      <= '0;
      iterations <= '0;
      ext_scale  <= '0;
    end else if (start) begin
      carrier    <= desc_carrier;
      punct      <= desc_punct;
      iterations <= desc_iterations;
      ext_scale  <= desc_ext_scale;
    end
  end

endmodule
