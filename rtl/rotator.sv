// Carrier phase rotator: multiplies by the conjugate phasor and rounds to the channel output.
module rotator (
  input  logic               clk,
  input  logic [7:0]         angle,
  input  logic signed [17:0] in_i,
  input  logic signed [17:0] in_q,
  output logic signed [7:0]  out_i,
  output logic signed [7:0]  out_q
);

  // Quarter wave, round(127 sin(2 pi k / 256)) for k from 0 to 64
  function automatic logic [6:0] quarter_sine(input logic [6:0] step);
    case (step)
      7'd0: return 7'd0;
      7'd1: return 7'd3;
      7'd2: return 7'd6;
      7'd3: return 7'd9;
      7'd4: return 7'd12;
      7'd5: return 7'd16;
      7'd6: return 7'd19;
      7'd7: return 7'd22;
      7'd8: return 7'd25;
      7'd9: return 7'd28;
      7'd10: return 7'd31;
      7'd11: return 7'd34;
      7'd12: return 7'd37;
      7'd13: return 7'd40;
      7'd14: return 7'd43;
      7'd15: return 7'd46;
      7'd16: return 7'd49;
      7'd17: return 7'd51;
      7'd18: return 7'd54;
      7'd19: return 7'd57;
      7'd20: return 7'd60;
      7'd21: return 7'd63;
      7'd22: return 7'd65;
      7'd23: return 7'd68;
      7'd24: return 7'd71;
      7'd25: return 7'd73;
      7'd26: return 7'd76;
      7'd27: return 7'd78;
      7'd28: return 7'd81;
      7'd29: return 7'd83;
      7'd30: return 7'd85;
      7'd31: return 7'd88;
      7'd32: return 7'd90;
      7'd33: return 7'd92;
      7'd34: return 7'd94;
      7'd35: return 7'd96;
      7'd36: return 7'd98;
      7'd37: return 7'd100;
      7'd38: return 7'd102;
      7'd39: return 7'd104;
      7'd40: return 7'd106;
      7'd41: return 7'd107;
      7'd42: return 7'd109;
      7'd43: return 7'd111;
      7'd44: return 7'd112;
      7'd45: return 7'd113;
      7'd46: return 7'd115;
      7'd47: return 7'd116;
      7'd48: return 7'd117;
      7'd49: return 7'd118;
      7'd50: return 7'd120;
      7'd51: return 7'd121;
      7'd52: return 7'd122;
      7'd53: return 7'd122;
      7'd54: return 7'd123;
      7'd55: return 7'd124;
      7'd56: return 7'd125;
      7'd57: return 7'd125;
      7'd58: return 7'd126;
      7'd59: return 7'd126;
      7'd60: return 7'd126;
      7'd61: return 7'd127;
      7'd62: return 7'd127;
      7'd63: return 7'd127;
      7'd64: return 7'd127;
      default: return 7'd0;
    endcase
  endfunction

  function automatic logic signed [7:0] saturate(input logic signed [12:0] value);
    if (value > 13'sd127)
      return 8'sd127;
    if (value < -13'sd128)
      return -8'sd128;
    return value[7:0];
  endfunction

  // Product of a signed sample and an unsigned 7-bit magnitude. The sample
  // enters as the unsigned offset u = y + 2^17, so that no row is
  // sign-extended: y*a = u*a + (127 - a)*2^17 - 127*2^17.
  function automatic logic [24:0] scale(input logic signed [17:0] value, input logic [6:0] magnitude);
    logic [24:0] offset;
    logic [6:0]  complement;
    offset = 25'({~value[17], value[16:0]});
    complement = ~magnitude;
    return offset * 25'(magnitude) + (25'(complement) << 17) + 25'(-127 * (1 << 17));
  endfunction

  // PHASOR
  // Magnitudes and signs by quadrant
  logic [1:0] quadrant;
  logic [6:0] near;
  logic [6:0] far;
  logic [6:0] sine_next;
  logic [6:0] cosine_next;
  logic       sine_negative_next;
  logic       cosine_negative_next;

  assign quadrant = angle[7:6];
  assign near = quarter_sine({1'b0, angle[5:0]});
  assign far = quarter_sine(7'd64 - {1'b0, angle[5:0]});
  assign sine_next = quadrant[0] ? far : near;
  assign cosine_next = quadrant[0] ? near : far;
  assign sine_negative_next = quadrant[1];
  assign cosine_negative_next = quadrant[1] ^ quadrant[0];

  logic [6:0] sine;
  logic [6:0] cosine;
  logic       sine_negative;
  logic       cosine_negative;

  always_ff @(posedge clk) begin
    sine <= sine_next;
    cosine <= cosine_next;
    sine_negative <= sine_negative_next;
    cosine_negative <= cosine_negative_next;
  end

  // PRODUCTS
  logic [24:0] product_ic;
  logic [24:0] product_qs;
  logic [24:0] product_qc;
  logic [24:0] product_is;
  logic        negate_cosine;
  logic        negate_sine;

  always_ff @(posedge clk) begin
    product_ic <= scale(in_i, cosine);
    product_qs <= scale(in_q, sine);
    product_qc <= scale(in_q, cosine);
    product_is <= scale(in_i, sine);
    negate_cosine <= cosine_negative;
    negate_sine <= sine_negative;
  end

  // SUM AND ROUNDING
  // A negative term enters as its one's complement plus one
  logic [26:0] term_ic;
  logic [26:0] term_qs;
  logic [26:0] term_qc;
  logic [26:0] term_is;
  logic [26:0] rounded_i;
  logic [26:0] rounded_q;

  assign term_ic = 27'($signed(product_ic)) ^ {27{negate_cosine}};
  assign term_qs = 27'($signed(product_qs)) ^ {27{negate_sine}};
  assign term_qc = 27'($signed(product_qc)) ^ {27{negate_cosine}};
  assign term_is = 27'($signed(product_is)) ^ {27{!negate_sine}};
  assign rounded_i = term_ic + term_qs + 27'(negate_cosine) + 27'(negate_sine) + 27'd8192;
  assign rounded_q = term_qc + term_is + 27'(negate_cosine) + 27'(!negate_sine) + 27'd8192;

  always_ff @(posedge clk) begin
    out_i <= saturate($signed(rounded_i[26:14]));
    out_q <= saturate($signed(rounded_q[26:14]));
  end

endmodule
