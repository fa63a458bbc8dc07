// Cubic Farrow interpolator on I and Q: constant branch filters, then three Horner steps.
module farrow #(
  parameter int FARROW_TAPS = 4
) (
  input  logic                      clk,
  input  logic [12*FARROW_TAPS-1:0] taps,
  input  logic [7:0]                fraction,
  output logic signed [17:0]        out_i,
  output logic signed [17:0]        out_q
);

  localparam int HALF = (FARROW_TAPS + 1) / 2;

  // Branch coefficients, lowest tap first
  function automatic int coefficient(input int branch, input int tap);
    if (branch == 0)
      return (tap == HALF) ? 256 : 0;
    case (100 * FARROW_TAPS + 10 * branch + tap)
      410: return -107;
      411: return 323;
      412: return -16;
      413: return -200;
      420: return 6;
      421: return 209;
      422: return -501;
      423: return 286;
      430: return 102;
      431: return -233;
      432: return 217;
      433: return -86;
      510: return 83;
      511: return -151;
      512: return 307;
      513: return -54;
      514: return -185;
      520: return -61;
      521: return 39;
      522: return 190;
      523: return -444;
      524: return 276;
      530: return -23;
      531: return 114;
      532: return -230;
      533: return 228;
      534: return -89;
      610: return 54;
      611: return -122;
      612: return 239;
      613: return -16;
      614: return -231;
      615: return 76;
      620: return -26;
      621: return 4;
      622: return 244;
      623: return -460;
      624: return 331;
      625: return -93;
      630: return -29;
      631: return 120;
      632: return -243;
      633: return 235;
      634: return -99;
      635: return 16;
      default: return 0;
    endcase
  endfunction

  // Canonical signed digit of a coefficient at one bit position: -1, 0 or +1.
  // The branch sums are built from these digits, which halves the partial
  // products that a negative two's complement constant would give.
  function automatic int signed_digit(input int value, input int place);
    int rest;
    int result;
    rest = value;
    result = 0;
    for (int bit_index = 0; bit_index <= place; bit_index++) begin
      if (rest % 2 == 0) begin
        result = 0;
      end else begin
        result = 2 - ((rest % 4 + 4) % 4);
        rest = rest - result;
      end
      rest = rest / 2;
    end
    return result;
  endfunction

  // Largest branch output
  function automatic int branch_bound(input int branch);
    int total;
    total = 0;
    for (int tap = 0; tap < FARROW_TAPS; tap++) begin
      if (coefficient(branch, tap) < 0)
        total = total - 32 * coefficient(branch, tap);
      else
        total = total + 32 * coefficient(branch, tap);
    end
    return total;
  endfunction

  // Signed width for a bound
  function automatic int width(input int bound);
    int bits;
    bits = 1;
    while ((1 << (bits - 1)) < bound + 1)
      bits++;
    return bits;
  endfunction

  // Widths, each Horner step adding at most its input
  localparam int W0 = width(branch_bound(0));
  localparam int W1 = width(branch_bound(1));
  localparam int W2 = width(branch_bound(2));
  localparam int W3 = width(branch_bound(3));
  localparam int WV2 = width(branch_bound(2) + branch_bound(3));
  localparam int WV1 = width(branch_bound(1) + branch_bound(2) + branch_bound(3));
  localparam int WV0 = width(branch_bound(0) + branch_bound(1) + branch_bound(2) + branch_bound(3));

  // Offset of a branch sum: each term d * 2^k * s of a coefficient is built
  // from the unsigned sample u = s + 32, as 2^k * u - 32 * 2^k for d = +1 and
  // 2^k * (63 - u) - 31 * 2^k for d = -1, so no row is sign-extended.
  function automatic int branch_offset(input int branch);
    int total;
    total = 0;
    for (int tap = 0; tap < FARROW_TAPS; tap++) begin
      for (int position = 0; position < 10; position++) begin
        if (signed_digit(coefficient(branch, tap), position) > 0)
          total = total - 32 * (1 << position);
        if (signed_digit(coefficient(branch, tap), position) < 0)
          total = total - 31 * (1 << position);
      end
    end
    return total;
  endfunction

  // Signed digits of every coefficient, one bit per tap and position
  function automatic logic [10*FARROW_TAPS-1:0] digit_mask(input int branch, input int sign);
    logic [10*FARROW_TAPS-1:0] mask;
    mask = '0;
    for (int tap = 0; tap < FARROW_TAPS; tap++) begin
      for (int position = 0; position < 10; position++) begin
        if (signed_digit(coefficient(branch, tap), position) == sign)
          mask[10*tap+position] = 1'b1;
      end
    end
    return mask;
  endfunction

  localparam logic [10*FARROW_TAPS-1:0] PLUS1 = digit_mask(1, 1);
  localparam logic [10*FARROW_TAPS-1:0] MINUS1 = digit_mask(1, -1);
  localparam logic [10*FARROW_TAPS-1:0] PLUS2 = digit_mask(2, 1);
  localparam logic [10*FARROW_TAPS-1:0] MINUS2 = digit_mask(2, -1);
  localparam logic [10*FARROW_TAPS-1:0] PLUS3 = digit_mask(3, 1);
  localparam logic [10*FARROW_TAPS-1:0] MINUS3 = digit_mask(3, -1);
  localparam int OFFSET1 = branch_offset(1);
  localparam int OFFSET2 = branch_offset(2);
  localparam int OFFSET3 = branch_offset(3);

  // BRANCH FILTERS
  logic [FARROW_TAPS-1:0][5:0] offset_i;
  logic [FARROW_TAPS-1:0][5:0] offset_q;
  logic [FARROW_TAPS-1:0][5:0] inverse_i;
  logic [FARROW_TAPS-1:0][5:0] inverse_q;
  logic signed [W0-1:0]        sum0_i;
  logic signed [W0-1:0]        sum0_q;
  logic [W1-1:0]               sum1_i;
  logic [W1-1:0]               sum1_q;
  logic [W2-1:0]               sum2_i;
  logic [W2-1:0]               sum2_q;
  logic [W3-1:0]               sum3_i;
  logic [W3-1:0]               sum3_q;

  always_comb begin
    for (int tap = 0; tap < FARROW_TAPS; tap++) begin
      offset_i[tap] = {~taps[12*tap+11], taps[12*tap+6 +: 5]};
      offset_q[tap] = {~taps[12*tap+5], taps[12*tap +: 5]};
      inverse_i[tap] = ~offset_i[tap];
      inverse_q[tap] = ~offset_q[tap];
    end
    sum0_i = W0'($signed(taps[12*HALF+6 +: 6])) <<< 8;
    sum0_q = W0'($signed(taps[12*HALF +: 6])) <<< 8;
    sum1_i = W1'(OFFSET1);
    sum1_q = W1'(OFFSET1);
    sum2_i = W2'(OFFSET2);
    sum2_q = W2'(OFFSET2);
    sum3_i = W3'(OFFSET3);
    sum3_q = W3'(OFFSET3);
    for (int tap = 0; tap < FARROW_TAPS; tap++) begin
      for (int position = 0; position < 10; position++) begin
        if (PLUS1[10*tap+position]) begin
          sum1_i = sum1_i + (W1'(offset_i[tap]) << position);
          sum1_q = sum1_q + (W1'(offset_q[tap]) << position);
        end
        if (MINUS1[10*tap+position]) begin
          sum1_i = sum1_i + (W1'(inverse_i[tap]) << position);
          sum1_q = sum1_q + (W1'(inverse_q[tap]) << position);
        end
        if (PLUS2[10*tap+position]) begin
          sum2_i = sum2_i + (W2'(offset_i[tap]) << position);
          sum2_q = sum2_q + (W2'(offset_q[tap]) << position);
        end
        if (MINUS2[10*tap+position]) begin
          sum2_i = sum2_i + (W2'(inverse_i[tap]) << position);
          sum2_q = sum2_q + (W2'(inverse_q[tap]) << position);
        end
        if (PLUS3[10*tap+position]) begin
          sum3_i = sum3_i + (W3'(offset_i[tap]) << position);
          sum3_q = sum3_q + (W3'(offset_q[tap]) << position);
        end
        if (MINUS3[10*tap+position]) begin
          sum3_i = sum3_i + (W3'(inverse_i[tap]) << position);
          sum3_q = sum3_q + (W3'(inverse_q[tap]) << position);
        end
      end
    end
  end

  logic signed [W0-1:0] c0_i;
  logic signed [W0-1:0] c0_q;
  logic signed [W1-1:0] c1_i;
  logic signed [W1-1:0] c1_q;
  logic signed [W2-1:0] c2_i;
  logic signed [W2-1:0] c2_q;
  logic signed [W3-1:0] c3_i;
  logic signed [W3-1:0] c3_q;
  logic [7:0]           fraction_1;

  always_ff @(posedge clk) begin
    c0_i <= sum0_i;
    c0_q <= sum0_q;
    c1_i <= sum1_i;
    c1_q <= sum1_q;
    c2_i <= sum2_i;
    c2_q <= sum2_q;
    c3_i <= sum3_i;
    c3_q <= sum3_q;
    fraction_1 <= fraction;
  end

  // HORNER
  // Each step is ((fraction * v) >> 8) + c. The signed v and c enter as
  // unsigned offsets (sign bit inverted) with one constant correction, and c
  // is folded into the product sum, so that one carry-propagate add remains:
  // f*v + 256*c = f*u + (255 - f)*2^(Wv-1) + 256*w - 255*2^(Wv-1) - 2^(Wc+7).
  localparam int WIDE2 = WV2 + 9;
  localparam int WIDE1 = WV1 + 9;
  localparam int WIDE0 = WV0 + 9;
  localparam logic [WIDE2-1:0] CORRECTION2 = WIDE2'(-255 * (1 << (W3 - 1)) - (1 << (W2 + 7)));
  localparam logic [WIDE1-1:0] CORRECTION1 = WIDE1'(-255 * (1 << (WV2 - 1)) - (1 << (W1 + 7)));
  localparam logic [WIDE0-1:0] CORRECTION0 = WIDE0'(-255 * (1 << (WV1 - 1)) - (1 << (W0 + 7)));

  logic [7:0]            fraction_1_inverse;
  logic [WIDE2-1:0]      wide2_i;
  logic [WIDE2-1:0]      wide2_q;
  logic signed [WV2-1:0] v2_i;
  logic signed [WV2-1:0] v2_q;
  logic signed [W0-1:0]  c0_i_2;
  logic signed [W0-1:0]  c0_q_2;
  logic signed [W1-1:0]  c1_i_2;
  logic signed [W1-1:0]  c1_q_2;
  logic [7:0]            fraction_2;

  assign fraction_1_inverse = ~fraction_1;
  assign wide2_i = WIDE2'(fraction_1) * WIDE2'({~c3_i[W3-1], c3_i[W3-2:0]})
                   + (WIDE2'(fraction_1_inverse) << (W3 - 1))
                   + (WIDE2'({~c2_i[W2-1], c2_i[W2-2:0]}) << 8) + CORRECTION2;
  assign wide2_q = WIDE2'(fraction_1) * WIDE2'({~c3_q[W3-1], c3_q[W3-2:0]})
                   + (WIDE2'(fraction_1_inverse) << (W3 - 1))
                   + (WIDE2'({~c2_q[W2-1], c2_q[W2-2:0]}) << 8) + CORRECTION2;

  always_ff @(posedge clk) begin
    v2_i <= wide2_i[WV2+7:8];
    v2_q <= wide2_q[WV2+7:8];
    c0_i_2 <= c0_i;
    c0_q_2 <= c0_q;
    c1_i_2 <= c1_i;
    c1_q_2 <= c1_q;
    fraction_2 <= fraction_1;
  end

  logic [7:0]            fraction_2_inverse;
  logic [WIDE1-1:0]      wide1_i;
  logic [WIDE1-1:0]      wide1_q;
  logic signed [WV1-1:0] v1_i;
  logic signed [WV1-1:0] v1_q;
  logic signed [W0-1:0]  c0_i_3;
  logic signed [W0-1:0]  c0_q_3;
  logic [7:0]            fraction_3;

  assign fraction_2_inverse = ~fraction_2;
  assign wide1_i = WIDE1'(fraction_2) * WIDE1'({~v2_i[WV2-1], v2_i[WV2-2:0]})
                   + (WIDE1'(fraction_2_inverse) << (WV2 - 1))
                   + (WIDE1'({~c1_i_2[W1-1], c1_i_2[W1-2:0]}) << 8) + CORRECTION1;
  assign wide1_q = WIDE1'(fraction_2) * WIDE1'({~v2_q[WV2-1], v2_q[WV2-2:0]})
                   + (WIDE1'(fraction_2_inverse) << (WV2 - 1))
                   + (WIDE1'({~c1_q_2[W1-1], c1_q_2[W1-2:0]}) << 8) + CORRECTION1;

  always_ff @(posedge clk) begin
    v1_i <= wide1_i[WV1+7:8];
    v1_q <= wide1_q[WV1+7:8];
    c0_i_3 <= c0_i_2;
    c0_q_3 <= c0_q_2;
    fraction_3 <= fraction_2;
  end

  logic [7:0]       fraction_3_inverse;
  logic [WIDE0-1:0] wide0_i;
  logic [WIDE0-1:0] wide0_q;

  assign fraction_3_inverse = ~fraction_3;
  assign wide0_i = WIDE0'(fraction_3) * WIDE0'({~v1_i[WV1-1], v1_i[WV1-2:0]})
                   + (WIDE0'(fraction_3_inverse) << (WV1 - 1))
                   + (WIDE0'({~c0_i_3[W0-1], c0_i_3[W0-2:0]}) << 8) + CORRECTION0;
  assign wide0_q = WIDE0'(fraction_3) * WIDE0'({~v1_q[WV1-1], v1_q[WV1-2:0]})
                   + (WIDE0'(fraction_3_inverse) << (WV1 - 1))
                   + (WIDE0'({~c0_q_3[W0-1], c0_q_3[W0-2:0]}) << 8) + CORRECTION0;

  always_ff @(posedge clk) begin
    out_i <= 18'($signed(wide0_i[WV0+7:8]));
    out_q <= 18'($signed(wide0_q[WV0+7:8]));
  end

endmodule
