# -----------------------------------------------------------------------------
# fp32.py : exact binary32 reference for fused multiply-add and add
# -----------------------------------------------------------------------------

import ctypes
import ctypes.util
import random
import struct
import sys
from fractions import Fraction

# -----------------------------------------------------------------------------
# Format constants
# -----------------------------------------------------------------------------

MASK          = 0xFFFFFFFF
SIGN_BIT      = 0x80000000
CANONICAL_NAN = 0x7FC00000
POSITIVE_INF  = 0x7F800000
ONE           = 0x3F800000
NEGATIVE_ZERO = 0x80000000

MANTISSA_BITS = 23
MIN_EXPONENT  = -126
OVERFLOW      = Fraction(2) ** 128


# -----------------------------------------------------------------------------
# Field access
# -----------------------------------------------------------------------------

def sign_of(bits):
    return (bits >> 31) & 1


def is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x007FFFFF) != 0


def is_inf(bits):
    return (bits & 0x7FFFFFFF) == POSITIVE_INF


def is_zero(bits):
    return (bits & 0x7FFFFFFF) == 0


def value_of(bits):
    """Exact value of a finite operand."""
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x007FFFFF
    if exponent == 0:
        magnitude = Fraction(fraction) * Fraction(2) ** (MIN_EXPONENT - MANTISSA_BITS)
    else:
        magnitude = Fraction(fraction | 0x00800000) * Fraction(2) ** (exponent - 127 - MANTISSA_BITS)
    return -magnitude if sign_of(bits) else magnitude


# -----------------------------------------------------------------------------
# Single rounding of an exact value
# -----------------------------------------------------------------------------

def floor_log2(magnitude):
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    if Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    return exponent


def round_half_even(value):
    whole = value.numerator // value.denominator
    rest = value - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    return whole


def round_to_bits(value, zero_sign):
    """RNE of an exact value; zero_sign is used only when value is exactly zero."""
    if value == 0:
        return SIGN_BIT if zero_sign else 0

    sign = SIGN_BIT if value < 0 else 0
    magnitude = abs(value)
    exponent = max(floor_log2(magnitude), MIN_EXPONENT)
    quantum = Fraction(2) ** (exponent - MANTISSA_BITS)
    rounded = round_half_even(magnitude / quantum) * quantum

    if rounded >= OVERFLOW:
        return sign | POSITIVE_INF

    # A tiny product can round to zero and keeps the sign of the exact value
    if rounded == 0:
        return sign

    units = rounded / Fraction(2) ** (MIN_EXPONENT - MANTISSA_BITS)
    if rounded < Fraction(2) ** MIN_EXPONENT:
        return sign | int(units)

    exponent = floor_log2(rounded)
    significand = int(rounded / Fraction(2) ** (exponent - MANTISSA_BITS))
    return sign | ((exponent + 127) << 23) | (significand & 0x007FFFFF)


# -----------------------------------------------------------------------------
# Operations
# -----------------------------------------------------------------------------

def fma32(a, b, c):
    """Bits of RNE(a * b + c) with one rounding."""
    a &= MASK
    b &= MASK
    c &= MASK
    product_sign = sign_of(a) ^ sign_of(b)

    if is_nan(a) or is_nan(b) or is_nan(c):
        return CANONICAL_NAN
    if (is_inf(a) and is_zero(b)) or (is_zero(a) and is_inf(b)):
        return CANONICAL_NAN
    if is_inf(a) or is_inf(b):
        if is_inf(c) and sign_of(c) != product_sign:
            return CANONICAL_NAN
        return (product_sign << 31) | POSITIVE_INF
    if is_inf(c):
        return c

    product = value_of(a) * value_of(b)
    addend = value_of(c)

    # Exact zero sum is +0 unless both terms are zeros of one sign
    product_zero = is_zero(a) or is_zero(b)
    both_negative_zeros = product_zero and is_zero(c) and product_sign == 1 and sign_of(c) == 1
    return round_to_bits(product + addend, both_negative_zeros)


