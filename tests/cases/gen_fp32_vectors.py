#!/usr/bin/env python3
"""Write the FP32 lane and BF16 rounding vectors read by the unit bench."""

import argparse
import pathlib
import random

import numpy as np

CANONICAL_NAN = 0x7FC00000
NEGATIVE_ZERO = 0x80000000
SEED = 20250850
RANDOM_LANE_VECTORS = 4000
RANDOM_ROUND_VECTORS = 2000


def exponent_of(bits):
    return (bits >> 23) & 0xFF


def is_nan(bits):
    return exponent_of(bits) == 0xFF and (bits & 0x7FFFFF) != 0


def flush(bits):
    if exponent_of(bits) == 0:
        return bits & NEGATIVE_ZERO
    return bits


def to_float32(bits):
    return np.array([bits], dtype=np.uint32).view(np.float32)[0]


def to_bits(value):
    return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


def lane_sum(old, new):
    """Binary32 sum with subnormals flushed on input and output and one NaN."""
    old = flush(old)
    new = flush(new)
    if is_nan(old) or is_nan(new):
        return CANONICAL_NAN
    with np.errstate(all="ignore"):
        result = to_bits(to_float32(old) + to_float32(new))
    if is_nan(result):
        return CANONICAL_NAN
    return flush(result)


def bf16_round(bits):
    """Nearest BF16 by comparing exact distances, ties to the even neighbour."""
    if is_nan(bits):
        return 0x7FC0
    if exponent_of(bits) == 0:
        return (bits >> 16) & 0x8000
    if exponent_of(bits) == 0xFF:
        return bits >> 16
    magnitude = bits & 0x7FFFFFFF
    lower = magnitude & 0x7FFF0000
    value = float(to_float32(magnitude))
    lower_value = float(to_float32(lower))
    step = 2.0 ** (exponent_of(bits) - 127 - 7)
    below = value - lower_value
    above = lower_value + step - value
    upper_half = lower >> 16
    if above < below or (above == below and (upper_half & 1)):
        upper_half += 1
    return ((bits >> 16) & 0x8000) | upper_half


def class_values():
    """One or more values of every class the adder can see."""
    return [
        0x00000000, 0x80000000,
        0x00000001, 0x807FFFFF, 0x00400000, 0x80000001,
        0x00800000, 0x80800000, 0x00800001,
        0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000,
        0x7F800000, 0xFF800000,
        0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF, 0x7FBFFFFF,
        0x3F800000, 0xBF800000, 0x3FC00000, 0x40490FDB, 0xC0490FDB,
        0x3F7FFFFF, 0x33800000, 0xB3800000, 0x4B000000, 0x01000000,
    ]


def random_normal(rng, exponent=None, sign=None):
    if exponent is None:
        exponent = rng.randrange(1, 255)
    if sign is None:
        sign = rng.getrandbits(1)
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


def buffer_values(rng):
    """Values a buffer row can hold: zeros, normals, infinities and the canonical NaN."""
    values = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, CANONICAL_NAN,
              0x00800000, 0x80800000, 0x7F7FFFFF, 0xFF7FFFFF]
    values += [random_normal(rng) for _ in range(64)]
    return values


