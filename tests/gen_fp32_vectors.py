#!/usr/bin/env python3
"""Write the FP32 add and BF16 rounding vectors."""

import argparse
import pathlib
from fractions import Fraction

import numpy as np

CANONICAL_NAN32 = 0x7FC00000
CANONICAL_NAN16 = 0x7FC0


def fields(bits, exp_bits, frac_bits):
    sign = bits >> (exp_bits + frac_bits)
    exp = (bits >> frac_bits) & ((1 << exp_bits) - 1)
    frac = bits & ((1 << frac_bits) - 1)
    return sign, exp, frac


def decode(bits, exp_bits=8, frac_bits=23):
    """Return ('nan'|'inf'|'num', sign, Fraction)."""
    sign, exp, frac = fields(bits, exp_bits, frac_bits)
    bias = (1 << (exp_bits - 1)) - 1
    if exp == (1 << exp_bits) - 1:
        return ("nan" if frac else "inf"), sign, None
    if exp == 0:
        value = Fraction(frac, 1 << frac_bits) * Fraction(2) ** (1 - bias)
    else:
        value = Fraction((1 << frac_bits) + frac, 1 << frac_bits) * Fraction(2) ** (exp - bias)
    return "num", sign, -value if sign else value


def encode(value, zero_sign, exp_bits, frac_bits):
    """Round a rational to nearest even in the given format, subnormals kept."""
    bias = (1 << (exp_bits - 1)) - 1
    exp_max = (1 << exp_bits) - 1
    if value == 0:
        return zero_sign << (exp_bits + frac_bits)
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    scale = 1 - bias
    while magnitude >= Fraction(2) ** (scale + 1) and scale < exp_max - 1 - bias:
        scale += 1
    while magnitude < Fraction(2) ** scale and scale > 1 - bias:
        scale -= 1
    if scale < 1 - bias:
        scale = 1 - bias
    ulp = Fraction(2) ** (scale - frac_bits)
    units = magnitude / ulp
    whole = units.numerator // units.denominator
    rest = units - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    # whole counts ulps of the binade at scale; carry into the next binade
    if whole >= (2 << frac_bits):
        whole //= 2
        scale += 1
    if whole < (1 << frac_bits):
        exp_field = 0
    else:
        exp_field = scale + bias
        whole -= 1 << frac_bits
    if exp_field >= exp_max:
        return (sign << (exp_bits + frac_bits)) | (exp_max << frac_bits)
    return (sign << (exp_bits + frac_bits)) | (exp_field << frac_bits) | whole


def exact_add(a, b):
    kind_a, sign_a, value_a = decode(a)
    kind_b, sign_b, value_b = decode(b)
    if kind_a == "nan" or kind_b == "nan":
        return CANONICAL_NAN32
    if kind_a == "inf" and kind_b == "inf":
        return CANONICAL_NAN32 if sign_a != sign_b else a
    if kind_a == "inf":
        return a
    if kind_b == "inf":
        return b
    return encode(value_a + value_b, sign_a & sign_b, 8, 23)


def numpy_add(a, b):
    with np.errstate(over="ignore", invalid="ignore"):
        total = np.array([a], dtype=np.uint32).view(np.float32) + np.array([b], dtype=np.uint32).view(np.float32)
    if np.isnan(total[0]):
        return CANONICAL_NAN32
    return int(total.view(np.uint32)[0])


def exact_bf16(x):
    kind, sign, value = decode(x)
    if kind == "nan":
        return CANONICAL_NAN16
    if kind == "inf":
        return x >> 16
    return encode(value, sign, 8, 7)


def directed_add_pairs():
    nans = [0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFBFFFFF, 0x7FFFFFFF]
    specials = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000] + nans
    subnormals = [0x00000001, 0x80000001, 0x00400000, 0x007FFFFF, 0x807FFFFF, 0x00000003, 0x00200001]
    normals = [0x3F800000, 0xBF800000, 0x00800000, 0x80800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x3FC00000, 0x4B7FFFFF]
    pairs = []

    # specials and signed zeros against everything
    for a in specials:
        for b in specials + subnormals + normals:
            pairs.append((a, b))
            pairs.append((b, a))

    # first-step identity
    for a in subnormals + normals + specials:
        pairs.append((0x80000000, a))

    # subnormal sums, differences and the step into the normal range
    for a in subnormals + [0x00800000, 0x80800000, 0x00800001]:
        for b in subnormals + [0x00800000, 0x80800000, 0x00800001]:
            pairs.append((a, b))

    # exact cancellation and near cancellation
    for a in [0x3F800000, 0x00000001, 0x00800000, 0x7F7FFFFF, 0x4B123456, 0x12345678]:
        pairs.append((a, a ^ 0x80000000))
        pairs.append((a ^ 0x80000000, a))
        pairs.append((a, (a + 1) ^ 0x80000000))
        pairs.append((a + 1, a ^ 0x80000000))
    for exp in [1, 2, 24, 25, 126, 127, 200, 254]:
        big = (exp << 23) | 0x000001
        small = ((exp - 1) << 23) | 0x7FFFFF
        pairs.append((big, small | 0x80000000))
        pairs.append((small, big | 0x80000000))

    # carry out and overflow
    pairs += [
        (0x3FC00000, 0x3FC00000),
        (0x3FFFFFFF, 0x3FFFFFFF),
        (0x7F7FFFFF, 0x7F7FFFFF),
        (0xFF7FFFFF, 0xFF7FFFFF),
        (0x7F000000, 0x7F000000),
        (0x7F7FFFFF, 0x73000000),
        (0x7F7FFFFF, 0x72FFFFFF),
        (0x7F7FFFFE, 0x73000000),
        (0x3F7FFFFF, 0x33000000),
    ]

    # rounding ties, odd and even, in addition and subtraction
    one = 0x3F800000
    pairs += [
        (one, 0x33800000),
        (one | 1, 0x33800000),
        (one, 0x33800001),
        (one, 0x337FFFFF),
        (one | 1, 0xB3800000),
        (one, 0xB3000000),
        (one | 1, 0xB3000000),
        (one, 0xB2800000),
        (one, 0xB2800001),
        (0x4B800001, 0x3F800000),
        (0x4B800003, 0x3F800000),
        (0x4B800001, 0xBF800000),
    ]

    # every alignment distance, both orders and both effective operations
    rng = np.random.default_rng(7)
    for distance in range(0, 40):
        for _ in range(6):
            exp = int(rng.integers(distance + 1, 254))
            big = (exp << 23) | int(rng.integers(0, 1 << 23))
            small = ((exp - distance) << 23) | int(rng.integers(0, 1 << 23))
            sign = int(rng.integers(0, 4))
            big |= (sign & 1) << 31
            small |= (sign >> 1) << 31
            pairs.append((big, small))
            pairs.append((small, big))
    return pairs


