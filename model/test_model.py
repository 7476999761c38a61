"""Tests of the inr_slice reference model."""

import random
from fractions import Fraction

import numpy as np
import pytest

from fp import CANONICAL_NAN, bf16_round, bf16_widen, flush, fp32_add
from inr_model import (
    BF16, FP32, IDLE, OPEN, QUEUED, KEEP_ALL, Slice,
    bf16_beat, bf16_payload, fp32_beat, fp32_payload, header,
)

ONE = 0x3F800000
TWO = 0x40000000
THREE = 0x40400000
MIN_NORMAL = 0x00800000
MAX_NORMAL = 0x7F7FFFFF
INF = 0x7F800000
NEG_INF = 0xFF800000
NEG_ZERO = 0x80000000


def numpy_add(a, b):
    """Host IEEE addition with the slice's flushing and NaN rules applied around it."""
    a = flush(a)
    b = flush(b)
    with np.errstate(all="ignore"):
        total = np.array([a], dtype=np.uint32).view(np.float32) + np.array([b], dtype=np.uint32).view(np.float32)
    result = int(total.view(np.uint32)[0])
    if np.isnan(total[0]):
        return CANONICAL_NAN
    return flush(result)


def numpy_sum(values):
    total = 0
    for value in values:
        total = numpy_add(total, value)
    return total


def rational_bf16_round(x):
    """BF16 rounding through exact fractions, for normal finite inputs."""
    sign = -1 if x >> 31 else 1
    exponent = (x >> 23) & 0xFF
    value = Fraction((x & 0x7FFFFF) | 0x800000, 1 << 23) * Fraction(2) ** (exponent - 127)
    scaled = value * (1 << 7) / Fraction(2) ** (exponent - 127)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole & 1):
        whole += 1
    if whole == 1 << 8:
        whole >>= 1
        exponent += 1
    if exponent >= 255:
        return (0x8000 if sign < 0 else 0) | 0x7F80
    return (0x8000 if sign < 0 else 0) | (exponent << 7) | (whole & 0x7F)


def random_normal(rng, low=100, high=150):
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def random_bf16(rng, low=110, high=140):
    return (rng.getrandbits(1) << 15) | (rng.randint(low, high) << 7) | rng.getrandbits(7)


# fp32_add corner cases

def test_flush():
    assert flush(0x00000001) == 0
    assert flush(0x007FFFFF) == 0
    assert flush(0x80000001) == NEG_ZERO
    assert flush(0x807FFFFF) == NEG_ZERO
    for kept in (0, NEG_ZERO, MIN_NORMAL, ONE, MAX_NORMAL, INF, NEG_INF, CANONICAL_NAN, 0xFFFFFFFF):
        assert flush(kept) == kept


def test_ties_to_even():
    half_ulp_of_one = 0x33800000
    assert fp32_add(ONE, half_ulp_of_one) == ONE
    assert fp32_add(0x3F800001, half_ulp_of_one) == 0x3F800002
    assert fp32_add(ONE, 0x33800001) == 0x3F800001
    assert fp32_add(0xBF800001, 0xB3800000) == 0xBF800002


def test_carry_into_exponent():
    assert fp32_add(0x3FFFFFFF, 0x33800000) == TWO
    assert fp32_add(0x3FC00000, 0x3FC00000) == THREE
    assert fp32_add(MAX_NORMAL, 0x73000000) == INF
    assert fp32_add(MAX_NORMAL, 0x72FFFFFF) == MAX_NORMAL
    assert fp32_add(MAX_NORMAL, MAX_NORMAL) == INF
    assert fp32_add(0xFF7FFFFF, 0xFF7FFFFF) == NEG_INF


def test_cancellation():
    assert fp32_add(ONE, 0xBF800000) == 0
    assert fp32_add(0xBF800000, ONE) == 0
    assert fp32_add(0x00800001, 0x80800000) == 0
    assert fp32_add(0x80800001, 0x00800000) == NEG_ZERO
    assert fp32_add(0x01000001, 0x81000000) == 0x00000000
    assert fp32_add(0x00C00000, 0x80800000) == 0x00000000
    assert fp32_add(0x01000000, 0x80800000) == 0x00800000


