// Cosine and sine of the carrier phase from a quarter-wave table, scaled by 255.
module demod_sincos (
  input  logic [7:0]        angle,     // 2^-8 cycle
  output logic signed [8:0] cosine,
  output logic signed [8:0] sine
);

  logic [5:0] offset;
  logic [7:0] rising;
  logic [7:0] falling;

  function automatic logic [7:0] quarter_wave(input logic [6:0] index);
    logic [7:0] quarter;
    case (index)
      7'd0: quarter = 8'd0;
      7'd1: quarter = 8'd6;
      7'd2: quarter = 8'd13;
      7'd3: quarter = 8'd19;
      7'd4: quarter = 8'd25;
      7'd5: quarter = 8'd31;
      7'd6: quarter = 8'd37;
      7'd7: quarter = 8'd44;
      7'd8: quarter = 8'd50;
      7'd9: quarter = 8'd56;
      7'd10: quarter = 8'd62;
      7'd11: quarter = 8'd68;
      7'd12: quarter = 8'd74;
      7'd13: quarter = 8'd80;
      7'd14: quarter = 8'd86;
      7'd15: quarter = 8'd92;
      7'd16: quarter = 8'd98;
      7'd17: quarter = 8'd103;
      7'd18: quarter = 8'd109;
      7'd19: quarter = 8'd115;
      7'd20: quarter = 8'd120;
      7'd21: quarter = 8'd126;
      7'd22: quarter = 8'd131;
      7'd23: quarter = 8'd136;
      7'd24: quarter = 8'd142;
      7'd25: quarter = 8'd147;
      7'd26: quarter = 8'd152;
      7'd27: quarter = 8'd157;
      7'd28: quarter = 8'd162;
      7'd29: quarter = 8'd167;
      7'd30: quarter = 8'd171;
      7'd31: quarter = 8'd176;
      7'd32: quarter = 8'd180;
      7'd33: quarter = 8'd185;
      7'd34: quarter = 8'd189;
      7'd35: quarter = 8'd193;
      7'd36: quarter = 8'd197;
      7'd37: quarter = 8'd201;
      7'd38: quarter = 8'd205;
      7'd39: quarter = 8'd208;
      7'd40: quarter = 8'd212;
      7'd41: quarter = 8'd215;
      7'd42: quarter = 8'd219;
      7'd43: quarter = 8'd222;
      7'd44: quarter = 8'd225;
      7'd45: quarter = 8'd228;
      7'd46: quarter = 8'd231;
      7'd47: quarter = 8'd233;
      7'd48: quarter = 8'd236;
      7'd49: quarter = 8'd238;
      7'd50: quarter = 8'd240;
      7'd51: quarter = 8'd242;
      7'd52: quarter = 8'd244;
      7'd53: quarter = 8'd246;
      7'd54: quarter = 8'd247;
      7'd55: quarter = 8'd249;
      7'd56: quarter = 8'd250;
      7'd57: quarter = 8'd251;
      7'd58: quarter = 8'd252;
      7'd59: quarter = 8'd253;
      7'd60: quarter = 8'd254;
      7'd61: quarter = 8'd254;
      7'd62: quarter = 8'd255;
      7'd63: quarter = 8'd255;
      7'd64: quarter = 8'd255;
      default: quarter = 8'd0;
    endcase
    return quarter;
  endfunction

  assign offset = angle[5:0];
  assign rising = quarter_wave({1'b0, offset});
  assign falling = quarter_wave(7'd64 - {1'b0, offset});

  // QUADRANT FOLDING
  always_comb begin
    case (angle[7:6])
      2'd0: begin
        sine = $signed({1'b0, rising});
        cosine = $signed({1'b0, falling});
      end
      2'd1: begin
        sine = $signed({1'b0, falling});
        cosine = -$signed({1'b0, rising});
      end
      2'd2: begin
        sine = -$signed({1'b0, rising});
        cosine = -$signed({1'b0, falling});
      end
      default: begin
        sine = -$signed({1'b0, falling});
        cosine = $signed({1'b0, rising});
      end
    endcase
  end

endmodule
