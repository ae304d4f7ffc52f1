`timescale 1ns/1ps

package rsu_fp_pkg;

  localparam bit [31:0] FP32_QNAN = 32'h7FC0_0000;
  localparam bit [31:0] FP32_NEG_ZERO = 32'h8000_0000;
  localparam bit [15:0] BF16_QNAN = 16'h7FC0;

  function automatic bit fp32_is_nan(bit [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 0;
  endfunction

  function automatic bit fp32_is_inf(bit [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] == 0;
  endfunction

  function automatic bit [31:0] bf16_widen(bit [15:0] value);
    return {value, 16'h0000};
  endfunction

  // binary32 addition, round to nearest even, subnormals kept
  function automatic bit [31:0] fp32_add(bit [31:0] a, bit [31:0] b);
    bit sign_a;
    bit sign_b;
    bit sign;
    int exp_a;
    int exp_b;
    int exponent;
    int distance;
    bit [23:0] mant_a;
    bit [23:0] mant_b;
    bit [63:0] wide_a;
    bit [63:0] wide_b;
    bit [63:0] total;
    bit [24:0] rounded;
    bit sticky;
    bit guard;

    // special operands
    if (fp32_is_nan(a) || fp32_is_nan(b)) return FP32_QNAN;
    if (fp32_is_inf(a)) begin
      if (fp32_is_inf(b) && a[31] != b[31]) return FP32_QNAN;
      return a;
    end
    if (fp32_is_inf(b)) return b;
    if (a[30:0] == 0 && b[30:0] == 0) return {a[31] & b[31], 31'h0};

    // unpack, subnormals at exponent 1 without the hidden bit
    sign_a = a[31];
    sign_b = b[31];
    exp_a = (a[30:23] == 0) ? 1 : int'(a[30:23]);
    exp_b = (b[30:23] == 0) ? 1 : int'(b[30:23]);
    mant_a = {a[30:23] != 0, a[22:0]};
    mant_b = {b[30:23] != 0, b[22:0]};

    // larger magnitude first
    if (exp_a < exp_b || (exp_a == exp_b && mant_a < mant_b)) begin
      {sign_a, sign_b} = {sign_b, sign_a};
      {exp_a, exp_b} = {exp_b, exp_a};
      {mant_a, mant_b} = {mant_b, mant_a};
    end

    // align with 32 bits below the significand and a sticky bit
    distance = exp_a - exp_b;
    wide_a = {8'h00, mant_a, 32'h0};
    wide_b = {8'h00, mant_b, 32'h0};
    if (distance >= 60) begin
      wide_b = (wide_b != 0) ? 64'd1 : 64'd0;
    end else if (distance > 0) begin
      sticky = (wide_b & ((64'd1 << distance) - 1)) != 0;
      wide_b = (wide_b >> distance) | {63'd0, sticky};
    end

    sign = sign_a;
    if (sign_a == sign_b) total = wide_a + wide_b;
    else total = wide_a - wide_b;
    if (total == 0) return 32'h0000_0000;

    // normalise so that the hidden bit sits at bit 55
    exponent = exp_a;
    if (total[56]) begin
      total = (total >> 1) | {63'd0, total[0]};
      exponent = exponent + 1;
    end else begin
      while (!total[55] && exponent > 1) begin
        total = total << 1;
        exponent = exponent - 1;
      end
    end

    // round to nearest even on bit 32
    guard = total[31];
    sticky = total[30:0] != 0;
    rounded = {1'b0, total[55:32]};
    if (guard && (sticky || rounded[0])) rounded = rounded + 1;
    if (rounded[24]) begin
      rounded = rounded >> 1;
      exponent = exponent + 1;
    end
    if (!rounded[23]) exponent = 0;
    if (exponent >= 255) return {sign, 8'hFF, 23'h0};
    return {sign, exponent[7:0], rounded[22:0]};
  endfunction

  // release rounding, overflow to infinity
  function automatic bit [15:0] fp32_to_bf16(bit [31:0] value);
    bit round_up;
    if (fp32_is_nan(value)) return BF16_QNAN;
    round_up = value[15] && (value[14:0] != 0 || value[16]);
    return value[31:16] + {15'd0, round_up};
  endfunction

endpackage