def lane_pairs(rng):
    pairs = []

    # Every pair of classes, both orders
    for old in class_values():
        for new in class_values():
            pairs.append((old, new))

    # Unkept lanes add -0.0
    for old in buffer_values(rng):
        pairs.append((old, NEGATIVE_ZERO))

    # Exact cancellation and near cancellation
    for _ in range(200):
        old = random_normal(rng)
        pairs.append((old, old ^ NEGATIVE_ZERO))
        step = rng.randrange(1, 1 << rng.randrange(1, 23))
        near = (old & 0x7FFFFFFF) - step
        if exponent_of(near) != 0:
            pairs.append((old, (near | (~old & NEGATIVE_ZERO)) & 0xFFFFFFFF))
        pairs.append((old, (random_normal(rng, exponent_of(old)) & 0x7FFFFFFF) | (~old & NEGATIVE_ZERO)))
        if exponent_of(old) > 1:
            pairs.append((old, (random_normal(rng, exponent_of(old) - 1) & 0x7FFFFFFF) | (~old & NEGATIVE_ZERO)))

    # Results that fall below the normal range
    for _ in range(60):
        exponent = rng.randrange(1, 4)
        old = random_normal(rng, exponent)
        new = (random_normal(rng, rng.randrange(1, 4)) & 0x7FFFFFFF) | (~old & NEGATIVE_ZERO)
        pairs.append((old, new))
    pairs.append((0x00800001, 0x80800000))
    pairs.append((0x80800001, 0x00800000))
    pairs.append((0x00800000, 0x80800000))
    pairs.append((0x01000000, 0x80FFFFFF))

    # Ties to even, just above and below a tie, and rounding carries
    for _ in range(150):
        old = random_normal(rng, rng.randrange(26, 250))
        half_step = (old & NEGATIVE_ZERO) | ((exponent_of(old) - 24) << 23)
        pairs.append((old, half_step))
        pairs.append((old, half_step ^ NEGATIVE_ZERO))
        pairs.append((old, half_step + 1))
        pairs.append((old, half_step - 1))
        carry = old | 0x7FFFFF
        pairs.append((carry, half_step))
        pairs.append((carry, half_step + rng.randrange(1, 1 << 20)))
    pairs.append((0x3F800000, 0x33800000))
    pairs.append((0x3F800001, 0x33800000))
    pairs.append((0x3FFFFFFF, 0x33800000))
    pairs.append((0x3FFFFFFF, 0x33FFFFFF))
    pairs.append((0x7F7FFFFF, 0x73000000))
    pairs.append((0x7F7FFFFF, 0x72FFFFFF))
    pairs.append((0xFF7FFFFF, 0xF3000000))
    pairs.append((0x7F7FFFFF, 0x7F7FFFFF))
    pairs.append((0xFF7FFFFF, 0xFF000000))

    # Exponent differences 0 to 40
    for difference in range(41):
        for _ in range(12):
            exponent = rng.randrange(difference + 1, 255)
            large = random_normal(rng, exponent)
            small = random_normal(rng, exponent - difference)
            pairs.append((large, small))
            pairs.append((small, large))

    # Powers of two less a small operand, where the sticky bit decides
    for difference in range(20, 41):
        for _ in range(6):
            exponent = rng.randrange(difference + 1, 255)
            sign = rng.getrandbits(1)
            large = (sign << 31) | (exponent << 23)
            small = random_normal(rng, exponent - difference, sign ^ 1)
            pairs.append((large, small))
            pairs.append((small, large))
        if difference <= 26:
            exponent = rng.randrange(difference + 1, 255)
            pairs.append((exponent << 23, NEGATIVE_ZERO | ((exponent - difference) << 23)))
            pairs.append((exponent << 23, NEGATIVE_ZERO | ((exponent - difference) << 23) | 1))

    # Random bit patterns, close exponents and opposite signs
    for index in range(RANDOM_LANE_VECTORS):
        kind = index % 4
        if kind == 0:
            pairs.append((rng.getrandbits(32), rng.getrandbits(32)))
        elif kind == 1:
            old = random_normal(rng)
            exponent = min(254, max(1, exponent_of(old) + rng.randrange(-30, 31)))
            pairs.append((old, random_normal(rng, exponent)))
        elif kind == 2:
            old = random_normal(rng)
            exponent = min(254, max(1, exponent_of(old) + rng.randrange(-3, 4)))
            new = (random_normal(rng, exponent) & 0x7FFFFFFF) | (~old & NEGATIVE_ZERO)
            pairs.append((old, new))
        else:
            old = random_normal(rng, rng.choice([1, 2, 253, 254, rng.randrange(1, 255)]))
            pairs.append((old, random_normal(rng, rng.choice([1, 2, 253, 254, exponent_of(old)]))))

    return [(old & 0xFFFFFFFF, new & 0xFFFFFFFF) for old, new in pairs]


def round_inputs(rng):
    values = list(class_values())
    values += [0x3F808000, 0x3F818000, 0x3F807FFF, 0x3F808001, 0x3FFF8000, 0xBFFF8000,
               0x3FFF7FFF, 0x7F7F8000, 0x7F7F7FFF, 0x7F7FFFFF, 0xFF7F8001, 0x00FF8000,
               0x00808000, 0x80818000, 0x7F80FFFF, 0xFF808000]
    for _ in range(200):
        upper = rng.getrandbits(16)
        values.append((upper << 16) | 0x8000)
        values.append((upper << 16) | 0x7FFF)
        values.append((upper << 16) | 0x8001)
    for _ in range(RANDOM_ROUND_VECTORS):
        values.append(rng.getrandbits(32))
    return values


def write_vectors(path, title, rows):
    with open(path, "w") as handle:
        handle.write(f"// Generated by tests/cases/gen_fp32_vectors.py: {title}\n")
        handle.write(f"{len(rows):08x}\n")
        for row in rows:
            handle.write(" ".join(f"{word:08x}" for word in row) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=pathlib.Path(__file__).resolve().parent, type=pathlib.Path,
                        help="folder for fp32_lane.hex and fp32_bf16.hex")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    rng = random.Random(SEED)
    lane_rows = [(old, new, lane_sum(old, new)) for old, new in lane_pairs(rng)]
    round_rows = [(value, bf16_round(value)) for value in round_inputs(rng)]

    write_vectors(arguments.out / "fp32_lane.hex", "count, then old new sum", lane_rows)
    write_vectors(arguments.out / "fp32_bf16.hex", "count, then fp32 bf16", round_rows)


if __name__ == "__main__":
    main()
