"""Transaction-level reference model of inr_slice."""

from collections import deque

from fp import bf16_round, bf16_widen, fp32_add

ROWS = 256
ELEMENTS = 8
CONTEXTS = 16
KEEP_ALL = 0xFFFF
NEGATIVE_ZERO = 0x80000000

FP32 = 0
BF16 = 1

IDLE = 0
OPEN = 1
QUEUED = 2
DRAINING = 3

ID_VALUE = 0x494E5201

ADDR_ID = 0x000
ADDR_STATUS = 0x004
ADDR_PARAM = 0x008
ADDR_GOOD_PKTS = 0x010
ADDR_CRC_ERRS = 0x014
ADDR_RULE_ERRS = 0x018
ADDR_DRAINS = 0x01C
ADDR_WAIT_CYCLES = 0x020
ADDR_WIN_PAGE = 0x030
ADDR_CTX_TARGET = 0x100
ADDR_CTX_STATUS = 0x140
ADDR_WINDOW = 0x800

COUNTER_NAMES = {
    ADDR_GOOD_PKTS: "good_packets",
    ADDR_CRC_ERRS: "crc_errors",
    ADDR_RULE_ERRS: "rule_errors",
    ADDR_DRAINS: "drains",
}


def header(context: int, start_row: int, fmt: int, count: int) -> int:
    if not 0 <= context < CONTEXTS:
        raise ValueError("context out of range")
    if not 0 <= start_row < ROWS:
        raise ValueError("start row out of range")
    if not 0 <= fmt <= 3:
        raise ValueError("format out of range")
    if not 1 <= count <= ROWS:
        raise ValueError("count out of range")
    return context | (start_row << 8) | (fmt << 16) | ((count - 1) << 24)


def fp32_beat(elements: list) -> int:
    data = 0
    for i, value in enumerate(elements):
        data |= (value & 0xFFFFFFFF) << (32 * i)
    return data


def bf16_beat(elements: list) -> int:
    data = 0
    for i, value in enumerate(elements):
        data |= (value & 0xFFFF) << (16 * i)
    return data


def fp32_payload(rows: list) -> list:
    """Two beats per row of eight FP32 patterns, half 0 first."""
    beats = []
    for row in rows:
        beats.append(fp32_beat(row[0:4]))
        beats.append(fp32_beat(row[4:8]))
    return beats


def bf16_payload(rows: list) -> list:
    """One beat per row of eight BF16 patterns."""
    return [bf16_beat(row) for row in rows]


class Context:
    def __init__(self):
        self.state = IDLE
        self.fmt = 0
        self.start = 0
        self.count = 1
        self.contributions = 0

    def rows(self) -> range:
        return range(self.start, self.start + self.count)

    def status_word(self) -> int:
        return (self.state
                | ((self.fmt & 1) << 2)
                | (self.contributions << 8)
                | (self.start << 16)
                | ((self.count - 1) << 24))


class Packet:
    def __init__(self, context, start, count, fmt, header_broken):
        self.context = context
        self.start = start
        self.count = count
        self.fmt = fmt
        self.header_broken = header_broken
        self.payload_broken = False
        self.expected = 2 * count if fmt == FP32 else count
        self.received = 0
        self.undo = {}


