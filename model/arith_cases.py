# ============================================================================
# arith_cases.py    Special and boundary operands for the arith case
# ============================================================================

from fp32 import NEGATIVE_ZERO, ONE, SIGN, exact_sum, fma, sign_of, significand_and_exponent
from operation import FADD, FFMA, FMUL

SPECIALS = (
    # zeros and subnormals
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000, 0x80000400,
    # smallest normals
    0x00800000, 0x80800000, 0x00800001, 0x80FFFFFF,
    # largest normals
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0xFEFFFFFF,
    # infinities and NaNs with payloads, quiet and signalling
    0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001, 0x7F800001, 0xFFBFFFFF,
    # around 1.0
    0x3F800000, 0xBF800000, 0x3F7FFFFF, 0x3F800001, 0x3F000000, 0xC0000000,
    0x3FC00000, 0xBF7FFFFF,
    # 2^-24, 2^64, 2^-64, -2^24
    0x33800000, 0x5F800000, 0x1F800000, 0xCB800000,
)

MAX_NORMAL = 0x7F7FFFFF
MIN_NORMAL = 0x00800000


# ----------------------------------------------------------------------------
# Value construction
# ----------------------------------------------------------------------------

def normal(rng, low, high, significand=None):
    """Random normal number with an unbiased exponent in [low, high]."""
    exponent = rng.randint(low, high)
    if not -126 <= exponent <= 127:
        raise ValueError(f"exponent {exponent} is not normal")
    if significand is None:
        significand = rng.randrange(1 << 23, 1 << 24)
    return rng.choice((0, SIGN)) | (exponent + 127) << 23 | significand & 0x7FFFFF


def encode_exact(value, exponent):
    """FP32 bits of value * 2**exponent when that is exact and normal, else None."""
    if value == 0:
        return None
    negative = value < 0
    magnitude = abs(value)
    trailing = (magnitude & -magnitude).bit_length() - 1
    magnitude >>= trailing
    exponent += trailing
    if magnitude.bit_length() > 24:
        return None
    shift = 24 - magnitude.bit_length()
    unbiased = exponent - shift + 23
    if not -126 <= unbiased <= 127:
        return None
    return (SIGN if negative else 0) | (unbiased + 127) << 23 | (magnitude << shift) & 0x7FFFFF


def signed_significand(bits):
    significand, exponent = significand_and_exponent(bits)
    return (-significand if sign_of(bits) else significand), exponent


def tie_addend(product, shift, start, nudge):
    """Addend, in units of the product's ulp over 2**shift, that leaves product + addend
    at a rounding tie, moved by nudge units."""
    total = (product << shift) + start
    magnitude = abs(total)
    drop = magnitude.bit_length() - 24
    if drop <= 0:
        return None
    low = magnitude & ((1 << drop) - 1)
    adjust = (1 << (drop - 1)) - low + nudge
    return start + (adjust if total > 0 else -adjust)


def rounding_tie(a, b, c):
    """Whether a * b + c (finite, unmodified) lands on a tie: (tie, drop)."""
    total, _ = exact_sum(a, b, c, bool(sign_of(a) ^ sign_of(b)), bool(sign_of(c)))
    magnitude = abs(total)
    drop = magnitude.bit_length() - 24
    if drop <= 0:
        return False, drop
    return magnitude & ((1 << drop) - 1) == 1 << (drop - 1), drop


def with_ulps(bits, count):
    return (bits & SIGN) | ((bits & 0x7FFFFFFF) + count)


# ----------------------------------------------------------------------------
# Lane cases, each giving the effective (a, b, c) before neg
# ----------------------------------------------------------------------------

def fma_tie(rng, opcode):
    while True:
        a, b = normal(rng, -20, 20), normal(rng, -20, 20)
        product_a, exponent_a = signed_significand(a)
        product_b, exponent_b = signed_significand(b)
        addend = tie_addend(product_a * product_b, 0, 0, rng.choice((0, 0, 0, -1, 1)))
        c = encode_exact(addend, exponent_a + exponent_b) if addend else None
        if c is not None:
            return a, b, c


