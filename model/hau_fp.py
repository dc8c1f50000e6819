import struct

CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
SIGN_BIT = 0x80000000
ONE = 0x3F800000
TWO = 0x40000000

# OPERAND CLASSES
ZERO = 0
NORMAL = 1
INFINITE = 2
NAN = 3


def classify(x):
    exponent = (x >> 23) & 0xFF
    fraction = x & 0x7FFFFF
    if exponent == 0:
        return ZERO
    if exponent == 0xFF:
        return NAN if fraction else INFINITE
    return NORMAL


def sign_of(x):
    return (x >> 31) & 1


def significand(x):
    """Integer significand and exponent of a normal operand, value = m * 2^e."""
    exponent = (x >> 23) & 0xFF
    return (x & 0x7FFFFF) | 0x800000, exponent - 150


def round_pack(sign, magnitude, exponent):
    """Round sign * magnitude * 2^exponent (magnitude > 0) to binary32."""
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        kept = magnitude >> shift
        rest = magnitude - (kept << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                shift += 1
        exponent += shift
    else:
        kept = magnitude << (24 - length)
        exponent -= 24 - length

    # The rounded value is kept * 2^exponent with kept in [2^23, 2^24).
    biased = exponent + 150
    if biased < 1:
        return sign << 31
    if biased > 254:
        return (sign << 31) | POSITIVE_INFINITY
    return (sign << 31) | (biased << 23) | (kept - (1 << 23))


# ADD AND SUBTRACT
def add(a, b):
    class_a = classify(a)
    class_b = classify(b)
    if class_a == NAN or class_b == NAN:
        return CANONICAL_NAN

    if class_a == INFINITE and class_b == INFINITE:
        return a if sign_of(a) == sign_of(b) else CANONICAL_NAN
    if class_a == INFINITE:
        return a
    if class_b == INFINITE:
        return b

    if class_a == ZERO and class_b == ZERO:
        return (sign_of(a) & sign_of(b)) << 31
    if class_a == ZERO:
        return b
    if class_b == ZERO:
        return a

    magnitude_a, exponent_a = significand(a)
    magnitude_b, exponent_b = significand(b)
    exponent = min(exponent_a, exponent_b)
    value_a = magnitude_a << (exponent_a - exponent)
    value_b = magnitude_b << (exponent_b - exponent)
    if sign_of(a):
        value_a = -value_a
    if sign_of(b):
        value_b = -value_b
    total = value_a + value_b
    if total == 0:
        return 0
    return round_pack(1 if total < 0 else 0, abs(total), exponent)


def negate(x):
    return x ^ SIGN_BIT


def sub(a, b):
    return add(a, negate(b))


# MULTIPLY
def mul(a, b):
    class_a = classify(a)
    class_b = classify(b)
    if class_a == NAN or class_b == NAN:
        return CANONICAL_NAN

    sign = sign_of(a) ^ sign_of(b)
    if (class_a == INFINITE and class_b == ZERO) or (class_a == ZERO and class_b == INFINITE):
        return CANONICAL_NAN
    if class_a == INFINITE or class_b == INFINITE:
        return (sign << 31) | POSITIVE_INFINITY
    if class_a == ZERO or class_b == ZERO:
        return sign << 31

    magnitude_a, exponent_a = significand(a)
    magnitude_b, exponent_b = significand(b)
    return round_pack(sign, magnitude_a * magnitude_b, exponent_a + exponent_b)


# RECIPROCAL
def _table_entry(index):
    # round_half_up(256 * (2 / (1 + (i + 0.5) / 128) - 1)) in exact integers
    numerator = 256 * (255 - 2 * index)
    denominator = 257 + 2 * index
    return min(255, (2 * numerator + denominator) // (2 * denominator))


RECIP_TABLE = tuple(_table_entry(index) for index in range(128))


def recip_bypass(w):
    """High when w after flushing is zero, negative, infinite or NaN."""
    return classify(w) != NORMAL or sign_of(w) == 1


def recip_seed(w):
    exponent = (w >> 23) & 0xFF
    index = (w >> 16) & 0x7F
    seed_exponent = 253 - exponent
    if seed_exponent <= 0:
        return 0
    return (seed_exponent << 23) | (RECIP_TABLE[index] << 15)


def newton_step(w, y):
    t = mul(w, y)
    s = sub(TWO, t)
    return mul(y, s)


def recip(w):
    """Reciprocal of a positive normal w, and the bypass flag.

    When the bypass flag is set the reciprocal is not used, and the model
    returns +0 for it.
    """
    if recip_bypass(w):
        return 0, True
    y = recip_seed(w)
    y = newton_step(w, y)
    y = newton_step(w, y)
    return y, False


# CONVERSIONS
def from_float(value):
    """Bit pattern of a Python float rounded to binary32 (to nearest even)."""
    try:
        return struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        return POSITIVE_INFINITY | (SIGN_BIT if value < 0 else 0)


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]
