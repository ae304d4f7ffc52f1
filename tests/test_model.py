#!/usr/bin/env python3
import random
import struct
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import gen_arith_vectors
from rsu_model import (
    CTRL, FP32_CANONICAL_NAN, SCHED_COMMIT, SLOT_BUSY, SLOT_SCHEDULED, STALL_LIMIT, STATUS,
    STATUS_BAD_SOURCE, STATUS_PEER_STALL, ModelError, Unit, bf16_to_fp32, decode_schedule,
    encode_schedule, fp32_add, fp32_to_bf16, pack_elements, schedule_address, tile_release,
    unpack_elements)

try:
    import numpy
except ImportError:
    numpy = None


class Skip(Exception):
    pass


class Checker:

    def __init__(self):
        self.misses = []

    def equal(self, label, got, expected):
        if got != expected:
            self.misses.append(f"{label}: {difference(got, expected)}")

    def true(self, label, condition):
        if not condition:
            self.misses.append(label)

    def raises(self, label, action):
        try:
            action()
        except ModelError:
            return
        self.misses.append(f"{label}: no ModelError")


def show(value):
    if isinstance(value, int) and not isinstance(value, bool):
        return hex(value)
    text = repr(value)
    return text if len(text) <= 120 else text[:117] + "..."


def difference(got, expected):
    # name the first differing entry of a large result rather than print it whole
    if isinstance(got, dict) and isinstance(expected, dict):
        if got.keys() != expected.keys():
            return f"keys {sorted(got.keys() ^ expected.keys())[:8]} differ"
        key = next(key for key in expected if got[key] != expected[key])
        return f"at {key!r}, {difference(got[key], expected[key])}"
    if isinstance(got, (list, tuple)) and isinstance(expected, (list, tuple)) and len(got) == len(expected):
        index = next(index for index, item in enumerate(expected) if got[index] != item)
        return f"at [{index}], {difference(got[index], expected[index])}"
    return f"got {show(got)}, expected {show(expected)}"


# double-precision oracle, exact for binary32 sums because 53 >= 2 * 24 + 2

