#!/usr/bin/env python3
"""Reference model of the Taveuni-HUB packet path, which writes the cases of the top-level bench."""

import argparse
import pathlib
import random
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
COMMAND = "python3 model/hub_model.py --write tests/cases"

# header types and transaction subtypes
TYPE_LMP = 0x00
TYPE_TP = 0x04
TYPE_DP = 0x08
TYPE_ITP = 0x0C
SUB_ACK = 1
SUB_NRDY = 2
SUB_ERDY = 3
SUB_STATUS = 4
SUB_PING = 7

# sides of the bench: devices on ports 0 to 3, the host
HOST = 4
NOWHERE = 15

# outcomes of a packet
DELIVER = 0
MAY_NRDY = 1
NRDY = 2
DROP_ROUTE = 3
DROP_ERROR = 4

# injections
INJ_HEADER_CRC = 1
INJ_PAYLOAD_CRC = 2
INJ_ABORT = 4
INJ_STATUS_HEADER = 8
INJ_STATUS_PAYLOAD = 16
INJ_MIXED_K = 32
INJ_FAR_CRC = 64
INJ_NO_BLOCK = 128
INJ_FAR_PAYLOAD = 512
INJ_LENGTH = 1024

# record operations
OP_END = 0
OP_PACKET = 1
OP_WAIT = 2
OP_QUIET = 3
OP_WRITE = 4
OP_READ = 5
OP_CONFIG = 6
OP_LINK = 7
OP_STOP = 8
OP_PHASE = 9
OP_COUNTERS = 10
OP_RESET = 11

# partner and PHY settings
SET_HOLD_CREDITS = 0
SET_HOLD_LGOOD = 1
SET_LGOOD_DELAY = 2
SET_RELEASE_MIN = 3
SET_RELEASE_MAX = 4
SET_SKIP_RATE = 5
SET_INVALID_RATE = 6
SET_ADVERT_WAIT = 7
SET_HOST_ACKS = 8
SET_IDLE_CHECK = 9
SET_DEPTH = 10
SET_ENTRIES = 11
SET_ROGUE = 12
SET_REPEAT = 13
SET_BLANK = 14
SET_FREE_ARMED = 15
SET_BAD_CREDIT = 16
SET_AUTO_EXIT = 17
SET_EXIT_DELAY = 18
SET_UPSTREAM_ALLOWANCE = 19
SET_SETTLE_MIN = 20
SET_SETTLE_MAX = 21
SET_ERROR_EXTRA = 22
SET_MEASURE = 23
SET_ACK_ON_HEADER = 24
SET_COALESCE_LGOOD = 25
SET_BAD_COMMAND = 26
SET_DROP_CREDIT = 27
SET_ERDY_ROTATION = 28

# bench phases
PH_PAYLOAD_RATE = 1
PH_ERDY_TRIAL = 3
PH_ERDY_FIGURE = 4
PH_LGOOD_OFFSET = 5
PH_STOP_AFTER_ACK = 6
PH_STOP_LOST_HEADER = 7
PH_STOP_UPSTREAM_PAYLOAD = 8
PH_EXIT_WAIT = 9
PH_EXIT_HOLD = 10
PH_STOP_AFTER_PACKET = 11
PH_READ_CLEAR = 12
PH_CLEAR_SUM = 13
PH_READ_WRITE = 14
PH_OUTSTANDING = 15
PH_STOPPER = 16
PH_OUT_RATE = 17
PH_RESTARTS = 18
PH_RESET_AFTER_PACKET = 19
PH_PORT_SETTLED = 20
PH_HELD_RESET = 21
PH_EARLIEST_STATUS_RESET = 24
PH_PAUSES = 25

# registers
REG_ID = 0x000
REG_CTRL = 0x004
REG_PORT_STATUS = 0x008
REG_SCRATCH = 0x00C
REG_DROP_COUNT = 0x010
REG_US_ERROR_COUNT = 0x014
REG_ERDY_COUNT = 0x018
ID_VALUE = 0x54485542
OKAY = 0
SLVERR = 2

# stops: a gap of this many ps from one rising edge to the next is a stop the hub must see
MIN_STOP_PS = 160_000
# a gap of 15.5 core cycles, which leaves the monitor at most 15 of the 16 quiet samples of a stop
SHORT_GAP_PS = 124_000
MAX_PAYLOAD = 1024
TRANSMIT_BUFFERS = 2
HEADER_ENTRIES = 4
WAIT_QUEUE = 4


def down_packets(port):
    return 0x020 + 0x10 * port


def up_packets(port):
    return 0x024 + 0x10 * port


def nrdy_count(port):
    return 0x028 + 0x10 * port


def error_count(port):
    return 0x02C + 0x10 * port


def desc_depth():
    text = (ROOT / "rtl" / "hub_pkg.sv").read_text()
    found = re.search(r"DESC_DEPTH\s*=\s*(\d+)", text)
    return int(found[1])


def route_port(dw0, depth):
    """Downstream port number (1 to 4 for partitions 0 to 3) that a hub at depth decodes."""
    return (dw0 >> (5 + 4 * depth)) & 0xF


class Hub:
    """What the hub does with a header from the host, seen from the ports."""

    def __init__(self):
        self.depth = 0
        self.enabled = 0xF
        self.withheld = [False] * 4
        self.buffered = [0] * 4
        self.headers = [0] * 4
        self.deferred = [False] * 4
        # a port whose device gives no credits holds this many headers before its header credits run out
        self.header_room = desc_depth() + HEADER_ENTRIES

    def decode(self, dw0):
        """The partition a header goes to, or None when the route decode drops it."""
        kind = dw0 & 0x1F
        if kind in (TYPE_LMP, TYPE_ITP):
            return None
        port = route_port(dw0, self.depth)
        if port < 1 or port > 4:
            return None
        if not (self.enabled >> (port - 1)) & 1:
            return None
        return port - 1

    def downstream(self, dw0, spaced):
        """Outcome and target of a header from the host.

        A data packet takes a transmit buffer or is answered with NRDY. Where the device holds
        its credits, buffers fill and stay full, so the outcome is certain. spaced says that the
        scenario leaves each buffer time to drain before the next data packet of that port.
        """
        partition = self.decode(dw0)
        if partition is None:
            return DROP_ROUTE, NOWHERE
        stuck = self.withheld[partition] or self.deferred[partition]
        if (dw0 & 0x1F) != TYPE_DP:
            if stuck and self.headers[partition] >= self.header_room + WAIT_QUEUE:
                return DROP_ROUTE, NOWHERE
            self.headers[partition] += stuck
            return DELIVER, partition
        if stuck:
            if self.buffered[partition] >= TRANSMIT_BUFFERS or self.headers[partition] >= self.header_room:
                return NRDY, partition
            self.buffered[partition] += 1
            self.headers[partition] += 1
            return DELIVER, partition
        return (DELIVER if spaced else MAY_NRDY), partition

    def drain(self, partition):
        self.buffered[partition] = 0
        self.headers[partition] = 0


def route_string(port, depth, rng):
    """A route string whose tier at depth is the port number, other tiers random."""
    value = 0
    for tier in range(5):
        nibble = port if tier == depth else rng.randrange(16)
        value |= nibble << (4 * tier)
    return value


