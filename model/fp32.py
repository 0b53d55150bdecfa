# ============================================================================
# fp32.py    FP32 fused multiply-add with flushed subnormals
# ============================================================================

SIGN = 0x80000000
MAGNITUDE = 0x7FFFFFFF
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
ONE = 0x3F800000
INFINITY = 0x7F800000
CANONICAL_NAN = 0x7FFFFFFF

SIGNIFICAND_BITS = 24
EXPONENT_MAX = 127
EXPONENT_MIN = -126


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

def sign_of(bits):
    return bits >> 31


def exponent_field(bits):
    return (bits >> 23) & 0xFF


def is_nan(bits):
    return exponent_field(bits) == 0xFF and bits & 0x7FFFFF != 0


def is_infinity(bits):
    return bits & MAGNITUDE == INFINITY


def is_zero(bits):
    return bits & MAGNITUDE == 0


def is_subnormal(bits):
    return exponent_field(bits) == 0 and bits & 0x7FFFFF != 0


def flush(bits):
    if exponent_field(bits) == 0:
        return bits & SIGN
    return bits


def significand_and_exponent(bits):
    # Value is significand * 2**exponent, for a zero or a normal number
    field = exponent_field(bits)
    if field == 0:
        return 0, 0
    return (1 << 23) | (bits & 0x7FFFFF), field - 150


# ----------------------------------------------------------------------------
# Rounding
# ----------------------------------------------------------------------------

def round_nearest_even(magnitude, drop):
    if drop <= 0:
        return magnitude << -drop
    kept = magnitude >> drop
    remainder = magnitude - (kept << drop)
    half = 1 << (drop - 1)
    if remainder > half or (remainder == half and kept & 1):
        kept += 1
    return kept


def truncate(magnitude, drop):
    if drop <= 0:
        return magnitude << -drop
    return magnitude >> drop


# Looked up on every call, so a test can swap in another rounding
round_significand = round_nearest_even


def pack(negative, magnitude, exponent):
    """Round magnitude * 2**exponent to FP32, flushing a tiny result after rounding."""
    sign = SIGN if negative else 0
    drop = magnitude.bit_length() - SIGNIFICAND_BITS
    kept = round_significand(magnitude, drop)
    exponent += drop
    if kept >> SIGNIFICAND_BITS:
        kept >>= 1
        exponent += 1

    unbiased = exponent + SIGNIFICAND_BITS - 1
    if unbiased > EXPONENT_MAX:
        return sign | INFINITY
    if unbiased < EXPONENT_MIN:
        return sign
    return sign | (unbiased + 127) << 23 | kept & 0x7FFFFF


# ----------------------------------------------------------------------------
# Fused multiply-add
# ----------------------------------------------------------------------------

def exact_terms(a, b, c, negate_product=False, negate_addend=False,
                abs_a=False, abs_b=False, abs_c=False):
    """Operands after flush and modifiers, with the product and addend signs."""
    a, b, c = flush(a), flush(b), flush(c)
    if abs_a:
        a &= MAGNITUDE
    if abs_b:
        b &= MAGNITUDE
    if abs_c:
        c &= MAGNITUDE
    product_negative = bool(sign_of(a) ^ sign_of(b) ^ negate_product)
    addend_negative = bool(sign_of(c) ^ negate_addend)
    return a, b, c, product_negative, addend_negative


def exact_sum(a, b, c, product_negative, addend_negative):
    """Signed integer and exponent of a * b + c for finite flushed operands."""
    significand_a, exponent_a = significand_and_exponent(a)
    significand_b, exponent_b = significand_and_exponent(b)
    significand_c, exponent_c = significand_and_exponent(c)
    product = significand_a * significand_b
    product_exponent = exponent_a + exponent_b
    if product == 0:
        product_exponent = exponent_c
    if significand_c == 0:
        exponent_c = product_exponent

    exponent = min(product_exponent, exponent_c)
    product <<= product_exponent - exponent
    addend = significand_c << (exponent_c - exponent)
    if product_negative:
        product = -product
    if addend_negative:
        addend = -addend
    return product + addend, exponent


def fma(a, b, c, negate_product=False, negate_addend=False,
        abs_a=False, abs_b=False, abs_c=False, saturate=False):
    a, b, c, product_negative, addend_negative = exact_terms(
        a, b, c, negate_product, negate_addend, abs_a, abs_b, abs_c)
    result = fused(a, b, c, product_negative, addend_negative)
    if saturate:
        return clamp(result)
    return result


def fused(a, b, c, product_negative, addend_negative):
    if is_nan(a) or is_nan(b) or is_nan(c):
        return CANONICAL_NAN

    product_infinite = is_infinity(a) or is_infinity(b)
    if product_infinite and (is_zero(a) or is_zero(b)):
        return CANONICAL_NAN
    if product_infinite and is_infinity(c) and product_negative != addend_negative:
        return CANONICAL_NAN
    if product_infinite:
        return (SIGN if product_negative else 0) | INFINITY
    if is_infinity(c):
        return (SIGN if addend_negative else 0) | INFINITY

    if (is_zero(a) or is_zero(b)) and is_zero(c):
        return NEGATIVE_ZERO if product_negative and addend_negative else POSITIVE_ZERO

    total, exponent = exact_sum(a, b, c, product_negative, addend_negative)
    if total == 0:
        return POSITIVE_ZERO
    return pack(total < 0, abs(total), exponent)


def clamp(bits):
    if is_nan(bits) or sign_of(bits):
        return POSITIVE_ZERO
    if bits > ONE:
        return ONE
    return bits