def float_of(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def oracle_add(a, b):
    total = float_of(a) + float_of(b)
    if total != total:
        return FP32_CANONICAL_NAN
    try:
        return struct.unpack("<I", struct.pack("<f", total))[0]
    except OverflowError:
        return 0xFF800000 if total < 0 else 0x7F800000


# directed arithmetic, expectations worked by hand

ADD_CASES = [
    ("1 + 1", 0x3F800000, 0x3F800000, 0x40000000),
    ("1 + -1", 0x3F800000, 0xBF800000, 0x00000000),
    ("-1 + 1", 0xBF800000, 0x3F800000, 0x00000000),
    ("+0 + +0", 0x00000000, 0x00000000, 0x00000000),
    ("+0 + -0", 0x00000000, 0x80000000, 0x00000000),
    ("-0 + +0", 0x80000000, 0x00000000, 0x00000000),
    ("-0 + -0", 0x80000000, 0x80000000, 0x80000000),
    ("-0 + 1", 0x80000000, 0x3F800000, 0x3F800000),
    ("-0 + smallest subnormal", 0x80000000, 0x00000001, 0x00000001),
    ("-0 + negative subnormal", 0x80000000, 0x80000001, 0x80000001),
    ("-0 + largest", 0x80000000, 0x7F7FFFFF, 0x7F7FFFFF),
    ("subnormal + subnormal", 0x00000001, 0x00000001, 0x00000002),
    ("largest subnormal + smallest", 0x007FFFFF, 0x00000001, 0x00800000),
    ("smallest normal - smallest subnormal", 0x00800000, 0x80000001, 0x007FFFFF),
    ("normal difference to subnormal", 0x00800001, 0x80800000, 0x00000001),
    ("subnormal + normal", 0x00000001, 0x00800000, 0x00800001),
    ("subnormal cancellation", 0x00000001, 0x80000001, 0x00000000),
    ("inf + inf", 0x7F800000, 0x7F800000, 0x7F800000),
    ("-inf + -inf", 0xFF800000, 0xFF800000, 0xFF800000),
    ("inf + -inf", 0x7F800000, 0xFF800000, 0x7FC00000),
    ("-inf + inf", 0xFF800000, 0x7F800000, 0x7FC00000),
    ("inf + 1", 0x7F800000, 0x3F800000, 0x7F800000),
    ("largest + -inf", 0x7F7FFFFF, 0xFF800000, 0xFF800000),
    ("signalling nan + 1", 0x7F800001, 0x3F800000, 0x7FC00000),
    ("negative nan with payload + 0", 0xFFC12345, 0x00000000, 0x7FC00000),
    ("1 + nan with payload", 0x3F800000, 0x7FC12345, 0x7FC00000),
    ("nan + inf", 0x7FFFFFFF, 0x7F800000, 0x7FC00000),
    ("-inf + signalling nan", 0xFF800000, 0xFF800001, 0x7FC00000),
    ("-0 + nan", 0x80000000, 0x7FC00001, 0x7FC00000),
    ("largest + largest", 0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
    ("-largest + -largest", 0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),
    ("largest - largest", 0x7F7FFFFF, 0xFF7FFFFF, 0x00000000),
    ("largest + half ulp, odd", 0x7F7FFFFF, 0x73000000, 0x7F800000),
    ("largest + under half ulp", 0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
    ("even + half ulp near the top", 0x7F7FFFFE, 0x73000000, 0x7F7FFFFE),
    ("1 + 2^-24, tie to even", 0x3F800000, 0x33800000, 0x3F800000),
    ("odd + 2^-24, tie to even", 0x3F800001, 0x33800000, 0x3F800002),
    ("1 + over half ulp", 0x3F800000, 0x33800001, 0x3F800001),
    ("1 + (1 + 2^-23), tie", 0x3F800000, 0x3F800001, 0x40000000),
    ("(1 + 2^-23) + (1 + 2^-22), tie", 0x3F800001, 0x3F800002, 0x40000002),
    ("rounding carries into the exponent", 0x3F7FFFFF, 0x33000000, 0x3F800000),
    ("1.5 + 1.5", 0x3FC00000, 0x3FC00000, 0x40400000),
    ("two largest significands", 0x3FFFFFFF, 0x3FFFFFFF, 0x407FFFFF),
    ("1 - 2^-25, tie below 1", 0x3F800000, 0xB3000000, 0x3F800000),
    ("1 - over 2^-25", 0x3F800000, 0xB3000001, 0x3F7FFFFF),
    ("(1 + 2^-23) - 1", 0x3F800001, 0xBF800000, 0x34000000),
    ("1 - (1 - 2^-24)", 0x3F800000, 0xBF7FFFFF, 0x33800000),
    ("2^24 + 1, tie", 0x4B800000, 0x3F800000, 0x4B800000),
    ("(2^24 + 2) + 1, tie", 0x4B800001, 0x3F800000, 0x4B800002),
    ("1 + smallest subnormal", 0x3F800000, 0x00000001, 0x3F800000),
    ("-1 + 0.5", 0xBF800000, 0x3F000000, 0xBF000000),
    ("2^127 + 2^127", 0x7F000000, 0x7F000000, 0x7F800000),
]

BF16_CASES = [
    ("1", 0x3F800000, 0x3F80),
    ("tie, even kept", 0x3F808000, 0x3F80),
    ("tie, odd rounds up", 0x3F818000, 0x3F82),
    ("over half", 0x3F808001, 0x3F81),
    ("under half", 0x3F807FFF, 0x3F80),
    ("negative tie, odd", 0xBF818000, 0xBF82),
    ("largest overflows", 0x7F7FFFFF, 0x7F80),
    ("tie at the top overflows", 0x7F7F8000, 0x7F80),
    ("under half at the top", 0x7F7F7FFF, 0x7F7F),
    ("negative largest overflows", 0xFF7FFFFF, 0xFF80),
    ("inf", 0x7F800000, 0x7F80),
    ("-inf", 0xFF800000, 0xFF80),
    ("canonical nan", 0x7FC00000, 0x7FC0),
    ("signalling nan", 0x7F800001, 0x7FC0),
    ("nan with low payload only", 0x7F80FFFF, 0x7FC0),
    ("negative nan", 0xFFFFFFFF, 0x7FC0),
    ("smallest subnormal", 0x00000001, 0x0000),
    ("subnormal tie, even", 0x00008000, 0x0000),
    ("subnormal tie, odd", 0x00018000, 0x0002),
    ("subnormal over half", 0x00008001, 0x0001),
    ("largest subnormal rounds to normal", 0x007FFFFF, 0x0080),
    ("-0", 0x80000000, 0x8000),
    ("negative tie to -0", 0x80008000, 0x8000),
    ("+0", 0x00000000, 0x0000),
]

WIDEN_CASES = [
    (0x3F80, 0x3F800000),
    (0xFF80, 0xFF800000),
    (0x0001, 0x00010000),
    (0x8000, 0x80000000),
    (0x7FC1, 0x7FC10000),
]


def test_add_directed(check):
    for label, a, b, expected in ADD_CASES:
        check.equal(label, fp32_add(a, b), expected)
        check.equal(label + ", swapped", fp32_add(b, a), expected)


def test_bf16_directed(check):
    for label, value, expected in BF16_CASES:
        check.equal(label, fp32_to_bf16(value), expected)
    for value, expected in WIDEN_CASES:
        check.equal(f"widen {value:04x}", bf16_to_fp32(value), expected)


def bf16_value(pattern):
    # past the largest finite bf16 the next step up is 2^128, as if the exponent were unbounded
    if (pattern & 0x7FFF) == 0x7F80:
        return -2.0 ** 128 if pattern & 0x8000 else 2.0 ** 128
    return float_of(bf16_to_fp32(pattern))


def test_bf16_nearest(check):
    rng = random.Random(11)
    for _ in range(50000):
        value = rng.getrandbits(32)
        if rng.getrandbits(1):
            value = value & 0xFFFF0000 | rng.choice([0x0000, 0x7FFF, 0x8000, 0x8001, 0xFFFF])
        if (value & 0x7FFFFFFF) > 0x7F800000:
            check.equal(f"bf16 of nan {value:08x}", fp32_to_bf16(value), 0x7FC0)
            continue
        if (value & 0x7FFFFFFF) == 0x7F800000:
            continue

        down = value >> 16
        up = down + 1
        below = abs(float_of(value) - bf16_value(down))
        above = abs(float_of(value) - bf16_value(up))
        expected = down if below < above or (below == above and down & 1 == 0) else up
        check.equal(f"bf16 of {value:08x}", fp32_to_bf16(value), expected)


def random_operand(rng):
    kind = rng.randrange(5)
    if kind == 0:
        return rng.getrandbits(32)
    if kind == 1:
        return rng.getrandbits(1) << 31 | rng.randint(0, 3) << 23 | rng.getrandbits(23)
    if kind == 2:
        return rng.getrandbits(1) << 31 | rng.randint(0xF0, 0xFE) << 23 | rng.getrandbits(23)
    if kind == 3:
        return rng.getrandbits(32) & 0xFFFF0000
    return rng.getrandbits(1) << 31 | rng.randint(100, 154) << 23 | rng.getrandbits(23)


def random_partner(rng, a):
    kind = rng.randrange(3)
    if kind == 0:
        return random_operand(rng)
    if kind == 1:
        return ((a ^ 0x80000000) + rng.randint(-2048, 2048)) & 0xFFFFFFFF
    shift = rng.randint(-30, 30)
    return ((a & 0xFF800000) + (shift << 23) ^ rng.getrandbits(1) << 31 | rng.getrandbits(23)) & 0xFFFFFFFF


def test_add_against_double(check):
    rng = random.Random(7)
    count = 0
    for _ in range(200000):
        a = random_operand(rng)
        b = random_partner(rng, a)
        count += 1
        expected = oracle_add(a, b)
        got = fp32_add(a, b)
        if got != expected:
            check.equal(f"{a:08x} + {b:08x}", got, expected)
            if len(check.misses) > 20:
                break
    print(f"  double-precision oracle agreed on {count - len(check.misses)} of {count} random sums")


def test_special_pairs_against_double(check):
    values = gen_arith_vectors.SPECIAL_VALUES
    for a in values:
        for b in values:
            check.equal(f"{a:08x} + {b:08x}", fp32_add(a, b), oracle_add(a, b))


def numpy_cross_check(check, a_bits, b_bits, label):
    with numpy.errstate(all="ignore"):
        sums = (a_bits.view(numpy.float32) + b_bits.view(numpy.float32)).view(numpy.uint32)
    agreed = 0
    for a, b, expected in zip(a_bits.tolist(), b_bits.tolist(), sums.tolist()):
        got = fp32_add(a, b)
        if (expected & 0x7FFFFFFF) > 0x7F800000:
            expected = FP32_CANONICAL_NAN
        if got == expected:
            agreed += 1
        else:
            check.equal(f"{label} {a:08x} + {b:08x}", got, expected)
    print(f"  numpy.float32 agreed on {agreed} of {len(sums)} {label} sums")


def test_add_against_numpy(check):
    if numpy is None:
        raise Skip("numpy is not installed")

    generator = numpy.random.default_rng(5)
    count = 200000
    signs = generator.integers(0, 2, count, dtype=numpy.uint32) << 31
    exponents = generator.integers(64, 191, count, dtype=numpy.uint32) << 23
    fractions = generator.integers(0, 1 << 23, count, dtype=numpy.uint32)
    a_bits = signs | exponents | fractions
    shifts = generator.integers(-26, 27, count).astype(numpy.int64)
    b_exponents = ((exponents >> 23).astype(numpy.int64) + shifts).astype(numpy.uint32) << 23
    b_bits = (generator.integers(0, 2, count, dtype=numpy.uint32) << 31) | b_exponents | \
        generator.integers(0, 1 << 23, count, dtype=numpy.uint32)
    numpy_cross_check(check, a_bits, b_bits, "ordinary")

    a_bits = generator.integers(0, 1 << 32, 100000, dtype=numpy.uint64).astype(numpy.uint32)
    b_bits = generator.integers(0, 1 << 32, 100000, dtype=numpy.uint64).astype(numpy.uint32)
    numpy_cross_check(check, a_bits, b_bits, "whole-range")

    # subnormal and smallest normal operands
    a_bits = generator.integers(0, 3 << 23, 50000, dtype=numpy.uint32) | \
        generator.integers(0, 2, 50000, dtype=numpy.uint32) << 31
    b_bits = generator.integers(0, 3 << 23, 50000, dtype=numpy.uint32) | \
        generator.integers(0, 2, 50000, dtype=numpy.uint32) << 31
    numpy_cross_check(check, a_bits, b_bits, "subnormal-range")


def read_vectors():
    return gen_arith_vectors.OUTPUT.read_text().splitlines()


def test_vector_file_current(check):
    lines = read_vectors()
    check.equal("vector file matches its generator", lines, gen_arith_vectors.vector_lines())
    check.true("vector file starts with the generator comment",
               lines[0].startswith("# generated by tests/gen_arith_vectors.py"))


def test_vector_file_contents(check):
    features = dict.fromkeys([
        "subnormal operand", "subnormal sum", "inf + -inf", "nan with payload", "-0 + -0",
        "exact cancellation", "carry into exponent", "fp32 overflow", "bf16 tie even",
        "bf16 tie odd", "bf16 overflow", "largest magnitude", "smallest magnitude"], 0)

    for number, line in enumerate(read_vectors()[1:], start=2):
        fields = line.split()
        if len(fields) != 4 or [len(field) for field in fields] != [8, 8, 8, 4]:
            check.true(f"line {number} is four hex fields", False)
            continue
        a, b, total, rounded = (int(field, 16) for field in fields)
        check.equal(f"line {number} sum", total, oracle_add(a, b))
        check.equal(f"line {number} sum by the model", total, fp32_add(a, b))
        check.equal(f"line {number} bf16", rounded, fp32_to_bf16(total))

        magnitudes = (a & 0x7FFFFFFF, b & 0x7FFFFFFF)
        exponents = (a >> 23 & 0xFF, b >> 23 & 0xFF)
        features["subnormal operand"] += any(0 < m < 0x00800000 for m in magnitudes)
        features["subnormal sum"] += 0 < (total & 0x7FFFFFFF) < 0x00800000 and 0 not in magnitudes
        features["inf + -inf"] += {a, b} == {0x7F800000, 0xFF800000}
        features["nan with payload"] += any(m > 0x7FC00000 or 0x7F800000 < m < 0x7FC00000 for m in magnitudes)
        features["-0 + -0"] += a == b == 0x80000000
        features["exact cancellation"] += total == 0 and magnitudes[0] == magnitudes[1] != 0
        features["carry into exponent"] += (total >> 23 & 0xFF) > max(exponents) and total != 0x7F800000
        features["fp32 overflow"] += (total & 0x7FFFFFFF) == 0x7F800000 and 0x7F800000 not in magnitudes
        features["bf16 tie even"] += (total & 0xFFFF) == 0x8000 and not total >> 16 & 1
        features["bf16 tie odd"] += (total & 0xFFFF) == 0x8000 and total >> 16 & 1 == 1
        features["bf16 overflow"] += (rounded & 0x7FFF) == 0x7F80 and (total & 0x7FFFFFFF) < 0x7F800000
        features["largest magnitude"] += 0x7F7FFFFF in magnitudes
        features["smallest magnitude"] += 0x00000001 in magnitudes

    for name, count in features.items():
        check.true(f"vector file has a case of {name}", count > 0)
    print("  " + ", ".join(f"{name} {count}" for name, count in features.items()))


# schedules and registers

def test_schedule_layout(check):
    check.equal("slot 0 word 0", schedule_address(0, 0), 0x0100)
    check.equal("slot 5 word 2", schedule_address(5, 2), 0x0158)
    check.equal("slot 15 word 3", schedule_address(15, 3), 0x01FC)
    check.equal("three steps", encode_schedule([0, 3, 7]), [0x00170300, 0, 0, 0])
    check.equal("five steps", encode_schedule([9, 1, 2, 3, 4]), [0x03020109, 0x00000014, 0, 0])
    check.equal("decode three steps", decode_schedule([0x00170300, 0, 0, 0]), (0, 3, 7))
    check.equal("first flag ends it", decode_schedule([0x1F1F1F12, 0x15151515, 0, 0]), (2,))
    check.equal("upper bits ignored", decode_schedule([0x00F3E3E1, 0, 0, 0]), (1, 3, 3))
    check.equal("no flag is sixteen steps", decode_schedule([0x03020100, 0x07060504, 0x0B0A0908, 0x0F0E0D0C]),
                tuple(range(16)))
    check.raises("undefined word in use", lambda: decode_schedule([0x04030201, None, None, None]))
    check.equal("undefined word past the end", decode_schedule([0x14030201, None, None, None]), (1, 2, 3, 4))


def test_beat_packing(check):
    elements = list(range(0x3F80, 0x3F90))
    packed = pack_elements(elements, 16)
    check.equal("bf16 element 0 in bits 15:0", packed & 0xFFFF, 0x3F80)
    check.equal("bf16 element 15 in bits 255:240", packed >> 240, 0x3F8F)
    check.equal("bf16 round trip", unpack_elements(packed, 16), elements)
    packed = pack_elements([0x3F800000 + index for index in range(16)], 32)
    check.equal("fp32 element 1 in bits 63:32", packed >> 32 & 0xFFFFFFFF, 0x3F800001)
    check.equal("fp32 element 15 in bits 511:480", packed >> 480, 0x3F80000F)


def test_registers(check):
    unit = Unit()
    check.equal("CTRL reset", unit.read_register(CTRL), 0)
    check.equal("STATUS reset", unit.read_register(STATUS), 0)
    check.equal("STALL_LIMIT reset", unit.read_register(STALL_LIMIT), 0x400)
    check.equal("SCHED_COMMIT reset", unit.read_register(SCHED_COMMIT), 0)
    check.equal("SLOT_BUSY reset", unit.read_register(SLOT_BUSY), 0)
    check.equal("SLOT_SCHEDULED reset", unit.read_register(SLOT_SCHEDULED), 0)
    check.equal("table undefined", unit.read_register(0x0100), None)

    unit.write_register(CTRL, 0xFFFFFFFF)
    check.equal("CTRL keeps bit 0", unit.read_register(CTRL), 1)
    unit.write_register(STALL_LIMIT, 0x12345678)
    check.equal("STALL_LIMIT keeps 16 bits", unit.read_register(STALL_LIMIT), 0x5678)
    unit.write_register(0x01F3, 0xDEADBEEF)
    check.equal("address bits 1:0 ignored", unit.read_register(0x01F0), 0xDEADBEEF)
    check.equal("unmapped read", unit.read_register(0x0200), 0)
    unit.write_register(0x0200, 1)
    check.equal("unmapped write ignored", unit.read_register(0x0200), 0)
    unit.write_register(SLOT_BUSY, 0xFFFF)
    check.equal("SLOT_BUSY read-only", unit.read_register(SLOT_BUSY), 0)

    unit.write_schedule(4, [0])
    unit.write_register(SCHED_COMMIT, 1 << 4)
    check.equal("commit to a free slot is taken at once", unit.read_register(SCHED_COMMIT), 0)
    check.equal("slot 4 scheduled", unit.read_register(SLOT_SCHEDULED), 1 << 4)

    unit.core_reset()
    check.equal("table survives core reset", unit.read_register(0x01F0), 0xDEADBEEF)
    check.equal("schedules cleared by core reset", unit.read_register(SLOT_SCHEDULED), 0)
    check.equal("CTRL cleared by core reset", unit.read_register(CTRL), 0)


# traffic helpers

def random_fp32(rng):
    kind = rng.randrange(20)
    if kind == 0:
        return rng.choice([0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F7FFFFF, 0x7F800000, 0xFFC00000])
    if kind == 1:
        return rng.getrandbits(32)
    return rng.getrandbits(1) << 31 | rng.randint(120, 134) << 23 | rng.getrandbits(23)


def random_contribution(rng, source):
    width = 32 if source == 0 else 16
    contribution = {}
    for row in range(64):
        values = [random_fp32(rng) for _ in range(16)]
        contribution[row] = values if width == 32 else [value >> 16 for value in values]
    return contribution


def widened(source, contribution):
    if source == 0:
        return contribution
    return {row: [bf16_to_fp32(value) for value in values] for row, values in contribution.items()}


def enabled_unit(schedules, auto_release=False):
    unit = Unit(auto_release=auto_release)
    unit.write_register(CTRL, 1)
    for slot, sources in schedules.items():
        unit.write_schedule(slot, sources)
        unit.write_register(SCHED_COMMIT, 1 << slot)
    return unit


def send(unit, source, slot, contribution, rows=None):
    for row in rows if rows is not None else contribution:
        if source == 0:
            unit.accept_local(slot, row, contribution[row])
        else:
            unit.accept_peer(source, slot, row, contribution[row])


def release_all(unit, slot, rng=None):
    rows = sorted(unit.due_releases(slot))
    if rng is not None:
        rng.shuffle(rows)
    return [unit.transfer_release(slot, row) for row in rows]


def check_release(check, label, beats, expected):
    check.equal(f"{label} beat count", len(beats), 64)
    check.equal(f"{label} rows once each", sorted(beat.row for beat in beats), list(range(64)))
    check.equal(f"{label} last flags", [beat.last for beat in beats], [False] * 63 + [True])
    for beat in beats:
        check.equal(f"{label} row {beat.row}", beat.data, expected[beat.row])


def event_count(unit, kind):
    return sum(event[0] == kind for event in unit.events)


# ordering

def test_two_way_local_first(check):
    rng = random.Random(21)
    local = random_contribution(rng, 0)
    peer = random_contribution(rng, 3)
    expected = tile_release([local, widened(3, peer)])

    unit = enabled_unit({6: [0, 3]})
    rows = list(range(64))
    rng.shuffle(rows)
    send(unit, 0, 6, local, rows)
    check.equal("busy after the first step", unit.read_register(SLOT_BUSY), 1 << 6)
    rng.shuffle(rows)
    send(unit, 3, 6, peer, rows)
    check.equal("no early beats", event_count(unit, "early"), 0)
    check.equal("two steps ended", event_count(unit, "step_end"), 2)

    beats = release_all(unit, 6, rng)
    check_release(check, "slot 6", beats, expected)
    check.equal("free after release", unit.read_register(SLOT_BUSY), 0)
    check.equal("generation toggles", unit.slots[6].generation, 1)
    check.equal("tile numbering", beats[0].tile, 0)


def test_peer_first_is_staged(check):
    rng = random.Random(22)
    local = random_contribution(rng, 0)
    peer = random_contribution(rng, 2)
    expected = tile_release([local, widened(2, peer)])

    unit = enabled_unit({1: [0, 2]})
    send(unit, 2, 1, peer)
    check.equal("all peer beats early", event_count(unit, "early"), 64)
    check.equal("one staging buffer held", unit.early_contributions(), 1)
    check.equal("slot still free", unit.read_register(SLOT_BUSY), 0)

    send(unit, 0, 1, local)
    check.equal("staged beats drained", [event for event in unit.events if event[0] == "drained"],
                [("drained", 0, 2, 1, 64)])
    check.equal("buffer free again", unit.early_contributions(), 0)
    check_release(check, "slot 1", release_all(unit, 1), expected)


def test_partial_staging(check):
    rng = random.Random(23)
    local = random_contribution(rng, 0)
    peer = random_contribution(rng, 9)
    expected = tile_release([local, widened(9, peer)])

    unit = enabled_unit({2: [0, 9]}, auto_release=True)
    send(unit, 9, 2, peer, range(20))
    send(unit, 0, 2, local)
    send(unit, 9, 2, peer, range(20, 64))
    check.equal("early beats", event_count(unit, "early"), 20)
    check.equal("drained count", [event[4] for event in unit.events if event[0] == "drained"], [20])
    check.equal("peer beats in turn", sum(event[:2] == ("in_turn", 9) for event in unit.events), 44)
    check.equal("result", unit.expected_release(2, 0), expected)


def test_staged_beats_go_first(check):
    rng = random.Random(35)
    local = random_contribution(rng, 0)
    peer = random_contribution(rng, 1)
    unit = enabled_unit({0: [0, 1]}, auto_release=True)
    send(unit, 1, 0, peer, range(10))
    send(unit, 0, 0, local, range(63))

    # queue in-turn peer beats behind the last local beat while the unit is disabled
    unit.write_register(CTRL, 0)
    send(unit, 1, 0, peer, range(10, 18))
    send(unit, 0, 0, local, [63])
    unit.write_register(CTRL, 1)
    check_drain_order(check, "queued peer beats", unit.events)
    kinds = [event[0] for event in unit.events
             if event[0] == "drained" or (event[0] == "in_turn" and event[1] != 0)]
    check.equal("drain ahead of the queued beats", kinds[:2], ["drained", "in_turn"])

    send(unit, 1, 0, peer, range(18, 64))
    check.equal("result", unit.expected_release(0, 0), tile_release([local, widened(1, peer)]))


def test_step_order_matters(check):
    big = {row: [0x4B800000] * 16 for row in range(64)}
    one = {row: [0x3F80] * 16 for row in range(64)}
    minus_big = {row: [0xCB80] * 16 for row in range(64)}

    # 2^24 + 1 ties back to 2^24 and cancels, while 1 - 2^24 is exact and 2^24 restores 1
    for sources, result in (([0, 1, 2], 0x0000), ([1, 2, 0], 0x3F80), ([2, 0, 1], 0x3F80)):
        unit = enabled_unit({0: sources}, auto_release=True)
        send(unit, 2, 0, minus_big)
        send(unit, 1, 0, one)
        send(unit, 0, 0, big)
        check.equal(f"order {sources}", unit.expected_release(0, 0)[5][7], result)


def test_single_step(check):
    values = [0x80000000, 0x00000000, 0x7FC12345, 0x3F818000, 0x7F7F8000, 0x00018000, 0xFF800000, 0x00000001]
    released = [0x8000, 0x0000, 0x7FC0, 0x3F82, 0x7F80, 0x0002, 0xFF80, 0x0000]
    local = {row: values * 2 for row in range(64)}
    unit = enabled_unit({9: [0]}, auto_release=True)
    send(unit, 0, 9, local)
    check.equal("local single step", list(unit.expected_release(9, 0)[0]), released * 2)

    peer = {row: [0x8000, 0x0001, 0x7FC1, 0xFF80] * 4 for row in range(64)}
    unit = enabled_unit({9: [4]}, auto_release=True)
    send(unit, 4, 9, peer)
    check.equal("peer single step", list(unit.expected_release(9, 0)[63]), [0x8000, 0x0001, 0x7FC0, 0xFF80] * 4)


def test_sixteen_steps_without_flag(check):
    rng = random.Random(24)
    contributions = [random_contribution(rng, source) for source in range(16)]
    unit = Unit(auto_release=True)
    unit.write_register(CTRL, 1)
    unit.write_schedule(11, list(range(16)), flag_last=False)
    unit.write_register(SCHED_COMMIT, 1 << 11)
    check.equal("sixteen steps taken", len(unit.slots[11].schedule), 16)

    for source in range(16):
        send(unit, source, 11, contributions[source])
    expected = tile_release([widened(source, contributions[source]) for source in range(16)])
    check.equal("sixteen-step sum", unit.expected_release(11, 0), expected)
    check.equal("sixteen steps ended", event_count(unit, "step_end"), 16)


def test_next_tile_while_releasing(check):
    rng = random.Random(25)
    tiles = [(random_contribution(rng, 0), random_contribution(rng, 5)) for _ in range(2)]
    expected = [tile_release([local, widened(5, peer)]) for local, peer in tiles]

    unit = enabled_unit({3: [0, 5]})
    send(unit, 0, 3, tiles[0][0])
    send(unit, 5, 3, tiles[0][1])
    check.true("tile 0 releasing", unit.slots[3].releasing)

    send(unit, 5, 3, tiles[1][1], range(10))
    check.equal("peer beats of the next tile are early", event_count(unit, "early"), 10)
    send(unit, 0, 3, tiles[1][0], range(2))
    check.equal("local beats wait", len(unit.local_queue), 2)
    check.raises("third local beat overflows the ingress", lambda: send(unit, 0, 3, tiles[1][0], [2]))

    first = release_all(unit, 3, rng)
    check_release(check, "tile 0", first, expected[0])
    check.equal("local queue drained", len(unit.local_queue), 0)
    send(unit, 0, 3, tiles[1][0], range(3, 64))
    send(unit, 0, 3, tiles[1][0], [2])
    send(unit, 5, 3, tiles[1][1], range(10, 64))
    second = release_all(unit, 3)
    check_release(check, "tile 1", second, expected[1])
    check.equal("tile numbers", (first[0].tile, second[0].tile), (0, 1))


def test_two_contributions_from_one_source(check):
    rng = random.Random(26)
    tiles = [(random_contribution(rng, 0), random_contribution(rng, 7)) for _ in range(2)]
    expected = [tile_release([local, widened(7, peer)]) for local, peer in tiles]

    unit = enabled_unit({12: [0, 7]}, auto_release=True)
    send(unit, 7, 12, tiles[0][1])
    send(unit, 7, 12, tiles[1][1])
    check.equal("two buffers held", unit.early_contributions(), 2)
    check.true("rule kept", not unit.rule_broken)
    send(unit, 0, 12, tiles[0][0])
    check.equal("tile 0", unit.expected_release(12, 0), expected[0])
    check.equal("tile 1 contribution still staged", unit.early_contributions(), 1)
    send(unit, 0, 12, tiles[1][0])
    check.equal("tile 1", unit.expected_release(12, 1), expected[1])


def test_commit_to_busy_slot(check):
    rng = random.Random(27)
    first = [random_contribution(rng, source) for source in (0, 1)]
    second = [random_contribution(rng, source) for source in (0, 1, 2)]

    unit = enabled_unit({8: [0, 1]})
    send(unit, 0, 8, first[0], range(5))
    unit.write_schedule(8, [2, 0, 1])
    unit.write_register(SCHED_COMMIT, 1 << 8)
    check.equal("commit pending", unit.read_register(SCHED_COMMIT), 1 << 8)
    check.equal("active schedule unchanged", unit.slots[8].schedule, (0, 1))

    # the schedule is read when the slot frees, not when the commit is written
    unit.write_schedule(8, [1, 2, 0])
    unit.write_register(SCHED_COMMIT, 1 << 8)
    send(unit, 0, 8, first[0], range(5, 64))
    send(unit, 1, 8, first[1])
    check.equal("first tile", unit.expected_release(8, 0), tile_release([first[0], widened(1, first[1])]))
    check.equal("still pending while releasing", unit.read_register(SCHED_COMMIT), 1 << 8)
    release_all(unit, 8)
    check.equal("taken when free", unit.slots[8].schedule, (1, 2, 0))
    check.equal("no longer pending", unit.read_register(SCHED_COMMIT), 0)

    send(unit, 2, 8, second[2])
    send(unit, 1, 8, second[1])
    send(unit, 0, 8, second[0])
    expected = tile_release([widened(1, second[1]), widened(2, second[2]), second[0]])
    check.equal("second tile in the new order", unit.expected_release(8, 1), expected)


def test_bad_source(check):
    rng = random.Random(28)
    peer = random_contribution(rng, 1)
    unit = enabled_unit({0: [0, 1]})
    unit.accept_peer(0, 0, 0, peer[0])
    check.equal("source 0 on the peer port", unit.read_register(STATUS), STATUS_BAD_SOURCE)
    unit.write_register(STATUS, STATUS_BAD_SOURCE)
    check.equal("cleared by writing 1", unit.read_register(STATUS), 0)
    unit.accept_peer(4, 0, 0, peer[0])
    check.equal("source outside the schedule", unit.read_register(STATUS), STATUS_BAD_SOURCE)
    check.equal("both discarded", event_count(unit, "bad_source"), 2)
    check.equal("nothing staged", unit.early_contributions(), 0)
    unit.accept_peer(0, 5, 0, peer[0])
    check.equal("source 0 to an unscheduled slot discarded", event_count(unit, "bad_source"), 3)


def test_unscheduled_slot_waits(check):
    rng = random.Random(29)
    local = random_contribution(rng, 0)
    peer = random_contribution(rng, 1)
    unit = enabled_unit({0: [1]}, auto_release=True)
    unit.accept_peer(1, 4, 0, peer[0])
    unit.accept_peer(1, 0, 0, peer[0])
    unit.accept_local(4, 0, local[0])
    check.equal("peer head waits", len(unit.peer_queue), 2)
    check.equal("local head waits", len(unit.local_queue), 1)
    check.equal("nothing taken", event_count(unit, "in_turn") + event_count(unit, "early"), 0)

    unit.write_schedule(4, [0, 1])
    unit.write_register(SCHED_COMMIT, 1 << 4)
    check.equal("queues move once scheduled", (len(unit.peer_queue), len(unit.local_queue)), (0, 0))
    check.equal("slot 4 peer beat early", event_count(unit, "early"), 1)


def test_enable(check):
    rng = random.Random(30)
    peer = random_contribution(rng, 1)
    unit = enabled_unit({0: [1]}, auto_release=True)
    unit.write_register(CTRL, 0)
    send(unit, 1, 0, peer, range(8))
    check.equal("nothing taken while disabled", len(unit.peer_queue), 8)
    check.raises("a ninth beat has no credit", lambda: send(unit, 1, 0, peer, [8]))
    unit.write_register(CTRL, 1)
    check.equal("taken once enabled", len(unit.peer_queue), 0)


def test_staging_rule(check):
    # slots 0 to 2 run (local, A, B), (local, A, C) and (local, A, D) with A late
    rng = random.Random(31)
    schedules = {0: [0, 1, 2], 1: [0, 1, 3], 2: [0, 1, 4]}
    unit = enabled_unit(schedules)
    for slot in schedules:
        send(unit, 0, slot, random_contribution(rng, 0))
    send(unit, 2, 0, random_contribution(rng, 2), range(3))
    send(unit, 3, 1, random_contribution(rng, 3), range(3))
    check.true("two early contributions keep the rule", not unit.rule_broken)

    unit.accept_peer(4, 2, 0, random_contribution(rng, 4)[0])
    check.true("third early contribution breaks the rule", unit.rule_broken)
    check.equal("head waits", len(unit.peer_queue), 1)
    unit.accept_peer(1, 0, 0, random_contribution(rng, 1)[0])
    check.equal("in-turn beat behind it waits", len(unit.peer_queue), 2)
    unit.wait(0x3FF)
    check.equal("PEER_STALL not yet", unit.read_register(STATUS), 0)
    unit.wait(1)
    check.equal("PEER_STALL after STALL_LIMIT cycles", unit.read_register(STATUS), STATUS_PEER_STALL)

    # a buffer freed by local progress lets the waiting head go on
    unit = enabled_unit({0: [0, 1], 1: [0, 2], 2: [0, 3]})
    send(unit, 1, 0, random_contribution(rng, 1), range(5))
    send(unit, 2, 1, random_contribution(rng, 2), range(5))
    unit.accept_peer(3, 2, 0, random_contribution(rng, 3)[0])
    unit.wait(100)
    check.equal("head waits", len(unit.peer_queue), 1)
    send(unit, 0, 0, random_contribution(rng, 0))
    check.equal("head staged once a buffer drains", len(unit.peer_queue), 0)
    unit.wait(0x400)
    check.equal("no PEER_STALL after the head moved", unit.read_register(STATUS), 0)


def test_duplicate_rows(check):
    rng = random.Random(32)
    local = random_contribution(rng, 0)
    peer = random_contribution(rng, 1)
    unit = enabled_unit({0: [0, 1]})
    send(unit, 0, 0, local, [5])
    check.raises("row repeated in turn", lambda: send(unit, 0, 0, local, [5]))
    unit = enabled_unit({0: [0, 1]})
    send(unit, 1, 0, peer, [5])
    check.raises("row repeated while staged", lambda: send(unit, 1, 0, peer, [5]))


def test_orphaned_staging(check):
    rng = random.Random(33)
    unit = enabled_unit({0: [0, 1]})
    send(unit, 0, 0, random_contribution(rng, 0))
    send(unit, 1, 0, random_contribution(rng, 1))
    send(unit, 1, 0, random_contribution(rng, 1), range(4))
    unit.write_schedule(0, [0, 2])
    unit.write_register(SCHED_COMMIT, 1)
    release_all(unit, 0)
    check.equal("fault on a staged source dropped from the schedule", len(unit.faults), 1)


def test_core_reset_restart(check):
    rng = random.Random(34)
    local = random_contribution(rng, 0)
    peers = {source: random_contribution(rng, source) for source in (3, 4)}
    expected = tile_release([local, widened(3, peers[3]), widened(4, peers[4])])

    unit = enabled_unit({5: [0, 3, 4]})
    send(unit, 4, 5, peers[4])
    send(unit, 0, 5, local, range(20))
    unit.core_reset()
    check.equal("staging cleared", unit.early_contributions(), 0)
    check.equal("slot free", unit.read_register(SLOT_BUSY), 0)

    unit.write_register(CTRL, 1)
    unit.write_register(SCHED_COMMIT, 1 << 5)
    check.equal("schedule taken again from the table", unit.slots[5].schedule, (0, 3, 4))
    send(unit, 4, 5, peers[4])
    send(unit, 3, 5, peers[3])
    send(unit, 0, 5, local)
    beats = release_all(unit, 5)
    check_release(check, "restarted tile", beats, expected)
    check.equal("same tile number", beats[0].tile, 0)


def check_drain_order(check, label, events):
    peer_taken = {}
    for event in events:
        if event[0] in ("step_end", "slot_free"):
            peer_taken[event[1]] = False
        elif event[0] == "in_turn" and event[1] != 0:
            peer_taken[event[2]] = True
        elif event[0] == "drained" and peer_taken.get(event[3]):
            check.true(f"{label}: slot {event[3]} drained source {event[2]} after a new peer beat", False)


def run_random_traffic(check, seed):
    rng = random.Random(seed)
    slots = rng.sample(range(16), 3)
    peers = rng.sample(range(1, 16), 4)
    unit = Unit()
    unit.write_register(CTRL, 1)

    plan = {}
    streams = {}
    for slot in slots:
        sources = [0] + rng.sample(peers, rng.randint(0, 3))
        first = sources[:]
        rng.shuffle(first)
        second = sources[:]
        rng.shuffle(second)
        tiles = [{source: random_contribution(rng, source) for source in sources} for _ in range(2)]
        plan[slot] = (first, second, tiles)
        unit.write_schedule(slot, first)
        unit.write_register(SCHED_COMMIT, 1 << slot)
        for source in sources:
            beats = []
            for tile in tiles:
                rows = list(range(64))
                rng.shuffle(rows)
                beats += [(row, tile[source][row]) for row in rows]
            streams[(source, slot)] = beats

    # one writeback stream, every slot's first tile ahead of any second tile
    local_rows = {slot: streams.pop((0, slot)) for slot in slots}
    local_beats = []
    for tile_index in range(2):
        order = slots[:]
        rng.shuffle(order)
        for slot in order:
            local_beats += [(slot, row, data) for row, data in local_rows[slot][64 * tile_index:64 * tile_index + 64]]

    second_committed = set()
    while streams or local_beats or any(unit.slots[slot].unreleased for slot in slots):
        for slot in slots:
            if unit.slots[slot].busy and slot not in second_committed:
                unit.write_schedule(slot, plan[slot][1])
                unit.write_register(SCHED_COMMIT, 1 << slot)
                second_committed.add(slot)

        actions = []
        if local_beats and len(unit.local_queue) < 2:
            actions.append("local")
        for key, beats in streams.items():
            source, slot = key
            state = unit.slots[slot]
            in_turn = unit._in_turn(state, source)
            open_buffer = any(buffer is not None and buffer.source == source and buffer.slot == slot
                              and len(buffer.beats) < 64 for buffer in unit.buffers)
            if in_turn or open_buffer or unit.early_contributions() < 2:
                actions.append(key)
        due = [slot for slot in slots if unit.slots[slot].unreleased]
        actions += [("release", slot) for slot in due] * 3

        if not actions:
            check.true(f"seed {seed}: traffic stopped with {len(local_beats)} local beats and "
                       f"{sum(map(len, streams.values()))} peer beats left", False)
            return 0
        action = rng.choice(actions)
        if action == "local":
            slot, row, data = local_beats.pop(0)
            unit.accept_local(slot, row, data)
        elif action[0] == "release":
            rows = list(unit.due_releases(action[1]))
            unit.transfer_release(action[1], rng.choice(rows))
        else:
            source, slot = action
            row, data = streams[action].pop(0)
            if not streams[action]:
                del streams[action]
            unit.accept_peer(source, slot, row, data)

    check.true(f"seed {seed}: staging rule kept by the sender", not unit.rule_broken)
    check_drain_order(check, f"seed {seed}", unit.events)
    check.equal(f"seed {seed}: faults", unit.faults, [])
    for slot in slots:
        first, second, tiles = plan[slot]
        for tile_index, sources in enumerate((first, second)):
            expected = tile_release([widened(source, tiles[tile_index][source]) for source in sources])
            label = f"seed {seed}: slot {slot} tile {tile_index}"
            check.equal(label, unit.expected_release(slot, tile_index), expected)
            beats = [beat for beat in unit.released if beat.slot == slot and beat.tile == tile_index]
            check_release(check, label, beats, expected)
    return event_count(unit, "early"), event_count(unit, "drained")


def test_random_traffic(check):
    counts = [run_random_traffic(check, seed) for seed in range(8)]
    early = sum(count[0] for count in counts)
    drains = sum(count[1] for count in counts)
    check.true("random traffic staged some beats", early > 0)
    print(f"  8 random runs, {early} early beats staged in {drains} drains")


TESTS = [
    test_add_directed,
    test_bf16_directed,
    test_bf16_nearest,
    test_add_against_double,
    test_special_pairs_against_double,
    test_add_against_numpy,
    test_vector_file_current,
    test_vector_file_contents,
    test_schedule_layout,
    test_beat_packing,
    test_registers,
    test_two_way_local_first,
    test_peer_first_is_staged,
    test_partial_staging,
    test_staged_beats_go_first,
    test_step_order_matters,
    test_single_step,
    test_sixteen_steps_without_flag,
    test_next_tile_while_releasing,
    test_two_contributions_from_one_source,
    test_commit_to_busy_slot,
    test_bad_source,
    test_unscheduled_slot_waits,
    test_enable,
    test_staging_rule,
    test_duplicate_rows,
    test_orphaned_staging,
    test_core_reset_restart,
    test_random_traffic,
]


def main():
    passed = failed = skipped = 0
    for test in TESTS:
        check = Checker()
        try:
            test(check)
        except Skip as reason:
            print(f"SKIP {test.__name__}: {reason}")
            skipped += 1
            continue
        except Exception:
            check.misses.append(traceback.format_exc().rstrip())
        if check.misses:
            failed += 1
            print(f"FAIL {test.__name__}")
            for miss in check.misses[:20]:
                print(f"  {miss}")
        else:
            passed += 1
            print(f"PASS {test.__name__}")

    summary = f"{passed} passed, {failed} failed"
    if skipped:
        summary += f", {skipped} skipped"
    print(summary)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
