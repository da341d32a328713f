#!/usr/bin/env python3
"""Writes the testbench programs in tests/cases/ from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tre_model as model  # noqa: E402
from tre_model import PORTS, STREAMS, SPEED_ONE  # noqa: E402

NS_PER_CYCLE = model.TB_INC / (1 << model.TB_FRAC_BITS)
SECOND = 1_000_000_000

OP_PAYLOAD = 0x01
OP_RAW = 0x02
OP_BEAT = 0x03
OP_FRAME = 0x04
OP_COMMAND = 0x05
OP_HEADER = 0x7E
PROGRAM_MAGIC = 0x54524531

CMD_ENABLE = 1
CMD_DISABLE = 2
CMD_WRITE = 3
CMD_READ = 4
CMD_WRITE_START = 5
CMD_WAIT_SENT = 6
CMD_WAIT_IDLE = 7
CMD_WAIT = 8
CMD_CHECK_COUNTS = 9
CMD_MAC_MODE = 10
CMD_DMA_MODE = 11
CMD_RESET_MAIN = 12
CMD_RESET_MGMT = 13
CMD_RESET_BOTH = 14
CMD_RESET_CROSSING = 15
CMD_CHECK_TIMED = 16
CMD_MEASURE = 17
CMD_EXPECT_STALL = 18
CMD_READ_TIME = 19
CMD_NOTE = 20
CMD_EPOCH = 21
CMD_READ_WINDOW = 22
CMD_PRESET = 23

PARAMS_VALUE = PORTS << 8 | STREAMS
REG_ID = 0x00
REG_PARAMS = 0x01
REG_TIME_LO = 0x02
REG_DROPPED = 0x04
REG_FRAMING = 0x05
REG_ENABLE = 0x0
REG_SPEED = 0x1
REG_START_LO = 0x2
REG_START_HI = 0x3
REG_LATE = 0x4
REG_DISCARDED = 0x5

MAC_READY = 0
MAC_HOLD = 1
MAC_RANDOM = 2
MAC_BURSTS = 3
MAC_STALL_LAST = 4
MAC_SLOW = 5

FULL_FRAME = 1518
PRODUCT_BITS = 72
MASK48 = (1 << 48) - 1


def port_reg(port, offset):
    return 0x10 * (port + 1) + offset


def wire_ns(length):
    """100GbE time of a frame with its preamble and gap."""
    return (length + 20) * 8 / 100


def cycles_ns(cycles):
    return cycles * NS_PER_CYCLE


class Case:
    """One bench program and the model state that predicts its outcome."""

    def __init__(self, name, seed, watchdog_us):
        self.name = name
        self.rng = random.Random(seed)
        self.words = [OP_HEADER | PROGRAM_MAGIC << 8 | watchdog_us << 40]
        self.next_tag = 1
        self.count_origin = 0
        self._reset_model()

    def _reset_model(self):
        self.captures = [model.Capture(port) for port in range(PORTS)]
        self.parsers = [model.Parser(port) for port in range(PORTS)]
        self.slices = [model.Slice() for _ in range(PORTS)]
        self.alternatives = [model.Slice() for _ in range(PORTS)]
        self.pending = [None] * PORTS
        self.time_origin = [0] * PORTS
        self.untimed = [False] * PORTS

    # Program words

    def command(self, sub, port=0, flags=0, a=0, b=0, c=0, d=0):
        self.words.append(OP_COMMAND | sub << 8 | port << 16 | flags << 24 | (a & 0xFFFFFFFF) << 32
                          | (b & 0xFFFFFFFF) << 64 | (c & MASK48) << 96 | (d & MASK48) << 144)

    def _chunk(self, chunk):
        payload = model.payload_tag(chunk)
        if payload is None:
            self.words.append(OP_RAW | chunk << 8)
        else:
            self.words.append(OP_PAYLOAD | payload[0] << 8 | payload[1] << 32)

    def _frame(self, record, offset, alternative, discard):
        assert record.tag < 1 << 16
        untimed = int(self.untimed[record.port]) << 13
        self.words.append(OP_FRAME | record.port << 8 | int(discard) << 12 | untimed | record.stream << 16
                          | record.tag << 24 | record.length << 48
                          | (offset or 0) << 80 | (alternative or 0) << 128)

    # Records and beats

    def record(self, port, stream, length, timestamp, **header):
        tag = self.next_tag
        self.next_tag += 1
        timestamp = (timestamp + self.time_origin[port]) & model.MASK64
        self.captures[port].add(model.Record(port, stream, length, timestamp, tag, **header))
        return tag

    def send(self, ports=range(PORTS), align=True):
        for port in ports:
            capture = self.captures[port]
            if align:
                capture.pad_to_beat()
            for beat in capture.take():
                for chunk in beat.chunks:
                    self._chunk(chunk)
                self.words.append(OP_BEAT | port << 8 | int(beat.last) << 12)
                for record in self.parsers[port].feed(beat):
                    offset = self.slices[port].accept(record)
                    alternative = self.alternatives[port].accept(record)
                    self._frame(record, offset, alternative, offset is None)

    def dropped(self):
        return (self.count_origin + sum(parser.dropped for parser in self.parsers)) & model.MASK32

    def framing(self):
        return (self.count_origin + sum(parser.framing for parser in self.parsers)) & model.MASK32

    # Commands

    def enable(self, port, speed=SPEED_ONE, lead_ns=0, anchor=0, epoch=False, alternative=None,
               keep_speed=False, keep_start=False, pending=False, fixed_time=False):
        """Timestamps after an enable count from a random origin, so that
        every bit of the stored timestamps takes both values across the runs."""
        flags = int(keep_speed) | int(keep_start) << 1 | int(epoch) << 2 | int(pending) << 3
        self.time_origin[port] = 0 if fixed_time else self.rng.randrange(1 << 44, (1 << 64) - (1 << 52))
        self.untimed[port] = False
        alternative = speed if alternative is None else alternative
        self.command(CMD_ENABLE, port, flags, speed, alternative, int(lead_ns), anchor)
        if pending:
            self.pending[port] = (speed, alternative)
        else:
            self.slices[port].enable(speed)
            self.alternatives[port].enable(alternative)

    def enable_takes_effect(self, port):
        speed, alternative = self.pending[port]
        self.pending[port] = None
        self.slices[port].enable(speed)
        self.alternatives[port].enable(alternative)

    def disable(self, port, exact=True, at_beat=None):
        """at_beat starts the disable when the port's link takes that beat of a frame."""
        flags = int(exact) | int(at_beat is not None) << 1
        self.command(CMD_DISABLE, port, flags, at_beat or 0)
        self.slices[port].disable()
        self.alternatives[port].disable()

    def write(self, address, data):
        assert address < 0x10 or address >= 0x50 or address & 0xF != REG_ENABLE or not data & 1
        self.command(CMD_WRITE, a=address, b=data)

    def read(self, address, expected=None, mask=0xFFFFFFFF):
        if expected is None:
            self.command(CMD_READ, flags=1, a=address)
        else:
            self.command(CMD_READ, a=address, b=expected, c=mask)

    def write_start(self, port, lead_ns, anchor=0):
        self.command(CMD_WRITE_START, port, c=int(lead_ns), d=anchor)

    def wait_sent(self, limit=0):
        self.command(CMD_WAIT_SENT, a=limit)

    def wait_idle(self, limit=0):
        self.command(CMD_WAIT_IDLE, a=limit)

    def wait(self, cycles):
        self.command(CMD_WAIT, a=cycles)

    def check_counts(self, registers=False):
        self.command(CMD_CHECK_COUNTS, flags=int(registers), a=self.dropped(), b=self.framing())

    def mac_mode(self, port, mode, percent=100, offset=0):
        """MAC_STALL_LAST holds the beat offset beats before the last for percent cycles."""
        self.command(CMD_MAC_MODE, port, mode, percent, offset)

    def dma_mode(self, credit=True, idle_percent=0):
        self.command(CMD_DMA_MODE, flags=int(not credit), a=idle_percent)

    def _main_reset_model(self):
        self.count_origin = 0
        self._reset_model()

    def reset_main(self, length=16, trigger=None, write_after=None, identify=False):
        flags = 0
        port = beat = 0
        address = data = 0
        if trigger is not None:
            flags |= 1
            port, beat = trigger
        if write_after is not None:
            flags |= 2
            address, data = write_after
        if identify:
            flags |= 4
        self.command(CMD_RESET_MAIN, port, flags, length, beat, address, data)
        self._main_reset_model()

    def reset_mgmt(self, length=8, in_flight=None, after=None):
        flags = int(in_flight is not None) | int(after is not None) << 1
        address = in_flight if in_flight is not None else (after or 0)
        assert in_flight is None or after is None or in_flight == after
        self.command(CMD_RESET_MGMT, flags=flags, a=length, c=address)

    def reset_both(self, clk_length=16, mgmt_length=8):
        self.command(CMD_RESET_BOTH, a=clk_length, b=mgmt_length)
        self._main_reset_model()

    def reset_crossing(self, main, read, offset, address, data=0):
        self.command(CMD_RESET_CROSSING, flags=int(main) | int(read) << 1, a=offset, b=data, c=address)
        if main:
            self._main_reset_model()

    def check_timed(self, port, releases=0, winners=0, stalled_releases=0, stalled_winners=0):
        """Least numbers of checked release latencies and next winners, in all
        and with macN_tready low while they ran."""
        self.command(CMD_CHECK_TIMED, port, a=releases, b=winners, c=stalled_releases, d=stalled_winners)

    def read_window(self, port, reads, writes=False, rising=0):
        """Reads of DISCARDED while the port discards, each followed by a write
        to it when writes is set. At least rising of them must land while the
        count rises."""
        self.command(CMD_READ_WINDOW, port, int(writes), reads, rising)

    def preset(self, counts, before_wrap_ns):
        """State bench only: every event count moves up by counts, and the time
        base to before_wrap_ns before its wrap at 2^48 ns."""
        self.command(CMD_PRESET, a=counts, c=before_wrap_ns)
        self.count_origin = (self.count_origin + counts) & model.MASK32

    def preset_check(self, least):
        """State bench only: at least least count reads sampled in a cycle in
        which that count rose."""
        self.command(CMD_PRESET, flags=1, a=least)

    def measure(self, kind):
        self.command(CMD_MEASURE, flags=1, a=kind)

    def measure_end(self):
        self.command(CMD_MEASURE)

    def expect_stall(self, cycles):
        self.command(CMD_EXPECT_STALL, a=cycles)

    def read_time(self):
        self.command(CMD_READ_TIME)

    def note(self, number):
        self.command(CMD_NOTE, a=number)

    def epoch(self):
        self.command(CMD_EPOCH)

    # Corruptions

    def room(self, port, chunks):
        """Pad so that the open block has room for chunks more chunks."""
        capture = self.captures[port]
        if capture.block and len(capture.block) + chunks > model.BLOCK_CHUNKS:
            capture.pad_to_block()

    def pad_to(self, port, position):
        """Pad until the next chunk lands at position of a block."""
        capture = self.captures[port]
        if len(capture.block) > position:
            capture.pad_to_block()
        while len(capture.block) < position:
            if not capture.block and position == 0:
                break
            capture.pad()

    def cut_record(self, port, stream, length, timestamp):
        """A record that s_axis_tlast ends early, in the middle of its payload."""
        chunks = 1 + model.frame_chunks(length)
        self.room(port, chunks + 8)
        capture = self.captures[port]
        if not capture.block:
            capture.pad()
        start = len(capture.block)
        tag = self.record(port, stream, length, timestamp)
        first_beat = (start + 1 + 3) // model.BEAT_CHUNKS
        last_beat = (start + chunks - 1) // model.BEAT_CHUNKS - 1
        assert first_beat <= last_beat < model.BLOCK_BEATS - 1
        capture.truncate((first_beat + last_beat) // 2)
        return tag

    def cut_at_end(self, port, stream, timestamp):
        """A record whose last chunk falls in a beat that carries an early tlast."""
        self.room(port, 40)
        capture = self.captures[port]
        if not capture.block:
            capture.pad()
        while (len(capture.block) + 5) % model.BEAT_CHUNKS != 1:
            capture.pad()
        tag = self.record(port, stream, 100, timestamp)
        capture.truncate((len(capture.block) - 1) // model.BEAT_CHUNKS)
        return tag

    def span_block(self, port, stream, length, timestamp, before_end=40):
        """A record that starts before_end chunks ahead of the block's end."""
        self.pad_to(port, model.BLOCK_CHUNKS - before_end)
        return self.record(port, stream, length, timestamp)

    def save(self, folder):
        self.words.append(0)
        path = os.path.join(folder, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// Generated by model/make_cases.py from model/tre_model.py; do not edit.\n")
            for word in self.words:
                handle.write(format(word, "x") + "\n")
        return path


# Shared pieces of the runs

REG_NS = 40
LENGTHS = [1, 15, 16, 17, 60, 64, 65, 100, 128, 200, 256, 300, 511, 512, 513, 777,
           1000, 1024, 1200, 1500, 1514, 1518, 1535, 1536]
SHORT_LENGTHS = [length for length in LENGTHS if length <= 512]


def lead_for(enables, beats_per_port):
    """Time from an enable to the release of a backlog that must be whole by then."""
    return int(enables * 4 * REG_NS + cycles_ns(4 * beats_per_port + 100) + 400)


def timestamp_gap(release_ns, speed):
    """Capture gap that scales to at least release_ns at speed."""
    return -(-int(release_ns * 65536) // speed)


def line_rate(case, ports, lengths, base, speeds=None, streams=STREAMS):
    """Records at line-rate spacing: each is due one wire time after the last."""
    for port in ports:
        speed = SPEED_ONE if speeds is None else speeds[port]
        timestamp = base
        for index, length in enumerate(lengths):
            case.record(port, index % streams, length, timestamp)
            timestamp += timestamp_gap(wire_ns(length), speed) if speed else 1


def random_groups(case, port, count, base, speed):
    """Isolated frames, ties across streams, bursts stored out of order and runs
    in one stream. Returns (groups, ties) that each give a checked release or
    next winner when the data comes in time."""
    rng = case.rng
    timestamp = base
    free = 0.0
    release = 0.0
    groups = 0
    ties = 0
    made = 0
    while made < count:
        kind = rng.random()
        size = 1 if kind < 0.45 else rng.randint(2, 4)
        streams = rng.sample(range(STREAMS), size)
        lengths = [rng.choice(LENGTHS) for _ in range(size)]
        if made == 0:
            start = 0.0
        else:
            start = max(release, free) + rng.choice([12, 25, 40, 70])
        step = timestamp_gap(start - release, speed) if made else 0
        timestamp += step
        release = start
        members = []
        if kind < 0.65:
            members = [(stream, length, timestamp) for stream, length in zip(streams, lengths)]
            ties += size - 1
        elif kind < 0.85:
            offsets = sorted(rng.randint(0, 6) for _ in range(size))
            members = [(stream, length, timestamp + timestamp_gap(offset, speed))
                       for stream, length, offset in zip(streams, lengths, offsets)]
            rng.shuffle(members)
        else:
            # The interface promises no storage depth, so runs in one stream stay short
            stream = streams[0]
            lengths = [rng.choice(SHORT_LENGTHS) for _ in range(size)]
            members = [(stream, length, timestamp) for length in lengths]
            ties += size - 1
        for stream, length, stamp in members:
            case.record(port, stream, length, stamp)
        beats = sum(max(6, model.frame_chunks(length)) for length in lengths)
        free = start + cycles_ns(beats + 14) + 8
        groups += 1
        made += size
    return groups, ties


def multiplier_rows(gap, speed):
    """The two rows that the rescaler's carry-save tree leaves for its final
    adder, with the tree's own grouping of three rows at each layer."""
    mask = (1 << PRODUCT_BITS) - 1

    def layer(rows, groups, passed):
        out = []
        for group in range(groups):
            a, b, c = rows[3 * group:3 * group + 3]
            out += [a ^ b ^ c, ((a & b | a & c | b & c) << 1) & mask]
        return out + [rows[index] for index in passed]

    rows = [(gap << bit) & mask if speed >> bit & 1 else 0 for bit in range(24)]
    rows = layer(rows, 8, [])
    rows = layer(rows, 5, [15])
    rows = layer(rows, 3, [9, 10])
    rows = layer(rows, 2, [6, 7])
    rows = layer(rows, 2, [])
    rows = layer(rows, 1, [3])
    rows = layer(rows, 1, [])
    assert sum(rows) & mask == gap * speed
    return rows


def carry_start(gap, speed, bit):
    """Bit of the rows at which the carry into bit starts, or None when no
    carry reaches it from the rows' upper half."""
    a, b = multiplier_rows(gap, speed)
    for below in range(bit - 1, PRODUCT_BITS // 2 - 1, -1):
        if a >> below & b >> below & 1:
            return below
        if not (a ^ b) >> below & 1:
            return None
    return None


def split_gap(rng, total, pieces):
    """Random cut points of a gap, with every piece within the gap limit."""
    if total > pieces * model.GAP_LIMIT // 2:
        return [total]
    while True:
        cuts = sorted(rng.randrange(1, total) for _ in range(pieces - 1))
        steps = [after - before for before, after in zip([0] + cuts, cuts + [total])]
        if all(0 < step <= model.GAP_LIMIT for step in steps):
            return steps


def carry_gaps(rng, total, pieces):
    """Gaps of about 2^k / 3. At a speed of 3 * 2^j the two partial products
    differ in every bit, and their sum, 2^(k+j) plus a few units, carries from
    the bottom through every bit of the product."""
    steps = []
    remaining = total
    for index in range(pieces - 1):
        top = remaining.bit_length() - 1
        if top < 8:
            break
        if index == 0:
            power = (3 * remaining - 3).bit_length() - 1
        else:
            power = rng.randrange(max(8, top - 4), top)
        step = -(-(1 << power) // 3)
        if step > model.GAP_LIMIT:
            break
        steps.append(step)
        remaining -= step
    if remaining > model.GAP_LIMIT:
        return [total]
    return steps + [remaining]


def stalled_pairs(case, port, count, base):
    """Pairs of frames in which the second is due just as the first ends, so
    that a stall of the first frame's last beat makes the second late by a
    fraction of a nanosecond to a few nanoseconds."""
    rng = case.rng
    release = 0
    for _ in range(count):
        length = rng.choice([length for length in LENGTHS if length > 16])
        streams = rng.sample(range(STREAMS), 2)
        case.record(port, streams[0], length, base + release)
        follow = release + int(cycles_ns(model.frame_chunks(length))) + rng.choice([-1, 0, 1, 2])
        case.record(port, streams[1], rng.choice(LENGTHS), base + follow)
        release = follow + 300


def held_pairs(case, port, count, base):
    """Pairs in which the second frame falls due at about the cycle of the
    first frame's last read. With the link held six beats before the first
    frame's end, the output buffer is full at that read, so the second frame's
    first read waits after its launch and its lateness rests on that wait."""
    rng = case.rng
    release = 0
    for index in range(count):
        length = rng.choice([length for length in LENGTHS if 256 <= length <= 777])
        streams = rng.sample(range(STREAMS), 2)
        case.record(port, streams[0], length, base + release)
        follow = release + int(cycles_ns(model.frame_chunks(length))) + index % 8 - 3
        case.record(port, streams[1], rng.choice(SHORT_LENGTHS), base + follow)
        release = follow + 300


def enable_all(case, lead_ns, speeds=None, ports=range(PORTS), anchor=0):
    case.epoch()
    for port in ports:
        speed = SPEED_ONE if speeds is None else speeds[port]
        case.enable(port, speed, lead_ns, anchor, epoch=True)


def disable_all(case, ports=range(PORTS)):
    for port in ports:
        case.disable(port)


# Runs

def workload():
    case = Case("workload", 1, 400)
    base = 7_000_000

    # Stored backlog of full-size frames, all due at one instant
    case.note(1)
    enable_all(case, lead_for(PORTS, 200))
    case.measure(1)
    for port in range(PORTS):
        for stream in range(STREAMS):
            case.record(port, stream, FULL_FRAME, base)
    case.send()
    case.wait_idle()
    case.measure_end()
    for port in range(PORTS):
        case.check_timed(port, 1, STREAMS - 1)

    # Stored backlog of minimum frames
    case.note(2)
    disable_all(case)
    enable_all(case, lead_for(2 * PORTS, 90))
    case.measure(2)
    for port in range(PORTS):
        for index in range(64):
            case.record(port, index % STREAMS, 64, base)
    case.send()
    case.wait_idle()
    case.measure_end()
    for port in range(PORTS):
        case.check_timed(port, 1, 60)

    # Full-size frames streamed through s_axis, all due on arrival
    case.note(3)
    disable_all(case)
    enable_all(case, -400)
    case.measure(3)
    for port in range(PORTS):
        for index in range(16):
            case.record(port, index % STREAMS, FULL_FRAME, base)
    case.send()
    case.wait_idle()
    case.measure_end()

    # Alternating 1,518- and 1,024-byte frames at line rate, continuing across blocks
    case.note(4)
    disable_all(case)
    enable_all(case, 1200)
    line_rate(case, range(PORTS), [FULL_FRAME, 1024] * 12, 50_000)
    case.send()
    case.wait_idle()
    for port in range(PORTS):
        case.check_timed(port, 20)
        case.command(CMD_CHECK_TIMED, port, 1)
    case.check_counts(registers=True)
    case.read_time()
    return case


def latency(name="latency", seed=2, stalls=False):
    case = Case(name, seed, 600)
    speeds = [SPEED_ONE, SPEED_ONE, 0x020000, 0x008000]
    segments = 3
    if stalls:
        segments = 5
        case.dma_mode(True, 20)
        case.mac_mode(0, MAC_RANDOM, 50)
        case.mac_mode(1, MAC_BURSTS)
        case.mac_mode(2, MAC_RANDOM, 85)
        case.mac_mode(3, MAC_BURSTS)
    for segment in range(segments):
        case.note(segment + 1)
        if segment:
            disable_all(case)
        case.epoch()
        counts = []
        for port in range(PORTS):
            # A base record far before the traffic puts every release sum across
            # the wrap of Q, with random high bits
            anchor = case.rng.randrange(1 << 33, 1 << 46)
            case.enable(port, speeds[port], 1800, anchor, epoch=True)
            base = 40_000_000 + segment * 1_000_000
            case.record(port, case.rng.randrange(STREAMS), 64, base)
            start = base + timestamp_gap(anchor, speeds[port])
            counts.append(random_groups(case, port, 16, start, speeds[port]))
        case.send()
        case.wait_idle()
        for port in range(PORTS):
            groups, ties = counts[port]
            if not stalls:
                case.check_timed(port, groups // 2, ties // 2)
    if stalls:
        # Both fixed latencies hold with the link stalled, so they are counted
        # over the five segments
        for port in range(PORTS):
            case.check_timed(port, 15, 30, 10, 20)
        for segment, stalls_by_port in enumerate(((1, 2, 3, 4), (5, 6, 7, 8))):
            case.note(segments + segment + 1)
            disable_all(case)
            for port in range(PORTS):
                case.mac_mode(port, MAC_STALL_LAST, stalls_by_port[port])
            enable_all(case, 1800)
            for port in range(PORTS):
                stalled_pairs(case, port, 10, 90_000_000)
            case.send()
            case.wait_idle()
            case.check_counts()
        for segment, holds in enumerate(((2, 4, 2, 5), (4, 2, 5, 2))):
            case.note(segments + 3 + segment)
            disable_all(case)
            for port in range(PORTS):
                case.mac_mode(port, MAC_STALL_LAST, holds[port], offset=6)
            enable_all(case, 1800)
            for port in range(PORTS):
                held_pairs(case, port, 16, 95_000_000)
            case.send()
            case.wait_idle()
            case.check_counts()
    case.check_counts(registers=True)
    return case


def rescale():
    case = Case("rescale", 3, 400)
    lead = 1500

    case.note(1)
    # Port 0: the example of the interface document, then a run of half nanoseconds
    case.enable(0, 0x018000, lead)
    for stream, timestamp in ((0, 5000), (0, 5100), (0, 5100), (1, 4900)):
        case.record(0, stream, 64, timestamp)
    for index in range(16):
        case.record(0, 2, 16, 6000 + 37 * index)

    # Port 1: a stream first seen 10 s after the base, a 6 s pause, a backward step
    ten = 10 * SECOND
    case.enable(1, SPEED_ONE, lead, anchor=ten)
    base = 2 * SECOND
    case.record(1, 0, 64, base)
    case.record(1, 2, 64, base + 4 * SECOND)
    case.record(1, 1, 64, base + ten)
    case.record(1, 2, 100, base + ten)
    for offset in (1000, 990, 1010, 2000):
        case.record(1, 3, 64, base + ten + offset)

    # Port 2: scaled gap saturated at 2^47 - 1 ns
    saturated = (1 << 47) - 1
    case.enable(2, 0x020000, lead, anchor=saturated)
    case.record(2, 0, 64, 1000)
    case.record(2, 3, 64, 1000 + (1 << 46) - 100)
    case.record(2, 1, 64, 1000 + (1 << 46) + 5)
    case.record(2, 2, 64, 1000 + (1 << 46) + 5)
    case.record(2, 1, 64, 1000 + (1 << 46) + 1005)

    # Port 3: gap limited to 2^48 - 1 at the smallest speed, timestamps near 2^64
    limited = (1 << 32) - 1
    case.enable(3, 0x000001, lead, anchor=limited, fixed_time=True)
    base = 0xF000_0000_0000_0000
    case.record(3, 0, 64, base)
    case.record(3, 1, 64, base + (1 << 50))
    case.record(3, 2, 64, base - 5)
    case.record(3, 3, 64, 0xFFFF_FFFF_FFFF_FFF0)
    case.record(3, 1, 64, base + (1 << 50) + (1 << 20))
    case.send()
    case.wait_idle()
    for port in range(PORTS):
        case.check_timed(port, 2)

    case.note(2)
    disable_all(case)
    # Port 0: speed and start written while enabled apply at the next enable
    thirteen = 13 * SECOND
    case.enable(0, SPEED_ONE, 2500, anchor=thirteen)
    base = 3 * SECOND
    case.record(0, 0, 64, base)
    case.record(0, 0, 64, base + 10 * SECOND)
    case.record(0, 1, 64, base + 12 * SECOND)
    # Port 1: fractions of a nanosecond accumulate in Q
    case.enable(1, 0x00C001, lead)
    for index in range(20):
        case.record(1, 0, 16, 100 + 60 * index)
    # Port 2: speed 0 puts every record at the start time
    case.enable(2, 0x000000, lead)
    for index in range(12):
        case.record(2, index % 4, 64, 50_000 + 999 * index)
    # Port 3: the largest speed
    case.enable(3, 0xFFFFFF, lead)
    for index in range(10):
        case.record(3, index % 2, 64, 1000 + index)
    case.send()
    case.wait_sent()
    case.write(port_reg(0, REG_SPEED), 0x020000)
    case.write_start(0, 4500)
    case.read(port_reg(0, REG_SPEED))
    case.read(port_reg(0, REG_START_LO))
    case.read(port_reg(0, REG_START_HI))
    case.record(0, 0, 64, base + thirteen)
    case.record(0, 1, 64, base + thirteen)
    case.send([0])
    case.wait_idle()
    case.check_timed(0, 1, 1)
    for port in (1, 2, 3):
        case.check_timed(port, 1)
    case.disable(0)
    case.enable(0, 0x020000, keep_speed=True, keep_start=True)
    base = 5 * SECOND
    case.record(0, 0, 64, base)
    case.record(0, 0, 64, base + 100)
    case.record(0, 1, 64, base + 50)
    case.send([0])
    case.wait_idle()
    case.check_timed(0, 2)

    # Random large anchors and speeds: Q wraps through 2^64 and release times
    # lie on both sides of the 2^48 wrap, so every carry of the sums and
    # compares takes part
    for segment in range(6):
        case.note(3 + segment)
        disable_all(case)
        case.epoch()
        for port in range(PORTS):
            carries = (segment + port) % 2 == 0
            anchor = case.rng.randrange(1 << 33, 1 << 45)
            if carries:
                anchor = case.rng.randrange(1 << 45, (1 << 47) - (1 << 42))
            if carries:
                speed = 3 << case.rng.randrange(max(6, anchor.bit_length() - 32), 22)
            elif port % 2:
                speed = case.rng.randrange(0x004000, 0x040000)
            else:
                speed = case.rng.randrange(1, 1 << 24)
            case.enable(port, speed, 1500, anchor, epoch=True)
            case.record(port, 0, 64, 0)
            for stream in range(1, STREAMS):
                target = anchor + 400 * stream
                total = timestamp_gap(target, speed)

                # Earlier records cut the gap into pieces. Each adds its own
                # large product to Q and falls due at once.
                if carries:
                    pieces = carry_gaps(case.rng, total, 8)
                else:
                    pieces = split_gap(case.rng, total, 8)
                stamp = 0
                for step in pieces[:-1]:
                    stamp += step
                    case.record(port, stream, 16, stamp)
                case.record(port, stream, 64, total)

                # Far in the future: never due in the run, flushed by the next
                # disable. The first sits at a bit pattern for the due compare,
                # the rest take random gaps for the multiplier.
                bit = 24 + (segment * 28 + port * 7 + stream) % 21
                patterns = [1 << bit, 3 << (bit - 1), (1 << bit) - (1 << (bit - 8))]
                far = target + patterns[(segment + port + stream) % 3]
                case.record(port, stream, 16, timestamp_gap(far, speed))
                for _ in range(6):
                    far += case.rng.randrange(1 << 20, 1 << 40)
                    case.record(port, stream, 16, timestamp_gap(far, speed))
        case.send()
        case.wait(int((1500 + 400 * STREAMS) / NS_PER_CYCLE) + 400)
        for port in range(PORTS):
            case.check_timed(port, STREAMS - 1)

    # Products just above 2^m for m from 63 to 71. The multiplier's sum
    # carries into bit m through every bit below it, and the scaled gap
    # saturates, so the frames tie at the start plus 2^47 - 1.
    for segment in range(2):
        case.note(9 + segment)
        disable_all(case)
        case.epoch()
        for port in range(PORTS):
            speed = case.rng.randrange((1 << 23) + 1, 1 << 24)
            case.enable(port, speed, 1500, (1 << 47) - 1, epoch=True)
            case.record(port, 0, 64, 0)
            for stream in range(1, STREAMS):
                power = 63 + (segment * 12 + port * 3 + stream - 1) % 9
                case.record(port, stream, 64, -(-(1 << power) // speed))
        case.send()
        case.wait_idle()
        for port in range(PORTS):
            case.check_timed(port, 1)

    # Products of 2^70 plus less than 2^63, which saturate only through the
    # carry into bit 70. Above, that carry comes up from the low half of the
    # sum. Here it starts inside the upper half of the multiplier's rows, and
    # each port's speed is picked so that it starts at a bit that no earlier
    # port covered.
    case.note(11)
    disable_all(case)
    case.epoch()
    started = set()
    for port in range(PORTS):
        while True:
            speed = case.rng.randrange((1 << 23) + 1, 1 << 24)
            lowest = -(-(1 << 70) // speed)
            gaps = {}
            for _ in range(200):
                gap = lowest + case.rng.randrange((1 << 63) // speed)
                gaps.setdefault(carry_start(gap, speed, 70), gap)
            gaps.pop(None, None)
            if set(gaps) - started:
                break
        started |= set(gaps)
        case.enable(port, speed, 1500, (1 << 47) - 1, epoch=True)
        case.record(port, 0, 64, 0)
        picked = [gaps[bit] for bit in sorted(gaps, reverse=True)]
        for stream in range(1, STREAMS):
            gap = picked[stream - 1] if stream <= len(picked) else lowest + case.rng.randrange((1 << 63) // speed)
            case.record(port, stream, 64, gap)
    case.send()
    case.wait_idle()
    for port in range(PORTS):
        case.check_timed(port, 1)
    disable_all(case)
    case.check_counts(registers=True)
    return case


def format_drops(case, port, normal, stamp):
    """Records that the parser drops, pads and the largest frame."""
    normal()
    case.record(port, 1, 100, stamp(), header_port=(port + 2) % PORTS)
    normal(1)
    case.record(port, 2, 100, stamp(), header_stream=STREAMS)
    case.record(port, 3, 100, stamp(), header_stream=255)
    case.record(port, 3, 100, stamp(), header_port=7)
    normal(1)
    case.captures[port].pad(3)
    case.span_block(port, 0, 1537, stamp())
    normal(1)
    case.record(port, 1, 1536, stamp())
    normal(1, 1)
    normal(1, 16)
    normal(1, 17)
    case.record(port, 2, 100, stamp(), header_length=60000)
    normal(3)
    case.captures[port].pad_to_block()
    normal(2)


def format_cuts(case, port, normal, stamp):
    """The first record after enable cut by an early tlast, more cuts, a missing
    tlast and a record header with reserved bits."""
    capture = case.captures[port]
    first = 3 * port
    case.cut_record(port, first % STREAMS, FULL_FRAME, stamp() + 50_000)
    normal(3)
    case.cut_record(port, (first + 1) % STREAMS, 800, stamp() + 90_000)
    normal(2)
    case.pad_to(port, model.BLOCK_CHUNKS - 40)
    capture.omit_tlast = True
    case.record(port, (first + 2) % STREAMS, FULL_FRAME, stamp())
    normal(3)
    case.record(port, 3, 100, stamp(), header_reserved=1 << (port * 8))
    normal(2)
    capture.pad_to_block()
    normal(2)
    case.cut_at_end(port, (first + 3) % STREAMS, stamp())
    normal(2)

    fill_after_cuts(case, port, normal, stamp, (port % STREAMS, (port + 1) % STREAMS))


def fill_after_cuts(case, port, normal, stamp, streams):
    """Four cancelled records in each of two streams, then every stream deeper
    than its descriptor ring in the same enable. A descriptor slot given back
    to the wrong stream adds up to more than the head prefetch hides. The
    interface gives no storage depth, so frames from here on carry no timing
    or order expectation."""
    for stream in streams:
        for _ in range(4):
            case.cut_at_end(port, stream, stamp())
            normal(1)
    case.untimed[port] = True
    due = stamp() + 1500
    for index in range((128 // STREAMS + 8) * STREAMS):
        case.record(port, index % STREAMS, 16, due)


def format_headers(case, port, normal, stamp):
    """Block headers with offset 0, reserved bits and a wrong offset, and a
    length corrupted to less than the record holds."""
    capture = case.captures[port]
    first = 3 * port + 4
    normal()
    case.span_block(port, first % STREAMS, FULL_FRAME, stamp())
    capture.header_override = model.block_header(0)
    normal(3)
    capture.pad_to_block()
    normal()
    case.span_block(port, (first + 1) % STREAMS, FULL_FRAME, stamp())
    normal(1)
    capture.header_override = model.block_header(capture.header_positions[0], reserved=1 << (8 + 30 * port))
    normal(3)
    capture.pad_to_block()
    normal()
    case.span_block(port, (first + 2) % STREAMS, FULL_FRAME, stamp())
    normal(3, 64)
    capture.header_override = model.block_header(capture.header_positions[1])
    normal(2)
    case.record(port, (first + 3) % STREAMS, 100, stamp(), header_length=60)
    normal(2)
    capture.pad_to_block()
    normal(2)


def format_layout(case, port, normal, stamp):
    """A block of pads, a record ending on the block's last chunk, the largest
    frames back to back, and full rings after cuts in the other two streams."""
    capture = case.captures[port]
    normal()
    capture.pad_to_block()
    capture.pad(model.BLOCK_CHUNKS - 1)
    normal(1)
    case.pad_to(port, model.BLOCK_CHUNKS - 17)
    case.record(port, 2, 256, stamp())
    normal(1)
    for index in range(3):
        case.record(port, (1 + index) % STREAMS, 1536, stamp())
    normal(2)
    fill_after_cuts(case, port, normal, stamp, ((port + 2) % STREAMS, (port + 3) % STREAMS))


def format_errors():
    case = Case("format", 4, 900)
    groups = [format_drops, format_cuts, format_headers, format_layout]
    for segment in range(len(groups)):
        case.note(segment + 1)
        if segment:
            disable_all(case)
        enable_all(case, 2200)
        for port in range(PORTS):
            clock = [100_000]

            def stamp(clock=clock):
                clock[0] += 160
                return clock[0]

            def normal(count=2, length=200, port=port, stamp=stamp):
                for _ in range(count):
                    case.record(port, case.rng.randrange(STREAMS), length, stamp())

            groups[(port + segment) % len(groups)](case, port, normal, stamp)
        case.send()
        case.wait_idle()
        case.check_counts()
    return case


def ports():
    case = Case("ports", 5, 900)
    full = [FULL_FRAME] * 12

    # A port disabled from reset takes its records at full rate and counts them
    case.note(1)
    enable_all(case, lead_for(3, 100), ports=(0, 1, 3))
    line_rate(case, (0, 1, 3), full, 10_000)
    for index in range(24):
        case.record(2, index % STREAMS, FULL_FRAME, 10_000 + index)
    case.send()
    case.wait_sent(2900)
    case.wait_idle()
    for port in (0, 1, 3):
        case.check_timed(port, 10)
    case.check_counts()

    # A port held back by its release times does not slow the others
    case.note(2)
    disable_all(case, (0, 1, 3))
    speeds = [0x020000, SPEED_ONE, SPEED_ONE, SPEED_ONE]
    enable_all(case, 1200, speeds)
    line_rate(case, range(PORTS), [FULL_FRAME] * 20, 20_000)
    case.send()
    case.wait_idle()
    for port in range(PORTS):
        case.check_timed(port, 15 if port else 10)
        case.command(CMD_CHECK_TIMED, port, 1)

    # Disabling a port whose MAC holds tready low stops nothing else
    case.note(3)
    disable_all(case)
    case.mac_mode(2, MAC_HOLD)
    enable_all(case, 1200)
    line_rate(case, (0, 1, 3), [FULL_FRAME] * 16, 30_000)
    line_rate(case, (2,), [FULL_FRAME] * 10, 30_000)
    case.send()
    case.wait(2000)
    case.disable(2, exact=False)
    case.wait(500)
    case.mac_mode(2, MAC_READY)
    case.wait_idle()
    case.check_counts()
    for port in (0, 1, 3):
        case.check_timed(port, 12)
        case.command(CMD_CHECK_TIMED, port, 1)
    case.enable(2, SPEED_ONE, 1200)
    line_rate(case, (2,), [FULL_FRAME] * 4, 40_000)
    case.send([2])
    case.wait_idle()
    case.check_timed(2, 3)

    # Every port held back by its release times, so that every stream FIFO fills
    case.note(4)
    disable_all(case)
    enable_all(case, 1500)
    line_rate(case, range(PORTS), [FULL_FRAME, 700, 1200] * 8, 60_000)
    case.send()
    case.wait_idle()
    for port in range(PORTS):
        case.check_timed(port, 12)
        case.command(CMD_CHECK_TIMED, port, 1)

    # Disable flushes stored frames, and a set during a frame waits for its end
    case.note(5)
    case.disable(0)
    case.enable(0, SPEED_ONE, 30_000)
    for index in range(4):
        case.record(0, index, 300, 60_000 + index)
    case.send([0])
    case.wait_sent()
    case.wait(300)
    case.disable(0)
    case.mac_mode(0, MAC_HOLD)
    case.enable(0, SPEED_ONE, -100)
    case.record(0, 0, FULL_FRAME, 70_000)
    case.send([0])
    case.wait(400)
    case.disable(0)
    case.enable(0, SPEED_ONE, 4000, pending=True)
    for index in range(3):
        case.record(0, index, 500, 80_000)
    case.send([0])
    case.wait_sent()
    case.wait(200)
    case.mac_mode(0, MAC_READY)
    case.wait_idle()
    case.enable_takes_effect(0)
    for index in range(3):
        case.record(0, index, 500, 80_000 + 200 * index)
    case.send([0])
    case.wait_idle()
    case.check_timed(0, 2)

    # The same with only the last beat held on the link, so that the output
    # buffer is empty while the frame is still being sent
    case.note(6)
    case.disable(0)
    case.mac_mode(0, MAC_STALL_LAST, 1500)
    case.enable(0, SPEED_ONE, -100)
    case.record(0, 0, 200, 100_000)
    case.send([0])
    case.wait(300)
    case.disable(0)
    case.enable(0, SPEED_ONE, 4000, pending=True)
    for index in range(3):
        case.record(0, index, 500, 110_000)
    case.send([0])
    case.wait_sent()
    case.wait(200)
    case.wait_idle()
    case.mac_mode(0, MAC_READY)
    case.enable_takes_effect(0)
    for index in range(3):
        case.record(0, index, 500, 110_000 + 200 * index)
    case.send([0])
    case.wait_idle()
    case.check_timed(0, 2)
    case.check_counts(registers=True)
    return case


def disable_mid_frame():
    """A disable that lands in mid-frame on every port, then an enable at once."""
    case = Case("disable", 10, 300)
    enable_all(case, 1500)
    for number, beat in enumerate((5, 40, 62, 70, 74, 78, 20, 50)):
        port = number % PORTS
        case.note(number + 1)
        case.disable(port)
        # Far enough ahead that all four frames are stored before the first launches
        case.enable(port, SPEED_ONE, 900)
        for stream in range(4):
            case.record(port, (stream + number) % STREAMS, FULL_FRAME, 70_000)
        case.send([port])
        case.disable(port, exact=False, at_beat=beat)
        case.enable(port, SPEED_ONE, 1500)
        # The interface does not bound the flush, so the new records wait for it
        case.wait(300)
        for stream in range(3):
            case.record(port, (stream + 2 * number) % STREAMS, 300, 80_000 + 100 * stream)
        case.send([port])
        case.wait_idle()
        case.check_timed(port, 2)

    # The MAC holds the beat three before the end, and the disable lands while
    # the next frame's first beats already wait in the output buffer behind it
    full_beats = model.frame_chunks(FULL_FRAME)
    for port in range(PORTS):
        case.note(9 + port)
        case.mac_mode(port, MAC_STALL_LAST, 60, 3)
        case.disable(port)
        case.enable(port, SPEED_ONE, 900)
        for stream in range(4):
            case.record(port, (stream + 3 * port + 1) % STREAMS, FULL_FRAME, 70_000)
        case.send([port])
        case.disable(port, exact=False, at_beat=full_beats - 5)
        case.enable(port, SPEED_ONE, 1500)
        case.wait(300)
        for stream in range(3):
            case.record(port, (stream + 5 * port) % STREAMS, 300, 80_000 + 100 * stream)
        case.send([port])
        case.wait_idle()
        case.check_timed(port, 2)
        case.mac_mode(port, MAC_READY)
    case.check_counts(registers=True)
    return case


def shared():
    case = Case("shared", 6, 600)
    case.dma_mode(credit=False)
    case.mac_mode(2, MAC_HOLD)
    enable_all(case, 1200)
    line_rate(case, range(PORTS), [FULL_FRAME] * 16, 10_000)
    case.send()
    case.wait(3000)
    case.expect_stall(500)
    case.mac_mode(2, MAC_READY)
    case.wait_idle()
    case.check_counts()
    case.dma_mode(credit=True)
    disable_all(case)
    enable_all(case, 1200)
    line_rate(case, range(PORTS), [FULL_FRAME, 64] * 4, 20_000)
    case.send()
    case.wait_idle()
    for port in range(PORTS):
        case.check_timed(port, 4)
    case.check_counts()
    return case


def resets():
    case = Case("resets", 7, 900)
    speed_after = 0x012345

    # rst_n alone at several beats of a frame, with a beat and a register write right after
    for number, beat in enumerate((0, 1, 47, 93, 94)):
        case.note(number + 1)
        enable_all(case, -200)
        for port in range(PORTS):
            for index in range(4):
                case.record(port, index, FULL_FRAME, 1000)
        case.send()
        case.reset_main(16, trigger=(0, beat), write_after=(port_reg(1, REG_SPEED), speed_after))
        for port in range(PORTS):
            case.record(port, 0, 64, 5)
            case.record(port, 1, 64, 5)
        case.send()
        case.wait_idle()
        case.command(CMD_READ, flags=1, a=port_reg(1, REG_SPEED))
        case.check_counts(registers=True)
        case.read_time()

    # mgmt_rst_n alone while frames are replayed on time
    case.note(6)
    enable_all(case, 1200)
    line_rate(case, range(PORTS), [FULL_FRAME, 200] * 6, 10_000)
    case.send()
    case.wait(600)
    case.reset_mgmt(8, in_flight=port_reg(0, REG_SPEED))
    case.reset_mgmt(8, after=port_reg(1, REG_SPEED))
    case.wait_idle()
    for port in range(PORTS):
        case.check_timed(port, 8)
        case.command(CMD_CHECK_TIMED, port, 1)
    case.check_counts(registers=True)

    # Both resets together in mid-traffic
    case.note(7)
    disable_all(case)
    enable_all(case, -100)
    line_rate(case, range(PORTS), [FULL_FRAME] * 8, 20_000)
    case.send()
    case.wait(700)
    case.reset_both()
    case.check_counts(registers=True)

    # ID and PARAMS answered during a long rst_n
    case.note(8)
    case.reset_main(300, identify=True)
    case.read(REG_ID, 0x43545245)
    enable_all(case, 1200)
    line_rate(case, range(PORTS), [FULL_FRAME, 64, 600] * 2, 30_000)
    case.send()
    case.wait_idle()
    for port in range(PORTS):
        case.check_timed(port, 4)
    case.check_counts(registers=True)
    return case


def crossing():
    case = Case("crossing", 8, 1500)
    speed_new = 0x020000
    speed_address = port_reg(0, REG_SPEED)

    def replay():
        case.enable(0, speed_new, 450, alternative=SPEED_ONE, keep_speed=True)
        case.record(0, 0, 64, 1000)
        case.record(0, 0, 64, 1060)
        case.send([0])
        case.wait_idle()
        case.check_timed(0, 2)
        case.disable(0)
        case.write(speed_address, SPEED_ONE)

    case.note(1)
    for offset in range(12):
        case.reset_crossing(False, False, offset, speed_address, speed_new)
        replay()
    case.note(2)
    for offset in range(32):
        case.reset_crossing(True, False, offset, speed_address, speed_new)
        replay()
    case.note(3)
    read_address = port_reg(1, REG_SPEED)
    case.write(read_address, 0x00ABCD)
    for offset in range(12):
        case.reset_crossing(False, True, offset, read_address)
    for offset in range(32):
        case.write(read_address, 0x00ABCD)
        case.reset_crossing(True, True, offset, read_address)
    case.check_counts(registers=True)
    return case


def registers():
    case = Case("registers", 9, 300)
    case.read(REG_ID, 0x43545245)
    case.read(REG_PARAMS, PARAMS_VALUE)
    case.read_time()
    case.check_counts(registers=True)
    unlisted = [0x06, 0x07, 0x0F, 0x16, 0x1F, 0x26, 0x2C, 0x37, 0x4F, 0x50, 0x80, 0xFF]
    for address in unlisted:
        case.read(address, 0)
    for address in unlisted:
        case.write(address, 0xFFFF_FFFF)
    for address in unlisted:
        case.read(address, 0)
    for address in (REG_ID, REG_PARAMS, REG_TIME_LO, REG_DROPPED, REG_FRAMING):
        case.write(address, 0x5A5A_5A5A)
    case.read(REG_ID, 0x43545245)
    case.read(REG_PARAMS, PARAMS_VALUE)
    for port in range(PORTS):
        case.write(port_reg(port, REG_ENABLE), 0xFFFF_FFFE)
        case.write(port_reg(port, REG_LATE), 0xFFFF_FFFF)
        case.write(port_reg(port, REG_DISCARDED), 0xFFFF_FFFF)
        case.write(port_reg(port, REG_SPEED), 0xFFFF_FFFF)
        case.write(port_reg(port, REG_START_LO), 0xA5A5_A5A5 ^ port)
        case.write(port_reg(port, REG_START_HI), 0xFFFF_FFFF)
    case.check_counts(registers=True)
    for port in range(PORTS):
        case.write(port_reg(port, REG_SPEED), 0x010000 + 0x1111 * port)
        case.write(port_reg(port, REG_START_LO), 0x0123_4567 + port)
        case.write(port_reg(port, REG_START_HI), 0x89AB + port)
    case.check_counts(registers=True)
    case.read_time()

    # Each port uses its own speed
    speeds = [0x010000, 0x018000, 0x00C000, 0x024000]
    enable_all(case, 1200, speeds)
    for port in range(PORTS):
        for index in range(6):
            case.record(port, index % 3, 100, 9000 + 90 * index)
    case.send()
    case.wait_idle()
    for port in range(PORTS):
        case.check_timed(port, 3)
    case.check_counts(registers=True)
    case.read_time()

    # SPEED and the start time written while an enable waits
    disable_all(case, (2, 3))
    staging(case, 1)
    return case


def staging(case, first_note):
    """SPEED and the start time written while an enable waits for the link
    belong to the next enable; the waiting enable keeps the values that stood
    at its own write. Ports 2 and 3 start disabled."""

    # Port 3: the start (1, low) is set, the port is disabled and enabled
    # again while a frame is held on its link, and START_HI is set to 0 while
    # that enable waits, and START_LO changed after it took effect. The run
    # starts 2^32 ns ahead, so its one record is not released; a run that
    # took the mixed start (0, low) would send it early.
    case.note(first_note)
    case.mac_mode(3, MAC_HOLD)
    case.enable(3, SPEED_ONE, -100)
    case.record(3, 0, 1200, 70_000)
    case.send([3])
    case.wait(400)
    case.write_start(3, 3000)
    case.write(port_reg(3, REG_START_HI), 1)
    case.disable(3)
    case.enable(3, SPEED_ONE, keep_speed=True, keep_start=True, pending=True)
    case.wait(20)
    case.write(port_reg(3, REG_START_HI), 0)
    case.mac_mode(3, MAC_READY)
    case.wait_idle()
    case.enable_takes_effect(3)
    case.read(port_reg(3, REG_START_HI), 0)
    case.write(port_reg(3, REG_START_LO), 0x1234)
    case.record(3, 0, 64, 5000)
    case.send([3])
    case.wait(6000)
    case.disable(3)

    # Port 2: SPEED 2.0 stands at the enable's write, and SPEED 1.0 is
    # written while that enable waits. The run's gaps are those of 2.0.
    case.note(first_note + 1)
    case.mac_mode(2, MAC_HOLD)
    case.enable(2, SPEED_ONE, -100)
    case.record(2, 0, FULL_FRAME, 70_000)
    case.send([2])
    case.wait(400)
    case.disable(2)
    case.enable(2, 2 * SPEED_ONE, 4000, pending=True)
    case.wait(20)
    case.write(port_reg(2, REG_SPEED), SPEED_ONE)
    case.mac_mode(2, MAC_READY)
    case.wait_idle()
    case.enable_takes_effect(2)
    case.read(port_reg(2, REG_SPEED), SPEED_ONE)
    for index in range(4):
        case.record(2, index, 300, 80_000 + 1500 * index)
    case.send([2])
    case.wait_idle()
    case.check_timed(2, 3)
    case.check_counts(registers=True)


def held_record(case, port, stream, timestamp):
    """A record whose last beat stays in the DMA until the next send, so
    that the port is inside it for as long as the program waits."""
    case.room(port, 120)
    capture = case.captures[port]
    if not capture.block:
        capture.pad()
    position = len(capture.block)
    chunks = 90 + (2 - position - 90) % model.BEAT_CHUNKS
    case.record(port, stream, 16 * (chunks - 1), timestamp)
    assert len(capture.block) % model.BEAT_CHUNKS == 2


def slow_traffic(case, port, count, base):
    """Isolated frames and pairs due at once, spaced for a MAC that takes a
    beat every eight cycles."""
    rng = case.rng
    stamp = base
    for index in range(count):
        streams = rng.sample(range(STREAMS), 2)
        case.record(port, streams[0], rng.choice(SHORT_LENGTHS), stamp)
        if index % 2:
            case.record(port, streams[1], rng.choice(SHORT_LENGTHS), stamp)
        stamp += 700


def contention():
    case = Case("contention", 11, 600)

    def stamps(port):
        clock = [100_000]

        def stamp():
            clock[0] += 160
            return clock[0]

        def normal(count=2, length=200):
            for _ in range(count):
                case.record(port, case.rng.randrange(STREAMS), length, stamp())

        return normal, stamp

    # Framing errors and dropped records on disabled ports 1 and 3, beside
    # enabled ports 0 and 2; then ports 1 and 3 enabled, realigned
    case.note(1)
    enable_all(case, 2200, ports=(0, 2))
    groups = {0: [format_drops], 1: [format_cuts, format_drops], 2: [format_layout],
              3: [format_headers, format_layout]}
    for port in range(PORTS):
        normal, stamp = stamps(port)
        for group in groups[port]:
            group(case, port, normal, stamp)
    case.send()
    case.wait_idle()
    case.check_counts()
    disable_all(case, (0, 2))
    enable_all(case, 1500)
    for port in range(PORTS):
        for index in range(4):
            case.record(port, index, 200, 1000 + 100 * (index // 2))
    case.send()
    case.wait_idle()
    for port in range(PORTS):
        case.check_timed(port, 1, 2)
    case.check_counts()

    # ENABLE set while a record is being discarded: the port is held inside
    # the record, so the enable waits for its end and the record is counted
    case.note(2)
    disable_all(case)
    for port in range(PORTS):
        held_record(case, port, port, 0)
    case.send(align=False)
    case.wait(300)
    for port in range(PORTS):
        case.enable(port, SPEED_ONE, 4000, pending=True)
    case.wait(300)
    case.send()
    case.wait_idle()
    for port in range(PORTS):
        case.enable_takes_effect(port)
        for index in range(3):
            case.record(port, index + 1, 300, 10_000 + 200 * index)
    case.send()
    case.wait_idle()
    for port in range(PORTS):
        case.check_timed(port, 2)
    case.check_counts()

    # A disable while the port is inside a record: the stored frames are
    # flushed without a count, the record is cut and counted once
    case.note(3)
    for port in range(PORTS):
        for index in range(3):
            case.record(port, index, 300, 50_000_000 + index)
    case.send()
    case.wait(300)
    for port in range(PORTS):
        held_record(case, port, 4, 50_000_100)
    case.send(align=False)
    case.wait(300)
    disable_all(case)
    case.send()
    case.wait_idle()
    case.check_counts()

    # DISCARDED read and written while port 2 discards a record every two
    # cycles, beside port 0 replaying
    case.note(4)
    case.enable(0, SPEED_ONE, 1500)
    line_rate(case, (0,), [FULL_FRAME] * 8, 20_000)
    for index in range(600):
        case.record(2, index % STREAMS, 16, index)
    case.send([0, 2])
    case.read_window(2, 16, writes=True, rising=8)
    case.wait_idle()
    case.check_timed(0, 6)
    case.check_counts(registers=True)
    case.disable(0)

    # Both fixed latencies while the MACs take a beat every 2, 3, 5 and 8 cycles
    case.note(5)
    for port, period in enumerate((2, 3, 5, 8)):
        case.mac_mode(port, MAC_SLOW, period)
    enable_all(case, 1800)
    for port in range(PORTS):
        slow_traffic(case, port, 14, 30_000)
    case.send()
    case.wait_idle()
    for port in range(PORTS):
        case.check_timed(port, 8, 4, 6, 4)
        case.mac_mode(port, MAC_READY)
    case.check_counts(registers=True)
    return case


def wrap():
    """State bench only: the time base wraps at 2^48 ns in mid-replay and
    every event count wraps at 2^32."""
    case = Case("wrap", 13, 200)
    case.preset((1 << 32) - 5, 3500)
    case.wait(50)
    case.read_time()

    # Ports 0 and 1 on time across the wrap, with drops on port 0 and framing
    # errors on port 1; port 2 late throughout; port 3 discarding
    case.note(1)
    enable_all(case, 1500, ports=(0, 1))
    case.enable(2, SPEED_ONE, -400)
    for port in (0, 1):
        for index in range(40):
            stream = index % STREAMS
            case.record(port, stream, case.rng.choice(SHORT_LENGTHS), 5000 + 100 * index)
            if index % 4 == 3:
                case.record(port, (stream + 3) % STREAMS, case.rng.choice(SHORT_LENGTHS), 5000 + 100 * index)
            if port == 0 and index % 5 == 0:
                case.record(port, 1, 100, 5000 + 100 * index, header_stream=STREAMS + index % 3)
            if port == 1 and index % 5 == 0:
                case.cut_record(port, 2, 300, 5000 + 100 * index)
    for index in range(12):
        case.record(2, index % STREAMS, 64, 7000 + 10 * index)
    for index in range(300):
        case.record(3, index % STREAMS, 16, index)
    case.send()
    case.read_window(3, 12, rising=4)
    case.wait_idle()
    for port in (0, 1):
        case.check_timed(port, 10, 5)
    case.read_time()
    case.check_counts(registers=True)
    case.preset_check(2)

    # The time base just past 2^j for every bit that the other runs never
    # set. Frames released just before it are due only through the compare's
    # carry out of bit j, so each one is launched late at once. A third frame
    # at about 2^(j+1) has bit j clear and bit j+1 set, so only a carry that
    # bit j+1 kills keeps it from going out early. It is never due in the
    # run and the next disable flushes it.
    for bit in range(17, 48):
        case.note(100 + bit)
        disable_all(case)
        case.preset(0, (1 << 48) - (1 << bit) + 40)
        case.wait(20)
        enable_all(case, -20)
        for port in range(PORTS):
            case.record(port, port, 64, 1000)
            case.record(port, port + 4, 64, 1010)
        case.send()
        case.wait_idle()
        if bit < 47:
            for port in range(PORTS):
                case.record(port, (port + 1) % 4, 64, 1000 + (1 << bit) + 100)
            case.send()
            case.wait(200)
    disable_all(case)
    case.check_counts(registers=True)
    return case


RUNS = {
    "workload": workload,
    "latency": latency,
    "stalls": lambda: latency("stalls", 12, stalls=True),
    "rescale": rescale,
    "format": format_errors,
    "ports": ports,
    "disable": disable_mid_frame,
    "shared": shared,
    "resets": resets,
    "crossing": crossing,
    "registers": registers,
    "contention": contention,
    "wrap": wrap,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("runs", nargs="*", default=sorted(RUNS))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.runs:
        case = RUNS[name]()
        path = case.save(arguments.out)
        print(f"{os.path.relpath(path)}: {len(case.words)} words, dropped {case.dropped()}, framing {case.framing()}")


if __name__ == "__main__":
    main()