def test_zeros_and_subnormal_inputs():
    assert fp32_add(0, 0) == 0
    assert fp32_add(0, NEG_ZERO) == 0
    assert fp32_add(NEG_ZERO, 0) == 0
    assert fp32_add(NEG_ZERO, NEG_ZERO) == NEG_ZERO
    assert fp32_add(0x00000001, 0x00000001) == 0
    assert fp32_add(0x80000001, 0x80000001) == NEG_ZERO
    assert fp32_add(0x80000001, 0x00000001) == 0
    assert fp32_add(ONE, 0x007FFFFF) == ONE
    assert fp32_add(0x807FFFFF, ONE) == ONE


def test_infinities_and_nan():
    assert fp32_add(INF, NEG_INF) == CANONICAL_NAN
    assert fp32_add(NEG_INF, INF) == CANONICAL_NAN
    assert fp32_add(INF, INF) == INF
    assert fp32_add(NEG_INF, NEG_INF) == NEG_INF
    assert fp32_add(INF, 0xFF7FFFFF) == INF
    assert fp32_add(ONE, NEG_INF) == NEG_INF
    for nan in (0x7F800001, 0x7FFFFFFF, 0xFFC00000, 0xFF800001, CANONICAL_NAN):
        assert fp32_add(nan, ONE) == CANONICAL_NAN
        assert fp32_add(ONE, nan) == CANONICAL_NAN
        assert fp32_add(nan, INF) == CANONICAL_NAN
        assert fp32_add(nan, NEG_ZERO) == CANONICAL_NAN


@pytest.mark.parametrize("old", [0, NEG_ZERO, ONE, 0xBF800000, MIN_NORMAL, 0x80800000, MAX_NORMAL,
                                 0x12345678, 0x92345678, INF, NEG_INF, CANONICAL_NAN])
def test_adding_negative_zero_returns_old(old):
    assert fp32_add(old, NEG_ZERO) == old


def test_normal_sums():
    assert fp32_add(ONE, TWO) == THREE
    assert fp32_add(0x3DCCCCCD, 0x3E4CCCCD) == 0x3E99999A
    assert fp32_add(ONE, 0x0DA24260) == ONE
    assert fp32_add(0x4B800000, ONE) == 0x4B800000
    assert fp32_add(0x4B800000, 0x3F800001) == 0x4B800001


def test_bf16_widen():
    assert bf16_widen(0x3F80) == ONE
    assert bf16_widen(0xFF80) == NEG_INF
    assert bf16_widen(0x1FFFF) == 0xFFFF0000


def test_bf16_round():
    assert bf16_round(0x3F808000) == 0x3F80
    assert bf16_round(0x3F818000) == 0x3F82
    assert bf16_round(0x3F808001) == 0x3F81
    assert bf16_round(0x3F807FFF) == 0x3F80
    assert bf16_round(0xBF818000) == 0xBF82
    assert bf16_round(0x3FFF8000) == 0x4000
    assert bf16_round(MAX_NORMAL) == 0x7F80
    assert bf16_round(0xFF7FFFFF) == 0xFF80
    assert bf16_round(0x7F7F7FFF) == 0x7F7F
    assert bf16_round(INF) == 0x7F80
    assert bf16_round(NEG_INF) == 0xFF80
    assert bf16_round(0x7F800001) == 0x7FC0
    assert bf16_round(0xFFFFFFFF) == 0x7FC0
    assert bf16_round(CANONICAL_NAN) == 0x7FC0
    assert bf16_round(0) == 0
    assert bf16_round(NEG_ZERO) == 0x8000


def test_bf16_round_against_fractions():
    rng = random.Random(7)
    values = [random_normal(rng, 1, 254) for _ in range(20000)]
    values += [(e << 23) | 0x7F8000 | low for e in (1, 127, 254) for low in (0, 1, 0x7FFF)]
    for value in values:
        assert bf16_round(value) == rational_bf16_round(value), hex(value)


# numpy cross-check

CORNERS = [0, NEG_ZERO, 0x00000001, 0x807FFFFF, MIN_NORMAL, 0x80800000, 0x00800001, 0x80800001,
           ONE, 0xBF800000, 0x3F800001, 0x33800000, 0xB3800000, 0x33800001, 0x3FFFFFFF, 0x73000000,
           MAX_NORMAL, 0xFF7FFFFF, 0x7F7FFFFE, INF, NEG_INF, CANONICAL_NAN, 0x7F800001, 0xFFC00000,
           0x4B800000, 0xCB800000, 0x01000000, 0x81000000, 0x0DA24260, 0x3DCCCCCD]


