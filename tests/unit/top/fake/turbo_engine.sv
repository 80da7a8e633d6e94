// ============================================================================
// turbo_engine.sv : stand-in engine for the top-level unit testbench
// ============================================================================
// Fetches a block like the partition does and returns 32 words that fold the
// fetched stream, so that the testbench can check addressing and order.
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
  input  logic [63:0] fetch_data,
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
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // Plusargs: +fetch_gap=P (percent of cycles without a request),
  // +decode_cycles=N (cycles between the last word and the first output)
  int unsigned fetch_gap;
  int unsigned decode_cycles;
  initial begin
    if (!$value$plusargs("fetch_gap=%d", fetch_gap)) fetch_gap = 0;
    if (!$value$plusargs("decode_cycles=%d", decode_cycles)) decode_cycles = 300;
  end

  // Boundary input registers
  logic        desc_valid_q;
  logic [2:0]  desc_carrier_q;
  logic [1:0]  desc_punct_q;
  logic [2:0]  desc_iterations_q;
  logic [1:0]  desc_ext_scale_q;
  logic        fetch_valid_q;
  logic [63:0] fetch_data_q;
  logic        dec_credit_q;
  logic        tbl_we_q;
  logic [9:0]  tbl_addr_q;
  logic [9:0]  tbl_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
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
    desc_carrier_q    <= desc_carrier;
    desc_punct_q      <= desc_punct;
    desc_iterations_q <= desc_iterations;
    desc_ext_scale_q  <= desc_ext_scale;
    fetch_data_q      <= fetch_data;
    tbl_addr_q        <= tbl_addr;
    tbl_data_q        <= tbl_data;
  end

  logic [9:0] table_memory [1024];
  always_ff @(posedge clk) begin
    if (tbl_we_q) table_memory[tbl_addr_q] <= tbl_data_q;
  end

  // Block state
  logic        busy;
  int unsigned frame_words;
  int unsigned frame_llrs;
  int unsigned requested;
  int unsigned received;
  int unsigned outstanding;
  int unsigned wait_count;
  int unsigned sent;
  int unsigned credits;
  int unsigned cycle;
  int unsigned start_cycle;
  int unsigned first_data_cycle;
  logic [31:0] fold [32];
  logic [1:0]  punct;

  function automatic logic [31:0] rotate_left(logic [31:0] value, int unsigned amount);
    return (value << (amount % 32)) | (value >> ((32 - amount % 32) % 32));
  endfunction


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy              <= 1'b0;
      fetch_req         <= 1'b0;
      dec_valid         <= 1'b0;
      dec_last          <= 1'b0;
      dec_data          <= '0;
      dec_carrier       <= '0;
      desc_credit       <= 1'b0;
      credits           <= 4;
      cycle             <= 0;
      stat_carrier      <= '0;
      stat_ext_scale    <= '0;
      stat_block_cycles <= '0;
      stat_load_latency <= '0;
    end else begin
      cycle       <= cycle + 1;
      fetch_req   <= 1'b0;
      dec_valid   <= 1'b0;
      dec_last    <= 1'b0;
      desc_credit <= 1'b0;
      if (dec_credit_q) credits <= credits + 1;
      if (desc_valid_q && !busy) begin
        busy           <= 1'b1;
        punct          <= (desc_punct_q == 2'd3) ? 2'd0 : desc_punct_q;
        frame_words    <= (desc_punct_q == 2'd1) ? 206 : (desc_punct_q == 2'd2) ? 155 : 309;
        frame_llrs     <= (desc_punct_q == 2'd1) ? 2060 : (desc_punct_q == 2'd2) ? 1548 : 3084;
        fetch_req      <= 1'b1;
        requested      <= 1;
        received       <= 0;
        outstanding    <= 1;
        sent           <= 0;
        wait_count     <= 0;
        start_cycle    <= cycle;
        first_data_cycle <= 0;
        stat_carrier   <= desc_carrier_q;
        stat_ext_scale <= desc_ext_scale_q;
        dec_carrier    <= desc_carrier_q;
        for (int index = 0; index < 32; index++) fold[index] <= '0;
        fold[31] <= {25'd0, desc_iterations_q, desc_ext_scale_q,
                     (desc_punct_q == 2'd3) ? 2'd0 : desc_punct_q};
      end else if (busy) begin
        logic issue;
        issue = (requested < frame_words) && (outstanding < 4) &&
                (($urandom % 100) >= fetch_gap);
        if (issue) begin
          fetch_req <= 1'b1;
          requested <= requested + 1;
        end
        outstanding <= outstanding + (issue ? 1 : 0) - (fetch_valid_q ? 1 : 0);
        if (fetch_valid_q) begin
          logic [59:0] word;
          int unsigned valid;
          logic [31:0] mixed;
          valid = (frame_llrs - 10 * received >= 10) ? 10 : frame_llrs - 10 * received;
          word  = fetch_data_q[59:0] & ((60'd1 << (6 * valid)) - 60'd1);
          if (valid == 10) word = fetch_data_q[59:0];
          mixed = word[31:0] ^ {4'd0, word[59:32]} ^ (received * 32'h9E3779B1);
          fold[received % 32] <= fold[received % 32] ^ rotate_left(mixed, received / 32);
          received <= received + 1;
          if (received == 0) begin
            first_data_cycle  <= cycle;
            stat_load_latency <= 8'(cycle - start_cycle);
          end
        end
        if (received == frame_words) begin
          if (wait_count < decode_cycles) begin
            wait_count <= wait_count + 1;
          end else if (sent < 32 && credits > 0) begin
            dec_valid <= 1'b1;
            dec_data  <= fold[sent];
            dec_last  <= sent == 31;
            sent      <= sent + 1;
            credits   <= credits - 1 + (dec_credit_q ? 1 : 0);
            if (sent == 31) begin
              desc_credit       <= 1'b1;
              busy              <= 1'b0;
              stat_block_cycles <= 16'(cycle - start_cycle + 1);
            end
          end
        end
      end
    end
  end

  assign stat_busy = busy;
  assign scan_out  = scan_in & {2{test_mode & scan_en}};

endmodule
