// ============================================================================
// deint_arbiter.sv : bank arbitration, read ports and read crossbar
// ============================================================================
module deint_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [4:0]       setup_valid,
  input  logic [12:0]      setup_start,
  input  logic [8:0]       setup_frame_words,
  input  logic [12:0]      setup_wrap_step,
  input  logic [1:0]       setup_span_m1,
  input  logic [1:0]       setup_block,
  output logic [4:0]       block_done,
  input  logic [4:0]       fetch_req,
  output logic [4:0]       fetch_valid,
  output logic [4:0][59:0] fetch_data,
  input  logic             write_first,
  input  logic             write_second,
  input  logic [12:0]      write_address,
  input  logic [9:0]       write_second_row,
  input  logic [9:0]       write_first_mask,
  input  logic [9:0]       write_second_mask,
  output logic             write_first_grant,
  output logic             write_second_grant,
  output logic [7:0]       bank_access,
  output logic [7:0]       bank_write,
  output logic [7:0][9:0]  bank_row,
  output logic [7:0][9:0]  bank_mask,
  input  logic [7:0][59:0] bank_read_data
);

  localparam int READERS = 5;
  localparam int BANKS   = 8;

  logic [READERS-1:0]        want;
  logic [READERS-1:0][12:0]  address;
  logic [READERS-1:0]        reader_grant;
  logic [READERS-1:0]        select_valid;
  logic [READERS-1:0][2:0]   select_bank;
  logic [2:0]                first_bank;
  logic [2:0]                second_bank;
  logic [BANKS-1:0]          first_here;
  logic [BANKS-1:0]          second_here;
  logic [BANKS-1:0][READERS:0] bank_request;
  logic [BANKS-1:0][READERS:0] bank_grant;
  logic [READERS-1:0][BANKS-1:0] grant_by_reader;
  logic [BANKS-1:0]          ingest_grant;

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------
  for (genvar reader = 0; reader < READERS; reader++) begin : g_port
    deint_read_port u_port (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .setup_valid       (setup_valid[reader]),
      .setup_start       (setup_start),
      .setup_frame_words (setup_frame_words),
      .setup_wrap_step   (setup_wrap_step),
      .setup_span_m1     (setup_span_m1),
      .setup_block       (setup_block),
      .fetch_req         (fetch_req[reader]),
      .grant             (reader_grant[reader]),
      .want              (want[reader]),
      .address           (address[reader]),
      .block_done        (block_done[reader]),
      .select_valid      (select_valid[reader]),
      .select_bank       (select_bank[reader])
    );
  end

  // ---------------------------------------------------------------------------
  // Per-bank round robin
  // ---------------------------------------------------------------------------
  // Requester 0 is ingest, requesters 1 to 5 are the engines and the Viterbi
  // decoder. The two words of an ingest beat are in adjacent banks.
  assign first_bank  = write_address[2:0];
  assign second_bank = write_address[2:0] + 3'd1;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [9:0]              reader_row;
    logic [READERS-1:0][9:0] row_term;

    assign first_here[bank]  = write_first && (first_bank == 3'(bank));
    assign second_here[bank] = write_second && (second_bank == 3'(bank));

    assign bank_request[bank][0] = first_here[bank] || second_here[bank];
    for (genvar reader = 0; reader < READERS; reader++) begin : g_request
      assign bank_request[bank][reader+1] = want[reader] &&
                                            (address[reader][2:0] == 3'(bank));
    end

    round_robin #(
      .WIDTH (READERS + 1)
    ) u_round_robin (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (bank_request[bank]),
      .advance (bank_access[bank]),
      .grant   (bank_grant[bank])
    );

    for (genvar reader = 0; reader < READERS; reader++) begin : g_row
      assign row_term[reader]              = {10{bank_grant[bank][reader+1]}} &
                                             address[reader][12:3];
      assign grant_by_reader[reader][bank] = bank_grant[bank][reader+1];
    end

    assign reader_row         = row_term[0] | row_term[1] | row_term[2] | row_term[3] |
                                row_term[4];
    assign ingest_grant[bank] = bank_grant[bank][0];

    assign bank_access[bank] = bank_request[bank] != '0;
    assign bank_write[bank]  = bank_grant[bank][0];
    assign bank_row[bank]    = !bank_grant[bank][0] ? reader_row :
                               first_here[bank] ? write_address[12:3] : write_second_row;
    assign bank_mask[bank]   = first_here[bank] ? write_first_mask : write_second_mask;
  end

  for (genvar reader = 0; reader < READERS; reader++) begin : g_grant
    assign reader_grant[reader] = grant_by_reader[reader] != '0;
  end

  assign write_first_grant  = (ingest_grant & first_here) != '0;
  assign write_second_grant = (ingest_grant & second_here) != '0;

  // ---------------------------------------------------------------------------
  // Read crossbar
  // ---------------------------------------------------------------------------
  for (genvar reader = 0; reader < READERS; reader++) begin : g_crossbar
    logic        crossbar_clk;
    logic [59:0] data_q;

    clock_gate u_data_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (select_valid[reader]),
      .scan_en   (scan_en),
      .gated_clk (crossbar_clk)
    );

    always_ff @(posedge crossbar_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= bank_read_data[select_bank[reader]];
      end
    end

    assign fetch_data[reader] = data_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fetch_valid[reader] <= 1'b0;
      end else begin
        fetch_valid[reader] <= select_valid[reader];
      end
    end
  end

endmodule
