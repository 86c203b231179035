# ==========================================================================
#  fp32.py    FP32 arithmetic of the fit engine, bit exact
# ==========================================================================

import random
import struct
import sys

MASK32 = 0xFFFFFFFF
SIGN = 0x80000000
CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000


# Field access

def sign_of(x):
    return (x >> 31) & 1


def exponent_of(x):
    return (x >> 23) & 0xFF


def fraction_of(x):
    return x & 0x7FFFFF


def is_nan(x):
    return exponent_of(x) == 0xFF and fraction_of(x) != 0


def is_infinity(x):
    return exponent_of(x) == 0xFF and fraction_of(x) == 0


def is_zero_or_subnormal(x):
    return exponent_of(x) == 0


def infinity(sign):
    return (sign << 31) | POSITIVE_INFINITY


def zero(sign):
    return sign << 31


def significand(x):
    """Value of a normal x as (integer significand, power of two)."""
    return 0x800000 | fraction_of(x), exponent_of(x) - 150


# Rounding

def round_to_fp32(sign, magnitude, power):
    """Encode (-1)^sign magnitude 2^power, magnitude > 0, with one rounding.

    The significand is rounded to 24 bits, ties to even, with an unbounded
    exponent. Overflow gives infinity and a result below 2^-126 gives zero,
    both with the given sign.
    """
    width = magnitude.bit_length()
    if width > 24:
        shift = width - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                shift += 1
        power += shift
    else:
        kept = magnitude << (24 - width)
        power -= 24 - width
    biased = power + 150
    if biased >= 255:
        return infinity(sign)
    if biased <= 0:
        return zero(sign)
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


# Multiply-add

def fma(a, b, c, negate_product=0, negate_addend=0):
    """d = (+/-) a b (+/-) c with one rounding."""
    if is_nan(a) or is_nan(b) or is_nan(c):
        return CANONICAL_NAN

    product_sign = sign_of(a) ^ sign_of(b) ^ (negate_product & 1)
    addend_sign = sign_of(c) ^ (negate_addend & 1)
    a_zero = is_zero_or_subnormal(a)
    b_zero = is_zero_or_subnormal(b)
    c_zero = is_zero_or_subnormal(c)

    # Infinite operands
    if is_infinity(a) or is_infinity(b):
        if a_zero or b_zero:
            return CANONICAL_NAN
        if is_infinity(c) and addend_sign != product_sign:
            return CANONICAL_NAN
        return infinity(product_sign)
    if is_infinity(c):
        return infinity(addend_sign)

    # Exact sum as integer times a power of two
    product_zero = a_zero or b_zero
    if product_zero and c_zero:
        return zero(product_sign & addend_sign)
    if product_zero:
        magnitude, power = significand(c)
        return round_to_fp32(addend_sign, magnitude, power)

    a_significand, a_power = significand(a)
    b_significand, b_power = significand(b)
    product = a_significand * b_significand
    product_power = a_power + b_power
    if c_zero:
        return round_to_fp32(product_sign, product, product_power)

    addend, addend_power = significand(c)
    base = min(product_power, addend_power)
    total = (-product if product_sign else product) << (product_power - base)
    total += (-addend if addend_sign else addend) << (addend_power - base)
    if total == 0:
        return zero(0)
    return round_to_fp32(1 if total < 0 else 0, abs(total), base)


# Integer and conversion operations

def from_int32(value):
    """CVT: FP32 of a signed 32-bit integer, ties to even."""
    value &= MASK32
    if value & SIGN:
        value -= 1 << 32
    if value == 0:
        return 0
    return round_to_fp32(1 if value < 0 else 0, abs(value), 0)


def less_than(a, b):
    """CMP: a < b in IEEE order, with subnormals taken as zero."""
    if is_nan(a) or is_nan(b):
        return False
    return ordered_key(a) < ordered_key(b)


def ordered_key(x):
    if is_zero_or_subnormal(x):
        return 0
    magnitude = x & 0x7FFFFFFF
    return -magnitude if sign_of(x) else magnitude


def scale(a, b):
    """SCL: a 2^n with n the signed value of bits 8:0 of b."""
    shift = b & 0x1FF
    if shift & 0x100:
        shift -= 0x200
    if is_nan(a):
        return CANONICAL_NAN
    if is_infinity(a):
        return a
    sign = sign_of(a)
    if is_zero_or_subnormal(a):
        return zero(sign)
    biased = exponent_of(a) + shift
    if biased > 254:
        return infinity(sign)
    if biased < 1:
        return zero(sign)
    return (sign << 31) | (biased << 23) | fraction_of(a)


