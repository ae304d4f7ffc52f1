module rsu_fp32_add (
  input  logic [3:0]  stage_clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // unpack
  logic        a_sign;
  logic        b_sign;
  logic [7:0]  a_exp;
  logic [7:0]  b_exp;
  logic [22:0] a_frac;
  logic [22:0] b_frac;

  assign a_sign = a[31];
  assign b_sign = b[31];
  assign a_exp = a[30:23];
  assign b_exp = b[30:23];
  assign a_frac = a[22:0];
  assign b_frac = b[22:0];

  // classify
  logic a_top;
  logic b_top;
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;
  logic nan_in;
  logic inf_in;

  assign a_top = &a_exp;
  assign b_top = &b_exp;
  assign a_nan = a_top & (|a_frac);
  assign b_nan = b_top & (|b_frac);
  assign a_inf = a_top & ~(|a_frac);
  assign b_inf = b_top & ~(|b_frac);
  assign nan_in = a_nan | b_nan | (a_inf & b_inf & (a_sign ^ b_sign));
  assign inf_in = a_inf | b_inf;

  // a subnormal has no hidden bit and the scale of exponent 1
  logic [7:0]  a_scale;
  logic [7:0]  b_scale;
  logic [23:0] a_mant;
  logic [23:0] b_mant;

  assign a_scale = {a_exp[7:1], a_exp[0] | ~(|a_exp)};
  assign b_scale = {b_exp[7:1], b_exp[0] | ~(|b_exp)};
  assign a_mant = {|a_exp, a_frac};
  assign b_mant = {|b_exp, b_frac};

  // order by magnitude so that the difference is never negative
  logic swap;

  assign swap = a[30:0] < b[30:0];

  // align both ways while the comparison settles
  // each operand is shifted as if it were the smaller one, and the swap
  // then picks a finished result
  logic [7:0]  a_over_b;
  logic [7:0]  b_over_a;
  logic        a_far;
  logic        b_far;
  logic [26:0] a_full;
  logic [26:0] b_full;
  logic [26:0] a_aligned;
  logic [26:0] b_aligned;
  logic        a_sticky;
  logic        b_sticky;

  assign a_over_b = a_scale - b_scale;
  assign b_over_a = b_scale - a_scale;
  assign a_far = |b_over_a[7:5];
  assign b_far = |a_over_b[7:5];
  assign a_full = {a_mant, 3'b000};
  assign b_full = {b_mant, 3'b000};
  assign a_aligned = a_far ? 27'd0 : a_full >> b_over_a[4:0];
  assign b_aligned = b_far ? 27'd0 : b_full >> a_over_b[4:0];
  assign a_sticky = a_far ? |a_full : |(a_full & ~({27{1'b1}} << b_over_a[4:0]));
  assign b_sticky = b_far ? |b_full : |(b_full & ~({27{1'b1}} << a_over_b[4:0]));

  // the smaller operand is inverted here for a subtraction, and the adder
  // adds the missing one as its carry in
  logic        subtract;
  logic [26:0] a_addend;
  logic [26:0] b_addend;

  assign subtract = a_sign ^ b_sign;
  assign a_addend = {a_aligned[26:1], a_aligned[0] | a_sticky} ^ {27{subtract}};
  assign b_addend = {b_aligned[26:1], b_aligned[0] | b_sticky} ^ {27{subtract}};

  // stage 1 register
  logic [23:0] s1_big;
  logic [26:0] s1_small;
  logic [7:0]  s1_scale;
  logic        s1_sign;
  logic        s1_subtract;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;
  logic        s1_zero_sign;

  always_ff @(posedge stage_clk[0]) begin
    s1_big <= swap ? b_mant : a_mant;
    s1_small <= swap ? a_addend : b_addend;
    s1_scale <= swap ? b_scale : a_scale;
    s1_sign <= swap ? b_sign : a_sign;
    s1_subtract <= subtract;
    s1_nan <= nan_in;
    s1_inf <= inf_in;
    s1_inf_sign <= a_inf ? a_sign : b_sign;
    s1_zero_sign <= a_sign & b_sign;
  end

  // add or subtract, with guard, round and sticky bits
  logic [27:0] total;
  logic        carry;

  assign total = {1'b0, s1_big, 3'b000} + {s1_subtract, s1_small} + {27'd0, s1_subtract};
  assign carry = total[27];

  // normalisation limit
  // a marker bit at the last position that keeps the scale at 1 or above
  // stops the leading-zero count there and leaves a subnormal result, and a
  // carry out sets the top bit to stop any left shift
  logic [7:0]  headroom;
  logic [26:0] probe;

  assign headroom = s1_scale - 8'd1;
  assign probe = total[26:0] | (27'h400_0000 >> headroom) | {carry, 26'd0};

  // stage 2 register
  logic [27:0] s2_total;
  logic [26:0] s2_probe;
  logic [7:0]  s2_scale;
  logic        s2_sign;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;
  logic        s2_zero_sign;

  always_ff @(posedge stage_clk[1]) begin
    s2_total <= total;
    s2_probe <= probe;
    s2_scale <= s1_scale;
    s2_sign <= s1_sign;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
    s2_zero_sign <= s1_zero_sign;
  end

  // leading zeros by nibbles
  logic [31:0] count_input;
  logic [7:0]  nibble_empty;
  logic [1:0]  nibble_zeros [8];
  logic [2:0]  first_nibble;
  logic [4:0]  zeros;

  assign count_input = {s2_probe, 5'b11111};

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      nibble_empty[n] = ~(|count_input[4*n +: 4]);
      if (count_input[4*n + 3]) begin
        nibble_zeros[n] = 2'd0;
      end else if (count_input[4*n + 2]) begin
        nibble_zeros[n] = 2'd1;
      end else if (count_input[4*n + 1]) begin
        nibble_zeros[n] = 2'd2;
      end else begin
        nibble_zeros[n] = 2'd3;
      end
    end
    first_nibble = 3'd0;
    for (int n = 1; n < 8; n++) begin
      if (!nibble_empty[n]) begin
        first_nibble = 3'(n);
      end
    end
  end

  assign zeros = {~first_nibble, nibble_zeros[first_nibble]};

  // left shift
  logic [26:0] value8;
  logic [26:0] value4;
  logic [26:0] value2;
  logic [26:0] value1;
  logic [26:0] value0;

  assign value8 = zeros[4] ? {s2_total[10:0], 16'd0} : s2_total[26:0];
  assign value4 = zeros[3] ? {value8[18:0], 8'd0} : value8;
  assign value2 = zeros[2] ? {value4[22:0], 4'd0} : value4;
  assign value1 = zeros[1] ? {value2[24:0], 2'd0} : value2;
  assign value0 = zeros[0] ? {value1[25:0], 1'b0} : value1;

  // a carry out shifts right by one instead
  logic        carry_out;
  logic        overflow;
  logic [26:0] normal;

  assign carry_out = s2_total[27];
  assign overflow = carry_out & (s2_scale == 8'd254);
  assign normal = carry_out ? {s2_total[27:2], |s2_total[1:0]} : value0;

  // exponent, and its successor for a rounding carry
  logic [7:0] scale_up;
  logic [7:0] exp_same;
  logic [7:0] exp_next;

  assign scale_up = s2_scale + 8'd1;
  assign exp_same = carry_out ? scale_up : s2_scale - {3'd0, zeros};
  assign exp_next = carry_out ? s2_scale + 8'd2 : scale_up - {3'd0, zeros};

  // stage 3 register
  logic [26:0] s3_normal;
  logic [7:0]  s3_exp_same;
  logic [7:0]  s3_exp_next;
  logic        s3_zero;
  logic        s3_sign;
  logic        s3_nan;
  logic        s3_inf;
  logic        s3_inf_sign;
  logic        s3_zero_sign;

  always_ff @(posedge stage_clk[2]) begin
    s3_normal <= normal;
    s3_exp_same <= exp_same;
    s3_exp_next <= exp_next;
    s3_zero <= ~(|s2_total);
    s3_sign <= s2_sign;
    s3_nan <= s2_nan;
    s3_inf <= s2_inf | overflow;
    s3_inf_sign <= s2_inf ? s2_inf_sign : s2_sign;
    s3_zero_sign <= s2_zero_sign;
  end

  // round to nearest even
  logic        round_up;
  logic        mant_carry;
  logic [22:0] frac;
  logic [7:0]  exp_field;

  assign round_up = s3_normal[2] & (s3_normal[1] | s3_normal[0] | s3_normal[3]);
  assign mant_carry = round_up & (&s3_normal[25:3]);
  assign frac = s3_normal[25:3] + {22'd0, round_up};

  // a subnormal that rounds up becomes the smallest normal
  always_comb begin
    if (s3_normal[26]) begin
      exp_field = mant_carry ? s3_exp_next : s3_exp_same;
    end else begin
      exp_field = {7'd0, mant_carry};
    end
  end

  // special results
  logic [31:0] result;

  always_comb begin
    if (s3_nan) begin
      result = 32'h7FC0_0000;
    end else if (s3_inf) begin
      result = {s3_inf_sign, 31'h7F80_0000};
    end else begin
      result = {s3_zero ? s3_zero_sign : s3_sign, exp_field, frac};
    end
  end

  // stage 4 register
  always_ff @(posedge stage_clk[3]) begin
    sum <= result;
  end

endmodule
