#!/usr/bin/env python3
"""Writes the case files of the inr_slice testbench from the reference model.

Each run NAME gets three hex files that the bench reads with $readmemh:
NAME.stim (one 256-bit record per line), NAME.tx (expected transmit beats, tlast then tdata) and
NAME.buf (buffer images, 256 rows a piece, element 7 in the top bits).
"""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from inr_model import (  # noqa: E402
    ADDR_CRC_ERRS, ADDR_CTX_STATUS, ADDR_CTX_TARGET, ADDR_DRAINS, ADDR_GOOD_PKTS, ADDR_ID, ADDR_PARAM,
    ADDR_RULE_ERRS, ADDR_STATUS, ADDR_WAIT_CYCLES, ADDR_WIN_PAGE, ADDR_WINDOW, BF16, FP32, ID_VALUE,
    KEEP_ALL, Slice, bf16_beat, fp32_beat, header,
)

CASES = ROOT / "tests" / "cases"

# record opcodes, as the bench decodes them
OP_END = 0x00
OP_RX = 0x01
OP_WRITE = 0x02
OP_READ = 0x03
OP_SYNC = 0x04
OP_CORE_RESET = 0x05
OP_CFG_RESET = 0x06
OP_WAIT = 0x07
OP_MODE = 0x08
OP_BUFFER = 0x09
OP_MARK = 0x0A
OP_DRAIN_BOUND = 0x0B
OP_QUIET = 0x0C
OP_REG_CUT = 0x0D
OP_TX_SEGMENT = 0x0E

MARK_RATE_START = 1
MARK_RATE_STOP = 2
MARK_LOAD_START = 3
MARK_LOAD_END = 4
MARK_CYCLES = 6

GAP_NONE = 0
GAP_ALTERNATE = 1
GAP_RANDOM = 2

CUT_CFG = 1
CUT_CORE = 2
CUT_BOTH = 3
CUT_SWEEP_READ = 4
CUT_RAISED_IN_RESET = 5

CORE_RESET_MIN_NS = 40
CFG_RESET_MIN_NS = 20

# FP32 patterns
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
ONE = 0x3F800000
MIN_NORMAL = 0x00800000
MAX_NORMAL = 0x7F7FFFFF
INF = 0x7F800000
NEG_INF = 0xFF800000
QNAN = 0x7FC00000


def target_addr(context):
    return ADDR_CTX_TARGET + 4 * context


def status_addr(context):
    return ADDR_CTX_STATUS + 4 * context


def random_fp32(rng, low=118, high=132):
    sign = rng.getrandbits(1) << 31
    exponent = rng.randint(low, high) << 23
    return sign | exponent | rng.getrandbits(23)


def random_bf16(rng, low=118, high=132):
    return random_fp32(rng, low, high) >> 16


