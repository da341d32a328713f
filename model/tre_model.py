"""Reference model of Cardoon-TRE as seen at its ports: storage blocks, record parsing, rescaling and launch order."""

import os
import re
from dataclasses import dataclass, field

PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "tre_pkg.sv")


def package_value(name):
    with open(PACKAGE) as package:
        match = re.search(r"localparam\s+int\s+" + name + r"\s*=\s*(\d+)\s*;", package.read())
    if match is None:
        raise SystemExit(f"tre_model: {name} not found in {PACKAGE}")
    return int(match.group(1))


PORTS = 4
STREAMS = package_value("STREAMS")
CHUNK_BYTES = 16
BEAT_CHUNKS = 4
BLOCK_BEATS = 64
BLOCK_CHUNKS = BEAT_CHUNKS * BLOCK_BEATS
MAX_FRAME_BYTES = 1536

TB_INC = 14316558
TB_FRAC_BITS = 24
RELEASE_LATENCY = 6
SPEED_ONE = 0x010000

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1
HALF48 = 1 << 47
GAP_LIMIT = (1 << 48) - 1
SCALED_LIMIT = ((1 << 47) - 1) << 16


# Time base and modular compares

def time_base(cycle):
    return ((cycle * TB_INC) >> TB_FRAC_BITS) & MASK48


def reached(now, release):
    return ((now - release) & MASK48) < HALF48


def earlier(a, b):
    """True when release time a comes strictly before b, modulo 2^48."""
    return ((a - b) & MASK48) >= HALF48