def add_tie(rng, opcode):
    while True:
        a = normal(rng, -20, 20)
        product, exponent = signed_significand(a)
        shift = rng.randint(1, 26)
        start = rng.choice((-1, 1)) * rng.randrange(1, 1 << 24) >> rng.randrange(8)
        addend = tie_addend(product, shift, start, rng.choice((0, 0, 0, -1, 1)))
        c = encode_exact(addend, exponent - shift) if addend else None
        if c is not None:
            return a, ONE, c


def mul_tie(rng, opcode):
    # With a = u * 2**s (u odd), b = t solves a * b = half (mod 2**drop)
    for _ in range(1000):
        s = rng.randint(2, 20)
        drop = rng.choice((23, 24))
        u = rng.randrange(1 << (23 - s), 1 << (24 - s)) | 1
        modulus = 1 << (drop - s)
        residue = (1 << (drop - 1 - s)) * pow(u, -1, modulus) % modulus
        lowest = -(((1 << 23) - residue) // -modulus)
        highest = ((1 << 24) - 1 - residue) // modulus
        if lowest > highest:
            continue
        t = residue + modulus * rng.randint(lowest, highest)
        a = normal(rng, -30, 30, u << s)
        b = normal(rng, -30, 30, t)
        tie, actual = rounding_tie(a, b, NEGATIVE_ZERO)
        if tie and actual == drop:
            return a, b, NEGATIVE_ZERO
    raise RuntimeError("no FMUL tie found")


def overflow(rng, opcode):
    if opcode == FADD:
        a = with_ulps(MAX_NORMAL, -rng.randrange(4)) | rng.choice((0, SIGN))
        half_ulp = 0x73000000 | (a & SIGN)
        c = rng.choice((half_ulp, with_ulps(half_ulp, 1), with_ulps(half_ulp, -1),
                        normal(rng, 100, 127), a))
        return a, ONE, c

    top = rng.randint(125, 129)
    exponent_a = rng.randint(top - 127, 127)
    near_max = lambda: (1 << 24) - 1 - rng.randrange(1 << rng.randint(1, 23))
    a = normal(rng, exponent_a, exponent_a, near_max())
    b = normal(rng, top - exponent_a, top - exponent_a, near_max())
    c = rng.choice((0, NEGATIVE_ZERO, MAX_NORMAL, MAX_NORMAL | SIGN, 0x73000000, 0xF3000000,
                    normal(rng, 100, 127)))
    return a, b, c


def underflow(rng, opcode):
    if opcode == FADD:
        a = normal(rng, -126, -124)
        c = normal(rng, -126, -124) & ~SIGN | (~a & SIGN)
        return a, ONE, c

    if rng.random() < 0.3:
        # A tiny product against an addend at the smallest normal exponent
        exponent_a = rng.randint(-126, -24)
        a = normal(rng, exponent_a, exponent_a)
        b = normal(rng, max(-126, -190 - exponent_a), -150 - exponent_a)
        c = with_ulps(MIN_NORMAL, rng.randrange(3)) | rng.choice((0, SIGN))
        return a, b, c

    top = rng.randint(-128, -125)
    exponent_a = rng.randint(-60, top + 126)
    near_one = lambda: rng.choice(((1 << 24) - 1 - rng.randrange(1 << rng.randint(1, 12)),
                                   (1 << 23) + rng.randrange(1 << rng.randint(1, 12))))
    a = normal(rng, exponent_a, exponent_a, near_one())
    b = normal(rng, top - exponent_a, top - exponent_a, near_one())
    c = rng.choice((0, NEGATIVE_ZERO, MIN_NORMAL, MIN_NORMAL | SIGN, with_ulps(MIN_NORMAL, 1),
                    normal(rng, -126, -125)))
    return a, b, c


def cancellation(rng, opcode):
    if opcode == FADD:
        a = normal(rng, -60, 60)
        return a, ONE, with_ulps(a ^ SIGN, rng.randint(-3, 3))
    a, b = normal(rng, -30, 30), normal(rng, -30, 30)
    rounded = fma(a, b, NEGATIVE_ZERO)
    return a, b, with_ulps(rounded ^ SIGN, rng.choice((0, 0, 1, -1, 2)))


def saturation(rng, opcode):
    a = with_ulps(ONE, rng.randint(-4, 4)) | rng.choice((0, 0, 0, SIGN))
    if opcode == FADD:
        return a, ONE, rng.choice((normal(rng, -26, -22), with_ulps(a ^ SIGN, rng.randint(-2, 2))))
    b = with_ulps(ONE, rng.randint(-4, 4))
    c = rng.choice((normal(rng, -26, -22), with_ulps(fma(a, b, NEGATIVE_ZERO) ^ SIGN, rng.randint(-2, 2)),
                    0, NEGATIVE_ZERO))
    return a, b, c


def signed_zeros(rng, opcode):
    zeros = (0, NEGATIVE_ZERO, 0x00000005, 0x80000005)
    if rng.random() < 0.5:
        a = rng.choice(zeros + (normal(rng, -10, 10),))
        b = rng.choice(zeros) if a & 0x7F800000 else normal(rng, -10, 10)
        return a, b, rng.choice(zeros)
    # Exact cancellation of non-zero terms
    a = normal(rng, -10, 10, rng.randrange(1 << 23, 1 << 24) >> 12 << 12)
    b = normal(rng, -10, 10, rng.randrange(1 << 23, 1 << 24) >> 12 << 12)
    if opcode == FADD:
        return a, ONE, a ^ SIGN
    return a, b, fma(a, b, NEGATIVE_ZERO) ^ SIGN


def close_exponents(rng, opcode):
    a, b = normal(rng, -10, 10), normal(rng, -10, 10)
    product_exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 254
    c = normal(rng, product_exponent - 30, product_exponent + 30)
    return a, b, c


def random_bits(rng, opcode):
    return rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)


