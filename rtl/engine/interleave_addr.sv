// ============================================================================
// interleave_addr.sv : interleaver table and step reads from SRAM
// ============================================================================
module interleave_addr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        busy,
  input  logic        table_write,
  input  logic [9:0]  table_address,
  input  logic [9:0]  table_entry,
  input  logic        pass_start,
  input  logic        interleaved,
  output logic        table_read_enable,
  output logic        table_write_enable,
  output logic [9:0]  table_sram_address,
  output logic [15:0] table_sram_data,
  input  logic [9:0]  table_q,
  output logic        row_read,
  output logic [9:0]  row_address,
  output logic [9:0]  parity_address,
  input  logic [13:0] row_q,
  input  logic [11:0] parity_q,
  input  logic [71:0] tail,
  output logic        step_valid,
  output logic [8:0]  step_systematic,
  output logic [5:0]  step_parity,
  output logic [9:0]  step_address
);

  localparam logic [10:0] LAST_STEP = 11'd1026;

  // ==========================================================================
  // Step counter
  // ==========================================================================

  logic        running;
  logic [10:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step    <= '0;
    end else if (pass_start) begin
      running <= 1'b1;
      step    <= '0;
    end else if (running) begin
      running <= step != LAST_STEP;
      step    <= step + 11'd1;
    end
  end

  // ==========================================================================
  // Interleaver table
  // ==========================================================================

  // Table writes come only while the engine is idle
  assign table_write_enable = table_write & ~busy;
  assign table_read_enable  = running & interleaved & ~step[10];
  assign table_sram_address = table_write_enable ? table_address : step[9:0];
  assign table_sram_data    = {6'd0, table_entry};

  // ==========================================================================
  // Row reads
  // ==========================================================================

  // stage 1 and 2 wait for the table, stage 3 and 4 for the rows
  logic        valid_1;
  logic        valid_2;
  logic        valid_3;
  logic        valid_4;
  logic [10:0] step_1;
  logic [10:0] step_2;
  logic        tail_3;
  logic        tail_4;
  logic [1:0]  index_3;
  logic [1:0]  index_4;
  logic [9:0]  address_3;
  logic [9:0]  address_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_1 <= running;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  assign row_address    = interleaved ? table_q : step_2[9:0];
  assign parity_address = step_2[9:0];
  assign row_read       = valid_2 & ~step_2[10];

  always_ff @(posedge clk) begin
    step_1    <= step;
    step_2    <= step_1;
    tail_3    <= step_2[10];
    index_3   <= step_2[1:0];
    address_3 <= row_address;
    tail_4    <= tail_3;
    index_4   <= index_3;
    address_4 <= address_3;
  end

  // ==========================================================================
  // Step assembly
  // ==========================================================================

  logic [2:0]  tail_index;
  logic [11:0] tail_pair;
  logic [5:0]  parity_llr;

  // decoder 2 takes the second encoder's tail pairs
  assign tail_index = interleaved ? {1'b0, index_4} + 3'd3 : {1'b0, index_4};
  assign tail_pair  = tail[12 * tail_index +: 12];
  assign parity_llr = interleaved ? parity_q[11:6] : parity_q[5:0];

  assign step_valid      = valid_4;
  assign step_address    = address_4;
  assign step_systematic = tail_4 ? {{3{tail_pair[5]}}, tail_pair[5:0]}
                                  : {{3{row_q[5]}}, row_q[5:0]} + {row_q[13], row_q[13:6]};
  assign step_parity     = tail_4 ? tail_pair[11:6] : parity_llr;

endmodule