def first_cycle_reaching(release, now_cycle=0):
    """First cycle at or after now_cycle in which the time base has reached release."""
    now = time_base(now_cycle)
    ahead = (release - now) & MASK48
    if ahead >= HALF48:
        return now_cycle
    target = now + ahead
    return max(now_cycle, -((-target << TB_FRAC_BITS) // TB_INC))


# Frame payload

def _mix32(x):
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def payload_word(tag, index, lane):
    return _mix32((tag * 0x9E3779B1 + index * 0x85EBCA77 + lane * 0xC2B2AE3D) & MASK32)


def payload_chunk(tag, index):
    """Chunk index of the frame tagged tag. Bit 31 of word 3 is always set, so a
    payload chunk read as a record header always has nonzero reserved bits."""
    word0 = ((tag << 8) | index) & MASK32
    word1 = payload_word(tag, index, 1)
    word2 = payload_word(tag, index, 2)
    word3 = payload_word(tag, index, 3) | 0x80000000
    return word0 | (word1 << 32) | (word2 << 64) | (word3 << 96)


def payload_tag(chunk):
    """(tag, index) if chunk is a payload chunk, else None."""
    tag = (chunk >> 8) & 0xFFFFFF
    index = chunk & 0xFF
    if chunk == payload_chunk(tag, index):
        return tag, index
    return None


def frame_chunks(length):
    return (length + CHUNK_BYTES - 1) // CHUNK_BYTES


# Headers

def block_header(offset, reserved=0):
    return (offset & 0xFF) | (reserved << 8)


def record_header(timestamp, length, port, stream, reserved=0):
    return ((timestamp & MASK64)
            | (length & 0xFFFF) << 64
            | (port & 0xFF) << 80
            | (stream & 0xFF) << 88
            | (reserved & MASK32) << 96)


def split_record_header(chunk):
    return {
        "timestamp": chunk & MASK64,
        "length": (chunk >> 64) & 0xFFFF,
        "port": (chunk >> 80) & 0xFF,
        "stream": (chunk >> 88) & 0xFF,
        "reserved": (chunk >> 96) & MASK32,
    }


@dataclass
class Record:
    """A record as software writes it. header_* fields, when set, replace what
    the header says without changing how many chunks the record occupies."""
    port: int
    stream: int
    length: int
    timestamp: int
    tag: int = 0
    header_length: int | None = None
    header_port: int | None = None
    header_stream: int | None = None
    header_reserved: int = 0

    def chunks(self):
        header = record_header(
            self.timestamp,
            self.length if self.header_length is None else self.header_length,
            self.port if self.header_port is None else self.header_port,
            self.stream if self.header_stream is None else self.header_stream,
            self.header_reserved)
        if self.length == 0:
            return [header]
        return [header] + [payload_chunk(self.tag, j) for j in range(frame_chunks(self.length))]


# Block building

@dataclass
class Beat:
    port: int
    chunks: list
    last: bool
    index: int


class Capture:
    """Packs one port's records into 4 KB blocks as the DMA sends them. Records
    continue across blocks, skipping the next block's header chunk."""

    def __init__(self, port):
        self.port = port
        self.out = []
        self.restart()

    def restart(self):
        """Drop the open block, as the DMA does on a reset."""
        self.block = []
        self.first_header = None
        self.emitted = 0
        self.header_override = None
        self.omit_tlast = False
        self.header_positions = []

    def _emit(self, upto, truncate_at=None):
        header = block_header(self.first_header)
        if self.header_override is not None:
            header = self.header_override
        self.block[0] = header
        for beat in range(self.emitted, upto):
            chunks = self.block[beat * BEAT_CHUNKS:(beat + 1) * BEAT_CHUNKS]
            last = beat == BLOCK_BEATS - 1 and not self.omit_tlast
            if truncate_at is not None:
                last = beat == truncate_at
            self.out.append(Beat(self.port, list(chunks), last, beat))
        self.emitted = upto

    def _place(self, chunk, starts_record):
        if not self.block:
            self.block.append(None)
        if starts_record:
            self.header_positions.append(len(self.block))
            if self.first_header is None:
                self.first_header = len(self.block)
        self.block.append(chunk)
        if len(self.block) == BLOCK_CHUNKS:
            assert self.first_header is not None, "a block without a record header"
            self._emit(BLOCK_BEATS)
            self.restart()

    def add(self, record):
        for index, chunk in enumerate(record.chunks()):
            self._place(chunk, index == 0)

    def pad(self, count=1):
        for _ in range(count):
            self._place(record_header(0, 0, 0, 0), True)

    def pad_to_beat(self):
        """Fill with pads to a beat boundary, making sure that the open block
        has a record header so that its first beat can be sent."""
        if self.block and self.first_header is None:
            self.pad()
        while self.block and len(self.block) % BEAT_CHUNKS:
            self.pad()

    def pad_to_block(self):
        while self.block:
            self.pad()

    def beats_in_block(self):
        return len(self.block) // BEAT_CHUNKS

    def truncate(self, beat):
        """End the open block early with s_axis_tlast on beat. What was packed
        after that beat is lost."""
        assert self.first_header is not None and beat < self.beats_in_block()
        self._emit(beat + 1, truncate_at=beat)
        self.restart()

    def take(self):
        """Whole beats packed so far."""
        if self.block and self.first_header is not None:
            self._emit(len(self.block) // BEAT_CHUNKS)
        out = self.out
        self.out = []
        return out


# Parser

@dataclass
class ParsedRecord:
    port: int
    stream: int
    length: int
    timestamp: int
    tag: int
    first_beat: int
    last_beat: int


class Parser:
    """Record parser of one port, following the block and record rules."""

    def __init__(self, port):
        self.port = port
        self.dropped = 0
        self.framing = 0
        self.reset()

    def reset(self):
        self.beat_in_block = 0
        self.beat_count = 0
        self.aligned = False
        self.next_header = None
        self.remaining = 0
        self.current = None

    def _framing_error(self):
        self.framing += 1
        self.aligned = False
        self.remaining = 0
        self.current = None
        self.next_header = None

    def feed(self, beat):
        """Returns the kept records that this beat completes."""
        done = []
        ordinal = self.beat_count
        self.beat_count += 1

        # A misplaced tlast ends the block, and none of the beat's chunks is passed on
        if beat.last != (self.beat_in_block == BLOCK_BEATS - 1):
            self._framing_error()
            self.beat_in_block = 0
            return done

        for lane, chunk in enumerate(beat.chunks):
            position = self.beat_in_block * BEAT_CHUNKS + lane
            if position == 0:
                self._block_header(chunk)
            elif not self.aligned:
                continue
            elif self.remaining:
                self._data(chunk, ordinal, done)
            elif self.next_header is not None and position < self.next_header:
                continue
            else:
                self.next_header = None
                self._record_header(chunk, beat.port, ordinal)
        self.beat_in_block = (self.beat_in_block + 1) % BLOCK_BEATS
        return done

    def _block_header(self, chunk):
        offset = chunk & 0xFF
        if chunk >> 8 or offset == 0:
            self._framing_error()
            return
        if self.aligned and offset != 1 + self.remaining:
            self._framing_error()
        if not self.aligned:
            self.aligned = True
            self.remaining = 0
            self.current = None
        self.next_header = offset

    def _record_header(self, chunk, tdest, ordinal):
        fields = split_record_header(chunk)
        if fields["reserved"]:
            self._framing_error()
            return
        length = fields["length"]
        if length == 0:
            return
        self.remaining = frame_chunks(length)
        keep = fields["port"] == tdest and fields["stream"] < STREAMS and length <= MAX_FRAME_BYTES
        if keep:
            self.current = dict(fields, first_beat=ordinal, chunks=[])
        else:
            self.current = None
            self.dropped += 1

    def _data(self, chunk, ordinal, done):
        self.remaining -= 1
        if self.current is None:
            return
        self.current["chunks"].append(chunk)
        if self.remaining:
            return
        chunks = self.current["chunks"]
        first = payload_tag(chunks[0])
        assert first is not None and first[1] == 0, "kept record does not start with payload chunk 0"
        tag = first[0]
        for j, data in enumerate(chunks):
            assert data == payload_chunk(tag, j), "kept record is not one frame's payload"
        done.append(ParsedRecord(self.port, self.current["stream"], self.current["length"],
                                 self.current["timestamp"], tag, self.current["first_beat"], ordinal))
        self.current = None


# Rescaler and slice

@dataclass
class StreamState:
    largest: int
    release_q: int


@dataclass
class Slice:
    """Release times of one port, as offsets from the start time it latched."""
    enabled: bool = False
    speed: int = SPEED_ONE
    base: int | None = None
    streams: dict = field(default_factory=dict)
    discarded: int = 0

    def enable(self, speed):
        self.enabled = True
        self.speed = speed & 0xFFFFFF
        self.base = None
        self.streams = {}

    def disable(self):
        self.enabled = False

    def accept(self, record):
        """Offset of the record's release time from the start time, or None
        when the record is discarded."""
        if not self.enabled:
            self.discarded += 1
            return None
        return self.rescale(record.stream, record.timestamp)

    def rescale(self, stream, timestamp):
        if self.base is None:
            self.base = timestamp
        state = self.streams.setdefault(stream, StreamState(self.base, 0))
        gap = timestamp - state.largest if timestamp > state.largest else 0
        gap = min(gap, GAP_LIMIT)
        scaled = min(gap * self.speed, SCALED_LIMIT)
        state.release_q = (state.release_q + scaled) & MASK64
        state.largest = max(state.largest, timestamp)
        return (state.release_q >> 16) & MASK48


def release_time(start, offset):
    """Absolute release time. The start time enters Q with a zero fraction, so
    only the whole nanoseconds of the accumulated gaps matter."""
    return (start + offset) & MASK48


# Launch order

def launch_order(frames):
    """Order in which a port sends a backlog of whole, reached frames. frames is
    a list of (stream, release, tag) in stored order."""
    queues = {}
    for frame in frames:
        queues.setdefault(frame[0], []).append(frame)
    order = []
    while any(queues.values()):
        best = None
        for stream in sorted(queues):
            if not queues[stream]:
                continue
            head = queues[stream][0]
            if best is None or earlier(head[1], best[1]):
                best = head
        queues[best[0]].pop(0)
        order.append(best)
    return order


def backlog_schedule(lengths, first_cycle):
    """First-beat cycles of a backlog sent back to back, with the next winner
    at most max(6, beats) after each launch."""
    cycles = []
    cycle = first_cycle
    for length in lengths:
        cycles.append(cycle)
        cycle += max(RELEASE_LATENCY, frame_chunks(length))
    return cycles