# name, lane case, opcodes, operations, saturation probability
CATEGORIES = (
    ("fma_tie",      fma_tie,         (FFMA,),             24, 0.2),
    ("add_tie",      add_tie,         (FADD,),             20, 0.2),
    ("mul_tie",      mul_tie,         (FMUL,),             16, 0.2),
    ("overflow",     overflow,        (FFMA, FMUL, FADD),  24, 0.2),
    ("underflow",    underflow,       (FFMA, FMUL, FADD),  28, 0.2),
    ("cancellation", cancellation,    (FFMA, FADD),        24, 0.2),
    ("saturation",   saturation,      (FFMA, FADD),        16, 1.0),
    ("signed_zeros", signed_zeros,    (FFMA, FMUL, FADD),  16, 0.2),
    ("close",        close_exponents, (FFMA,),             32, 0.2),
    ("random_bits",  random_bits,     (FFMA, FMUL, FADD),  40, 0.2),
)


def constructed(rng):
    """Operations as (opcode, neg, sat, four register triples) from every category."""
    operations = []
    for _, lane_case, opcodes, count, saturate in CATEGORIES:
        for _ in range(count):
            opcode = rng.choice(opcodes)
            neg = rng.randrange(4)
            sat = int(rng.random() < saturate)
            triples = [registers_for(opcode, neg, *lane_case(rng, opcode), rng) for _ in range(4)]
            operations.append((opcode, neg, sat, triples))
    return operations


def registers_for(opcode, neg, a, b, c, rng):
    """Register contents whose negated forms are the wanted operands; unread operands get a special."""
    if neg & 2:
        a ^= SIGN
    if neg & 1:
        c ^= SIGN
    if opcode == FMUL:
        c = rng.choice(SPECIALS)
    if opcode == FADD:
        b = rng.choice(SPECIALS)
    return a, b, c


def random_operand(rng):
    choice = rng.random()
    if choice < 0.25:
        return rng.getrandbits(32)
    if choice < 0.35:
        return rng.choice(SPECIALS)
    return normal(rng, -20, 20)

