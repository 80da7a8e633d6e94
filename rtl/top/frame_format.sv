// ============================================================================
// frame_format.sv : frame length of a code and puncturing
// ============================================================================
module frame_format (
  input  logic [1:0] code,
  input  logic [1:0] punct,
  output logic [8:0] frame_words,
  output logic [8:0] last_word,
  output logic [3:0] last_position
);

  // Reserved codes decode as turbo and puncturing 3 as 0. The frame holds
  // 10 * last_word + last_position LLRs.
  always_comb begin
    frame_words   = 9'd309;
    last_word     = 9'd308;
    last_position = 4'd4;
    if (code == 2'd1) begin
      case (punct)
        2'd1: begin
          frame_words   = 9'd155;
          last_word     = 9'd154;
          last_position = 4'd2;
        end
        2'd2: begin
          frame_words   = 9'd138;
          last_word     = 9'd137;
          last_position = 4'd1;
        end
        default: begin
          frame_words   = 9'd206;
          last_word     = 9'd205;
          last_position = 4'd6;
        end
      endcase
    end else begin
      case (punct)
        2'd1: begin
          frame_words   = 9'd206;
          last_word     = 9'd206;
          last_position = 4'd0;
        end
        2'd2: begin
          frame_words   = 9'd155;
          last_word     = 9'd154;
          last_position = 4'd8;
        end
        default: begin
          frame_words   = 9'd309;
          last_word     = 9'd308;
          last_position = 4'd4;
        end
      endcase
    end
  end

endmodule