def dw0_of(kind, route, address):
    return (address << 25) | (route << 5) | kind


def data_dw1(length, endpoint, direction, sequence):
    return (length << 16) | (direction << 12) | (endpoint << 8) | (sequence & 0x1F)


def tp_dw1(subtype, endpoint, direction, sequence=0, count=1):
    return (count << 21) | ((sequence & 0x1F) << 16) | (direction << 12) | (endpoint << 8) | subtype


def address_of(port, index=0):
    return 8 * port + 1 + index % 7


class Case:
    """One scenario, as the list of records of a case file."""

    def __init__(self, name, seed, hub=None):
        self.name = name
        self.rng = random.Random(seed)
        self.hub = hub or Hub()
        self.records = []
        self.serial = 1
        self.sequence = [0] * 5

    def record(self, op, a=0, b=0, c=0, delay=0, words=()):
        words = list(words) + [0] * (6 - len(words))
        self.records.append([(op << 24) | (a << 16) | (b << 8) | c, delay] + [w & 0xFFFFFFFF for w in words])

    def packet(self, source, dw0, dw1, length, outcome, target, delay=0, inject=0):
        serial = self.serial
        self.serial += 1
        seed = self.rng.getrandbits(32)
        self.record(OP_PACKET, source, target, outcome, delay, [dw0, dw1, serial, length, seed, inject])
        return serial

    # host to device
    def host_data(self, port, length, endpoint=None, address=None, delay=0, inject=0, spaced=False, direction=0,
                  route=None):
        address = address_of(port, self.rng.randrange(7)) if address is None else address
        endpoint = self.rng.randrange(16) if endpoint is None else endpoint
        route = route_string(port + 1, self.hub.depth, self.rng) if route is None else route
        dw0 = dw0_of(TYPE_DP, route, address)
        self.sequence[HOST] += 1
        outcome, target = self.hub.downstream(dw0, spaced)
        return self.packet(HOST, dw0, data_dw1(length, endpoint, direction, self.sequence[HOST]), length, outcome,
                           target, delay, inject)

    def host_tp(self, port, subtype=SUB_PING, endpoint=None, delay=0, inject=0, route=None, kind=TYPE_TP):
        address = address_of(port, self.rng.randrange(7))
        endpoint = self.rng.randrange(16) if endpoint is None else endpoint
        route = route_string(port + 1, self.hub.depth, self.rng) if route is None else route
        dw0 = dw0_of(kind, route, address)
        outcome, target = self.hub.downstream(dw0, True)
        return self.packet(HOST, dw0, tp_dw1(subtype, endpoint, 0, self.rng.randrange(32)), 0, outcome, target, delay,
                           inject)

    # device to host
    def device_data(self, port, length, endpoint=None, delay=0, inject=0):
        address = address_of(port, self.rng.randrange(7))
        endpoint = self.rng.randrange(16) if endpoint is None else endpoint
        dw0 = dw0_of(TYPE_DP, 0, address)
        self.sequence[port] += 1
        return self.packet(port, dw0, data_dw1(length, endpoint, 1, self.sequence[port]), length, DELIVER, HOST, delay,
                           inject)

    def device_tp(self, port, subtype=SUB_ERDY, delay=0, inject=0):
        address = address_of(port, self.rng.randrange(7))
        dw0 = dw0_of(TYPE_TP, 0, address)
        return self.packet(port, dw0, tp_dw1(subtype, self.rng.randrange(16), 1, self.rng.randrange(32)), 0, DELIVER,
                           HOST, delay, inject)

    def wait(self, cycles):
        self.record(OP_WAIT, delay=cycles)

    def quiet(self, limit=40000, delay=0):
        self.record(OP_QUIET, delay=delay, words=[limit])

    def write(self, address, data, strobe=0xF, response=OKAY, order=0, delay=0):
        self.record(OP_WRITE, order, delay=delay, words=[address, data, strobe, response])
        if address == REG_CTRL and strobe & 1:
            self.hub.enabled = data & 0xF
            self.hub.depth = (data >> 4) & 0x7
            self.config(HOST, SET_DEPTH, self.hub.depth)

    def read(self, address, expected, mask=0xFFFFFFFF, response=OKAY, delay=0):
        self.record(OP_READ, delay=delay, words=[address, expected, mask, response])

    def config(self, side, item, value, delay=0):
        self.record(OP_CONFIG, side, item, delay=delay, words=[value])
        if item == SET_HOLD_CREDITS and side < 4:
            self.hub.withheld[side] = bool(value)

    def link(self, side, state, clock_stops=0, exit_delay=40, auto_exit=1, delay=0):
        self.record(OP_LINK, side, state, clock_stops, delay, [exit_delay, auto_exit])

    def stop(self, side, gap_ps=MIN_STOP_PS, unstable=0, delay=0):
        self.record(OP_STOP, side, delay=delay, words=[gap_ps, unstable])

    def phase(self, ident, *words, delay=0):
        self.record(OP_PHASE, ident, delay=delay, words=list(words))

    def counters(self, clear=True, delay=0):
        self.record(OP_COUNTERS, 1 if clear else 0, delay=delay)

    def reset(self, low_ps, scratch=0, delay=0):
        self.record(OP_RESET, delay=delay, words=[low_ps, scratch])
        self.hub = Hub()

    def earliest_status_reset(self, low_ps, delay=0):
        """Chip reset with PhyStatus at the second edge of every PCLK after rst_n rises."""
        self.phase(PH_EARLIEST_STATUS_RESET, low_ps, delay=delay)
        self.hub = Hub()

    def pauses(self, gap_min_ps, gap_max_ps, edge_min, edge_max, delay=0):
        """Every PCLK paused for each gap at 1 ns steps, with PhyStatus on each edge of the return."""
        self.phase(PH_PAUSES, gap_min_ps, gap_max_ps, edge_min, edge_max, delay=delay)

    def held_reset(self, low_ps, side=None, offset=0, reception=0, delay=0):
        """Chip reset in test mode with every clock held, after a packet completes at a side or at once."""
        at_once = 1 if side is None else 0
        self.phase(PH_HELD_RESET, side or 0, offset, low_ps, reception, at_once, delay=delay)
        self.hub = Hub()

    def text(self):
        lines = [f"// generated by {COMMAND}; do not edit", f"// case {self.name}"]
        for words in self.records + [[0] * 8]:
            lines.append(" ".join(f"{w:08x}" for w in words))
        return "\n".join(lines) + "\n"


def workload():
    """Four devices keep the upstream transmitter busy with 1,024-byte data packets; the host ACKs each."""
    case = Case("workload", 1)
    case.config(HOST, SET_HOST_ACKS, 1)
    case.config(HOST, SET_RELEASE_MIN, 1)
    case.config(HOST, SET_RELEASE_MAX, 3)
    case.config(HOST, SET_MEASURE, 1)
    case.config(HOST, SET_UPSTREAM_ALLOWANCE, 40)
    case.wait(300)
    case.config(HOST, SET_IDLE_CHECK, 1)
    for index in range(8):
        for port in range(4):
            case.device_data(port, MAX_PAYLOAD, endpoint=1 + index % 4)
    case.quiet(60000)
    case.config(HOST, SET_IDLE_CHECK, 0)
    case.phase(PH_PAYLOAD_RATE, 4, 2)
    case.counters()
    return case


