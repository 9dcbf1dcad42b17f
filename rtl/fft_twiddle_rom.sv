// Twiddle coefficients of radius 16,384 for the general rotator, registered.
// The table holds the first octant, round(16384 cos) and round(16384 sin) for angles 0 to 128 of
// 1,024. Other angles are reached by swapping the pair (second octant) and negating for the
// quadrant; the rounding is symmetric, so this gives exactly the directly rounded values.
module fft_twiddle_rom (
  input  logic               clk,
  input  logic [9:0]         angle,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  logic [7:0]         rest;
  logic               upper;
  logic [7:0]         octant_angle;
  logic [29:0]        pair;
  logic signed [15:0] first_cosine;
  logic signed [15:0] first_sine;
  logic signed [15:0] next_cosine;
  logic signed [15:0] next_sine;

  always_comb begin
    rest = angle[7:0];
    upper = rest > 8'd128;
    if (upper) begin
      octant_angle = 8'd0 - rest;
    end else begin
      octant_angle = rest;
    end
  end

  // First octant
  always_comb begin
    case (octant_angle)
      8'd0: pair = {15'd16384, 15'd0};
      8'd1: pair = {15'd16384, 15'd101};
      8'd2: pair = {15'd16383, 15'd201};
      8'd3: pair = {15'd16381, 15'd302};
      8'd4: pair = {15'd16379, 15'd402};
      8'd5: pair = {15'd16376, 15'd503};
      8'd6: pair = {15'd16373, 15'd603};
      8'd7: pair = {15'd16369, 15'd704};
      8'd8: pair = {15'd16364, 15'd804};
      8'd9: pair = {15'd16359, 15'd904};
      8'd10: pair = {15'd16353, 15'd1005};
      8'd11: pair = {15'd16347, 15'd1105};
      8'd12: pair = {15'd16340, 15'd1205};
      8'd13: pair = {15'd16332, 15'd1306};
      8'd14: pair = {15'd16324, 15'd1406};
      8'd15: pair = {15'd16315, 15'd1506};
      8'd16: pair = {15'd16305, 15'd1606};
      8'd17: pair = {15'd16295, 15'd1706};
      8'd18: pair = {15'd16284, 15'd1806};
      8'd19: pair = {15'd16273, 15'd1906};
      8'd20: pair = {15'd16261, 15'd2006};
      8'd21: pair = {15'd16248, 15'd2105};
      8'd22: pair = {15'd16235, 15'd2205};
      8'd23: pair = {15'd16221, 15'd2305};
      8'd24: pair = {15'd16207, 15'd2404};
      8'd25: pair = {15'd16192, 15'd2503};
      8'd26: pair = {15'd16176, 15'd2603};
      8'd27: pair = {15'd16160, 15'd2702};
      8'd28: pair = {15'd16143, 15'd2801};
      8'd29: pair = {15'd16125, 15'd2900};
      8'd30: pair = {15'd16107, 15'd2999};
      8'd31: pair = {15'd16088, 15'd3098};
      8'd32: pair = {15'd16069, 15'd3196};
      8'd33: pair = {15'd16049, 15'd3295};
      8'd34: pair = {15'd16029, 15'd3393};
      8'd35: pair = {15'd16008, 15'd3492};
      8'd36: pair = {15'd15986, 15'd3590};
      8'd37: pair = {15'd15964, 15'd3688};
      8'd38: pair = {15'd15941, 15'd3786};
      8'd39: pair = {15'd15917, 15'd3883};
      8'd40: pair = {15'd15893, 15'd3981};
      8'd41: pair = {15'd15868, 15'd4078};
      8'd42: pair = {15'd15843, 15'd4176};
      8'd43: pair = {15'd15817, 15'd4273};
      8'd44: pair = {15'd15791, 15'd4370};
      8'd45: pair = {15'd15763, 15'd4467};
      8'd46: pair = {15'd15736, 15'd4563};
      8'd47: pair = {15'd15707, 15'd4660};
      8'd48: pair = {15'd15679, 15'd4756};
      8'd49: pair = {15'd15649, 15'd4852};
      8'd50: pair = {15'd15619, 15'd4948};
      8'd51: pair = {15'd15588, 15'd5044};
      8'd52: pair = {15'd15557, 15'd5139};
      8'd53: pair = {15'd15525, 15'd5235};
      8'd54: pair = {15'd15493, 15'd5330};
      8'd55: pair = {15'd15460, 15'd5425};
      8'd56: pair = {15'd15426, 15'd5520};
      8'd57: pair = {15'd15392, 15'd5614};
      8'd58: pair = {15'd15357, 15'd5708};
      8'd59: pair = {15'd15322, 15'd5803};
      8'd60: pair = {15'd15286, 15'd5897};
      8'd61: pair = {15'd15250, 15'd5990};
      8'd62: pair = {15'd15213, 15'd6084};
      8'd63: pair = {15'd15175, 15'd6177};
      8'd64: pair = {15'd15137, 15'd6270};
      8'd65: pair = {15'd15098, 15'd6363};
      8'd66: pair = {15'd15059, 15'd6455};
      8'd67: pair = {15'd15019, 15'd6547};
      8'd68: pair = {15'd14978, 15'd6639};
      8'd69: pair = {15'd14937, 15'd6731};
      8'd70: pair = {15'd14896, 15'd6823};
      8'd71: pair = {15'd14854, 15'd6914};
      8'd72: pair = {15'd14811, 15'd7005};
      8'd73: pair = {15'd14768, 15'd7096};
      8'd74: pair = {15'd14724, 15'd7186};
      8'd75: pair = {15'd14680, 15'd7276};
      8'd76: pair = {15'd14635, 15'd7366};
      8'd77: pair = {15'd14589, 15'd7456};
      8'd78: pair = {15'd14543, 15'd7545};
      8'd79: pair = {15'd14497, 15'd7635};
      8'd80: pair = {15'd14449, 15'd7723};
      8'd81: pair = {15'd14402, 15'd7812};
      8'd82: pair = {15'd14354, 15'd7900};
      8'd83: pair = {15'd14305, 15'd7988};
      8'd84: pair = {15'd14256, 15'd8076};
      8'd85: pair = {15'd14206, 15'd8163};
      8'd86: pair = {15'd14155, 15'd8250};
      8'd87: pair = {15'd14104, 15'd8337};
      8'd88: pair = {15'd14053, 15'd8423};
      8'd89: pair = {15'd14001, 15'd8509};
      8'd90: pair = {15'd13949, 15'd8595};
      8'd91: pair = {15'd13896, 15'd8680};
      8'd92: pair = {15'd13842, 15'd8765};
      8'd93: pair = {15'd13788, 15'd8850};
      8'd94: pair = {15'd13733, 15'd8935};
      8'd95: pair = {15'd13678, 15'd9019};
      8'd96: pair = {15'd13623, 15'd9102};
      8'd97: pair = {15'd13567, 15'd9186};
      8'd98: pair = {15'd13510, 15'd9269};
      8'd99: pair = {15'd13453, 15'd9352};
      8'd100: pair = {15'd13395, 15'd9434};
      8'd101: pair = {15'd13337, 15'd9516};
      8'd102: pair = {15'd13279, 15'd9598};
      8'd103: pair = {15'd13219, 15'd9679};
      8'd104: pair = {15'd13160, 15'd9760};
      8'd105: pair = {15'd13100, 15'd9841};
      8'd106: pair = {15'd13039, 15'd9921};
      8'd107: pair = {15'd12978, 15'd10001};
      8'd108: pair = {15'd12916, 15'd10080};
      8'd109: pair = {15'd12854, 15'd10159};
      8'd110: pair = {15'd12792, 15'd10238};
      8'd111: pair = {15'd12729, 15'd10316};
      8'd112: pair = {15'd12665, 15'd10394};
      8'd113: pair = {15'd12601, 15'd10471};
      8'd114: pair = {15'd12537, 15'd10549};
      8'd115: pair = {15'd12472, 15'd10625};
      8'd116: pair = {15'd12406, 15'd10702};
      8'd117: pair = {15'd12340, 15'd10778};
      8'd118: pair = {15'd12274, 15'd10853};
      8'd119: pair = {15'd12207, 15'd10928};
      8'd120: pair = {15'd12140, 15'd11003};
      8'd121: pair = {15'd12072, 15'd11077};
      8'd122: pair = {15'd12004, 15'd11151};
      8'd123: pair = {15'd11935, 15'd11224};
      8'd124: pair = {15'd11866, 15'd11297};
      8'd125: pair = {15'd11797, 15'd11370};
      8'd126: pair = {15'd11727, 15'd11442};
      8'd127: pair = {15'd11656, 15'd11514};
      8'd128: pair = {15'd11585, 15'd11585};
      default: pair = {15'd0, 15'd0};
    endcase
  end

  // Second octant and quadrant
  always_comb begin
    if (upper) begin
      first_cosine = signed'({1'b0, pair[14:0]});
      first_sine = signed'({1'b0, pair[29:15]});
    end else begin
      first_cosine = signed'({1'b0, pair[29:15]});
      first_sine = signed'({1'b0, pair[14:0]});
    end
    case (angle[9:8])
      2'd0: begin
        next_cosine = first_cosine;
        next_sine = first_sine;
      end
      2'd1: begin
        next_cosine = -first_sine;
        next_sine = first_cosine;
      end
      2'd2: begin
        next_cosine = -first_cosine;
        next_sine = -first_sine;
      end
      default: begin
        next_cosine = first_sine;
        next_sine = -first_cosine;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    cosine <= next_cosine;
    sine <= next_sine;
  end

endmodule