class Slice:
    """inr_slice at transaction level: the order of events, not their cycles.

    Every call is one event in the order the hardware sees it: rx_beat for an
    accepted receive beat, write_reg and read_reg for a performed register
    access. The hardware's timing-dependent behaviour is made deterministic:

    - Drains run in completion order, one at a time, each to its end.
    - A drain is deferred until drain_until_idle() is called, or until a
      well-formed header names a QUEUED context or overlaps the rows of one.
      The hardware holds that packet's payload until the drain ends, so the
      model runs every pending drain at that header, before any payload is
      applied. The hardware drains concurrently with unrelated traffic, but
      the order of tx_beats is the same, because drains never overlap and
      rows of a queued context are never written.
    - While a drain is pending, CTX_STATUS, DRAINS, the window and buffer show
      the state before it; the hardware may be anywhere up to the drained
      state. Compare those after drain_until_idle().
    - STATUS reads None while a drain is pending, otherwise 0 (the sweep and
      restore take no time here). WAIT_CYCLES counts cycles, so it reads None.
    - Header checks use the target at the header, and completion uses the
      target at the verdict.
    - A reset discards pending drains and the packet being received. A drain
      that the hardware abandons has sent part of its beats, which the model
      cannot predict, so drain before a reset when comparing tx_beats.
    - A context that drains goes back to IDLE and keeps its other fields in
      CTX_STATUS until it opens again or the core is reset.
    """

    def __init__(self, lanes: int = 8):
        if lanes not in (4, 8):
            raise ValueError("LANES must be 4 or 8")
        self.lanes = lanes
        self.tx_beats = []
        self.reset()

    def reset(self):
        self.buffer = [[0] * ELEMENTS for _ in range(ROWS)]
        self.contexts = [Context() for _ in range(CONTEXTS)]
        self.targets = [0] * CONTEXTS
        self.drain_queue = deque()
        self.good_packets = 0
        self.crc_errors = 0
        self.rule_errors = 0
        self.drains = 0
        self.window_page = 0
        self.packet = None

    # registers

    def write_reg(self, addr: int, data: int) -> None:
        addr &= 0xFFC
        if addr in COUNTER_NAMES:
            setattr(self, COUNTER_NAMES[addr], 0)
        elif addr == ADDR_WIN_PAGE:
            self.window_page = data & 0x3
        elif ADDR_CTX_TARGET <= addr < ADDR_CTX_TARGET + 4 * CONTEXTS:
            self.targets[(addr - ADDR_CTX_TARGET) >> 2] = data & 0xFF

    def read_reg(self, addr: int):
        addr &= 0xFFC
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_STATUS:
            return None if self.drain_queue else 0
        if addr == ADDR_PARAM:
            return self.lanes
        if addr in COUNTER_NAMES:
            return getattr(self, COUNTER_NAMES[addr])
        if addr == ADDR_WAIT_CYCLES:
            return None
        if addr == ADDR_WIN_PAGE:
            return self.window_page
        if ADDR_CTX_TARGET <= addr < ADDR_CTX_TARGET + 4 * CONTEXTS:
            return self.targets[(addr - ADDR_CTX_TARGET) >> 2]
        if ADDR_CTX_STATUS <= addr < ADDR_CTX_STATUS + 4 * CONTEXTS:
            return self.contexts[(addr - ADDR_CTX_STATUS) >> 2].status_word()
        if addr >= ADDR_WINDOW:
            index = (addr - ADDR_WINDOW) >> 2
            return self.buffer[64 * self.window_page + index // ELEMENTS][index % ELEMENTS]
        return 0

    # receive

    def rx_beat(self, data: int, keep: int, last: bool, crc_err: bool) -> None:
        if self.packet is None:
            self._take_header(data, last, crc_err)
            return

        packet = self.packet
        if not packet.header_broken:
            if packet.received < packet.expected:
                self._apply_payload(packet, data, keep)
            if last and packet.received < packet.expected:
                packet.payload_broken = True
            if not last and packet.received == packet.expected:
                packet.payload_broken = True

        if last:
            self._verdict(packet, crc_err)
            self.packet = None

    def rx_packet(self, beats: list, crc_err: bool = False) -> None:
        """Header and payload with every lane kept and rx_tlast on the last beat."""
        for index, data in enumerate(beats):
            last = index == len(beats) - 1
            self.rx_beat(data, KEEP_ALL, last, crc_err and last)

    def _take_header(self, data, last, crc_err):
        context = data & 0xF
        start = (data >> 8) & 0xFF
        fmt = (data >> 16) & 0x3
        count = ((data >> 24) & 0xFF) + 1
        entry = self.contexts[context]
        broken = (
            fmt > BF16
            or start + count > ROWS
            or self.targets[context] == 0
            or (entry.state == OPEN
                and (entry.start, entry.count, entry.fmt) != (start, count, fmt))
            or last
        )
        packet = Packet(context, start, count, fmt, broken)
        if last:
            self._verdict(packet, crc_err)
            return
        if not broken and self._must_wait(packet):
            self.drain_until_idle()
        self.packet = packet

    def _must_wait(self, packet):
        for number, entry in enumerate(self.contexts):
            if entry.state in (QUEUED, DRAINING):
                if number == packet.context:
                    return True
                if entry.start < packet.start + packet.count and packet.start < entry.start + entry.count:
                    return True
        return False

    def _apply_payload(self, packet, data, keep):
        beat = packet.received
        packet.received += 1
        if packet.fmt == FP32:
            row = packet.start + beat // 2
            first = 4 * (beat % 2)
            width = 4
        else:
            row = packet.start + beat
            first = 0
            width = ELEMENTS

        if row not in packet.undo:
            packet.undo[row] = list(self.buffer[row])
        lane_bits = 32 if packet.fmt == FP32 else 16
        keep_bits = lane_bits // 8
        keep_mask = (1 << keep_bits) - 1
        for i in range(width):
            lane_keep = (keep >> (keep_bits * i)) & keep_mask
            field = (data >> (lane_bits * i)) & ((1 << lane_bits) - 1)
            if lane_keep == keep_mask:
                operand = field if packet.fmt == FP32 else bf16_widen(field)
            else:
                operand = NEGATIVE_ZERO
                if lane_keep != 0:
                    packet.payload_broken = True
            element = first + i
            self.buffer[row][element] = fp32_add(self.buffer[row][element], operand)

    def _verdict(self, packet, crc_err):
        if crc_err or packet.header_broken or packet.payload_broken:
            if crc_err:
                self.crc_errors = (self.crc_errors + 1) & 0xFFFFFFFF
            else:
                self.rule_errors = (self.rule_errors + 1) & 0xFFFFFFFF
            for row, old in packet.undo.items():
                self.buffer[row] = list(old)
            return

        self.good_packets = (self.good_packets + 1) & 0xFFFFFFFF
        entry = self.contexts[packet.context]
        if entry.state == IDLE:
            entry.state = OPEN
            entry.start = packet.start
            entry.count = packet.count
            entry.fmt = packet.fmt
            entry.contributions = 1
        else:
            entry.contributions += 1
        if entry.contributions >= self.targets[packet.context]:
            entry.state = QUEUED
            self.drain_queue.append(packet.context)

    # drain

    def drain_until_idle(self) -> None:
        while self.drain_queue:
            self._drain(self.drain_queue.popleft())

    def _drain(self, context):
        entry = self.contexts[context]
        entry.state = DRAINING
        beats = [context
                 | (entry.start << 8)
                 | (entry.fmt << 16)
                 | ((entry.count - 1) << 24)
                 | (entry.contributions << 32)]
        for row in entry.rows():
            values = self.buffer[row]
            if entry.fmt == FP32:
                beats.append(fp32_beat(values[0:4]))
                beats.append(fp32_beat(values[4:8]))
            else:
                beats.append(bf16_beat([bf16_round(value) for value in values]))
            self.buffer[row] = [0] * ELEMENTS
        for index, data in enumerate(beats):
            self.tx_beats.append((data, index == len(beats) - 1))
        entry.state = IDLE
        self.drains = (self.drains + 1) & 0xFFFFFFFF