def erdy():
    """Uncontended ERDY latency: a port's buffers are full, NRDY goes out, then one buffer is freed."""
    case = Case("erdy", 2)
    for trial, port in enumerate([1, 3, 0, 2, 1, 3]):
        late = trial % 2 == 1
        case.config(port, SET_LGOOD_DELAY, 24 if late else 0)
        case.config(port, SET_HOLD_CREDITS, 1)
        # a restart makes the device advertise no credits at all
        case.stop(port, MIN_STOP_PS + 40_000 * trial)
        case.wait(200)
        length = 1024 if trial >= 4 else 64
        case.host_data(port, length, endpoint=2 + trial, spaced=True)
        case.host_data(port, length, endpoint=3 + trial, spaced=True, delay=20)
        case.host_data(port, 64, endpoint=4 + trial, spaced=True, delay=20)
        case.phase(PH_ERDY_TRIAL, port)
        case.hub.withheld[port] = False
        case.hub.drain(port)
        case.quiet(20000)
    case.phase(PH_ERDY_FIGURE)
    case.counters()

    # records of every port in the upper groups of its entries, so that each ERDY after the first
    # comes from the search, with all four ports draining at once
    for port in range(4):
        case.config(port, SET_HOLD_CREDITS, 1)
        case.stop(port, MIN_STOP_PS)
    case.wait(200)
    for endpoint in (0, 1, 15, 14, 12, 9, 13, 11):
        for port in range(4):
            case.host_data(port, 64, endpoint=endpoint, address=address_of(port, 0), spaced=True, delay=10)
    case.wait(600)
    case.config(HOST, SET_HOLD_CREDITS, 1)
    for port in range(4):
        case.config(port, SET_HOLD_CREDITS, 0)
        case.hub.withheld[port] = False
        case.hub.drain(port)
    case.wait(800)
    case.config(HOST, SET_ERDY_ROTATION, 1)
    case.config(HOST, SET_HOLD_CREDITS, 0)
    case.quiet(20000)
    case.config(HOST, SET_ERDY_ROTATION, 0)
    case.counters()
    return case


def timeline(case, events):
    """Emit (time, callable) events in order of time, as records with delays."""
    now = 0
    for when, action in sorted(events, key=lambda item: item[0]):
        action(max(0, when - now))
        now = max(now, when)


