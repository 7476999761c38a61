"""Bit-exact FP32 and BF16 arithmetic of inr_slice, on integer bit patterns."""

CANONICAL_NAN = 0x7FC00000
BF16_CANONICAL_NAN = 0x7FC0
SIGN = 0x80000000
EXPONENT_MASK = 0x7F800000
FRACTION_MASK = 0x007FFFFF


def is_nan(x: int) -> bool:
    return (x & EXPONENT_MASK) == EXPONENT_MASK and (x & FRACTION_MASK) != 0


def is_inf(x: int) -> bool:
    return (x & 0x7FFFFFFF) == EXPONENT_MASK


def is_zero(x: int) -> bool:
    return (x & 0x7FFFFFFF) == 0


def flush(x: int) -> int:
    x &= 0xFFFFFFFF
    if (x & EXPONENT_MASK) == 0:
        return x & SIGN
    return x


def fp32_add(a: int, b: int) -> int:
    a = flush(a)
    b = flush(b)

    # special operands
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    if is_inf(a) and is_inf(b):
        return a if a == b else CANONICAL_NAN
    if is_inf(a):
        return a
    if is_inf(b):
        return b
    if is_zero(a) and is_zero(b):
        return SIGN if a == SIGN and b == SIGN else 0
    if is_zero(a):
        return b
    if is_zero(b):
        return a

    # exact sum in units of 2**(exponent_min - 150)
    exponent_a = (a >> 23) & 0xFF
    exponent_b = (b >> 23) & 0xFF
    exponent_min = min(exponent_a, exponent_b)
    significand_a = ((a & FRACTION_MASK) | 0x800000) << (exponent_a - exponent_min)
    significand_b = ((b & FRACTION_MASK) | 0x800000) << (exponent_b - exponent_min)
    if a & SIGN:
        significand_a = -significand_a
    if b & SIGN:
        significand_b = -significand_b
    total = significand_a + significand_b
    if total == 0:
        return 0
    sign = SIGN if total < 0 else 0
    magnitude = abs(total)

    # round to 24 significant bits, nearest even
    shift = magnitude.bit_length() - 24
    if shift > 0:
        quotient = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
        if quotient == 1 << 24:
            quotient >>= 1
            shift += 1
    else:
        quotient = magnitude << -shift

    # The sum of two normals is exact below the normal range, so flushing it loses no rounding step.
    exponent = exponent_min + shift
    if exponent >= 255:
        return sign | EXPONENT_MASK
    if exponent <= 0:
        return sign
    return sign | (exponent << 23) | (quotient & FRACTION_MASK)


def bf16_widen(h: int) -> int:
    return (h & 0xFFFF) << 16


def bf16_round(x: int) -> int:
    x &= 0xFFFFFFFF
    if is_nan(x):
        return BF16_CANONICAL_NAN
    upper = x >> 16
    if is_inf(x):
        return upper
    lower = x & 0xFFFF
    if lower > 0x8000 or (lower == 0x8000 and upper & 1):
        upper += 1
    return upper