def random_add_pairs(rng, count):
    pairs = []

    # ordinary values of mixed scale
    values = rng.standard_normal(2 * count).astype(np.float32) * np.exp2(rng.integers(-20, 21, 2 * count)).astype(np.float32)
    bits = values.view(np.uint32)
    for index in range(count):
        pairs.append((int(bits[2 * index]), int(bits[2 * index + 1])))

    # near cancellation with close exponents
    for _ in range(count // 2):
        a = int(rng.integers(0, 1 << 31))
        exp = (a >> 23) & 0xFF
        if exp in (0, 255):
            continue
        delta = int(rng.integers(-3, 4)) << 23
        b = (a + delta + int(rng.integers(-(1 << 12), 1 << 12))) & 0x7FFFFFFF
        if ((b >> 23) & 0xFF) == 255:
            continue
        pairs.append((a, b | 0x80000000))

    # any bit pattern, the special classes included
    for _ in range(count // 2):
        pairs.append((int(rng.integers(0, 1 << 32)), int(rng.integers(0, 1 << 32))))

    # small exponents, around and below the normal range
    for _ in range(count // 4):
        a = int(rng.integers(0, 1 << 25)) | (int(rng.integers(0, 2)) << 31)
        b = int(rng.integers(0, 1 << 25)) | (int(rng.integers(0, 2)) << 31)
        pairs.append((a, b))
    return pairs


def round_inputs(rng, count):
    inputs = [
        0x00000000, 0x80000000, 0x7F800000, 0xFF800000,
        0x7FC00000, 0xFFC00000, 0x7F800001, 0x7F808000, 0xFFFFFFFF, 0x7F80FFFF,
        0x3F808000, 0x3F818000, 0x3F807FFF, 0x3F808001, 0x3F80FFFF,
        0xBF808000, 0xBF818000, 0xBF808001,
        0x7F7F7FFF, 0x7F7F8000, 0x7F7FFFFF, 0x7F7E8000, 0xFF7F8000,
        0x00008000, 0x00018000, 0x00008001, 0x00007FFF, 0x00000001,
        0x007F8000, 0x007F7FFF, 0x807F8000, 0x00800000, 0x00FF8000,
        0x3FFF8000, 0x3FFF7FFF,
    ]
    inputs += [int(x) for x in rng.integers(0, 1 << 32, count)]
    values = rng.standard_normal(count).astype(np.float32)
    inputs += [int(x) for x in values.view(np.uint32)]
    # ties and neighbours of ties
    for high in rng.integers(0, 1 << 16, count // 4):
        for low in (0x7FFF, 0x8000, 0x8001):
            inputs.append((int(high) << 16) | low)
    return inputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent / "cases"))
    parser.add_argument("--count", type=int, default=6000)
    parser.add_argument("--seed", type=int, default=2024)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    pairs = directed_add_pairs() + random_add_pairs(rng, args.count)
    lines = ["# generated by tests/gen_fp32_vectors.py, do not edit", "# a b a+b (FP32, hex)"]
    # every sum is computed exactly and by numpy, and the two must agree
    for a, b in pairs:
        expected = exact_add(a, b)
        reference = numpy_add(a, b)
        if expected != reference:
            raise SystemExit(f"reference mismatch for {a:08x} + {b:08x}: exact {expected:08x}, numpy {reference:08x}")
        lines.append(f"{a:08x} {b:08x} {expected:08x}")
    (out / "fp32_add.txt").write_text("\n".join(lines) + "\n")

    lines = ["# generated by tests/gen_fp32_vectors.py, do not edit", "# x bf16(x) (hex)"]
    for x in round_inputs(rng, args.count // 2):
        lines.append(f"{x:08x} {exact_bf16(x):04x}")
    (out / "bf16_round.txt").write_text("\n".join(lines) + "\n")

    print(f"{len(pairs)} add vectors, {len(lines) - 2} rounding vectors in {out}")


if __name__ == "__main__":
    main()