def test_numpy_corner_pairs():
    for a in CORNERS:
        for b in CORNERS:
            assert fp32_add(a, b) == numpy_add(a, b), (hex(a), hex(b))


def test_numpy_random():
    rng = random.Random(2024)
    for _ in range(100000):
        a = rng.getrandbits(32)
        b = rng.getrandbits(32)
        assert fp32_add(a, b) == numpy_add(a, b), (hex(a), hex(b))


def test_numpy_random_close_exponents():
    rng = random.Random(99)
    for _ in range(100000):
        a = random_normal(rng, 1, 254)
        exponent = min(254, max(1, ((a >> 23) & 0xFF) + rng.randint(-26, 26)))
        b = (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
        if rng.random() < 0.1:
            b = a ^ 0x80000000 ^ rng.getrandbits(3)
        assert fp32_add(a, b) == numpy_add(a, b), (hex(a), hex(b))


# receive and drain

def make_slice(targets, lanes=8):
    model = Slice(lanes)
    for context, target in targets.items():
        model.write_reg(0x100 + 4 * context, target)
    return model


def send(model, head, payload, crc_err=False):
    model.rx_packet([head] + payload, crc_err)


def drained_packets(model):
    packets = []
    current = []
    for data, last in model.tx_beats:
        current.append(data)
        if last:
            packets.append(current)
            current = []
    assert current == []
    return packets


def fields(data, width, count):
    return [(data >> (width * i)) & ((1 << width) - 1) for i in range(count)]


def test_bf16_reduction_end_to_end():
    rng = random.Random(3)
    model = make_slice({3: 2})
    contributions = [[[random_bf16(rng) for _ in range(8)] for _ in range(3)] for _ in range(2)]
    for rows in contributions:
        send(model, header(3, 10, BF16, 3), bf16_payload(rows))
    assert model.read_reg(0x140 + 12) & 0x3 == QUEUED
    model.drain_until_idle()

    (drain,) = drained_packets(model)
    assert drain[0] == 3 | (10 << 8) | (1 << 16) | (2 << 24) | (2 << 32)
    assert len(drain) == 4
    for row in range(3):
        for element in range(8):
            expected = numpy_sum([bf16_widen(c[row][element]) for c in contributions])
            assert fields(drain[1 + row], 16, 8)[element] == rational_bf16_round(expected)
        assert model.buffer[10 + row] == [0] * 8
    assert model.read_reg(0x010) == 2
    assert model.read_reg(0x01C) == 1
    assert model.read_reg(0x140 + 12) & 0x3 == IDLE


def test_fp32_reduction_end_to_end():
    rng = random.Random(4)
    model = make_slice({0: 3})
    contributions = [[[random_normal(rng) for _ in range(8)] for _ in range(2)] for _ in range(3)]
    for rows in contributions:
        send(model, header(0, 254, FP32, 2), fp32_payload(rows))
    model.drain_until_idle()

    (drain,) = drained_packets(model)
    assert drain[0] == (254 << 8) | (1 << 24) | (3 << 32)
    assert len(drain) == 5
    assert [last for _, last in model.tx_beats] == [False, False, False, False, True]
    for row in range(2):
        sums = [numpy_sum([c[row][e] for c in contributions]) for e in range(8)]
        assert fields(drain[1 + 2 * row], 32, 4) == sums[0:4]
        assert fields(drain[2 + 2 * row], 32, 4) == sums[4:8]
    assert model.buffer[254] == [0] * 8 and model.buffer[255] == [0] * 8


def test_bf16_drain_rounding_and_special_values():
    model = make_slice({1: 1})
    send(model, header(1, 0, BF16, 1), [bf16_beat([0x3F80, 0x7F80, 0xFF80, 0x7F81, 0x0001, 0x8000, 0x7F7F, 0xFFC0])])
    assert model.buffer[0] == [ONE, INF, NEG_INF, CANONICAL_NAN, 0, 0, 0x7F7F0000, CANONICAL_NAN]
    model.drain_until_idle()
    assert fields(model.tx_beats[1][0], 16, 8) == [0x3F80, 0x7F80, 0xFF80, 0x7FC0, 0, 0, 0x7F7F, 0x7FC0]


def test_fp32_beat_mapping_and_unkept_lanes():
    model = make_slice({2: 5})
    row0 = [ONE, TWO, THREE, 0x40800000, 0x40A00000, 0x40C00000, 0x40E00000, 0x41000000]
    send(model, header(2, 7, FP32, 1), fp32_payload([row0]))
    assert model.buffer[7] == row0

    beats = [header(2, 7, FP32, 1), fp32_beat([ONE] * 4), fp32_beat([ONE] * 4)]
    model.rx_beat(beats[0], 0, False, False)
    model.rx_beat(beats[1], 0xF0F0, False, False)
    model.rx_beat(beats[2], 0x0FFF, True, False)
    assert model.buffer[7] == [ONE, THREE, THREE, 0x40A00000,
                               0x40C00000, 0x40E00000, 0x41000000, 0x41000000]
    assert model.read_reg(0x010) == 2 and model.read_reg(0x018) == 0


def test_bf16_unkept_lane_keeps_negative_zero():
    model = make_slice({2: 5})
    send(model, header(2, 0, BF16, 1), [bf16_beat([0x8081] * 8)])
    send(model, header(2, 0, BF16, 1), [bf16_beat([0x0080] * 8)])
    assert model.buffer[0] == [NEG_ZERO] * 8
    send(model, header(2, 0, BF16, 1), [bf16_beat([0x8000] * 8)])
    assert model.buffer[0] == [NEG_ZERO] * 8
    model.rx_beat(header(2, 0, BF16, 1), KEEP_ALL, False, False)
    model.rx_beat(bf16_beat([0x3F80] * 8), 0x3FFF, True, False)
    assert model.buffer[0] == [ONE] * 7 + [NEG_ZERO]


def rule_break_cases():
    good = header(5, 20, FP32, 2)
    payload = fp32_payload([[ONE] * 8, [TWO] * 8])
    full = [(good, KEEP_ALL, False)] + [(d, KEEP_ALL, i == 3) for i, d in enumerate(payload)]
    partly = list(full)
    partly[2] = (payload[1], 0xFF8F, False)
    short = full[:3] + [(payload[2], KEEP_ALL, True)]
    long = full[:4] + [(payload[3], KEEP_ALL, False), (payload[0], KEEP_ALL, False), (payload[1], KEEP_ALL, True)]

    def with_header(head):
        return [(head, KEEP_ALL, False)] + full[1:]

    return {
        "reserved format 2": with_header(header(5, 20, 2, 2)),
        "reserved format 3": with_header(header(5, 20, 3, 2)),
        "wrap": with_header(header(5, 255, FP32, 2)),
        "target zero": with_header(header(6, 20, FP32, 2)),
        "mismatch start": with_header(header(5, 21, FP32, 2)),
        "mismatch count": [(header(5, 20, FP32, 1), KEEP_ALL, False)] + full[1:2] + [(payload[1], KEEP_ALL, True)],
        "mismatch format": [(header(5, 20, BF16, 2), KEEP_ALL, False), (payload[0], KEEP_ALL, False), (payload[1], KEEP_ALL, True)],
        "header with tlast": [(good, KEEP_ALL, True)],
        "partly kept lane": partly,
        "short": short,
        "long": long,
    }


@pytest.mark.parametrize("crc_err", [False, True])
@pytest.mark.parametrize("name", list(rule_break_cases()))
def test_rule_break(name, crc_err):
    model = make_slice({5: 3})
    opening = [[0x3FC00000] * 8, [0xC0200000] * 8]
    send(model, header(5, 20, FP32, 2), fp32_payload(opening))
    if name == "mismatch count":
        send(model, header(5, 20, FP32, 2), fp32_payload(opening))
    status_before = model.read_reg(0x140 + 20)
    buffer_before = [list(row) for row in model.buffer]

    beats = rule_break_cases()[name]
    for data, keep, last in beats:
        model.rx_beat(data, keep, last, crc_err and last)

    assert model.buffer == buffer_before
    assert model.read_reg(0x140 + 20) == status_before
    assert model.read_reg(0x014) == (1 if crc_err else 0)
    assert model.read_reg(0x018) == (0 if crc_err else 1)
    assert model.tx_beats == []

    send(model, header(5, 20, FP32, 2), fp32_payload([[ONE] * 8, [ONE] * 8]))
    if name == "mismatch count":
        assert model.buffer[20] == [0x40800000] * 8
        assert model.buffer[21] == [0xC0800000] * 8
    else:
        assert model.buffer[20] == [0x40200000] * 8
        assert model.buffer[21] == [0xBFC00000] * 8


def test_header_rule_break_drops_payload_beats():
    model = make_slice({5: 3})
    model.rx_beat(header(5, 255, FP32, 2), KEEP_ALL, False, False)
    model.rx_beat(fp32_beat([ONE] * 4), KEEP_ALL, False, False)
    assert model.buffer[255] == [0] * 8
    model.rx_beat(fp32_beat([ONE] * 4), KEEP_ALL, True, False)
    assert model.read_reg(0x018) == 1


def test_partly_kept_lane_is_written_until_roll_back():
    model = make_slice({5: 3})
    model.rx_beat(header(5, 0, FP32, 1), KEEP_ALL, False, False)
    model.rx_beat(fp32_beat([ONE, TWO, THREE, ONE]), 0xF7FF, False, False)
    assert model.buffer[0] == [ONE, TWO, 0, ONE, 0, 0, 0, 0]
    model.rx_beat(fp32_beat([ONE] * 4), KEEP_ALL, True, False)
    assert model.buffer[0] == [0] * 8
    assert model.read_reg(0x018) == 1 and model.read_reg(0x140 + 20) & 3 == IDLE


def test_long_packet_drops_later_beats_until_tlast():
    model = make_slice({5: 3})
    model.rx_beat(header(5, 0, BF16, 1), KEEP_ALL, False, False)
    model.rx_beat(bf16_beat([0x3F80] * 8), KEEP_ALL, False, False)
    assert model.buffer[0] == [ONE] * 8
    model.rx_beat(bf16_beat([0x4000] * 8), KEEP_ALL, False, False)
    assert model.buffer[0] == [ONE] * 8
    assert model.buffer[1] == [0] * 8
    model.rx_beat(header(5, 0, BF16, 1), KEEP_ALL, True, False)
    assert model.buffer[0] == [0] * 8
    assert model.read_reg(0x018) == 1


def test_crc_roll_back_in_the_middle_of_a_run():
    rng = random.Random(11)
    model = make_slice({9: 6})
    good = []
    for index in range(7):
        rows = [[random_normal(rng, 120, 135) for _ in range(8)] for _ in range(4)]
        failing = index == 3
        before = [list(row) for row in model.buffer]
        send(model, header(9, 100, FP32, 4), fp32_payload(rows), crc_err=failing)
        if failing:
            assert model.buffer == before
            assert model.read_reg(0x014) == 1
        else:
            good.append(rows)
    model.drain_until_idle()

    (drain,) = drained_packets(model)
    assert (drain[0] >> 32) & 0xFF == 6
    for row in range(4):
        sums = [numpy_sum([rows[row][e] for rows in good]) for e in range(8)]
        assert fields(drain[1 + 2 * row], 32, 4) + fields(drain[2 + 2 * row], 32, 4) == sums
    assert model.read_reg(0x010) == 6


def test_bf16_crc_roll_back_restores_both_halves():
    model = make_slice({4: 2})
    send(model, header(4, 50, BF16, 2), bf16_payload([[0x3F80] * 8, [0xBF80] * 8]))
    before = [list(row) for row in model.buffer]
    send(model, header(4, 50, BF16, 2), bf16_payload([[0xBF80] * 8, [0x3F80] * 8]), crc_err=True)
    assert model.buffer == before
    assert model.read_reg(0x140 + 16) & 3 == OPEN


def test_failed_first_packet_leaves_context_idle():
    model = make_slice({8: 2})
    send(model, header(8, 30, FP32, 2), fp32_payload([[ONE] * 8] * 2), crc_err=True)
    assert model.read_reg(0x140 + 32) & 3 == IDLE
    assert model.buffer[30] == [0] * 8

    send(model, header(8, 40, BF16, 3), bf16_payload([[0x3F80] * 8] * 3))
    status = model.read_reg(0x140 + 32)
    assert status == OPEN | (1 << 2) | (1 << 8) | (40 << 16) | (2 << 24)
    assert model.read_reg(0x010) == 1 and model.read_reg(0x014) == 1


def test_packet_waits_behind_drain():
    model = make_slice({0: 1, 1: 1, 2: 1})
    send(model, header(0, 0, FP32, 4), fp32_payload([[ONE] * 8] * 4))
    assert model.read_reg(0x140) & 3 == QUEUED

    send(model, header(2, 200, BF16, 1), bf16_payload([[0x4000] * 8]))
    assert model.tx_beats == []
    assert model.read_reg(0x004) is None

    send(model, header(1, 3, BF16, 2), bf16_payload([[0x4000] * 8] * 2))
    packets = drained_packets(model)
    assert len(packets) == 2
    assert packets[0][0] & 0xF == 0
    assert fields(packets[0][-1], 32, 4) == [ONE] * 4
    assert model.buffer[3] == [TWO] * 8
    assert model.buffer[0] == [0] * 8

    model.drain_until_idle()
    packets = drained_packets(model)
    assert [p[0] & 0xF for p in packets] == [0, 2, 1]
    assert packets[2][1] == bf16_beat([0x4000] * 8)
    assert model.read_reg(0x004) == 0
    assert model.read_reg(0x01C) == 3


def test_packet_for_queued_context_waits_then_reopens():
    model = make_slice({6: 1})
    send(model, header(6, 10, FP32, 1), fp32_payload([[ONE] * 8]))
    send(model, header(6, 60, BF16, 1), bf16_payload([[0x4040] * 8]))
    assert len(drained_packets(model)) == 1
    status = model.read_reg(0x140 + 24)
    assert status & 3 == QUEUED and (status >> 16) & 0xFF == 60 and status & 4
    assert model.buffer[60] == [THREE] * 8


def test_overlapping_open_contexts():
    model = make_slice({0: 2, 1: 2})
    send(model, header(0, 0, BF16, 4), bf16_payload([[0x3F80] * 8] * 4))
    send(model, header(1, 2, BF16, 4), bf16_payload([[0x4000] * 8] * 4))
    assert model.buffer[2] == [THREE] * 8

    send(model, header(0, 0, BF16, 4), bf16_payload([[0x3F80] * 8] * 4))
    send(model, header(1, 2, BF16, 4), bf16_payload([[0x4000] * 8] * 4))
    model.drain_until_idle()

    first, second = drained_packets(model)
    assert first[0] & 0xF == 0
    assert [fields(beat, 16, 1)[0] for beat in first[1:]] == [0x4000, 0x4000, 0x4080, 0x4080]
    assert second[0] & 0xF == 1
    assert [fields(beat, 16, 1)[0] for beat in second[1:]] == [0x4000, 0x4000, 0x4080, 0x4080]
    assert all(row == [0] * 8 for row in model.buffer)


def test_completion_uses_target_at_verdict():
    model = make_slice({7: 4})
    send(model, header(7, 0, FP32, 1), fp32_payload([[ONE] * 8]))
    send(model, header(7, 0, FP32, 1), fp32_payload([[ONE] * 8]))
    model.write_reg(0x100 + 28, 2)
    assert model.read_reg(0x140 + 28) & 3 == OPEN

    model.rx_beat(header(7, 0, FP32, 1), KEEP_ALL, False, False)
    model.rx_beat(fp32_beat([ONE] * 4), KEEP_ALL, False, False)
    model.write_reg(0x100 + 28, 9)
    model.write_reg(0x100 + 28, 1)
    model.rx_beat(fp32_beat([ONE] * 4), KEEP_ALL, True, False)
    assert model.read_reg(0x140 + 28) == QUEUED | (3 << 8)


def test_target_zero_on_open_context_is_a_rule_break():
    model = make_slice({7: 4})
    send(model, header(7, 0, FP32, 1), fp32_payload([[ONE] * 8]))
    model.write_reg(0x100 + 28, 0)
    send(model, header(7, 0, FP32, 1), fp32_payload([[ONE] * 8]))
    assert model.read_reg(0x018) == 1
    assert model.read_reg(0x140 + 28) == OPEN | (1 << 8)


def test_registers():
    model = make_slice({})
    assert model.read_reg(0x000) == 0x494E5201
    assert model.read_reg(0x003) == 0x494E5201
    assert model.read_reg(0x008) == 8
    assert Slice(4).read_reg(0x008) == 4
    with pytest.raises(ValueError):
        Slice(6)
    assert model.read_reg(0x004) == 0
    assert model.read_reg(0x020) is None
    assert model.read_reg(0x00C) == 0
    assert model.read_reg(0x7FC) == 0

    model.write_reg(0x000, 5)
    model.write_reg(0x140, 0xFFFFFFFF)
    model.write_reg(0x024, 1)
    assert model.read_reg(0x000) == 0x494E5201 and model.read_reg(0x140) == 0

    model.write_reg(0x13E, 0x1FF)
    assert model.read_reg(0x13C) == 0xFF
    model.write_reg(0x031, 0xFFFFFFFE)
    assert model.read_reg(0x030) == 2
    model.buffer[133][3] = 0x12345678
    assert model.read_reg(0x800 + 4 * (8 * 5 + 3)) == 0x12345678
    model.write_reg(0x030, 0)
    model.buffer[63][7] = 0x0BADF00D
    assert model.read_reg(0xFFC) == 0x0BADF00D
    assert model.read_reg(0xFFF) == 0x0BADF00D


def test_counters():
    model = make_slice({0: 1, 1: 3})
    send(model, header(1, 0, FP32, 1), fp32_payload([[ONE] * 8]))
    send(model, header(1, 0, FP32, 1), fp32_payload([[ONE] * 8]), crc_err=True)
    send(model, header(1, 0, FP32, 2), fp32_payload([[ONE] * 8] * 2))
    send(model, header(1, 0, FP32, 2), fp32_payload([[ONE] * 8] * 2), crc_err=True)
    send(model, header(0, 100, BF16, 1), bf16_payload([[0x3F80] * 8]))
    model.drain_until_idle()
    assert [model.read_reg(a) for a in (0x010, 0x014, 0x018, 0x01C)] == [2, 2, 1, 1]

    model.write_reg(0x014, 0x1234)
    assert [model.read_reg(a) for a in (0x010, 0x014, 0x018, 0x01C)] == [2, 0, 1, 1]
    for address in (0x010, 0x018, 0x01C):
        model.write_reg(address, 0)
    assert [model.read_reg(a) for a in (0x010, 0x014, 0x018, 0x01C)] == [0, 0, 0, 0]

    model.good_packets = 0xFFFFFFFF
    send(model, header(1, 0, FP32, 1), fp32_payload([[ONE] * 8]))
    assert model.read_reg(0x010) == 0


def test_reset():
    model = make_slice({0: 1, 1: 2})
    send(model, header(1, 9, FP32, 1), fp32_payload([[ONE] * 8]))
    send(model, header(0, 0, FP32, 1), fp32_payload([[ONE] * 8]))
    model.write_reg(0x030, 3)
    model.rx_beat(header(1, 9, FP32, 1), KEEP_ALL, False, False)
    model.rx_beat(fp32_beat([ONE] * 4), KEEP_ALL, False, False)
    model.reset()

    assert all(row == [0] * 8 for row in model.buffer)
    assert model.read_reg(0x004) == 0
    assert model.read_reg(0x030) == 0
    assert model.read_reg(0x010) == 0
    assert all(model.read_reg(0x100 + 4 * c) == 0 for c in range(16))
    assert all(model.read_reg(0x140 + 4 * c) == 0 for c in range(16))
    model.drain_until_idle()
    assert model.tx_beats == []

    model.rx_beat(header(1, 9, FP32, 1), KEEP_ALL, False, False)
    model.rx_beat(fp32_beat([ONE] * 4), KEEP_ALL, False, False)
    model.rx_beat(fp32_beat([ONE] * 4), KEEP_ALL, True, False)
    assert model.read_reg(0x018) == 1


def test_drained_context_keeps_fields_in_status():
    model = make_slice({3: 1})
    send(model, header(3, 17, BF16, 5), bf16_payload([[0x3F80] * 8] * 5))
    model.drain_until_idle()
    assert model.read_reg(0x140 + 12) == IDLE | (1 << 2) | (1 << 8) | (17 << 16) | (4 << 24)


@pytest.mark.parametrize("lanes", [4, 8])
def test_lanes_do_not_change_results(lanes):
    rng = random.Random(5)
    model = make_slice({0: 2}, lanes)
    reference = make_slice({0: 2}, 8)
    for _ in range(2):
        rows = [[random_bf16(rng) for _ in range(8)] for _ in range(6)]
        for target in (model, reference):
            send(target, header(0, 250, BF16, 6), bf16_payload(rows))
    model.drain_until_idle()
    reference.drain_until_idle()
    assert model.tx_beats == reference.tx_beats


def test_rule_breaking_header_never_waits():
    model = make_slice({0: 1})
    send(model, header(0, 0, FP32, 2), fp32_payload([[ONE] * 8] * 2))
    send(model, header(0, 0, 2, 2), fp32_payload([[ONE] * 8] * 2))
    send(model, header(5, 1, FP32, 2), fp32_payload([[ONE] * 8] * 2))
    assert model.tx_beats == []
    assert model.read_reg(0x018) == 2
    assert model.read_reg(0x140) & 3 == QUEUED

    send(model, header(0, 0, FP32, 2), fp32_payload([[ONE] * 8] * 2)[:3])
    assert len(drained_packets(model)) == 1
    assert model.read_reg(0x018) == 3
    assert model.read_reg(0x140) & 3 == IDLE


def test_failed_packet_behind_drain_is_rolled_back_onto_cleared_rows():
    model = make_slice({0: 1, 1: 2})
    send(model, header(0, 4, FP32, 2), fp32_payload([[ONE] * 8] * 2))
    send(model, header(1, 5, BF16, 1), bf16_payload([[0x4000] * 8]), crc_err=True)
    assert len(drained_packets(model)) == 1
    assert model.buffer[4] == [0] * 8 and model.buffer[5] == [0] * 8
    assert model.read_reg(0x140 + 4) & 3 == IDLE


def test_adjacent_ranges_do_not_wait():
    model = make_slice({0: 1, 1: 1, 2: 1, 3: 1})
    send(model, header(0, 10, BF16, 5), bf16_payload([[0x3F80] * 8] * 5))
    send(model, header(1, 15, BF16, 1), bf16_payload([[0x3F80] * 8]))
    send(model, header(2, 9, BF16, 1), bf16_payload([[0x3F80] * 8]))
    assert model.tx_beats == []
    send(model, header(3, 14, BF16, 1), bf16_payload([[0x3F80] * 8]))
    assert [p[0] & 0xF for p in drained_packets(model)] == [0, 1, 2]
    model.drain_until_idle()
    assert [p[0] & 0xF for p in drained_packets(model)] == [0, 1, 2, 3]


def test_random_traffic_failed_packets_change_nothing():
    rng = random.Random(17)
    model = make_slice({c: rng.randint(1, 4) for c in range(16)})
    good = crc = rule = 0
    for _ in range(400):
        context = rng.randrange(16)
        entry = model.contexts[context]
        if entry.state == OPEN and rng.random() < 0.8:
            start, count, fmt = entry.start, entry.count, entry.fmt
        else:
            fmt = rng.randint(0, 1)
            count = rng.randint(1, 6)
            start = rng.randint(0, 256 - count)
        rows = [[random_normal(rng) if fmt == FP32 else random_bf16(rng) for _ in range(8)] for _ in range(count)]
        payload = fp32_payload(rows) if fmt == FP32 else bf16_payload(rows)
        failure = rng.choice([None, None, None, "crc", "short", "keep"])
        if failure == "short":
            payload = payload[:-1] or payload
        keeps = [KEEP_ALL] * len(payload)
        if failure == "keep":
            keeps[rng.randrange(len(keeps))] = 0xFFF1

        model.rx_beat(header(context, start, fmt, count), KEEP_ALL, False, False)
        before = [list(row) for row in model.buffer]
        states = [c.status_word() for c in model.contexts]
        for index, data in enumerate(payload):
            last = index == len(payload) - 1
            model.rx_beat(data, keeps[index], last, last and failure == "crc")

        header_broken = entry.state == OPEN and (entry.start, entry.count, entry.fmt) != (start, count, fmt)
        short = failure == "short" and len(payload) < (2 * count if fmt == FP32 else count)
        if failure == "crc":
            crc += 1
        elif header_broken or short or failure == "keep":
            rule += 1
        else:
            good += 1
        if failure == "crc" or header_broken or short or failure == "keep":
            assert model.buffer == before
            assert [c.status_word() for c in model.contexts] == states
        if rng.random() < 0.1:
            model.drain_until_idle()

    model.drain_until_idle()
    assert [model.read_reg(a) for a in (0x010, 0x014, 0x018)] == [good, crc, rule]
    assert model.read_reg(0x01C) == len(drained_packets(model))
    assert min(good, crc, rule, model.read_reg(0x01C)) > 10
    open_rows = {row for c in model.contexts if c.state == OPEN for row in c.rows()}
    for row in range(256):
        if row not in open_rows:
            assert model.buffer[row] == [0] * 8