def integer_subtract(a, b, halve):
    """ISUB: b - a, or b - (a >> 1), on the encodings modulo 2^32."""
    subtrahend = (a & MASK32) >> 1 if halve else a & MASK32
    return ((b & MASK32) - subtrahend) & MASK32


def to_int32(a):
    """F2I: nearest integer, ties to even, saturated, NaN gives 0."""
    if is_nan(a):
        return 0
    sign = sign_of(a)
    if is_infinity(a):
        return 0x80000000 if sign else 0x7FFFFFFF
    if is_zero_or_subnormal(a):
        return 0
    magnitude, power = significand(a)
    if power >= 0:
        value = magnitude << power
    else:
        shift = -power
        value = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and value & 1):
            value += 1
    if sign:
        value = -value
    value = max(-(1 << 31), min((1 << 31) - 1, value))
    return value & MASK32


def get_exponent(a):
    """GEXP: unbiased exponent of a as FP32."""
    if is_nan(a) or is_infinity(a):
        return from_int32(128)
    if is_zero_or_subnormal(a):
        return from_int32(-127)
    return from_int32(exponent_of(a) - 127)


def get_mantissa(a):
    """GMAN: significand of a in [1, 2)."""
    return (127 << 23) | fraction_of(a)


def absolute(a):
    return a & 0x7FFFFFFF


# Float conversion

def from_float(value):
    """Nearest FP32 encoding of a Python float, ties to even, no subnormals."""
    bits = struct.unpack("<I", struct.pack("<f", value))[0]
    if is_zero_or_subnormal(bits):
        return bits & SIGN
    return bits


# Test vectors

EDGE_VALUES = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
    0x00800001, 0x3F800000, 0xBF800000, 0x3F800001, 0x3FFFFFFF, 0x7F7FFFFF,
    0xFF7FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001, 0xFFFFFFFF,
    0x33800000, 0x34000000, 0x4B000000, 0x4B400000, 0x1F800000, 0x5F800000,
    0x20000000, 0x1F000000,
]


def random_operand(generator):
    choice = generator.random()
    if choice < 0.08:
        return generator.choice(EDGE_VALUES)
    if choice < 0.25:
        exponent = generator.choice([0, 1, 2, 3, 60, 63, 64, 127, 190, 192, 253, 254, 255])
        return (generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23)
    if choice < 0.45:
        exponent = generator.randint(110, 145)
        return (generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23)
    return generator.getrandbits(32)


def random_vector(generator):
    """One multiply-add vector (a, b, c, np, nc), biased towards hard cases."""
    a = random_operand(generator)
    b = random_operand(generator)
    c = random_operand(generator)
    negate_product = generator.getrandbits(1)
    negate_addend = generator.getrandbits(1)
    kind = generator.random()
    if kind < 0.15 and not (is_nan(a) or is_nan(b) or is_infinity(a) or is_infinity(b)):
        # Addend close to minus the product, for cancellation
        exact = fma(a, b, 0, negate_product, 0)
        if not is_zero_or_subnormal(exact) and not is_infinity(exact):
            c = exact ^ SIGN ^ (negate_addend << 31)
            c = (c + generator.randint(-3, 3)) & MASK32
    elif kind < 0.25:
        # Short significands give exact ties
        a &= 0xFFFFF000
        b &= 0xFFFFF000
        shift = generator.randint(20, 30)
        c = (c & 0xFF800000) | (generator.getrandbits(23) & ~((1 << generator.randint(0, 12)) - 1))
        exponent = exponent_of(a) + exponent_of(b) - 127 - shift
        if 1 <= exponent <= 254 and not is_infinity(a) and not is_infinity(b):
            c = (c & 0x807FFFFF) | (exponent << 23)
    return a, b, c, negate_product, negate_addend


def write_vectors(count, seed, stream):
    """Write multiply-add vectors, one per line.

    Each line holds six hexadecimal fields separated by one space: the
    operands a, b and c as 8 digits, np and nc as 1 digit, and the result d
    as 8 digits, where d = (np ? -1 : 1) a b + (nc ? -1 : 1) c as the fit
    engine computes it. The same count and seed give the same lines.
    """
    generator = random.Random(seed)
    for _ in range(count):
        a, b, c, negate_product, negate_addend = random_vector(generator)
        result = fma(a, b, c, negate_product, negate_addend)
        stream.write(f"{a:08x} {b:08x} {c:08x} {negate_product:x} {negate_addend:x} {result:08x}\n")


def main(arguments):
    if len(arguments) == 3 and arguments[0] == "vectors":
        write_vectors(int(arguments[1]), int(arguments[2]), sys.stdout)
        return 0
    sys.stderr.write("usage: python3 fp32.py vectors COUNT SEED\n")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