def add32(a, b):
    """Bits of RNE(a + b)."""
    a &= MASK
    b &= MASK

    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    if is_inf(a) and is_inf(b):
        return a if sign_of(a) == sign_of(b) else CANONICAL_NAN
    if is_inf(a):
        return a
    if is_inf(b):
        return b

    both_negative_zeros = is_zero(a) and is_zero(b) and sign_of(a) == 1 and sign_of(b) == 1
    return round_to_bits(value_of(a) + value_of(b), both_negative_zeros)


def mul32(a, b):
    """Bits of RNE(a * b)."""
    a &= MASK
    b &= MASK
    product_sign = sign_of(a) ^ sign_of(b)

    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    if (is_inf(a) and is_zero(b)) or (is_zero(a) and is_inf(b)):
        return CANONICAL_NAN
    if is_inf(a) or is_inf(b):
        return (product_sign << 31) | POSITIVE_INF

    return round_to_bits(value_of(a) * value_of(b), product_sign)


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

HAND_CASES = [
    # fma a, b, c, expected
    ("fma", 0x3F800000, 0x3F800000, 0x3F800000, 0x40000000),
    ("fma", 0x40000000, 0x40400000, 0x3F800000, 0x40E00000),
    ("fma", 0x00000000, 0x00000000, 0x00000000, 0x00000000),
    ("fma", 0x80000000, 0x00000000, 0x80000000, 0x80000000),
    ("fma", 0x80000000, 0x00000000, 0x00000000, 0x00000000),
    ("fma", 0x3F800000, 0x3F800000, 0xBF800000, 0x00000000),
    ("fma", 0xBF800000, 0x3F800000, 0x3F800000, 0x00000000),
    ("fma", 0x7F800000, 0x00000000, 0x3F800000, CANONICAL_NAN),
    ("fma", 0x00000000, 0xFF800000, 0x7F800000, CANONICAL_NAN),
    ("fma", 0x7F800000, 0x3F800000, 0xFF800000, CANONICAL_NAN),
    ("fma", 0x7F800000, 0xBF800000, 0xFF800000, 0xFF800000),
    ("fma", 0x3F800000, 0x3F800000, 0xFF800000, 0xFF800000),
    ("fma", 0x7FA00000, 0x3F800000, 0x3F800000, CANONICAL_NAN),
    ("fma", 0xFFC00001, 0x3F800000, 0x3F800000, CANONICAL_NAN),
    ("fma", 0x7F7FFFFF, 0x40000000, 0x00000000, 0x7F800000),
    ("fma", 0x7F7FFFFF, 0x3F800000, 0x73000000, 0x7F800000),
    ("fma", 0x7F7FFFFF, 0x3F800000, 0x72FFFFFF, 0x7F7FFFFF),
    ("fma", 0x00000001, 0x3F000000, 0x00000000, 0x00000000),
    ("fma", 0x00000003, 0x3F000000, 0x00000000, 0x00000002),
    ("fma", 0x80000001, 0x3E800000, 0x00000000, 0x80000000),
    ("fma", 0x00800000, 0x3F000000, 0x00000000, 0x00400000),
    ("fma", 0x3F800001, 0x3F800001, 0xBF800002, 0x28800000),
    ("fma", 0x4B800001, 0x3F800000, 0x3F800000, 0x4B800002),
    ("fma", 0x4B800000, 0x3F800000, 0x3F800000, 0x4B800000),
    ("add", 0x3F800000, 0x33800000, None, 0x3F800000),
    ("add", 0x3F800001, 0x33800000, None, 0x3F800002),
    ("add", 0x3F800000, 0x33800001, None, 0x3F800001),
    ("add", 0x00000001, 0x80000001, None, 0x00000000),
    ("add", 0x80000000, 0x80000000, None, 0x80000000),
    ("add", 0x80000000, 0x00000000, None, 0x00000000),
    ("add", 0x007FFFFF, 0x00000001, None, 0x00800000),
    ("add", 0x7F7FFFFF, 0x73800000, None, 0x7F800000),
    ("add", 0x7F7FFFFF, 0x73000000, None, 0x7F800000),
    ("add", 0x7F7FFFFF, 0x72FFFFFF, None, 0x7F7FFFFF),
    ("add", 0x7F800000, 0xFF800000, None, CANONICAL_NAN),
    ("add", 0xFF800000, 0xFF800000, None, 0xFF800000),
    ("add", 0x7FC00000, 0x3F800000, None, CANONICAL_NAN),
    ("add", 0x40490FDB, 0xC0490FDA, None, 0x34800000),
    ("mul", 0x3F800000, 0x80000000, None, 0x80000000),
    ("mul", 0x00000001, 0x00000001, None, 0x00000000),
    ("mul", 0x80000001, 0x00000001, None, 0x80000000),
    ("mul", 0x3FC00000, 0x3FC00000, None, 0x40100000),
]