def stop_restart():
    """Each PCLK stopped and restarted 100 times within 50,000 cycles under traffic both ways, then the
    pauses of the run pauses with no traffic."""
    case = Case("stop_restart", 3)
    rng = case.rng
    span = 50_000
    events = []
    for side in range(5):
        times = sorted(rng.sample(range(200, span - 200, 10), 100))
        for index in range(1, 100):
            if times[index] - times[index - 1] < 120:
                times[index] = times[index - 1] + 120
        for when in times:
            gap = MIN_STOP_PS + rng.randrange(0, 320_000, 1000)
            if rng.random() < 0.1:
                gap = 8_000 + rng.randrange(0, 48_000, 1000)
            events.append((when, lambda delay, side=side, gap=gap: case.stop(side, gap, delay=delay)))
    for when in range(0, span - 2000, 140):
        port = rng.randrange(4)
        length = rng.choice([0, 8, 64, 200, 512, 1024])
        if rng.random() < 0.35:
            events.append((when, lambda delay, port=port: case.host_tp(port, delay=delay)))
        else:
            events.append((when, lambda delay, port=port, length=length: case.host_data(port, length, delay=delay)))
        source = rng.randrange(4)
        length = rng.choice([0, 16, 100, 256, 700, 1024])
        if rng.random() < 0.25:
            events.append((when + 5, lambda delay, source=source: case.device_tp(source, delay=delay)))
        else:
            events.append((when + 5, lambda delay, source=source, length=length:
                           case.device_data(source, length, delay=delay)))
    for when in (span // 3, 2 * span // 3):
        events.append((when, lambda delay: case.quiet(60000, delay=delay)))
    timeline(case, events)
    case.quiet(80000)
    case.phase(PH_RESTARTS, 90)
    case.quiet()
    case.pauses(129_000, 148_000, 2, 5)
    case.pauses(200_000, 203_000, 150, 151)
    return case


def resets():
    """Each reset alone and together, at minimum length, and at each cycle after a packet crosses; a gap
    just short of a stop, and stops with headers unacknowledged or a payload no longer whole."""
    case = Case("resets", 4)
    for side in range(5):
        case.config(side, SET_ADVERT_WAIT, 0)
    case.reset(100_000, scratch=0x1234_5678)
    case.read(REG_CTRL, 0xF)
    for index in range(6):
        case.host_data(index % 4, 256, delay=10)
        case.device_data(index % 4, 256)
    case.quiet()

    # chip reset in mid-traffic: packets in flight may be lost, nothing later
    for index in range(8):
        case.host_data(index % 4, 512)
        case.device_data(index % 4, 512)
    case.reset(100_000, scratch=0x0BAD_F00D, delay=400)
    for index in range(8):
        case.host_data(index % 4, 128, delay=5)
        case.device_data(index % 4, 128)
    case.quiet()

    # each port reset alone in mid-traffic, at the minimum stop
    for side in range(5):
        for index in range(6):
            case.host_data(index % 4, 300)
            case.device_data(index % 4, 300)
        case.stop(side, MIN_STOP_PS, delay=250)
        case.quiet()

    # a gap just short of a stop, in mid-traffic, is no reset: the port stays up and loses nothing
    for side in range(5):
        for index in range(6):
            case.host_data(index % 4, 300)
            case.device_data(index % 4, 300)
        case.stop(side, SHORT_GAP_PS, delay=250)
        case.wait(100)
        case.read(REG_PORT_STATUS, 0x11010101, 0xFF0F0F0F)
        case.quiet(8000)

    # a stop with two and then three headers sent whole and not yet acknowledged, which the
    # advertisement acknowledges, so that none goes out twice
    for side in range(5):
        for count in (2, 3):
            case.config(side, SET_HOLD_LGOOD, 1)
            for index in range(count):
                if side == HOST:
                    case.device_tp(index, delay=4)
                else:
                    case.host_tp(side, delay=4)
            case.wait(200)
            case.stop(side, MIN_STOP_PS)
            case.config(side, SET_HOLD_LGOOD, 0)
            case.quiet()

    # pclk_us stops inside a payload that the ring no longer holds whole, while three more packets
    # of its port fill the rest of that partition's receive entries; every packet is offered again
    # and goes out whole, the cut one from each of the partition's two buffers in turn
    for trial in range(2):
        case.device_data(2, MAX_PAYLOAD)
        for index in range(3):
            case.device_tp(2, delay=4)
        for index in range(3):
            for port in (0, 1, 3):
                case.device_data(port, MAX_PAYLOAD, delay=40 if index == 0 and port == 0 else 0)
        case.phase(PH_STOP_UPSTREAM_PAYLOAD, 1, 200, MIN_STOP_PS, 1)
        case.quiet(60000)

    # every reset together
    for index in range(8):
        case.host_data(index % 4, 400)
        case.device_data(index % 4, 400)
    for side in range(5):
        case.stop(side, MIN_STOP_PS, delay=300 if side == 0 else 0)
    case.reset(100_000, scratch=0x5A5A_A5A5, delay=2)
    for index in range(4):
        case.host_data(index, 64, delay=5)
        case.device_data(index, 64)
    case.quiet()

    # a stop at each cycle after a packet's end crossed into the hub, both directions
    for offset in range(0, 10):
        port = offset % 4
        case.device_data(port, 16)
        case.phase(PH_STOP_AFTER_PACKET, port, offset, MIN_STOP_PS, 0)
        case.host_data(port, 16, delay=1)
        case.phase(PH_STOP_AFTER_PACKET, port, offset, MIN_STOP_PS, 1)
        case.quiet()
        case.host_data(port, 16)
        case.phase(PH_STOP_AFTER_PACKET, HOST, offset, MIN_STOP_PS, 0)
        case.device_data(port, 16, delay=1)
        case.phase(PH_STOP_AFTER_PACKET, HOST, offset, MIN_STOP_PS, 1)
        case.quiet()

    # a chip reset at each cycle after a packet's end
    for offset in range(0, 8):
        port = offset % 4
        case.device_data(port, 16)
        case.phase(PH_RESET_AFTER_PACKET, port, offset, 100_000, 0)
        case.host_data(port, 32, delay=20)
        case.device_data(port, 32)
        case.quiet()

    # test mode: a reset with every clock held, idle and then at each cycle after a bad payload came in
    case.held_reset(100_000)
    for index in range(4):
        case.host_data(index, 64, delay=5)
        case.device_data(index, 64)
    case.quiet()
    for offset in range(0, 16):
        case.device_data(0, 16, inject=INJ_PAYLOAD_CRC)
        case.held_reset(100_000, side=0, offset=offset)
        case.device_data(0, 16, delay=20)
        case.quiet()

    # and while a partition streams a payload to the top, with more packets of that port behind
    for offset in (30, 90, 150, 210):
        case.device_data(3, 1024)
        case.held_reset(100_000, side=3, offset=offset)
        case.device_data(3, 256, delay=20)
        case.device_data(3, 1024)
        case.host_data(3, 64)
        case.quiet()

    # a chip reset after the ports have run, with PhyStatus at the earliest edge of every PCLK
    for index in range(4):
        case.host_data(index, 128, delay=5)
        case.device_data(index, 128)
    case.quiet()
    case.earliest_status_reset(100_000)
    for index in range(4):
        case.host_data(index, 64, delay=5)
        case.device_data(index, 64)
    case.quiet()
    case.counters()
    return case


def pauses():
    """Pauses of 129 to 148 ns, which the monitor may or may not take as a stop, with the link out of U0
    and PhyStatus on the second to fifth edge of the return, then stops of 200 to 203 ns with PhyStatus
    late, on edge 150 or 151, after the link is back in U0; traffic both ways before and after."""
    case = Case("pauses", 5)
    for index in range(8):
        case.host_data(index % 4, 256, delay=10)
        case.device_data(index % 4, 256)
    case.quiet()
    case.pauses(129_000, 148_000, 2, 5)
    case.pauses(200_000, 203_000, 150, 151)
    for index in range(8):
        case.host_data(index % 4, 256, delay=10)
        case.device_data(index % 4, 256)
    case.quiet()
    case.counters()
    return case


def deferral():
    """Packets for ports in U1, U2 and U3 wait and wake their link; remote wake of the upstream link."""
    case = Case("deferral", 5)
    case.wait(400)
    case.read(REG_PORT_STATUS, 0x11010101, 0xFF0F0F0F)

    # U1: exit requested while a packet waits, nothing sent before U0
    case.link(1, 1, exit_delay=600)
    case.wait(100)
    case.hub.deferred[1] = True
    case.host_data(1, 1024, endpoint=1)
    case.host_tp(1)
    case.host_data(1, 200, endpoint=2, delay=30)
    case.host_data(1, 64, endpoint=3, delay=30)
    for port in (0, 2, 3):
        case.host_data(port, 512, spaced=True)
        case.device_data(port, 512)
    case.phase(PH_EXIT_WAIT, 1, 1, 400)
    # a port restarts as its link leaves U0, so it reads up again while the link is in U1
    case.read(REG_PORT_STATUS, 0x0B << 8, 0x0F << 8)
    case.hub.deferred[1] = False
    case.hub.drain(1)
    case.quiet()

    # U1 with nothing held: no exit request; then one is held and the port is brought back by hand
    case.link(0, 1, auto_exit=0)
    case.phase(PH_EXIT_HOLD, 0, 0, 300)
    case.read(REG_PORT_STATUS, 0x03, 0x0F)
    case.host_tp(0)
    case.phase(PH_EXIT_WAIT, 0, 1, 400)
    case.phase(PH_EXIT_HOLD, 0, 1, 200)
    case.read(REG_PORT_STATUS, 0x0B, 0x0F)
    case.link(0, 0)
    case.quiet()

    # U2 with the PCLK stopped: a header wakes the port
    case.link(2, 2, clock_stops=1, exit_delay=60, auto_exit=0)
    case.wait(300)
    case.host_tp(2, subtype=SUB_STATUS)
    case.device_data(0, 256)
    case.phase(PH_EXIT_WAIT, 2, 1, 400)
    case.read(REG_PORT_STATUS, 0x0C << 16, 0x0F << 16)
    case.link(2, 0)
    case.quiet()

    # U3: a full payload waits in the buffer, two more are answered with NRDY until the exit
    case.link(3, 3, exit_delay=1000)
    case.wait(300)
    case.hub.deferred[3] = True
    case.host_data(3, 1024, endpoint=5)
    case.host_data(3, 64, endpoint=6, delay=10)
    case.host_data(3, 64, endpoint=7, delay=10)
    case.phase(PH_EXIT_WAIT, 3, 1, 400)
    case.read(REG_PORT_STATUS, 0x0E << 24, 0x0F << 24)
    case.device_data(1, 1024)
    case.device_data(2, 1024)
    case.hub.deferred[3] = False
    case.hub.drain(3)
    case.quiet()

    # remote wake: the upstream link in U3 with pclk_us stopped
    case.link(HOST, 3, exit_delay=80, auto_exit=0)
    case.wait(300)
    case.read(REG_PORT_STATUS, 0x6 << 28, 0xF << 28)
    case.device_data(2, 300)
    case.device_tp(3)
    case.phase(PH_EXIT_WAIT, HOST, 1, 600)
    case.read(REG_PORT_STATUS, 0xE << 28, 0xF << 28)
    case.link(HOST, 0)
    case.quiet()

    # remote wake with the host's own exit, and a downstream port in U2 at the same time
    case.link(HOST, 3, exit_delay=50)
    case.link(1, 2, clock_stops=1, exit_delay=30)
    case.wait(300)
    case.device_data(0, 64)
    case.host_tp(1, delay=400)
    case.quiet()

    # returns from U1 with the PCLK running, each link timed from its return
    for trial in range(3):
        for side in range(5):
            case.link(side, 1, auto_exit=0)
        case.wait(100 + 7 * trial)
        for side in range(5):
            case.link(side, 0, delay=trial)
        case.wait(300)
    case.host_data(3, 64)
    case.device_data(3, 64)
    case.quiet()
    case.counters()
    return case


def held_erdy_scene(case, port, fill, header, displaced):
    """Fills a port's two transmit buffers with the link held, gives its ERDY header to endpoint 3
    of device header, then answers each (endpoint, address) of displaced with NRDY."""
    case.config(port, SET_HOLD_CREDITS, 1)
    case.stop(port, MIN_STOP_PS)
    case.wait(200)
    case.host_data(port, 64, endpoint=1, address=fill, spaced=True)
    case.host_data(port, 64, endpoint=2, address=fill, spaced=True, delay=10)
    case.host_data(port, 64, endpoint=3, address=header, delay=40)
    for endpoint, address in displaced:
        case.host_data(port, 64, endpoint=endpoint, address=address, delay=40, inject=INJ_NO_BLOCK)
    case.wait(600)
    case.read(nrdy_count(port), 1 + len(displaced))
    case.read(REG_ERDY_COUNT, 0)
    case.config(port, SET_HOLD_CREDITS, 0)
    case.hub.withheld[port] = False
    case.hub.drain(port)
    case.quiet()
    case.counters()


def nrdy_erdy():
    """NRDY on full buffers, ERDY for every pending endpoint, drains against headers, order under load."""
    case = Case("nrdy_erdy", 6)
    for port in (1, 2):
        case.config(port, SET_HOLD_CREDITS, 1)
    case.wait(300)

    # six NRDYs on one port, more endpoints than ports
    for endpoint in range(8):
        case.host_data(2, 128, endpoint=endpoint, address=address_of(2, endpoint), delay=20)
    # two devices that share an endpoint entry
    case.host_data(1, 64, endpoint=1, address=9, delay=20)
    case.host_data(1, 64, endpoint=2, address=9, delay=20)
    case.host_data(1, 64, endpoint=5, address=9, delay=20, inject=INJ_NO_BLOCK)
    case.host_data(1, 64, endpoint=5, address=11, delay=20, inject=INJ_NO_BLOCK)
    case.wait(600)
    case.read(nrdy_count(2), 6)
    case.read(nrdy_count(1), 2)
    for port in (1, 2):
        case.config(port, SET_HOLD_CREDITS, 0)
        case.hub.withheld[port] = False
        case.hub.drain(port)
    case.quiet()
    case.counters()

    # headers without payload use up the header credits, and the next data packet is answered with NRDY
    case.config(0, SET_HOLD_CREDITS, 1)
    case.stop(0, MIN_STOP_PS)
    case.wait(200)
    for index in range(12):
        case.host_tp(0, delay=4)
    case.wait(300)
    case.host_data(0, 64, endpoint=9, delay=4)
    # four more wait in the port's queue, the next is dropped, and a data packet behind them gets NRDY
    for index in range(6):
        case.host_tp(0, delay=4)
    case.host_data(0, 64, endpoint=10, delay=4)
    case.wait(600)
    case.config(0, SET_HOLD_CREDITS, 0)
    case.hub.drain(0)
    case.quiet()
    case.counters()

    # a drain against a data packet header, swept over offsets
    for offset in range(-22, 9):
        case.config(0, SET_HOLD_LGOOD, 1)
        case.host_data(0, 32, spaced=True)
        case.host_data(0, 32, spaced=True, delay=10)
        case.wait(160)
        case.phase(PH_LGOOD_OFFSET, 0, offset & 0xFFFFFFFF)
        case.host_data(0, 32)
        case.quiet(8000)
    case.counters()

    # the ERDY never overtakes its NRDY while the upstream transmitter is busy
    case.config(3, SET_HOLD_CREDITS, 1)
    case.stop(3, MIN_STOP_PS)
    case.wait(200)
    for index in range(6):
        for port in (0, 1, 2):
            case.device_data(port, 1024)
    case.wait(600)
    for trial in range(3):
        case.host_data(3, 64, endpoint=1, spaced=True)
        case.host_data(3, 64, endpoint=2, spaced=True, delay=10)
        # the decode of this header may wait for room in the NRDY path, so either outcome stands
        case.packet(HOST, dw0_of(TYPE_DP, route_string(4, 0, case.rng), address_of(3, trial)),
                    data_dw1(64, 3 + trial, 0, trial), 64, MAY_NRDY, 3, delay=10)
        case.config(3, SET_HOLD_CREDITS, 0, delay=70)
        case.hub.drain(3)
        # the packet answered with NRDY comes again after its ERDY, and must not take a buffer of the next trial
        case.phase(PH_PORT_SETTLED, 3, 40000)
        case.wait(400)
        case.config(3, SET_HOLD_CREDITS, 1)
        case.stop(3, MIN_STOP_PS)
        case.wait(200)
    # two NRDYs in a row while the upstream transmitter streams payloads: the second decode must not
    # wait for the first NRDY long enough for its own payload to fill the upstream receive ring
    for index in range(4):
        for port in (0, 1, 2):
            case.device_data(port, 1024)
    case.wait(600)
    case.host_data(3, 64, endpoint=6, spaced=True)
    case.host_data(3, 64, endpoint=7, spaced=True, delay=10)
    for endpoint in range(8, 14):
        case.host_data(3, 1024, endpoint=endpoint, spaced=True)
    case.wait(3000)
    case.config(3, SET_HOLD_CREDITS, 0)
    case.hub.drain(3)
    case.phase(PH_PORT_SETTLED, 3, 40000)
    case.config(3, SET_HOLD_CREDITS, 1)
    case.stop(3, MIN_STOP_PS)
    case.wait(200)

    # a granted packet of another device on the entry must not redirect the ERDY that is still waiting
    case.hub.withheld[3] = True
    case.host_data(3, 64, endpoint=1, address=address_of(3, 2), spaced=True)
    case.host_data(3, 64, endpoint=2, address=address_of(3, 2), spaced=True, delay=10)
    case.host_data(3, 64, endpoint=5, address=address_of(3, 0), delay=10)
    case.wait(100)
    case.config(3, SET_HOLD_CREDITS, 0)
    case.hub.drain(3)
    case.host_data(3, 64, endpoint=5, address=address_of(3, 2), delay=120, inject=INJ_NO_BLOCK)
    case.quiet()
    case.counters()

    # every NRDY slot taken while the host gives no credits: the hub gives the host no credit
    # without a free NRDY slot behind it, so the decode never waits and the receive ring drains
    case.config(3, SET_HOLD_CREDITS, 1)
    case.stop(3, MIN_STOP_PS)
    case.config(HOST, SET_HOLD_CREDITS, 1)
    case.stop(HOST, MIN_STOP_PS)
    case.wait(300)
    case.hub.withheld[3] = True
    for endpoint in range(14):
        case.host_data(3, MAX_PAYLOAD, endpoint=endpoint, address=address_of(3, 0))
    case.wait(3000)
    case.config(HOST, SET_HOLD_CREDITS, 0)
    case.wait(600)
    case.config(3, SET_HOLD_CREDITS, 0)
    case.hub.withheld[3] = False
    case.hub.drain(3)
    case.quiet()
    case.counters()

    # the wait queue of one port alone, after each other port's, so that the round robin meets
    # it at every position; then all four filled together
    for ports in ([2], [3], [0], [1], [0, 1, 2, 3]):
        for port in ports:
            case.config(port, SET_HOLD_CREDITS, 1)
            case.stop(port, MIN_STOP_PS)
        case.wait(200)
        for index in range(case.hub.header_room + 3):
            for port in ports:
                case.host_tp(port, delay=2)
        case.wait(300)
        for port in ports:
            case.config(port, SET_HOLD_CREDITS, 0)
            case.hub.withheld[port] = False
            case.hub.drain(port)
        case.quiet()
    case.counters()

    # devices behind a downstream hub on a full port, each displacing the one before on a shared
    # entry while the port's ERDY header holds another endpoint: three ERDYs held on port 1, and
    # all four places on port 2, three on endpoint 5's entry and one on endpoint 6's
    held_erdy_scene(case, 1, fill=9, header=13, displaced=((5, 9), (5, 11), (5, 15), (5, 13)))
    held_erdy_scene(case, 2, fill=17, header=21,
                    displaced=((5, 17), (5, 19), (5, 21), (5, 23), (6, 17), (6, 19)))
    return case


def errors():
    """Header errors with LBAD and replay both ways, dropped payloads, sequence errors."""
    case = Case("errors", 7)
    case.wait(300)
    gap = 300
    for port in range(4):
        case.host_data(port, 256, inject=INJ_HEADER_CRC, spaced=True, delay=gap)
        case.device_data(port, 256, inject=INJ_HEADER_CRC, delay=gap)
        case.host_tp(port, inject=INJ_STATUS_HEADER, delay=gap)
        case.device_tp(port, inject=INJ_MIXED_K, delay=gap)
        case.device_data(port, 64, inject=INJ_FAR_CRC, delay=gap)
        case.host_data(port, 64, inject=INJ_FAR_CRC, spaced=True, delay=gap)
    case.quiet()
    case.counters()
    # error events of one port close together, so that two may fall in one cycle
    for offset in range(0, 24, 3):
        port = offset // 3 % 4
        case.host_data(port, 64, inject=INJ_FAR_CRC, spaced=True, delay=gap)
        case.device_data(port, 64, inject=INJ_HEADER_CRC, delay=offset)
    case.quiet()
    case.counters()
    for port in range(4):
        case.host_data(port, 512, inject=INJ_PAYLOAD_CRC, spaced=True, delay=gap)
        case.device_data(port, 512, inject=INJ_PAYLOAD_CRC, delay=gap)
        case.host_data(port, 100, inject=INJ_ABORT, spaced=True, delay=gap)
        case.device_data(port, 100, inject=INJ_ABORT, delay=gap)
        case.host_data(port, 40, inject=INJ_STATUS_PAYLOAD, spaced=True, delay=gap)
        case.device_data(port, 40, inject=INJ_STATUS_PAYLOAD, delay=gap)
        case.host_data(port, 12, inject=INJ_LENGTH, spaced=True, delay=gap)
        case.device_data(port, 1024, inject=INJ_LENGTH, delay=gap)
        case.host_data(port, 256, inject=INJ_FAR_PAYLOAD, spaced=True, delay=gap)
        case.device_data(port, 256, inject=INJ_FAR_PAYLOAD, delay=gap)
        case.host_data(port, 64, spaced=True, delay=gap)
        case.device_data(port, 64)
    case.quiet()
    case.counters()
    for side in range(5):
        case.config(side, SET_ROGUE, 1, delay=gap)
        case.config(side, SET_ERROR_EXTRA, 1)
        case.config(side, SET_REPEAT, 1, delay=gap)
        case.config(side, SET_BAD_CREDIT, 1, delay=gap)
        case.config(side, SET_ERROR_EXTRA, 1)
        case.config(side, SET_BAD_COMMAND, 2, delay=gap)
        case.config(side, SET_ERROR_EXTRA, 2)
        if side < 4:
            case.host_data(side, 64, spaced=True, delay=gap)
            case.device_data(side, 64)
    case.quiet()
    case.counters()

    # the replay after LBAD takes no credit: the device gives one credit and rejects the first header
    case.config(1, SET_ENTRIES, 1)
    case.stop(1, MIN_STOP_PS)
    case.wait(300)
    case.host_data(1, 256, inject=INJ_FAR_CRC, spaced=True)
    case.host_data(1, 64, spaced=True, delay=20)
    case.quiet()
    case.config(1, SET_ENTRIES, 4)
    case.stop(1, MIN_STOP_PS)
    case.wait(300)

    # LBAD during a full payload: the payload ends with DPPEND before the LRTY
    case.host_data(2, MAX_PAYLOAD, inject=INJ_FAR_CRC, spaced=True)
    case.host_data(2, 64, spaced=True, delay=20)
    case.quiet()

    # a bad payload and the header behind it: LBAD, the header ignored, both accepted once after LRTY,
    # and LGOOD 0 only once the second copy is in whole
    case.device_data(3, 512, inject=INJ_PAYLOAD_CRC)
    case.device_data(3, 64)
    case.quiet()

    # a bad payload alone: its credit stays given, so no LCRD comes for its entry before the replay
    case.device_data(0, 512, inject=INJ_PAYLOAD_CRC)
    case.quiet()
    case.counters()

    # upstream replays behind headers without payload: the host rejects the first of three
    # transaction packets while the data packet behind them streams, and more payloads wait to
    # refill the ring during the replay; then the same with a pclk_us stop inside the payload
    for trial in range(2):
        for port in range(4):
            case.device_tp(port, inject=INJ_FAR_CRC if trial == 0 else 0)
            case.device_tp(port)
            case.device_tp(port)
            case.device_data(port, MAX_PAYLOAD)
            case.device_data(port, MAX_PAYLOAD)
            case.device_data(port, 600)
            if trial == 1:
                case.phase(PH_STOP_UPSTREAM_PAYLOAD, 1, 100 + 30 * port, MIN_STOP_PS, 1)
            case.quiet(60000)
    case.counters()
    return case


def regs():
    """Every register: reset values, strobes, read-only and unmapped addresses, counters, collisions."""
    case = Case("regs", 8)
    case.config(HOST, SET_SETTLE_MIN, 70)
    case.config(HOST, SET_SETTLE_MAX, 80)
    case.reset(100_000)
    case.read(REG_ID, ID_VALUE)
    case.read(REG_CTRL, 0xF)
    # link training reads U3 until Polling ends, and no port is up yet
    case.read(REG_PORT_STATUS, 0x66060606)
    case.read(REG_SCRATCH, 0)
    for address in [REG_DROP_COUNT, REG_US_ERROR_COUNT, REG_ERDY_COUNT] + [
            f(port) for port in range(4) for f in (down_packets, up_packets, nrdy_count, error_count)]:
        case.read(address, 0)
    case.config(HOST, SET_SETTLE_MIN, 12)
    case.config(HOST, SET_SETTLE_MAX, 24)
    case.wait(600)
    case.read(REG_PORT_STATUS, 0x11010101, 0xFF0F0F0F)

    # scratch and its byte strobes
    value = 0
    for data, strobe, order in [(0xA5A55A5A, 0xF, 0), (0xFFFFFFFF, 0x1, 1), (0x00000000, 0x2, 2), (0x12345678, 0x4, 0),
                                (0x87654321, 0x8, 1), (0xDEADBEEF, 0x5, 2), (0xCAFEF00D, 0xA, 0), (0x0F0F0F0F, 0x0, 1)]:
        case.write(REG_SCRATCH, data, strobe, order=order)
        mask = sum(0xFF << (8 * byte) for byte in range(4) if strobe >> byte & 1)
        value = (value & ~mask) | (data & mask)
        case.read(REG_SCRATCH, value)

    # control fields
    case.write(REG_CTRL, 0xFFFFFF8F)
    case.read(REG_CTRL, 0x0F)
    case.write(REG_CTRL, 0xFFFFFFFF, strobe=0xE)
    case.read(REG_CTRL, 0x0F)
    case.write(REG_CTRL, 0x0000_0027)
    case.read(REG_CTRL, 0x27)
    case.write(REG_CTRL, 0x0000_000F)

    # read-only and unmapped addresses
    case.write(REG_ID, 0, response=OKAY)
    case.read(REG_ID, ID_VALUE)
    case.write(REG_PORT_STATUS, 0xFFFFFFFF, response=OKAY)
    case.read(REG_PORT_STATUS, 0x11010101, 0xFF0F0F0F)
    for address in [0x01C, 0x060, 0x064, 0x0FC, 0x100, 0x400, 0xFFC]:
        case.read(address, 0, response=SLVERR)
        case.write(address, 0xFFFFFFFF, response=SLVERR)
    case.read(REG_SCRATCH, value)
    case.read(REG_CTRL, 0x0F)

    # route decode at every depth, drops, disabled ports
    for depth in range(5):
        case.write(REG_CTRL, 0x0F | depth << 4)
        for port in range(4):
            case.host_tp(port, delay=4)
            case.host_data(port, 16, spaced=True, delay=4)
        for bad in (0, 5, 9, 15):
            case.host_tp(0, route=route_string(bad, depth, case.rng), delay=4)
        case.host_tp(1, kind=TYPE_LMP, delay=4)
        case.host_tp(2, kind=TYPE_ITP, delay=4)
        case.quiet()
    case.write(REG_CTRL, 0x0B)
    case.host_tp(2, delay=4)
    case.host_data(2, 32, spaced=True, delay=4)
    case.host_tp(1, delay=4)
    case.quiet()
    case.write(REG_CTRL, 0x0F)
    for port in range(4):
        case.device_data(port, 32)
        case.device_tp(port)
    case.quiet()
    case.counters()

    # a read and a write of one register in one cycle, and responses kept waiting
    case.phase(PH_READ_WRITE, REG_SCRATCH, 0x600DCAFE, value)
    case.read(REG_SCRATCH, 0x600DCAFE)
    case.phase(PH_OUTSTANDING, REG_SCRATCH, 0x13579BDF)

    # a counter cleared in the cycle of its event, swept over the event stream
    for trial in range(16):
        for index in range(12):
            case.host_tp(1)
        case.phase(PH_READ_CLEAR, down_packets(1), 10 + 2 * trial)
        case.quiet(4000)
        case.phase(PH_CLEAR_SUM, down_packets(1), 12)
    case.counters()
    return case


def burst(seed=9, name="burst", again=()):
    """A device bursts four full packets while the three others saturate the upstream link, then short
    payloads, packets held behind a full upstream header buffer, and mixed packets from every device;
    the mixed block is repeated as drawn from each seed in again."""
    case = Case(name, seed)
    burst_lead(case)
    burst_mixed(case)
    for other in again:
        # the generator as the case drawn from that seed holds it at its mixed block
        lead = Case(name, other)
        burst_lead(lead)
        case.rng = lead.rng
        burst_mixed(case)
    return case


def burst_lead(case):
    case.config(HOST, SET_HOST_ACKS, 1)
    for index in range(6):
        for port in (1, 2, 3):
            case.device_data(port, MAX_PAYLOAD)
    case.wait(400)
    for index in range(4):
        case.device_data(0, MAX_PAYLOAD, endpoint=index)
    case.quiet(60000)
    case.counters()

    # short payloads, odd and even in words, from every device; the upstream transmitter never
    # idles while the hub holds one
    case.config(HOST, SET_IDLE_CHECK, 1)
    for length in (4, 33, 100, 8, 1, 60, 12, 2):
        for port in range(4):
            case.device_data(port, length)
    case.quiet(60000)
    case.config(HOST, SET_IDLE_CHECK, 0)

    # the host gives no credits and four headers fill the upstream header buffer, so a header of
    # port 0 waits at the top with the next packet behind it, and a third packet comes while the
    # top takes no word of that port; all go out whole once the credits come
    case.config(HOST, SET_HOLD_CREDITS, 1)
    case.stop(HOST, MIN_STOP_PS)
    case.wait(300)
    for port in (1, 2, 3, 1):
        case.device_tp(port, delay=10)
    case.wait(100)
    case.device_tp(0)
    case.device_data(0, 0, delay=10)
    case.wait(100)
    case.device_data(0, 64)
    case.wait(300)
    case.config(HOST, SET_HOLD_CREDITS, 0)
    case.quiet()
    case.counters()


def burst_mixed(case):
    # header-only, short and full data packets from every device, so that a complete packet waits
    # while another payload streams into the transmit ring; the transmitter never idles with one held
    rng = case.rng
    case.config(HOST, SET_IDLE_CHECK, 1)
    for index in range(40):
        for port in range(4):
            choice = rng.random()
            delay = rng.randrange(0, 40)
            if choice < 0.3:
                case.device_tp(port, delay=delay)
            elif choice < 0.65:
                case.device_data(port, rng.choice([1, 4, 16, 60, 100, 200]), delay=delay)
            else:
                case.device_data(port, MAX_PAYLOAD, delay=delay)
    case.quiet(60000)
    case.config(HOST, SET_IDLE_CHECK, 0)
    case.counters()


def out_traffic():
    """The host streams full data packets to the four ports in turn, then header packets to each port."""
    case = Case("out_traffic", 10)
    case.config(HOST, SET_MEASURE, 1)
    case.wait(200)
    for index in range(24):
        port = index % 4
        case.host_data(port, MAX_PAYLOAD, endpoint=index // 4 % 8, address=address_of(port, index // 4), spaced=True)
    case.quiet(60000)
    case.phase(PH_OUT_RATE, 4, 2)

    # back-to-back header packets to each port, carried on as fast as the host sends them, so
    # that none waits long enough to be dropped
    for port in range(4):
        for index in range(64):
            case.host_tp(port)
        case.quiet(8000)
    case.counters()
    return case


def review():
    """Stops at the points the design review named."""
    case = Case("review", 11)
    case.wait(300)

    # pclk_us stops right after a good acknowledged full packet reached the receive ring
    first = case.host_data(1, MAX_PAYLOAD, spaced=True)
    case.host_data(2, MAX_PAYLOAD, spaced=True)
    case.phase(PH_STOP_AFTER_ACK, HOST, first, MIN_STOP_PS + 100_000, 16)
    case.quiet()

    # a downstream PCLK stops three words into a payload whose header the device never saw
    for port in range(4):
        case.config(port, SET_BLANK, case.serial)
        case.host_data(port, MAX_PAYLOAD, spaced=True)
        case.phase(PH_STOP_LOST_HEADER, port, 0, MIN_STOP_PS + 60_000)
        case.quiet()

    # a downstream PCLK stops at each cycle after a packet for its port has arrived whole, while the device
    # sends a full packet of its own
    for offset in range(0, 16):
        port = offset % 4
        case.device_data(port, MAX_PAYLOAD)
        case.host_data(port, MAX_PAYLOAD, spaced=True)
        case.phase(PH_STOP_AFTER_PACKET, HOST, offset, MIN_STOP_PS + 20_000, 0, port + 1)
        case.quiet(8000)

    # pclk_us stops 200 words into a full upstream packet with the ring refilled behind it
    for trial in range(2):
        for index in range(3):
            for port in range(4):
                case.device_data(port, MAX_PAYLOAD)
        case.phase(PH_STOP_UPSTREAM_PAYLOAD, 12 * trial + 2, 200, MIN_STOP_PS + 200_000)
        case.quiet(60000)

    # pclk_us stops inside the only payload in the ring, which is still whole for the replay, and
    # a backlog follows: once that packet is freed the ring refills at full rate again
    case.config(HOST, SET_UPSTREAM_ALLOWANCE, 40)
    case.device_data(0, MAX_PAYLOAD)
    case.phase(PH_STOP_UPSTREAM_PAYLOAD, 1, 100, MIN_STOP_PS, 1)
    for index in range(3):
        for port in range(4):
            case.device_data(port, MAX_PAYLOAD)
    case.wait(900)
    case.config(HOST, SET_IDLE_CHECK, 1)
    case.quiet(60000)
    case.config(HOST, SET_IDLE_CHECK, 0)

    # restarts through an unstable clock before PhyStatus
    for side in range(5):
        for port in range(4):
            case.host_data(port, 200, spaced=True)
            case.device_data(port, 200)
        case.stop(side, MIN_STOP_PS + 100_000, unstable=40, delay=100)
        case.quiet()
    case.counters()

    # a return to U0 with the PCLK running restarts both ends: the hub advertises again and its held
    # packet waits for the device's new LCRDs, which come late
    case.config(0, SET_ADVERT_WAIT, 30)
    case.link(0, 1, auto_exit=0)
    case.wait(200)
    case.hub.deferred[0] = True
    case.host_data(0, 256, spaced=True)
    case.host_tp(0, delay=10)
    case.wait(300)
    case.link(0, 0)
    case.hub.deferred[0] = False
    case.quiet()
    case.config(0, SET_ADVERT_WAIT, 4)

    # a dropped LCRD leaves every later one out of turn; the link stalls until a return to U0, after
    # which the hub advertises again and sends the headers it still holds
    case.config(2, SET_DROP_CREDIT, 1)
    case.config(2, SET_ERROR_EXTRA, HEADER_ENTRIES)
    for index in range(HEADER_ENTRIES + 2):
        case.host_data(2, 64, spaced=True, delay=200)
    case.wait(1500)
    case.link(2, 1, exit_delay=100)
    case.quiet()
    case.counters()
    return case


def random_mix():
    """Mixed traffic; +seed varies timing, stops, SKP and invalid words."""
    case = Case("random", 12)
    rng = case.rng
    for side in range(5):
        case.config(side, SET_SKIP_RATE, 15)
        case.config(side, SET_INVALID_RATE, 15)
        case.config(side, SET_RELEASE_MAX, 40)
    for side in (1, 3):
        case.config(side, SET_ACK_ON_HEADER, 1)
    for side in (0, 2, HOST):
        case.config(side, SET_COALESCE_LGOOD, 1)
    case.wait(300)
    case.phase(PH_STOPPER, 30000, 300)
    for block in range(6):
        if block % 2 == 1:
            case.quiet(60000)
            port = rng.randrange(4)
            case.link(port, 1 + block % 3, clock_stops=block % 3 == 2, exit_delay=rng.randrange(20, 120))
        for index in range(50):
            choice = rng.random()
            port = rng.randrange(4)
            delay = rng.randrange(0, 40)
            length = rng.choice([0, 1, 2, 3, 4, 5, 33, 128, 255, 511, 1023, 1024])
            if choice < 0.3:
                case.host_data(port, length, delay=delay)
            elif choice < 0.4:
                case.host_tp(port, subtype=rng.choice([SUB_ACK, SUB_STATUS, SUB_PING]), delay=delay)
            elif choice < 0.45:
                case.host_tp(port, route=route_string(rng.choice([0, 5, 6, 7, 8, 12, 15]), case.hub.depth, rng),
                             delay=delay)
            elif choice < 0.5:
                case.host_tp(port, kind=rng.choice([TYPE_LMP, TYPE_ITP]), delay=delay)
            elif choice < 0.85:
                case.device_data(port, length, delay=delay)
            else:
                case.device_tp(port, delay=delay)
        if block == 3:
            case.quiet(60000)
            case.write(REG_CTRL, 0x0F | 3 << 4)
    case.quiet(80000)
    return case


SCENARIOS = {
    "workload": workload,
    "erdy": erdy,
    "stop_restart": stop_restart,
    "resets": resets,
    "pauses": pauses,
    "deferral": deferral,
    "nrdy_erdy": nrdy_erdy,
    "errors": errors,
    "regs": regs,
    "burst": lambda: burst(again=(22,)),
    "out_traffic": out_traffic,
    "review": review,
    "random": random_mix,
}

# the burst case drawn again from other seeds, for other orders of short and full payloads in its mixed block
BURST_SEEDS = (1, 2, 8, 14, 15, 16, 22, 27, 31, 38, 40)
for burst_seed in BURST_SEEDS:
    SCENARIOS[f"burst_seed{burst_seed}"] = lambda seed=burst_seed: burst(seed, f"burst_seed{seed}")

# cases written for the bench by hand, with the reason that the model does not make them
BENCH_WRITTEN = {
    "stop_restart_campaign": "the bench draws its traffic and stops from +seed and checks them itself, so the "
                             "file holds only the partner settings and the campaign's limits",
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--write", metavar="DIR", help="write every case file into DIR")
    group.add_argument("--check", metavar="DIR", help="fail if a case file in DIR differs from the model's")
    args = parser.parse_args()
    folder = pathlib.Path(args.write or args.check)
    differ = []
    for name, build in SCENARIOS.items():
        text = build().text()
        path = folder / f"{name}.hex"
        if args.write:
            folder.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
        elif not path.exists() or path.read_text() != text:
            differ.append(name)
    if args.check:
        stale = sorted(p.stem for p in folder.glob("*.hex") if p.stem not in SCENARIOS and p.stem not in BENCH_WRITTEN)
        for name in sorted(BENCH_WRITTEN):
            if (folder / f"{name}.hex").exists():
                print(f"{folder}/{name}.hex is written for the bench: {BENCH_WRITTEN[name]}")
        for name in differ:
            print(f"{folder}/{name}.hex differs from the model; run {COMMAND}")
        for name in stale:
            print(f"{folder}/{name}.hex is not made by the model")
        if differ or stale:
            return 1
        print(f"{len(SCENARIOS)} case files match the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