def low_pair(rng, high=34):
    """Two FP32 patterns near the smallest normal exponent whose sum cancels to a small normal, a subnormal
    (flushed) or zero, or adds without cancelling."""
    exponent = rng.randint(1, high)
    a = (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
    kind = rng.randrange(5)
    if kind == 0:
        # a few units in the last place apart, opposite signs
        magnitude = max(MIN_NORMAL, (a & 0x7FFFFFFF) + rng.randint(-3, 3))
        b = ((a ^ 0x80000000) & 0x80000000) | magnitude
    elif kind == 1:
        # opposite signs, same or next exponent
        b = ((a ^ 0x80000000) & 0x80000000) | (max(1, exponent - rng.randint(0, 1)) << 23) | rng.getrandbits(23)
    elif kind == 2:
        # opposite signs, the other one larger
        b = ((a ^ 0x80000000) & 0x80000000) | (min(exponent + 1, 254) << 23) | rng.getrandbits(23)
    elif kind == 3:
        b = (a & 0x80000000) | (rng.randint(1, exponent) << 23) | rng.getrandbits(23)
    else:
        b = (rng.getrandbits(1) << 31) | (rng.randint(1, high) << 23) | rng.getrandbits(23)
    return a, b


def payload_beats(rng, fmt, count):
    """Random payload of a packet: 2 x count FP32 beats or count BF16 beats."""
    if fmt == FP32:
        return [fp32_beat([random_fp32(rng) for _ in range(4)]) for _ in range(2 * count)]
    if fmt == BF16:
        return [bf16_beat([random_bf16(rng) for _ in range(8)]) for _ in range(count)]
    return [rng.getrandbits(128) for _ in range(count)]


class Case:
    """Stimulus and expectations of one bench run, built event by event against the model."""

    def __init__(self, name, seed=1):
        self.name = name
        self.rng = random.Random(seed)
        self.model = Slice(lanes=8)
        self.records = []
        self.tx = []
        self.images = []
        self.taken = 0
        self.open_limits = []
        self.window = None
        self.beats_since_sync = 0
        segment = self.record(OP_TX_SEGMENT, arg0=0)
        self.open_limits.append((segment, "arg1"))

    # records

    def record(self, op, flags=0, keep=0, arg0=0, arg1=0, arg2=0, data=0):
        entry = {"op": op, "flags": flags, "keep": keep, "arg0": arg0, "arg1": arg1, "arg2": arg2, "data": data}
        self.records.append(entry)
        return entry

    def collect_tx(self):
        new = self.model.tx_beats[self.taken:]
        self.tx.extend(new)
        self.taken = len(self.model.tx_beats)
        return new

    def close_segment(self):
        for entry, field in self.open_limits:
            if field == "arg1":
                entry["arg1"] = len(self.tx)
            else:
                entry["data"] |= len(self.tx) << 32
        self.open_limits = []

    # traffic

    def rx(self, data, keep=KEEP_ALL, last=False, crc=False, gap=0, mark=False, hold=False):
        self.model.rx_beat(data, keep, last, crc)
        self.beats_since_sync += 1
        if self.window is not None:
            # acceptance cycles of a window without waits: one a cycle, plus gaps and row-conflict holds
            if self.window["beats"] == 0:
                self.window["cycles"] = 0
            else:
                # a hold bubble and a sender's gap overlap
                self.window["cycles"] += 1 + max(gap + self.window["extra"], self.window["carry"])
            self.window["beats"] += 1
            self.window["carry"] = int(hold)
        flags = int(last) | (int(crc) << 1) | (int(mark) << 2)
        self.record(OP_RX, flags=flags, keep=keep, arg0=gap, data=data)

    def packet(self, context, start, fmt, count, payload=None, crc=False, keeps=None, length=None, gap=0,
               payload_gap=0, mark=False, header_noise=False, header_last=False, hold=False):
        """One packet: header, then payload (random unless given) with rx_tlast on its last beat.

        length sends more or fewer payload beats than the header asks for; keeps gives each beat's rx_tkeep.
        """
        expected = 2 * count if fmt == FP32 else count
        if payload is None:
            payload = payload_beats(self.rng, fmt, count)
        if length is None:
            length = expected
        while len(payload) < length:
            payload = payload + payload_beats(self.rng, fmt, count)
        payload = payload[:length]
        word = header(context, start, fmt, count)
        header_keep = KEEP_ALL
        if header_noise:
            # bits outside the header fields and the header's rx_tkeep are ignored
            noise = self.rng.getrandbits(128)
            noise &= ~((0xF) | (0xFF << 8) | (0x3 << 16) | (0xFF << 24))
            word |= noise
            header_keep = self.rng.getrandbits(16)
        if header_last:
            self.rx(word, header_keep, last=True, crc=crc, gap=gap)
            return
        self.rx(word, header_keep, gap=gap)
        for index, data in enumerate(payload):
            last = index == len(payload) - 1
            keep = KEEP_ALL if keeps is None else keeps[index]
            self.rx(data, keep, last=last, crc=crc and last, gap=payload_gap if index == 0 else 0,
                    mark=mark and last, hold=hold and index == 0)

    # registers

    def write(self, addr, data, fence=False, wait=True):
        self.model.write_reg(addr, data)
        self.record(OP_WRITE, flags=int(fence) | (int(wait) << 1), arg0=addr, data=data & 0xFFFFFFFF)

    def read(self, addr, expect=None, mask=0xFFFFFFFF, alternative=None, fence=False, wait=False):
        if expect is None:
            expect = self.model.read_reg(addr)
            if expect is None:
                raise ValueError(f"{self.name}: register 0x{addr:03x} has no expected value here")
        flags = int(fence) | (int(wait) << 1) | (int(alternative is not None) << 2)
        data = (expect & 0xFFFFFFFF) | (mask << 32) | ((alternative or 0) << 64)
        self.record(OP_READ, flags=flags, arg0=addr, data=data)

    def targets(self, values):
        for context, value in values.items():
            self.write(target_addr(context), value)

    # Groups of reads end with a blocking one, so that traffic written after them cannot overtake them.

    def read_counters(self, wait_cycles=None):
        for addr in (ADDR_GOOD_PKTS, ADDR_CRC_ERRS, ADDR_RULE_ERRS, ADDR_DRAINS):
            self.read(addr)
        if wait_cycles is not None:
            self.read(ADDR_WAIT_CYCLES, wait_cycles)
        self.read(ADDR_ID, ID_VALUE, wait=True)

    def read_contexts(self):
        for context in range(16):
            self.read(status_addr(context))
            self.read(target_addr(context), wait=context == 15)

    def read_constants(self):
        self.read(ADDR_ID, ID_VALUE)
        self.read(ADDR_PARAM, 8, mask=0xF)

    # timing and checks

    def mode(self, gap=GAP_NONE, gap_percent=0, ready_random=False, ready_percent=100, stall_limit=0):
        data = gap | (gap_percent << 8) | (int(ready_random) << 16) | (ready_percent << 24) | (stall_limit << 32)
        self.record(OP_MODE, data=data)

    def sync(self, status=True):
        """Wait for every beat, register access and drain so far, then for STATUS to read idle."""
        self.model.drain_until_idle()
        self.collect_tx()
        self.record(OP_SYNC, flags=int(status), arg0=len(self.tx))
        self.beats_since_sync = 0

    def wait(self, cycles):
        self.record(OP_WAIT, arg0=cycles)

    def quiet(self, cycles):
        self.record(OP_QUIET, arg0=cycles)

    def mark(self, code):
        self.record(OP_MARK, arg0=code)

    def window_start(self, extra=0):
        """Count the cycles that the following beats must take; extra is the bench's own gap per beat."""
        self.window = {"beats": 0, "cycles": 0, "extra": extra, "carry": 0}
        self.mark(MARK_RATE_START)

    def window_check(self, rate=False):
        if rate:
            self.mark(MARK_RATE_STOP)
        self.record(OP_MARK, arg0=MARK_CYCLES, arg1=self.window["beats"], arg2=self.window["cycles"])
        self.window = None

    def check_buffer(self, first, rows):
        """Read rows back through the register window; the model must be synchronized first."""
        if self.model.drain_queue:
            raise ValueError("check_buffer needs a sync first")
        image = [list(row) for row in self.model.buffer]
        if not self.images or self.images[-1] != image:
            self.images.append(image)
        if len(self.images) > 4:
            raise ValueError("at most four buffer images per run")
        self.record(OP_BUFFER, arg0=first, data=rows | ((len(self.images) - 1) << 32))
        self.model.window_page = (first + rows - 1) // 64

    def drain_bound(self, cycles, header_cycles):
        return self.record(OP_DRAIN_BOUND, arg1=cycles, data=header_cycles)

    def set_drain_bound_index(self, entry, context, after):
        """Point a drain bound at the first drain of context that starts at or after beat after."""
        index = after
        while index < len(self.tx):
            data, _ = self.tx[index]
            length = 1
            while not self.tx[index + length - 1][1]:
                length += 1
            if data & 0xF == context:
                entry["arg2"] = index
                entry["arg0"] = index + length - 1
                return
            index += length
        raise ValueError(f"no drain of context {context} after beat {after}")

    # resets

    def core_reset(self, after_beats=0, delay_cycles=0, low_ns=CORE_RESET_MIN_NS, with_cfg_ns=None, in_drain=False,
                   before_tx_end=None):
        """Core reset once after_beats more beats are accepted, a random delay up to delay_cycles, and, with
        in_drain, once a drain has sent part of its beats. before_tx_end places it once the transmit stream
        is that many beats short of its expected end.

        The transmit stream before the reset is a prefix of the model's, since the reset may cut a drain.
        """
        self.model.drain_until_idle()
        self.collect_tx()
        self.close_segment()
        flags = int(with_cfg_ns is not None) | (int(in_drain) << 1) | (int(before_tx_end is not None) << 2)
        data = len(self.tx) | ((with_cfg_ns or 0) * 1000 << 64)
        entry = self.record(OP_CORE_RESET, flags=flags, arg0=int(low_ns * 1000),
                            arg1=(after_beats << 16) | delay_cycles, arg2=len(self.tx) - (before_tx_end or 0),
                            data=data)
        self.open_limits.append((entry, "data"))
        self.model.reset()

    def cfg_reset(self, after_beats=0, delay_cycles=0, low_ns=CFG_RESET_MIN_NS):
        self.record(OP_CFG_RESET, arg0=int(low_ns * 1000), arg1=(after_beats << 16) | delay_cycles)

    def reg_cut(self, kind, offset, addr_a, before, after, addr_b, expect_b, write=False, wdata=0,
                core_ns=CORE_RESET_MIN_NS, cfg_ns=CFG_RESET_MIN_NS, cfg_delay_ns=0):
        """A register access cut at a cycle of its transfer by a reset, then an access right after it."""
        if kind != CUT_CFG:
            # the core reset must find no drain running, since this record keeps the transmit stream whole
            if self.beats_since_sync or self.model.drain_queue:
                self.sync()
            self.model.reset()
        data = before | (after << 32) | (expect_b << 64) | (core_ns << 96) | (cfg_ns << 112)
        self.record(OP_REG_CUT, flags=int(write), arg0=(kind << 24) | (offset << 16) | cfg_delay_ns,
                    arg1=addr_a | (addr_b << 16), arg2=wdata, data=data)

    # output

    def write_files(self):
        self.model.drain_until_idle()
        self.collect_tx()
        self.close_segment()
        self.record(OP_END)
        banner = f"// Generated by tests/cases/gen_cases.py (case {self.name}); do not edit\n"
        lines = []
        for entry in self.records:
            value = ((entry["op"] << 248) | (entry["flags"] << 240) | (entry["keep"] << 224)
                     | (entry["arg0"] << 192) | (entry["arg1"] << 160) | (entry["arg2"] << 128) | entry["data"])
            lines.append(f"{value:064x}")
        (CASES / f"{self.name}.stim").write_text(banner + "\n".join(lines) + "\n")

        lines = [f"{int(last):01x}{data:032x}" for data, last in self.tx]
        (CASES / f"{self.name}.tx").write_text(banner + "\n".join(lines) + ("\n" if lines else ""))

        images = self.images or [[[0] * 8 for _ in range(256)]]
        lines = []
        for image in images:
            for row in image:
                lines.append("".join(f"{value:08x}" for value in reversed(row)))
        (CASES / f"{self.name}.buf").write_text(banner + "\n".join(lines) + "\n")
        if len(self.records) > 32768 or len(self.tx) > 16384:
            raise ValueError(f"{self.name}: too many records for the bench")
        return len(self.records), len(self.tx)


# --------------------------------------------------------------------------------------------------
# Runs


def workload():
    """Sustained BF16 at one beat per cycle: 16 contexts on disjoint rows, visited in turn."""
    case = Case("workload", seed=11)
    rounds = 6
    case.mode(GAP_NONE)
    case.targets({context: rounds for context in range(16)})
    case.sync()
    case.mark(MARK_LOAD_START)
    case.window_start()
    for _ in range(rounds):
        for context in range(16):
            case.packet(context, 16 * context, BF16, 16)
    case.window_check(rate=True)
    case.mark(MARK_LOAD_END)
    case.sync()
    case.read_counters(wait_cycles=0)
    case.read(ADDR_STATUS, 0)
    case.check_buffer(0, 4)
    return case


def partial(name="partial", seed=12):
    """FP32 beats on alternate cycles, the partial-load workload; other seeds change only the payload."""
    case = Case(name, seed=seed)
    rounds = 2
    case.mode(GAP_ALTERNATE)
    case.targets({context: rounds for context in range(16)})
    case.sync()
    case.mark(MARK_LOAD_START)
    case.window_start(extra=1)
    for _ in range(rounds):
        for context in range(16):
            case.packet(context, 16 * context, FP32, 16)
    case.window_check()
    case.mark(MARK_LOAD_END)
    case.sync()
    case.read_counters()
    case.check_buffer(0, 4)
    return case


def idle(name="idle", seed=13, burst=False):
    """Clocks running and nothing else, after reset and the sweep, or after a random burst of traffic."""
    case = Case(name, seed=seed)
    if burst:
        idle_burst(case)
    case.sync()
    case.mark(MARK_LOAD_START)
    case.quiet(2000)
    case.mark(MARK_LOAD_END)
    case.read_constants()
    case.read(ADDR_STATUS, 0)
    case.read_counters()
    case.read(ADDR_WIN_PAGE)
    case.read_contexts()
    for element in range(8):
        case.read(ADDR_WINDOW + 4 * element, 0)

    # address bits [1:0] ignored, unmapped reads 0, read-only writes ignored, WIN_PAGE two bits wide
    case.read(ADDR_ID | 0x3, ID_VALUE)
    for addr in (0x00C, 0x024, 0x02C, 0x034, 0x0FC, 0x180, 0x7FC):
        case.read(addr, 0)
    case.write(ADDR_ID, 0)
    case.write(ADDR_PARAM, 0)
    case.write(ADDR_STATUS, 0xFFFFFFFF)
    case.write(status_addr(4), 0xFFFFFFFF)
    case.write(0x180, 0xFFFFFFFF)
    case.read_constants()
    case.read(ADDR_STATUS, 0)
    case.read(status_addr(4), 0, mask=0x3)
    case.write(ADDR_WIN_PAGE, 0xFFFFFFFF)
    case.read(ADDR_WIN_PAGE, 3)
    case.write(target_addr(2), 0x1FF)
    case.read(target_addr(2), 0xFF)
    case.write(target_addr(2) | 0x2, 0x12)
    case.read(target_addr(2), 0x12)
    return case


def idle_burst(case):
    """Packets for contexts 8 to 15 on rows 64 to 255, so that the idle window starts with some reductions
    open, rows holding sums and the datapath registers holding data. Rows 0 to 63 and contexts 0 to 7 stay
    as reset left them, because the idle run checks them afterwards."""
    rng = case.rng
    contexts = range(8, 16)
    targets = {context: rng.randint(2, 4) for context in contexts}
    case.targets(targets)
    for context in contexts:
        fmt = rng.choice((FP32, BF16))
        count = rng.choice((1, 2, 4, 8, 16))
        start = 64 + 24 * (context - 8) + rng.randrange(0, 24 - count + 1)
        for _ in range(rng.randint(1, targets[context])):
            case.packet(context, start, fmt, count)


def crc_rollback():
    """CRC failures and early ends, then the whole buffer compared with the model bit for bit."""
    case = Case("crc_rollback", seed=14)
    rng = case.rng
    case.mode(GAP_RANDOM, 20, stall_limit=32 + 24 + 4)

    # first packet after reset fails, with an undo log that nothing has written yet
    case.targets({0: 60, 1: 60, 2: 60, 3: 60, 4: 3, 5: 60})
    case.sync()
    case.packet(0, 10, FP32, 4, crc=True)
    case.packet(0, 10, FP32, 4)
    case.packet(0, 10, FP32, 4, crc=True)
    case.packet(1, 20, BF16, 8)
    case.packet(1, 20, BF16, 8, crc=True)
    case.sync()
    case.check_buffer(0, 32)

    # after a core reset the undo log holds old entries: a failed first packet again
    case.core_reset()
    case.targets({0: 60, 1: 60, 2: 60, 3: 60, 4: 3, 5: 60, 6: 60})
    case.packet(0, 10, FP32, 4, crc=True, length=5)
    case.packet(1, 20, BF16, 8, crc=True)

    for _ in range(3):
        case.packet(0, 10, FP32, 4)
        case.packet(1, 20, BF16, 8)
    # early rx_tlast in half 0 and in half 1 of a row, and on the first beat
    for length in (5, 4, 1, 2, 7):
        case.packet(0, 10, FP32, 4, length=length)
        case.packet(0, 10, FP32, 4)
    # early rx_tlast together with a CRC error counts as a CRC failure
    case.packet(0, 10, FP32, 4, length=3, crc=True)
    # too long: the last expected beat is written, the rest dropped, then restored
    case.packet(1, 20, BF16, 8, length=10)
    case.packet(0, 10, FP32, 4, length=9)

    # failures right behind good packets on the same rows, and good ones right behind failures
    for _ in range(4):
        case.packet(1, 20, BF16, 8)
        case.packet(1, 20, BF16, 8, crc=True)
        case.packet(1, 20, BF16, 8, crc=True)
        case.packet(1, 20, BF16, 8)
    case.packet(5, 30, BF16, 1)
    case.packet(5, 30, BF16, 1, crc=True)
    case.packet(5, 30, BF16, 1)
    case.packet(5, 30, BF16, 1, crc=True)
    case.packet(6, 30, FP32, 1, crc=True)
    case.packet(6, 30, FP32, 1)
    case.packet(6, 30, FP32, 1, crc=True)

    # long BF16 context with lanes off, and a header mismatch that fails its CRC
    keeps = [rng.choice((KEEP_ALL, 0x0FFF, 0xFFF0, 0x0000, 0xF0FF, 0x3FFC)) for _ in range(32)]
    case.packet(3, 100, BF16, 32, keeps=keeps)
    case.packet(3, 100, BF16, 32, keeps=keeps, crc=True)
    case.packet(3, 100, BF16, 32)
    case.packet(3, 101, BF16, 32, crc=True)
    case.packet(3, 100, BF16, 32, crc=True, length=20)

    # a context that completes and drains between failures
    case.packet(4, 200, FP32, 3)
    case.packet(4, 200, FP32, 3, crc=True)
    case.packet(4, 200, FP32, 3)
    case.packet(4, 200, FP32, 3, length=2)
    case.packet(4, 200, FP32, 3)
    case.packet(4, 200, FP32, 3, crc=True)

    # random failures over a wider range
    case.targets({7: 60, 8: 60})
    for _ in range(12):
        if rng.random() < 0.5:
            case.packet(7, 40, FP32, 12, crc=rng.random() < 0.5, length=rng.choice((None, None, rng.randint(1, 23))))
        else:
            case.packet(8, 60, BF16, 24, crc=rng.random() < 0.5, length=rng.choice((None, None, rng.randint(1, 23))))

    case.sync()
    case.read_counters()
    case.check_buffer(0, 256)
    return case


def forwarding():
    """Two updates of one half-row at every distance d = 2 to 8, in both formats."""
    case = Case("forwarding", seed=15)
    rng = case.rng
    case.mode(GAP_NONE)
    plan = {}
    # Edges at which the last beat was accepted and left the input register, and the edge at which the last
    # update of each half-row left it. The distance d counts leaving edges, so a held beat counts one edge late.
    timeline = {"accept": None, "leave": None, "updates": {}, "holds": 0}
    distances = set()

    def send(context, start, fmt, count, gap=0):
        beats = [None]
        for j in range(2 * count if fmt == FP32 else count):
            if fmt == FP32:
                beats.append({(start + j // 2, j % 2)})
            else:
                beats.append({(start + j, 0), (start + j, 1)})
        hold = False
        for index, halves in enumerate(beats):
            if timeline["accept"] is None:
                accept = 0
            else:
                # rx_tready stays low until a held beat has left
                accept = max(timeline["accept"] + 1 + (gap if index == 0 else 0), timeline["leave"])
            leave = accept + 1
            if halves is not None:
                nearest = min((leave - timeline["updates"][half] for half in halves if half in timeline["updates"]),
                              default=None)
                if nearest is not None:
                    distances.add((fmt, min(nearest, 9)))
                if index == 1 and nearest == 2:
                    # held one cycle, after which it goes on at d = 3
                    hold = True
                    leave += 1
                for half in halves:
                    timeline["updates"][half] = leave
            timeline["accept"] = accept
            timeline["leave"] = leave
        timeline["holds"] += int(hold)
        case.packet(context, start, fmt, count, gap=gap, hold=hold)
        plan[context] = (start, fmt, count)

    case.targets({context: 200 for context in range(16)})
    case.sync()
    case.window_start()

    # BF16 one-row packets: back to back every payload is held at d = 2 (three cycles a packet), and a header
    # gap g gives d = 2 + g
    for gap in range(7):
        for _ in range(4):
            send(0, 0, BF16, 1, gap=gap)
    # BF16 packets of n rows back to back give d = n + 1 on every row
    for count in range(2, 8):
        for _ in range(3):
            send(count - 1, 16 * count, BF16, count)
    # FP32 one-row packets, d = 3 + g
    for gap in range(6):
        for _ in range(3):
            send(7, 130, FP32, 1, gap=gap)
    # FP32 packets of n rows, d = 2n + 1 + g
    for count, gap in ((2, 0), (2, 1), (3, 0), (3, 1)):
        for _ in range(3):
            send(6 + count, 140 + 8 * count, FP32, count, gap=gap)
    # d = 2 across formats, on one row and on longer overlapping packets
    for _ in range(3):
        send(10, 170, BF16, 1)
        send(11, 170, FP32, 1)
    for _ in range(3):
        send(11, 170, FP32, 1)
        send(10, 170, BF16, 1)
    for _ in range(3):
        send(12, 180, BF16, 4)
        send(13, 183, BF16, 4)
    for _ in range(3):
        send(14, 190, FP32, 3)
        send(15, 192, BF16, 3)
    # a random walk over the same rows
    choices = [(0, 0, BF16, 1), (7, 130, FP32, 1), (10, 170, BF16, 1), (11, 170, FP32, 1), (12, 180, BF16, 4),
               (13, 183, BF16, 4), (14, 190, FP32, 3), (15, 192, BF16, 3)]
    for _ in range(40):
        context, start, fmt, count = rng.choice(choices)
        send(context, start, fmt, count, gap=rng.choice((0, 0, 0, 1, 2, 3, 4, 5)))
    for fmt in (FP32, BF16):
        for distance in range(2, 9):
            if (fmt, distance) not in distances:
                raise ValueError(f"forwarding: no update at d = {distance} in format {fmt}")
    if case.window["cycles"] != timeline["accept"]:
        raise ValueError("forwarding: the window and the timeline disagree on the acceptance cycles")

    case.window_check()
    case.sync()
    case.read(ADDR_WAIT_CYCLES, timeline["holds"])
    case.read_counters()
    case.check_buffer(0, 1)
    for count in range(2, 8):
        case.check_buffer(16 * count, count)
    case.check_buffer(130, 1)
    case.check_buffer(156, 20)
    case.check_buffer(180, 15)

    # complete every context with one more packet and compare the drains
    for context, (start, fmt, count) in sorted(plan.items()):
        case.write(target_addr(context), case.model.contexts[context].contributions + 1, fence=True)
        case.packet(context, start, fmt, count)
    case.sync()
    case.read_counters()
    case.read_contexts()
    case.check_buffer(160, 40)
    return case


def lanes_values():
    """Kept and dropped lanes, FP32 and BF16 corner values, sums near the smallest normal, every rule break."""
    case = Case("lanes_values", seed=16)
    rng = case.rng
    case.mode(GAP_RANDOM, 10)
    case.targets({0: 3, 1: 3, 2: 50, 3: 50, 4: 50, 5: 50, 6: 1, 7: 50, 8: 50})
    case.sync()

    # FP32 corner pairs: the first packet loads a, the second adds b, the third adds c in kept lanes only
    pairs = [
        (ONE, 0x33800000),            # 1 + 2^-24, a tie that rounds to even
        (0x3F800001, 0x33800000),     # tie that rounds up to even
        (0x3F800001, 0x33800001),     # just above the tie
        (0x3FFFFFFF, 0x34000000),     # carry into the exponent
        (ONE, 0x30000000),            # far below the last place
        (ONE, 0xBF800000),            # exact cancellation gives +0
        (MAX_NORMAL, MAX_NORMAL),     # overflow to +inf
        (0xFF7FFFFF, 0xFF7FFFFF),     # overflow to -inf
        (MAX_NORMAL, 0x73000000),     # tie at the top rounds to even, then inf
        (INF, NEG_INF),               # NaN
        (INF, ONE),
        (NEG_INF, MAX_NORMAL),
        (0x7F800001, ONE),            # signalling NaN input
        (0xFFC00123, ONE),            # negative NaN with payload
        (0x00000001, ONE),            # subnormal input flushed
        (0x807FFFFF, NEG_ZERO),       # negative subnormal flushed
        (MIN_NORMAL, 0x80800001),     # subnormal negative result flushed to -0
        (0x00800001, 0x80800000),     # subnormal positive result flushed to +0
        (NEG_ZERO, NEG_ZERO),
        (POS_ZERO, NEG_ZERO),
        (0x4B800000, 0x3F800000),     # 2^24 + 1, a tie
        (0x4B800001, 0x3F800000),     # 2^24 + 2 + 1, a tie to the even side
        (0xC0490FDB, 0x40490FDB),
        (0x1F000000, 0x9F000001),
    ]
    while len(pairs) < 32:
        pairs.append((random_fp32(rng, 1, 254), random_fp32(rng, 1, 254)))
    rows_a = [[pairs[8 * r + e][0] for e in range(8)] for r in range(4)]
    rows_b = [[pairs[8 * r + e][1] for e in range(8)] for r in range(4)]
    rows_c = [[rng.choice((NEG_ZERO, POS_ZERO, INF, QNAN, ONE, 0x00400000)) for _ in range(8)] for _ in range(4)]

    def fp32_rows(rows):
        beats = []
        for row in rows:
            beats.append(fp32_beat(row[0:4]))
            beats.append(fp32_beat(row[4:8]))
        return beats

    case.packet(0, 0, FP32, 4, payload=fp32_rows(rows_a))
    case.packet(0, 0, FP32, 4, payload=fp32_rows(rows_b))
    # lanes not kept add -0.0 and leave the sum bit for bit
    keeps = [rng.choice((0x0000, 0x000F, 0xF0F0, 0x0FF0, 0xFF00)) for _ in range(8)]
    case.packet(0, 0, FP32, 4, payload=fp32_rows(rows_c), keeps=keeps)

    # BF16: widening, subnormals, NaN, and the drain's rounding
    bf16_rows = [
        [0x3F80, 0x3B80, 0x3F81, 0x7F7F, 0x0001, 0x7F81, 0xFF80, 0x8001],
        [0x3F80, 0x3F80, 0x4000, 0xC000, 0x7F80, 0xFF80, 0x0080, 0x8080],
    ]
    bf16_second = [
        [0x3B80, 0x3B80, 0x3B80, 0x7B00, 0x3F80, 0x3F80, 0x7F80, 0x0001],
        [0x3780, 0xB780, 0x3B00, 0x3B00, 0xFF80, 0x7F80, 0x8080, 0x0080],
    ]
    case.packet(1, 8, BF16, 2, payload=[bf16_beat(row) for row in bf16_rows])
    case.packet(1, 8, BF16, 2, payload=[bf16_beat(row) for row in bf16_second])
    case.packet(1, 8, BF16, 2, keeps=[0x0FFF, 0xF00F])

    # partly kept lanes break the rules and roll back, with and without CRC errors
    case.packet(2, 16, FP32, 2)
    case.packet(2, 16, FP32, 2, keeps=[KEEP_ALL, 0x7FFF, KEEP_ALL, KEEP_ALL])
    case.packet(2, 16, FP32, 2, keeps=[0x0001, KEEP_ALL, KEEP_ALL, KEEP_ALL], crc=True)
    case.packet(2, 16, FP32, 2)
    case.packet(3, 24, BF16, 4)
    case.packet(3, 24, BF16, 4, keeps=[KEEP_ALL, KEEP_ALL, KEEP_ALL, 0xFFFD])
    case.packet(3, 24, BF16, 4)
    # a row with lanes off followed by conflicting beats, then a CRC error over it
    case.packet(4, 31, BF16, 1, keeps=[0x0FFF])
    case.packet(4, 31, BF16, 1)
    case.packet(4, 31, BF16, 1, keeps=[0x0FFF])
    case.packet(4, 31, BF16, 1, crc=True)
    case.packet(4, 31, BF16, 1, keeps=[0x3FFF], crc=True)
    case.packet(4, 31, BF16, 1)

    # header rule breaks: reserved formats, wrap, target 0, mismatches, header with rx_tlast
    case.packet(5, 40, FP32, 4)
    case.packet(5, 40, 2, 4)
    case.packet(5, 40, 3, 2, crc=True)
    case.packet(5, 250, FP32, 8)
    case.packet(9, 44, BF16, 2)
    case.packet(5, 41, FP32, 4)
    case.packet(5, 40, FP32, 5)
    case.packet(5, 40, BF16, 4)
    case.packet(5, 40, FP32, 4, header_last=True)
    case.packet(5, 40, FP32, 4, header_last=True, crc=True)
    case.packet(5, 40, FP32, 4, header_noise=True)
    # payload rule breaks: short and long
    case.packet(5, 40, FP32, 4, length=7)
    case.packet(5, 40, FP32, 4, length=9)
    case.packet(5, 40, FP32, 4, length=12, crc=True)
    case.packet(5, 40, FP32, 4)
    # one-row contexts that complete at once
    case.packet(6, 48, FP32, 1, payload=fp32_rows([[MAX_NORMAL, INF, QNAN, NEG_ZERO, ONE, 0x00000010, 0x80000010,
                                                    0xBF800000]]))
    case.packet(6, 49, BF16, 1)
    for _ in range(6):
        case.packet(7, 56, BF16, 8, header_noise=True)
        case.packet(8, 64, FP32, 4, header_noise=True)

    # Sums near the smallest normal exponent, where cancellation leaves a small normal, a flushed subnormal
    # or zero. Two contexts keep their sums for the window, two complete and drain them.
    case.targets({10: 50, 11: 50, 12: 2, 13: 2})
    edge_pairs = [
        (MIN_NORMAL, 0x80800000),     # exact zero
        (0x01000000, 0x80800000),     # the smallest normal left
        (0x01000000, 0x80800001),     # one unit below it, flushed to +0
        (0x00800001, 0x80800000),     # flushed to +0
        (0x80C00000, 0x00800000),     # flushed to -0
        (0x0F800000, 0x8F7FFFFF),     # one unit of exponent 30 left
        (0x10000000, 0x8FFFFFFF),     # one unit of exponent 31 left
        (0x10000000, 0x8F800000),     # half left, exponent 31
        (0x0C000001, 0x8C000000),     # one unit of exponent 24 is the smallest normal
        (0x0C800000, 0x8C7FFFFF),     # the same across an exponent step
        (0x01800000, 0x81000000),     # exponent 3 halves to exponent 2
        (0x00FFFFFF, 0x80800000),     # flushed to +0
    ]
    fp32_pairs = edge_pairs + [low_pair(rng) for _ in range(64 - len(edge_pairs))]
    fp32_a = [[fp32_pairs[8 * r + e][0] for e in range(8)] for r in range(8)]
    fp32_b = [[fp32_pairs[8 * r + e][1] for e in range(8)] for r in range(8)]
    case.packet(10, 80, FP32, 4, payload=fp32_rows(fp32_a[0:4]))
    case.packet(10, 80, FP32, 4, payload=fp32_rows(fp32_b[0:4]))
    case.packet(12, 88, FP32, 4, payload=fp32_rows(fp32_a[4:8]))
    case.packet(12, 88, FP32, 4, payload=fp32_rows(fp32_b[4:8]))
    # BF16 patterns are the top halves of the same kind of pairs, widened exactly
    bf16_pairs = [(a >> 16, b >> 16) for a, b in edge_pairs[:8]]
    bf16_pairs += [(a >> 16, b >> 16) for a, b in (low_pair(rng) for _ in range(64 - len(bf16_pairs)))]
    bf16_a = [[bf16_pairs[8 * r + e][0] for e in range(8)] for r in range(8)]
    bf16_b = [[bf16_pairs[8 * r + e][1] for e in range(8)] for r in range(8)]
    case.packet(11, 84, BF16, 4, payload=[bf16_beat(row) for row in bf16_a[0:4]])
    case.packet(11, 84, BF16, 4, payload=[bf16_beat(row) for row in bf16_b[0:4]])
    case.packet(13, 92, BF16, 4, payload=[bf16_beat(row) for row in bf16_a[4:8]])
    case.packet(13, 92, BF16, 4, payload=[bf16_beat(row) for row in bf16_b[4:8]])

    # Every exponent with one bit set or one bit clear, in every lane of both banks, through the drain's
    # rounding to BF16. The second packet adds a smaller value, so the sums carry bits below BF16 precision.
    case.targets({14: 2})
    exponents = [1 << bit for bit in range(8)] + [0xFF ^ (1 << bit) for bit in range(8)]
    rows_a = []
    rows_b = []
    for row in range(32):
        row_a = []
        row_b = []
        for element in range(8):
            exponent = exponents[(row // 2 + element) % 16]
            smaller = max(1, exponent - rng.randint(1, 10))
            row_a.append((rng.getrandbits(1) << 15) | (exponent << 7) | rng.getrandbits(7))
            row_b.append((rng.getrandbits(1) << 15) | (smaller << 7) | rng.getrandbits(7))
        rows_a.append(row_a)
        rows_b.append(row_b)
    case.packet(14, 96, BF16, 32, payload=[bf16_beat(row) for row in rows_a])
    case.packet(14, 96, BF16, 32, payload=[bf16_beat(row) for row in rows_b])

    case.sync()
    case.read_counters()
    case.read_contexts()
    case.check_buffer(0, 128)

    # any write clears a counter, and counting goes on from zero
    for addr in (ADDR_GOOD_PKTS, ADDR_CRC_ERRS, ADDR_RULE_ERRS, ADDR_DRAINS, ADDR_WAIT_CYCLES):
        case.write(addr, rng.getrandbits(32))
    case.read_counters(wait_cycles=0)
    case.packet(6, 50, FP32, 1)
    case.packet(5, 40, FP32, 4, crc=True)
    case.packet(5, 40, FP32, 4, length=1)
    case.sync()
    case.read_counters()
    return case


def backpressure():
    """Random tx_tready under traffic, register accesses alongside, and the drain time under FP32 load."""
    case = Case("backpressure", seed=17)
    rng = case.rng
    case.mode(GAP_RANDOM, 20, ready_random=True, ready_percent=40)
    shapes = {0: (0, FP32, 8), 1: (8, BF16, 16), 2: (24, FP32, 1), 3: (25, BF16, 1), 4: (26, BF16, 30),
              5: (56, FP32, 20), 6: (76, BF16, 4), 7: (80, FP32, 40)}
    targets = {0: 2, 1: 1, 2: 1, 3: 3, 4: 2, 5: 1, 6: 1, 7: 2}
    case.targets(targets)
    case.sync()
    for step in range(60):
        context = rng.choice(sorted(shapes))
        start, fmt, count = shapes[context]
        case.packet(context, start, fmt, count, crc=rng.random() < 0.1)
        # register accesses while traffic runs: nothing here depends on the order with it
        if step % 3 == 0:
            case.read_constants()
            case.read(target_addr(rng.choice(sorted(targets))))
            value = rng.randint(1, 255)
            case.write(target_addr(15), value, wait=False)
            case.read(target_addr(15), value)
            case.read(status_addr(15), 0)
            case.write(ADDR_WIN_PAGE, 3, wait=False)
            case.read(ADDR_WIN_PAGE, 3)
            case.read(ADDR_WINDOW + 4 * rng.randint(0, 511), 0)
    case.write(target_addr(15), 0, wait=False)
    case.sync()
    case.read_counters()
    case.read_contexts()
    case.check_buffer(0, 120)

    # drain time of n FP32 rows under sustained FP32 traffic of other contexts, tx always ready
    case.mode(GAP_NONE)
    rows = 32
    case.targets({8: 1, 9: 50, 10: 50})
    case.sync()
    case.packet(9, 128, FP32, 16)
    bound_entry = case.drain_bound(2 * rows + 16, 25)
    before = len(case.tx)
    case.packet(8, 192, FP32, rows, mark=True)
    for _ in range(3):
        case.packet(10, 160, FP32, 16)
        case.packet(9, 128, FP32, 16)
    case.sync()
    case.set_drain_bound_index(bound_entry, 8, before)
    case.read_counters()
    case.check_buffer(120, 104)

    # The same bound under one-row FP32 packets, the densest FP32 traffic, with a header between every two
    # payload beats. Their rows lie in bank 0, then in bank 1, then in both banks in turn.
    case.targets({8: 1, 11: 250, 12: 250, 13: 250, 14: 250})
    for traffic_rows in ((120, 122), (121, 123), (120, 121, 122, 123)):
        case.sync()
        bound_entry = case.drain_bound(2 * rows + 16, 25)
        before = len(case.tx)
        case.packet(8, 192, FP32, rows, mark=True)
        for index in range(64):
            row = traffic_rows[index % len(traffic_rows)]
            case.packet(11 + row - 120, row, FP32, 1)
        case.sync()
        case.set_drain_bound_index(bound_entry, 8, before)
    case.read_counters()
    case.check_buffer(120, 104)
    return case


def traffic_block(case, rng, packets, contexts):
    """Mixed good and failing packets over a set of context shapes."""
    for _ in range(packets):
        context = rng.choice(sorted(contexts))
        start, fmt, count = contexts[context]
        roll = rng.random()
        if roll < 0.12:
            case.packet(context, start, fmt, count, crc=True)
        elif roll < 0.18:
            expected = 2 * count if fmt == FP32 else count
            case.packet(context, start, fmt, count, length=rng.randint(1, expected + 2))
        else:
            case.packet(context, start, fmt, count)


def core_reset():
    """Core resets alone in mid-traffic, each followed by an access in its first cycle."""
    case = Case("core_reset", seed=18)
    rng = case.rng
    shapes = {0: (0, FP32, 24), 1: (24, BF16, 40), 2: (64, FP32, 2), 3: (66, BF16, 1), 4: (70, BF16, 60)}
    targets = {0: 2, 1: 1, 2: 1, 3: 2, 4: 2}
    for round_number, after_beats in enumerate((200, 400, 600)):
        case.mode(GAP_RANDOM, 15, ready_random=True, ready_percent=50)
        if round_number == 0:
            case.targets(targets)
            case.sync()
        traffic_block(case, rng, 25, shapes)
        case.core_reset(after_beats=after_beats, delay_cycles=40, low_ns=CORE_RESET_MIN_NS + 10 * round_number,
                        in_drain=round_number != 1)
        # first cycle after the reset: STATUS shows the sweep, a target write, then beats that wait for rx_tready
        case.read(ADDR_STATUS, 0x1)
        case.targets({3: 2})
        case.packet(3, 66, BF16, 1)
        case.targets({context: value for context, value in targets.items() if context != 3})
        case.packet(3, 66, BF16, 1)
        case.sync()
        case.read_counters()
        case.read_contexts()
        case.read(ADDR_WIN_PAGE, 0)
        case.check_buffer(0, 136)
    # a reset while a short drain is stopped by the transmit port, its tx_tlast beat queued behind the header
    case.mode(GAP_NONE, ready_random=True, ready_percent=0)
    case.targets({5: 1, 6: 1})
    case.packet(5, 140, BF16, 1)
    case.packet(6, 141, FP32, 1)
    case.wait(60)
    case.core_reset()
    case.targets(targets)
    case.sync()
    case.read_counters()
    case.read_contexts()

    # resets in each of the last beats of a drain, with the port ready and under random back-pressure
    for step in range(24):
        case.mode(GAP_NONE, ready_random=step >= 12, ready_percent=50)
        case.targets({5: 1, 6: 1})
        case.packet(5, 140, BF16, 8)
        case.packet(6, 150, FP32, 4)
        case.core_reset(before_tx_end=1 + step % 12, delay_cycles=1)
    case.targets(targets)
    case.sync()
    case.read_counters()
    case.check_buffer(136, 24)

    # a reset during the restore of a long failed packet
    case.mode(GAP_NONE, ready_random=True, ready_percent=50)
    traffic_block(case, rng, 6, shapes)
    case.packet(4, 70, BF16, 60)
    case.packet(4, 70, BF16, 60, crc=True)
    case.core_reset(after_beats=case.beats_since_sync, delay_cycles=20)
    case.targets(targets)
    case.sync()
    case.read_counters()
    case.check_buffer(64, 72)
    # traffic after the last reset matches a fresh model
    case.mode(GAP_RANDOM, 15, ready_random=True, ready_percent=50)
    traffic_block(case, rng, 20, shapes)
    case.sync()
    case.read_counters()
    case.check_buffer(0, 136)
    return case


def cfg_reset():
    """cfg resets alone in mid-traffic and mid-transfer; the core and its registers carry on."""
    case = Case("cfg_reset", seed=19)
    rng = case.rng
    shapes = {0: (0, FP32, 24), 1: (24, BF16, 40), 2: (64, FP32, 2), 3: (66, BF16, 1)}
    targets = {0: 2, 1: 1, 2: 1, 3: 2, 9: 0x5A}
    case.mode(GAP_RANDOM, 15, ready_random=True, ready_percent=60)
    case.targets(targets)
    case.write(ADDR_WIN_PAGE, 2)
    case.sync()
    for after_beats in (50, 150, 300):
        traffic_block(case, rng, 20, shapes)
        for _ in range(4):
            case.read_constants()
            case.read(target_addr(9), 0x5A)
        case.cfg_reset(after_beats=after_beats, delay_cycles=20, low_ns=CFG_RESET_MIN_NS + after_beats // 50)
        # first cycle after the reset
        case.read(target_addr(9), 0x5A)
        case.read(ADDR_WIN_PAGE, 2)
    for offset in (1, 3, 6):
        traffic_block(case, rng, 10, shapes)
        case.reg_cut(CUT_CFG, offset, target_addr(9), 0x5A, 0x5A, ADDR_ID, ID_VALUE)
    traffic_block(case, rng, 10, shapes)
    case.reg_cut(CUT_CFG, 4, target_addr(10), 0, 0, target_addr(9), 0x5A, write=True, wdata=0x77)
    case.write(target_addr(10), 0)
    case.sync()
    case.read_counters()
    case.read_contexts()
    case.read(ADDR_WIN_PAGE, 2)
    case.check_buffer(0, 70)
    return case


def reset_min():
    """Both resets at their minimum lengths, alone and together, and in each cycle of a register transfer."""
    case = Case("reset_min", seed=20)
    rng = case.rng
    shapes = {0: (0, FP32, 8), 1: (8, BF16, 16), 2: (24, FP32, 1), 3: (25, BF16, 2)}
    targets = {0: 2, 1: 1, 2: 1, 3: 2}

    def setup():
        case.targets(targets)
        case.targets({5: 0x33, 7: 100})

    def mark_row():
        # a known word in row 200 for window reads
        case.packet(7, 200, BF16, 1)
        case.sync()

    case.mode(GAP_RANDOM, 10, ready_random=True, ready_percent=70)
    setup()
    case.sync()
    # alone and together from a random point of random traffic
    traffic_block(case, rng, 12, shapes)
    case.core_reset(after_beats=60, delay_cycles=200)
    setup()
    traffic_block(case, rng, 12, shapes)
    for _ in range(3):
        case.read_constants()
    case.cfg_reset(after_beats=60, delay_cycles=200)
    case.read(target_addr(5), 0x33)
    traffic_block(case, rng, 12, shapes)
    case.core_reset(after_beats=60, delay_cycles=200, with_cfg_ns=CFG_RESET_MIN_NS)
    setup()
    traffic_block(case, rng, 8, shapes)
    case.sync()
    case.read_counters()

    # cfg reset in each cfg cycle of a read and of a write
    case.mode(GAP_NONE)
    for offset in range(12):
        case.reg_cut(CUT_CFG, offset, target_addr(5), 0x33, 0x33, ADDR_ID, ID_VALUE)
    for offset in range(0, 12, 2):
        case.reg_cut(CUT_CFG, offset, target_addr(6), 0, 0, target_addr(5), 0x33, write=True, wdata=0x44)
        case.read(target_addr(6), 0, alternative=0x44)
        case.write(target_addr(6), 0)

    # core reset in each core cycle of a read
    mark_row()
    window = ADDR_WINDOW + 4 * (8 * (200 % 64) + 3)
    case.write(ADDR_WIN_PAGE, 3)
    for offset in range(40):
        word = case.model.buffer[200][3]
        if offset % 2 == 0:
            case.reg_cut(CUT_CORE, offset, target_addr(5), 0x33, 0, target_addr(5), 0)
        else:
            case.reg_cut(CUT_CORE, offset, window, word, 0, ADDR_WIN_PAGE, 0)
        setup()
        mark_row()
        case.write(ADDR_WIN_PAGE, 3)
    # core reset in each cycle of a write
    for offset in range(0, 40, 3):
        case.reg_cut(CUT_CORE, offset, target_addr(6), 0, 0, target_addr(5), 0, write=True, wdata=0x55)
        case.read(target_addr(6), 0, alternative=0x55)
        case.write(target_addr(6), 0)
        setup()

    # both resets in each cfg cycle of a read
    for offset in range(12):
        case.reg_cut(CUT_BOTH, offset, target_addr(5), 0x33, 0, ADDR_ID, ID_VALUE)
        setup()

    # a window read waiting for the sweep, cut by a cfg reset, then a read of another register
    for offset in range(0, 24, 2):
        case.reg_cut(CUT_SWEEP_READ, offset, ADDR_WINDOW, 0, 0, ADDR_ID, ID_VALUE)
        case.read(ADDR_STATUS, 0, mask=0x1FE)
        setup()

    # A read raised during a core reset and cut by a cfg reset whose pin falls 30 ns after the core reset's.
    # The core reset lasts 0 to 15 ns longer than its minimum, in quarter-nanosecond steps, so that the
    # request falls in each core cycle around the end of the core reset. The read after it must return its
    # own register.
    before = 0x33
    for offset in range(0, 61):
        case.reg_cut(CUT_RAISED_IN_RESET, offset, target_addr(5), before, 0, ADDR_ID, ID_VALUE, cfg_delay_ns=30)
        before = 0
    setup()

    # the block still works
    case.mode(GAP_RANDOM, 10, ready_random=True, ready_percent=70)
    case.sync()
    traffic_block(case, rng, 15, shapes)
    case.sync()
    case.read_counters()
    case.read_contexts()
    case.check_buffer(0, 32)
    return case


def contexts():
    """Completion, queueing and waits: R3, R4, the second review's cases 1 and 2, and ranges that touch."""
    case = Case("contexts", seed=21)
    rng = case.rng
    case.mode(GAP_NONE, ready_random=True, ready_percent=70)
    case.targets({1: 1, 2: 2, 3: 1, 5: 4, 6: 2, 7: 1, 8: 3, 9: 3, 10: 5, 11: 1})
    case.sync()

    # R3: the next reduction's packet right behind the completing one, while another drain holds the queue
    case.packet(2, 100, BF16, 4)
    case.packet(1, 0, FP32, 64)
    case.packet(2, 100, BF16, 4)
    case.packet(2, 100, BF16, 4)
    case.packet(2, 100, BF16, 4)
    case.sync()
    case.read_counters()
    case.read_contexts()

    # R4: a header naming other rows and contexts overlaps a draining context and fails its CRC
    case.packet(3, 160, BF16, 32)
    case.packet(10, 170, BF16, 8, crc=True)
    case.packet(3, 176, FP32, 4, crc=True)
    case.packet(3, 160, BF16, 32)
    case.packet(10, 150, FP32, 16, crc=True)
    case.sync()
    case.read_counters()
    case.read_contexts()
    case.check_buffer(144, 48)

    # case 1: a failed first packet with a corrupted start row, then four good ones
    case.packet(5, 68, BF16, 8, crc=True)
    for _ in range(4):
        case.packet(5, 64, BF16, 8)
    case.sync()
    case.read_contexts()
    case.check_buffer(64, 12)

    # case 2: a one-row context completing while the drain is idle, then the next reduction
    for _ in range(3):
        case.packet(6, 220, BF16, 1)
        case.packet(6, 220, BF16, 1)
    case.sync()
    for _ in range(4):
        case.packet(7, 221, FP32, 1)
    case.packet(6, 220, BF16, 1)
    case.packet(6, 220, BF16, 1)
    case.sync()
    case.check_buffer(216, 8)

    # overlapping open contexts: the first to drain clears the shared rows
    for _ in range(2):
        case.packet(8, 100, FP32, 8)
        case.packet(9, 104, BF16, 8)
    case.packet(8, 100, FP32, 8)
    case.packet(9, 104, BF16, 8)
    case.sync()
    case.read_contexts()
    case.check_buffer(96, 16)

    # a stopped transmit port: one context DRAINING, two QUEUED, and a packet held behind one of them
    case.mode(GAP_NONE, ready_random=True, ready_percent=0)
    case.targets({0: 1, 1: 1, 2: 1})
    case.packet(0, 0, FP32, 8)
    case.packet(1, 16, BF16, 4)
    case.packet(2, 24, FP32, 2)
    words = {context: case.model.contexts[context].status_word() for context in range(3)}
    case.packet(1, 16, BF16, 4)
    case.wait(200)
    case.read(ADDR_STATUS, (2 << 4) | (1 << 3) | (1 << 2))
    case.read(status_addr(0), (words[0] & ~0x3) | 3)
    case.read(status_addr(1), words[1])
    case.read(status_addr(2), words[2], wait=True)
    case.mode(GAP_NONE, ready_random=True, ready_percent=70)
    case.sync()
    case.read_counters()
    case.read_contexts()

    # a queue of completions behind a slow transmit port
    case.mode(GAP_NONE, ready_random=True, ready_percent=25)
    case.targets({context: 1 for context in range(16)})
    for context in range(16):
        case.packet(context, 230 + context, rng.choice((FP32, BF16)), 1)
    case.sync()
    case.read_counters()
    case.read_contexts()

    # Each context in turn is QUEUED behind a one-row drain that fits the transmit registers, so that drain
    # ends with the port stopped, and the context is taken once the next context's header has gone by. That
    # packet comes after a gap, so it is checked against the registered range, overlaps the last row and
    # waits. CTX_STATUS of the DRAINING context keeps the fields it completed with.
    for context in range(16):
        start = 15 * context + 1
        fmt = BF16 if context % 2 == 0 else FP32
        case.mode(GAP_NONE, ready_random=True, ready_percent=0)
        case.packet((context + 8) % 16, 250 - context, BF16, 1)
        case.packet(context, start, fmt, 2)
        word = (case.model.contexts[context].status_word() & ~0x3) | 3
        case.packet((context + 1) % 16, start + 1, 1 - fmt, 3, gap=3)
        case.wait(100)
        case.read(ADDR_STATUS, (1 << 3) | (1 << 2))
        case.read(status_addr(context), word, wait=True)
        case.mode(GAP_NONE, ready_random=True, ready_percent=70)
        case.sync()

    # Ranges that touch the range of a QUEUED context, rows 41 to 48 of context 15. Context 14's drain is
    # stopped at its header by the transmit port, so no row of context 15 is read while the packets arrive. A
    # range that ends on row 40 or starts on row 49 must not wait, and one that ends on row 41 or starts on
    # row 48 must. Each side is checked right behind the completing packet and later, from even and odd rows.
    queued_status = (1 << 4) | (1 << 2)
    waiting_status = queued_status | (1 << 3)
    case.mode(GAP_NONE, ready_random=True, ready_percent=70)
    case.targets({context: 100 for context in range(14)})
    case.targets({14: 1, 15: 1})
    case.write(ADDR_WAIT_CYCLES, 0)

    def hold_queue(next_to_completion, stall_limit=0):
        case.mode(GAP_NONE, ready_random=True, ready_percent=0, stall_limit=stall_limit)
        case.packet(14, 200, FP32, 2)
        case.packet(15, 41, BF16, 8)
        case.packet(*next_to_completion)

    def release():
        case.mode(GAP_NONE, ready_random=True, ready_percent=70)
        case.sync()

    # no waits: a wait longer than 40 cycles stops the run
    hold_queue((4, 38, FP32, 3), stall_limit=40)
    case.packet(5, 49, BF16, 2)
    case.packet(6, 40, BF16, 1)
    case.packet(7, 34, FP32, 7)
    case.packet(8, 39, BF16, 2)
    case.packet(9, 50, FP32, 1)
    case.read(ADDR_STATUS, queued_status, fence=True)
    case.read(ADDR_WAIT_CYCLES, 0, wait=True)
    release()

    # ends on the first row, checked after the verdict
    hold_queue((5, 49, BF16, 2), stall_limit=40)
    case.read(ADDR_STATUS, queued_status, fence=True, wait=True)
    case.mode(GAP_NONE, ready_random=True, ready_percent=0)
    case.packet(10, 38, FP32, 4)
    case.wait(150)
    case.read(ADDR_STATUS, waiting_status, wait=True)
    release()

    # ends on the first row, right behind the completing packet
    hold_queue((11, 36, BF16, 6))
    case.wait(150)
    case.read(ADDR_STATUS, waiting_status, wait=True)
    release()

    # starts on the last row, checked after the verdict
    hold_queue((9, 50, FP32, 1), stall_limit=40)
    case.read(ADDR_STATUS, queued_status, fence=True, wait=True)
    case.mode(GAP_NONE, ready_random=True, ready_percent=0)
    case.packet(12, 48, FP32, 2)
    case.wait(150)
    case.read(ADDR_STATUS, waiting_status, wait=True)
    release()

    # starts on the last row, right behind the completing packet
    hold_queue((13, 48, BF16, 1))
    case.wait(150)
    case.read(ADDR_STATUS, waiting_status, wait=True)
    release()

    # context 15 itself DRAINING and stopped at its header
    case.mode(GAP_NONE, ready_random=True, ready_percent=0)
    case.packet(15, 41, BF16, 8)
    word = (case.model.contexts[15].status_word() & ~0x3) | 3
    case.packet(10, 38, FP32, 4)
    case.wait(150)
    case.read(ADDR_STATUS, (1 << 3) | (1 << 2))
    case.read(status_addr(15), word, wait=True)
    release()
    case.read_counters()
    case.read_contexts()
    case.check_buffer(32, 24)
    return case


def random_mix():
    """Random traffic of every kind above, with random gaps and back-pressure."""
    case = Case("random", seed=1)
    rng = case.rng
    case.mode(GAP_RANDOM, 30, ready_random=True, ready_percent=60)
    case.sync()
    shapes = {}
    opened = {}

    def new_shape(context):
        fmt = rng.choice((FP32, BF16))
        count = rng.choice((1, 1, 2, 3, 4, 8, 16))
        start = rng.randrange(0, 256 - count + 1)
        shapes[context] = (start, fmt, count)
        case.write(target_addr(context), rng.randint(1, 4), wait=False)

    for context in range(16):
        new_shape(context)
    case.sync()
    for step in range(900):
        context = rng.randrange(16)
        start, fmt, count = shapes[context]
        entry = case.model.contexts[context]
        if entry.state == 0 and context in opened and opened[context] and rng.random() < 0.5:
            # an idle context may start over on other rows; its target only changes when nothing is open
            start = rng.randrange(0, 256 - count + 1)
            shapes[context] = (start, fmt, count)
        roll = rng.random()
        expected = 2 * count if fmt == FP32 else count
        if roll < 0.08:
            case.packet(context, start, fmt, count, crc=True, length=rng.choice((None, rng.randint(1, expected))))
        elif roll < 0.12:
            case.packet(context, start, fmt, count, length=rng.randint(1, expected + 2))
        elif roll < 0.15:
            case.packet(context, rng.randrange(0, 200), rng.choice((FP32, BF16, 2)), rng.randint(1, 8),
                        crc=rng.random() < 0.5)
        elif roll < 0.22:
            keeps = [rng.choice((KEEP_ALL, KEEP_ALL, 0x0000, 0xFF00, 0x0FF0, 0x00F0, 0x7FFF))
                     for _ in range(expected)]
            case.packet(context, start, fmt, count, keeps=keeps, crc=rng.random() < 0.2)
        else:
            case.packet(context, start, fmt, count, header_noise=rng.random() < 0.2)
        opened[context] = True
        entry = case.model.contexts[context]
        if entry.state == 1:
            shapes[context] = (entry.start, entry.fmt, entry.count)
        if step % 20 == 0:
            case.read_constants()
    case.sync()
    case.read_counters()
    case.read_contexts()
    case.check_buffer(0, 256)
    return case


RUNS = {
    "workload": workload,
    "partial": partial,
    "idle": idle,
    "partial_seed2": lambda: partial("partial_seed2", seed=2),
    "partial_seed3": lambda: partial("partial_seed3", seed=3),
    "idle_seed2": lambda: idle("idle_seed2", seed=2, burst=True),
    "idle_seed3": lambda: idle("idle_seed3", seed=3, burst=True),
    "crc_rollback": crc_rollback,
    "forwarding": forwarding,
    "lanes_values": lanes_values,
    "backpressure": backpressure,
    "core_reset": core_reset,
    "cfg_reset": cfg_reset,
    "reset_min": reset_min,
    "contexts": contexts,
    "random": random_mix,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    args = parser.parse_args()
    for name in args.runs or RUNS:
        case = RUNS[name]()
        records, beats = case.write_files()
        print(f"{name}: {records} records, {beats} tx beats, {len(case.images)} buffer images")


if __name__ == "__main__":
    main()