def host_add(a, b):
    """Single-precision add through host doubles, exact before the final rounding."""
    total = struct.unpack("<f", struct.pack("<I", a))[0] + struct.unpack("<f", struct.pack("<I", b))[0]
    return host_round(total)


def host_mul(a, b):
    """Single-precision multiply through host doubles, exact before the final rounding."""
    product = struct.unpack("<f", struct.pack("<I", a))[0] * struct.unpack("<f", struct.pack("<I", b))[0]
    return host_round(product)


def host_round(value):
    if value != value:
        return CANONICAL_NAN
    try:
        return struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        return SIGN_BIT | POSITIVE_INF if value < 0 else POSITIVE_INF


def host_fma():
    """The C library fmaf, correctly rounded on glibc, or None."""
    name = ctypes.util.find_library("m")
    if name is None:
        return None
    library = ctypes.CDLL(name)
    library.fmaf.restype = ctypes.c_float
    library.fmaf.argtypes = [ctypes.c_float, ctypes.c_float, ctypes.c_float]

    def fma(a, b, c):
        operands = [struct.unpack("<f", struct.pack("<I", x))[0] for x in (a, b, c)]
        result = struct.unpack("<I", struct.pack("<f", library.fmaf(*operands)))[0]
        return CANONICAL_NAN if is_nan(result) else result

    return fma


def random_operand(generator):
    kind = generator.randrange(8)
    if kind == 0:
        return generator.choice([0, SIGN_BIT, POSITIVE_INF, SIGN_BIT | POSITIVE_INF, CANONICAL_NAN, ONE])
    if kind == 1:
        return (generator.getrandbits(1) << 31) | generator.getrandbits(23)
    if kind == 2:
        return (generator.getrandbits(1) << 31) | (generator.randrange(0xF0, 0xFF) << 23) | generator.getrandbits(23)
    if kind == 3:
        return (generator.getrandbits(1) << 31) | (generator.randrange(120, 135) << 23) | generator.getrandbits(23)
    return generator.getrandbits(32)


def self_test(count=20000):
    failures = 0

    # Hand-picked results
    for operation, a, b, c, expected in HAND_CASES:
        if operation == "fma":
            got = fma32(a, b, c)
        elif operation == "add":
            got = add32(a, b)
        else:
            got = mul32(a, b)
        if got != expected:
            failures += 1
            print(f"FAIL {operation} {a:08x} {b:08x} {c if c is None else format(c, '08x')}: "
                  f"got {got:08x} expected {expected:08x}")

    # Operation mapping and host cross-check
    generator = random.Random(1)
    fma = host_fma()
    checks_per_round = 4 if fma is None else 5
    if fma is None:
        print("no C library fmaf, fused results checked by hand cases only")
    for _ in range(count):
        a = random_operand(generator)
        b = random_operand(generator)
        c = random_operand(generator)
        checks = [
            ("add as fma", add32(a, b), fma32(a, ONE, b)),
            ("mul as fma", mul32(a, b), fma32(a, b, NEGATIVE_ZERO)),
            ("add on host", add32(a, b), host_add(a, b)),
            ("mul on host", mul32(a, b), host_mul(a, b)),
        ]
        if fma is not None:
            checks.append(("fma on host", fma32(a, b, c), fma(a, b, c)))
        for name, got, expected in checks:
            if got != expected:
                failures += 1
                print(f"FAIL {name} {a:08x} {b:08x} {c:08x}: got {got:08x} expected {expected:08x}")

    total = len(HAND_CASES) + checks_per_round * count
    print(f"{total - failures} passed, {failures} failed")
    return failures == 0


if __name__ == "__main__":
    sys.exit(0 if self_test() else 1)
