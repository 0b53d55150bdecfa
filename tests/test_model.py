#!/usr/bin/env python3
# ============================================================================
# test_model.py    Reference model checks against independent arithmetic
# ============================================================================

import math
import os
import random
import struct
import sys
import tempfile
import unittest
from fractions import Fraction
from unittest import mock

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import arith_cases                                                  # noqa: E402
import flufftail                                                    # noqa: E402
import fp32                                                         # noqa: E402
import generate_vectors                                             # noqa: E402
import issue_rate                                                   # noqa: E402
import workload                                                     # noqa: E402
from flufftail import Flufftail, UninitializedRead                  # noqa: E402
from program import Program, store, write_case                      # noqa: E402
from operation import (ABS_A, ABS_B, ABS_C, FADD, FFMA, FMOV, FMUL, ILLEGAL, LDW,  # noqa: E402
                       NEG_C, NEG_P, STW, Operation, encode_pair)

CASES = os.path.join(REPOSITORY, "tests", "cases")
NAN = 0x7FFFFFFF


# ----------------------------------------------------------------------------
# Independent arithmetic: exact fractions and Python's round half to even
# ----------------------------------------------------------------------------

def decode(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan" if fraction else "inf"), sign, None
    if exponent == 0:
        return "number", sign, Fraction(0)
    return "number", sign, Fraction(fraction | 1 << 23) * Fraction(2) ** (exponent - 150)


def encode(negative, magnitude):
    sign = 0x80000000 if negative else 0
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if magnitude < Fraction(2) ** exponent:
        exponent -= 1
    significand = round(magnitude / Fraction(2) ** (exponent - 23))
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    if exponent > 127:
        return sign | 0x7F800000
    if exponent < -126:
        return sign
    return sign | (exponent + 127) << 23 | significand & 0x7FFFFF


def oracle(opcode, a, b, c, neg=0, absolute=0, sat=0):
    if opcode == FMOV:
        return a
    if opcode == FMUL:
        c, neg, absolute = 0x80000000, neg & NEG_P, absolute & ~ABS_C
    if opcode == FADD:
        b, absolute = 0x3F800000, absolute & ~ABS_B

    terms = []
    for bit, value in zip((ABS_A, ABS_B, ABS_C), (a, b, c)):
        kind, sign, magnitude = decode(value)
        terms.append((kind, 0 if absolute & bit else sign, magnitude))
    (kind_a, sign_a, value_a), (kind_b, sign_b, value_b), (kind_c, sign_c, value_c) = terms
    product_negative = sign_a ^ sign_b ^ (1 if neg & NEG_P else 0)
    addend_negative = sign_c ^ (1 if neg & NEG_C else 0)

    if "nan" in (kind_a, kind_b, kind_c):
        result = NAN
    elif "inf" in (kind_a, kind_b) and (value_a == 0 or value_b == 0):
        result = NAN
    elif "inf" in (kind_a, kind_b):
        if kind_c == "inf" and product_negative != addend_negative:
            result = NAN
        else:
            result = product_negative << 31 | 0x7F800000
    elif kind_c == "inf":
        result = addend_negative << 31 | 0x7F800000
    else:
        product = value_a * value_b * (-1 if product_negative else 1)
        addend = value_c * (-1 if addend_negative else 1)
        total = product + addend
        if total != 0:
            result = encode(total < 0, abs(total))
        elif value_a * value_b == 0 and value_c == 0:
            result = 0x80000000 if product_negative and addend_negative else 0
        else:
            result = 0

    if sat:
        if result == NAN or result >> 31:
            return 0
        return min(result, 0x3F800000)
    return result


def oracle_result(operation, a, b, c):
    return oracle(operation.opcode, a, b, c, operation.neg, operation.abs, operation.sat)


def float_check(opcode, a, b, c):
    """FMUL or FADD through host doubles, exact for these before the one rounding."""
    def value(bits):
        if (bits >> 23) & 0xFF == 0:
            bits &= 0x80000000
        return struct.unpack("<f", struct.pack("<I", bits))[0]

    if opcode == FMUL:
        total = value(a) * value(b) + -0.0
    else:
        total = value(a) + value(c)
    if total != total:
        return NAN
    if total in (float("inf"), float("-inf")) or total == 0:
        return struct.unpack("<I", struct.pack("<f", total))[0]
    significand, exponent = math.frexp(total)
    rounded = struct.unpack("<f", struct.pack("<f", significand))[0]
    scaled = abs(rounded) * 2.0 ** exponent
    sign = 0x80000000 if total < 0 else 0
    if scaled >= 2.0 ** 128:
        return sign | 0x7F800000
    if scaled < 2.0 ** -126:
        return sign
    return struct.unpack("<I", struct.pack("<f", rounded * 2.0 ** exponent))[0]


# ----------------------------------------------------------------------------
# Known answers, worked by hand
# ----------------------------------------------------------------------------

# opcode, a, b, c, neg, abs, sat, result
KNOWN_ANSWERS = (
    # round to nearest even
    (FADD, 0x3F800000, 0, 0x33C00000, 0, 0, 0, 0x3F800001),   # 1 + 0.75 ulp rounds up
    (FADD, 0x3F800000, 0, 0x33800000, 0, 0, 0, 0x3F800000),   # 1 + half ulp, tie to even
    (FADD, 0x3F800001, 0, 0x33800000, 0, 0, 0, 0x3F800002),   # odd + half ulp, tie up
    (FADD, 0x3F800001, 0, 0x33800000, NEG_C, 0, 0, 0x3F800000),
    (FMUL, 0x3F800001, 0x3FC00000, 0, 0, 0, 0, 0x3FC00002),   # 1.5 + 1.5 ulp, tie up
    (FMUL, 0x3F800001, 0x3F800001, 0, 0, 0, 0, 0x3F800002),
    (FMUL, 0x3FFFFFFF, 0x3FFFFFFF, 0, 0, 0, 0, 0x407FFFFE),
    (FFMA, 0x3F800001, 0x3F800001, 0xBF800000, 0, 0, 0, 0x34800000),
    (FFMA, 0x3F800001, 0x3F800001, 0xBF800002, 0, 0, 0, 0x28800000),   # cancellation to 2^-46
    # overflow after rounding, unbounded intermediate exponent
    (FFMA, 0x7F7FFFFF, 0x3F800000, 0x73000000, 0, 0, 0, 0x7F800000),
    (FFMA, 0x7F7FFFFF, 0x3F800000, 0x72FFFFFF, 0, 0, 0, 0x7F7FFFFF),
    (FFMA, 0x7F000000, 0x40000000, 0xFF000000, 0, 0, 0, 0x7F000000),
    (FMUL, 0x5F800000, 0x60000000, 0, 0, 0, 0, 0x7F800000),
    (FMUL, 0x5F800000, 0xE0000000, 0, 0, 0, 0, 0xFF800000),
    # flush after rounding
    (FFMA, 0x1A000000, 0x9A000000, 0x00800000, 0, 0, 0, 0x00000000),
    (FFMA, 0x19800000, 0x9A000000, 0x00800000, 0, 0, 0, 0x00800000),
    (FMUL, 0x00800000, 0x3F000000, 0, 0, 0, 0, 0x00000000),
    (FMUL, 0x80800000, 0x3F000000, 0, 0, 0, 0, 0x80000000),
    # subnormal inputs and signed zeros
    (FADD, 0x00000001, 0, 0x80000000, 0, 0, 0, 0x00000000),
    (FADD, 0x80000001, 0, 0x80000000, 0, 0, 0, 0x80000000),
    (FADD, 0x80000000, 0, 0x00000000, 0, 0, 0, 0x00000000),
    (FMUL, 0x00000000, 0xC0A00000, 0, 0, 0, 0, 0x80000000),
    (FMUL, 0x00000000, 0x40A00000, 0, 0, 0, 0, 0x00000000),
    (FMUL, 0x80000000, 0x3F800000, 0, NEG_C, ABS_C, 0, 0x80000000),   # c modifiers ignored
    (FMUL, 0x80000000, 0x3F800000, 0, 0, ABS_A, 0, 0x00000000),
    (FFMA, 0x3F800000, 0x3F800000, 0xBF800000, 0, 0, 0, 0x00000000),
    (FFMA, 0x3F800000, 0x3F800000, 0x3F800000, NEG_P, 0, 0, 0x00000000),
    (FFMA, 0x3F800000, 0x3F800000, 0xBF800000, 0, ABS_C, 0, 0x40000000),
    # NaN and infinity
    (FFMA, 0x7F800000, 0x00000000, 0x3F800000, 0, 0, 0, NAN),
    (FFMA, 0x7F800000, 0x00000001, 0x3F800000, 0, 0, 0, NAN),
    (FFMA, 0x7F800000, 0x3F800000, 0xFF800000, 0, 0, 0, NAN),
    (FFMA, 0x7F800000, 0x3F800000, 0x7F800000, NEG_P, 0, 0, NAN),
    (FFMA, 0x7F800000, 0x3F800000, 0x7F800000, 0, 0, 0, 0x7F800000),
    (FFMA, 0x3F800000, 0x3F800000, 0xFF800000, 0, 0, 0, 0xFF800000),
    (FFMA, 0x3F800000, 0x3F800000, 0xFFC12345, 0, 0, 0, NAN),
    (FMUL, 0x7F800001, 0x00000000, 0, 0, 0, 0, NAN),
    # saturation
    (FADD, 0x3F800001, 0, 0x00000000, 0, 0, 1, 0x3F800000),
    (FADD, 0x80000000, 0, 0x80000000, 0, 0, 1, 0x00000000),
    (FADD, 0x7FC00000, 0, 0x00000000, 0, 0, 1, 0x00000000),
    (FADD, 0x7F800000, 0, 0x00000000, 0, 0, 1, 0x3F800000),
    (FADD, 0xFF800000, 0, 0x00000000, 0, 0, 1, 0x00000000),
    (FADD, 0x3F000000, 0, 0x00000000, 0, 0, 1, 0x3F000000),
    (FADD, 0x80800000, 0, 0x00000000, 0, 0, 1, 0x00000000),
    # FMOV keeps every bit
    (FMOV, 0x7F800001, 0, 0, 3, 7, 1, 0x7F800001),
    (FMOV, 0x80000001, 0, 0, 3, 7, 1, 0x80000001),
)


def model_result(opcode, a, b, c, neg=0, absolute=0, sat=0):
    operation = Operation(opcode=opcode, neg=neg, abs=absolute, sat=sat)
    if opcode == FMOV:
        return a
    return flufftail.arithmetic_result(operation, a, b, c)


def known_answer_misses():
    return [(case, hex(model_result(*case[:7])))
            for case in KNOWN_ANSWERS if model_result(*case[:7]) != case[7]]


def operand_samples(count, seed):
    rng = random.Random(seed)
    samples = []
    for index in range(count):
        opcode = (FFMA, FMUL, FADD)[index % 3]
        neg, absolute, sat = rng.randrange(4), rng.randrange(8), int(rng.random() < 0.2)
        if index % 4 == 0:
            name, lane_case, opcodes, _, _ = arith_cases.CATEGORIES[index // 4 % len(arith_cases.CATEGORIES)]
            opcode = rng.choice(opcodes)
            a, b, c = lane_case(rng, opcode)
            absolute = 0
        else:
            a, b, c = (arith_cases.random_operand(rng) for _ in range(3))
        samples.append((opcode, a, b, c, neg, absolute, sat))
    return samples


def oracle_misses(count=6000, seed=1):
    return [sample for sample in operand_samples(count, seed) if model_result(*sample) != oracle(*sample)]


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("// Generated by model/generate_vectors.py"), path
    return [line for line in lines[1:] if line]


def case_lines(name, kind):
    return read_hex(os.path.join(CASES, f"{name}.{kind}.hex"))


def replay(name):
    """Stores of a case's committed program with the independent arithmetic in the model."""
    pairs = [int(line, 16) for line in case_lines(name, "prog")]
    returns = [(int(line[0], 16), int(line[1:], 16)) for line in case_lines(name, "load")]
    model = Flufftail()
    for index, line in enumerate(case_lines(name, "uniform")):
        model.port_write(index, int(line, 16))
    model.port_write(flufftail.CONTROL, flufftail.COUNT_ENABLE)
    with mock.patch.object(flufftail, "arithmetic_result", oracle_result):
        stores = model.run(pairs, returns)
    return stores, model


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

class Arithmetic(unittest.TestCase):
    def test_known_answers(self):
        self.assertEqual(known_answer_misses(), [])

    def test_against_fractions(self):
        self.assertEqual(oracle_misses()[:5], [])

    def test_against_host_floats(self):
        misses = [sample for sample in operand_samples(3000, 2)
                  if sample[0] != FFMA and sample[4:] == (0, 0, 0)
                  and model_result(*sample) != float_check(*sample[:4])]
        self.assertEqual(misses[:5], [])

    def test_constructed_ties(self):
        rng = random.Random(3)
        ties = 0
        for lane_case, opcode in ((arith_cases.fma_tie, FFMA), (arith_cases.add_tie, FADD),
                                  (arith_cases.mul_tie, FMUL)):
            for _ in range(50):
                a, b, c = lane_case(rng, opcode)
                ties += arith_cases.rounding_tie(a, b, c)[0]
        self.assertGreater(ties, 100)

    def test_truncation_is_caught(self):
        with mock.patch.object(fp32, "round_significand", fp32.truncate):
            self.assertGreater(len(known_answer_misses()), 3)
            self.assertGreater(len(oracle_misses(1200)), 50)


class Model(unittest.TestCase):
    def test_operation_format(self):
        operation = Operation(opcode=FFMA, neg=2, abs=1, sat=1, warp=3, dst=5, src_a=6, src_b=7,
                              src_c=8, reuse=4, b_uniform=1, ub_hi=1, lane_mask=0b1001)
        self.assertEqual(operation.encode(), 0xC6628C39139)
        rng = random.Random(4)
        for _ in range(200):
            word = rng.getrandbits(46)
            self.assertEqual(Operation.decode(word).encode(), word)

    def test_lanes_loads_and_stores(self):
        model = Flufftail()
        model.port_write(flufftail.CONTROL, flufftail.COUNT_ENABLE)
        data = 0x40000000_3F800000_BF800000_00000000
        loads = [(0xF, data), (0xF, data), (0b0100, 0x40400000 << 64)]
        pairs = (
            (Operation(opcode=LDW, warp=2, dst=9), Operation(opcode=LDW, warp=2, dst=10)),
            (Operation(opcode=LDW, warp=2, dst=9), Operation(opcode=FMOV, warp=2, dst=10, src_a=9,
                                                             lane_mask=0b0100)),
            (Operation(opcode=FADD, warp=2, dst=10, src_a=9, src_c=9, lane_mask=0b0011),
             Operation(opcode=STW, warp=2, src_c=10, lane_mask=0)),
            (Operation(opcode=ILLEGAL, warp=2, dst=10), Operation()),
        )
        stores = model.run([encode_pair(*pair) for pair in pairs], loads)

        # Lane 2 took the partial load through FMOV, lanes 0 and 1 doubled, lane 3 kept the load
        self.assertEqual(stores, [0x40000000_40400000_C0000000_00000000])
        self.assertEqual(model.port_read(flufftail.STATUS), 1)
        self.assertEqual(model.port_read(flufftail.FMA_COUNT), 2)

    def test_register_port(self):
        model = Flufftail()
        model.port_write(67, 0x40400000)
        self.assertEqual(model.port_read(67), 0x40400000)

        # Counting only while enabled, cleared through control bit 1
        model.registers = [[[0x3F800000] * 64 for _ in range(16)] for _ in range(4)]
        fmul = encode_pair(Operation(opcode=FMUL, lane_mask=0b0111), Operation(opcode=ILLEGAL))
        model.run([fmul], [])
        self.assertEqual(model.port_read(flufftail.FMA_COUNT), 0)
        model.port_write(flufftail.CONTROL, 0xFFFFFFFF)
        self.assertEqual(model.port_read(flufftail.CONTROL), 1)
        model.run([fmul, fmul], [])
        self.assertEqual(model.port_read(flufftail.FMA_COUNT), 6)
        model.port_write(flufftail.FMA_COUNT, 0)
        self.assertEqual(model.port_read(flufftail.FMA_COUNT), 6)
        model.port_write(flufftail.CONTROL, flufftail.CLEAR_COUNTS | flufftail.COUNT_ENABLE)
        self.assertEqual(model.port_read(flufftail.FMA_COUNT), 0)
        self.assertEqual(model.port_read(flufftail.CONTROL), 1)

        # Sticky illegal bit, written 1 to clear
        self.assertEqual(model.port_read(flufftail.STATUS), 1)
        model.port_write(flufftail.STATUS, 2)
        self.assertEqual(model.port_read(flufftail.STATUS), 1)
        model.port_write(flufftail.STATUS, 1)
        self.assertEqual(model.port_read(flufftail.STATUS), 0)
        model.port_write(200, 5)
        self.assertEqual(model.port_read(200), 0)

    def test_uninitialized_register(self):
        model = Flufftail()
        with self.assertRaises(UninitializedRead):
            model.run([encode_pair(Operation(opcode=STW, warp=1, src_c=3), Operation())], [])

    def test_uninitialized_uniform(self):
        model = Flufftail()
        model.registers = [[[0] * 64 for _ in range(16)] for _ in range(4)]
        with self.assertRaises(UninitializedRead):
            model.run([encode_pair(Operation(opcode=FMUL, b_uniform=1, src_b=5), Operation())], [])


class Vectors(unittest.TestCase):
    def test_files_are_current(self):
        with tempfile.TemporaryDirectory() as directory:
            generate_vectors.generate(directory)
            for name in sorted(os.listdir(directory)):
                with open(os.path.join(directory, name)) as fresh, open(os.path.join(CASES, name)) as kept:
                    self.assertTrue(fresh.read() == kept.read(), f"{name} differs from the generator")

    def test_stores_against_fractions(self):
        for name in generate_vectors.CASES_BUILT:
            stores, model = replay(name)
            expected = [int(line, 16) for line in case_lines(name, "store")]
            self.assertEqual(len(stores), len(expected), name)
            for index, (store, kept) in enumerate(zip(stores, expected)):
                self.assertEqual(store, kept, f"{name} store {index}")

            pairs, loads, stores, fmas = (int(field, 16) for field in case_lines(name, "count")[0].split())
            self.assertEqual((pairs, loads, stores, fmas),
                             (len(case_lines(name, "prog")), len(case_lines(name, "load")),
                              len(expected), model.fma_count), name)
            self.assertLess(pairs, 3000, name)


class Generator(unittest.TestCase):
    def write(self, program):
        with tempfile.TemporaryDirectory() as directory:
            write_case(directory, "check", program, [0] * flufftail.UNIFORMS)

    def test_unstored_result_refused(self):
        program = Program()
        program.preload(0, [1], lambda register: [0x3F800000] * 4)
        program.pair(Operation(opcode=FFMA, dst=2, src_a=1, src_b=1, src_c=1))
        with self.assertRaises(ValueError):
            self.write(program)
        program.pair(store(0, 2))
        self.write(program)

    def test_unloaded_read_refused(self):
        program = Program()
        program.preload(0, [1], lambda register: [0x3F800000] * 4)
        program.pair(Operation(opcode=FMOV, dst=2, src_a=3), store(0, 2))
        with self.assertRaises(UninitializedRead):
            self.write(program)


class IssueRate(unittest.TestCase):
    def test_specified_rates(self):
        rates = [round(issue_rate.rate(workload.window(), entries), 2) for entries in range(5)]
        self.assertEqual(rates, [5.82, 6.40, 7.11, 7.11, 7.11])


if __name__ == "__main__":
    # With --truncate the model rounds by truncation, and this run must fail
    if "--truncate" in sys.argv:
        sys.argv.remove("--truncate")
        fp32.round_significand = fp32.truncate
    unittest.main()
