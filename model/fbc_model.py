from dataclasses import dataclass, field

SEGMENT_PIXELS = 256
SEGMENT_GROUPS = 64
LINE_SEGMENTS = 16
MAX_LINES = 2560
SLOT_BYTES = 512
HEADER_BYTES = 128
HEADER_BITS = 1024
RESIDUAL_LIMIT_BITS = 3072
BEAT_BYTES = 32
REQUEST_BYTES = 128

INVALID = 0
PENDING = 1
COMPRESSED = 2
RAW = 3

STATE_NAMES = {INVALID: "INVALID", PENDING: "PENDING", COMPRESSED: "COMPRESSED", RAW: "RAW"}

# channel order of the format, as bit offsets in the pixel word
CHANNEL_SHIFTS = (24, 16, 8, 0)


def zigzag(value):
    signed = value - 256 if value >= 128 else value
    return 2 * signed if signed >= 0 else -2 * signed - 1


def unzigzag(code):
    signed = code >> 1 if code % 2 == 0 else -((code + 1) >> 1)
    return signed % 256


def bit_length(value):
    return value.bit_length()


def channel(pixel, index):
    return (pixel >> CHANNEL_SHIFTS[index]) & 0xFF


def make_pixel(channels):
    pixel = 0
    for index, value in enumerate(channels):
        pixel |= (value & 0xFF) << CHANNEL_SHIFTS[index]
    return pixel


def add_channels(pixel, delta):
    """Per-channel sum modulo 256, as used for writes that change a line."""
    return make_pixel([(channel(pixel, c) + channel(delta, c)) % 256 for c in range(4)])


@dataclass
class Encoded:
    fits: bool
    residual_bits: int
    slot: bytes
    groups: int

    def written_beats(self):
        """Beat offsets (32 B) of the slot that the unit writes for a fitting segment."""
        if not self.fits:
            return []
        residual_beats = (self.residual_bits + 255) // 256
        return list(range(4, 4 + residual_beats)) + [0, 1, 2, 3]


def encode_segment(pixels, above):
    assert len(pixels) % 4 == 0 and 0 < len(pixels) <= SEGMENT_PIXELS
    assert len(above) == len(pixels)
    groups = len(pixels) // 4
    headers = 0
    fields = 0
    position = 0
    for group in range(groups):
        header = 0
        for c in range(4):
            codes = [zigzag((channel(pixels[4 * group + p], c) - channel(above[4 * group + p], c)) % 256)
                     for p in range(4)]
            width = bit_length(max(codes))
            header |= width << (4 * c)
            for code in codes:
                fields |= code << position
                position += width
        headers |= header << (16 * group)
    # a segment that does not fit keeps the start of its field stream
    slot_value = headers | (fields << HEADER_BITS)
    slot = slot_value.to_bytes((HEADER_BITS + position) // 8 + SLOT_BYTES, "little")[:SLOT_BYTES]
    return Encoded(position <= RESIDUAL_LIMIT_BITS, position, slot, groups)


def decode_slot(slot, above):
    """Decode a slot against the pixels above; the pixel count is that of the line above's segment."""
    assert len(above) % 4 == 0 and 0 < len(above) <= SEGMENT_PIXELS
    value = int.from_bytes(bytes(slot[:SLOT_BYTES]), "little")
    position = HEADER_BITS
    pixels = []
    for group in range(len(above) // 4):
        header = (value >> (16 * group)) & 0xFFFF
        decoded = [[0] * 4 for _ in range(4)]
        for c in range(4):
            width = (header >> (4 * c)) & 0xF
            for p in range(4):
                code = (value >> position) & ((1 << width) - 1)
                position += width
                decoded[p][c] = (channel(above[4 * group + p], c) + unzigzag(code)) % 256
        pixels.extend(make_pixel(decoded[p]) for p in range(4))
    return pixels


@dataclass
class Plane:
    base: int
    stride: int
    width: int
    height: int
    cbuf: int

    def check(self):
        assert self.base % 128 == 0 and self.base < 1 << 40
        assert self.stride % 128 == 0 and 4 * self.width <= self.stride <= 16384
        assert self.width % 4 == 0 and 256 <= self.width <= 4096
        assert 1 <= self.height <= MAX_LINES
        assert self.cbuf % 512 == 0 and self.cbuf < 1 << 40

    def segments(self):
        return (self.width + SEGMENT_PIXELS - 1) // SEGMENT_PIXELS

    def segment_pixels(self, segment):
        return min(SEGMENT_PIXELS, self.width - SEGMENT_PIXELS * segment)

    def raw_address(self, line, segment):
        return self.base + line * self.stride + 1024 * segment

    def raw_requests(self, line, segment):
        first = self.raw_address(line, segment)
        count = (4 * self.segment_pixels(segment) + REQUEST_BYTES - 1) // REQUEST_BYTES
        return [first + REQUEST_BYTES * k for k in range(count)]

    def slot_address(self, line, segment):
        return self.cbuf + SLOT_BYTES * (LINE_SEGMENTS * line + segment)

    def slot_requests(self, line, segment):
        first = self.slot_address(line, segment)
        return [first + REQUEST_BYTES * k for k in range(4)]

    def slot_of(self, address):
        """(line, segment, byte offset) of a compressed-buffer address, or None outside the buffer."""
        offset = address - self.cbuf
        if offset < 0 or offset >= SLOT_BYTES * LINE_SEGMENTS * self.height:
            return None
        index = offset // SLOT_BYTES
        return index // LINE_SEGMENTS, index % LINE_SEGMENTS, offset % SLOT_BYTES


def snoop_line(block, plane, enabled=True):
    """Line of a snooped 64 B block (address bits [39:6]), or None when it is dropped."""
    if not enabled:
        return None
    offset = 64 * block - plane.base
    if offset < 0 or offset >= plane.height * plane.stride:
        return None
    return offset // plane.stride


def reciprocal_line(block, plane, fraction_bits=28):
    """Line by a reciprocal multiply in 64 B units, exact while 2560 x (stride / 64) ** 2 < 2 ** fraction_bits."""
    units = plane.stride // 64
    reciprocal = ((1 << fraction_bits) + units - 1) // units
    offset = block - (plane.base >> 6)
    return (offset * reciprocal) >> fraction_bits


class Memory:
    """Byte-addressed memory held as 32-bit words; unwritten words read 0."""

    def __init__(self):
        self.words = {}

    def read_word(self, address):
        return self.words.get(address >> 2, 0)

    def write_word(self, address, value):
        self.words[address >> 2] = value & 0xFFFFFFFF

    def read_bytes(self, address, count):
        out = bytearray()
        for offset in range(0, count, 4):
            out += self.read_word(address + offset).to_bytes(4, "little")
        return bytes(out[:count])

    def write_bytes(self, address, data):
        assert address % 4 == 0 and len(data) % 4 == 0
        for offset in range(0, len(data), 4):
            self.write_word(address + offset, int.from_bytes(data[offset:offset + 4], "little"))

    def read_pixels(self, address, count):
        return [self.read_word(address + 4 * k) for k in range(count)]

    def write_pixels(self, address, pixels):
        for k, pixel in enumerate(pixels):
            self.write_word(address + 4 * k, pixel)

    def line(self, plane, line):
        return self.read_pixels(plane.base + line * plane.stride, plane.width)


class SegmentTable:
    def __init__(self):
        self.states = [[INVALID] * LINE_SEGMENTS for _ in range(MAX_LINES)]
        self.queued = []
        self.compressed_count = 0
        self.raw_count = 0

    def sweep(self):
        for line in self.states:
            line[:] = [INVALID] * LINE_SEGMENTS
        self.queued = []

    def _snooped(self, line):
        return any(s == line or s + 1 == line for s in self.queued)

    def lookup(self, line, segment, claim=True):
        state = self.states[line][segment]
        if self._snooped(line):
            state = INVALID
        if claim and state in (INVALID, PENDING):
            self.states[line][segment] = PENDING
        return state

    def queue_snoop(self, line):
        """A snoop accepted and still in the FIFO or the table pipeline, not yet marked."""
        if line not in self.queued:
            self.queued.append(line)

    def drain(self):
        for line in self.queued:
            self.mark(line)
        self.queued = []

    def mark(self, line):
        self.states[line] = [INVALID] * LINE_SEGMENTS
        if line + 1 < MAX_LINES:
            self.states[line + 1] = [INVALID] * LINE_SEGMENTS

    def update(self, line, segment, fits):
        """Conditional update, counted as issued; True when it wrote the entry."""
        pending = self.states[line][segment] == PENDING
        if not fits:
            # a mark that landed during compression is kept
            self.raw_count += 1
            if pending:
                self.states[line][segment] = RAW
            return pending
        self.compressed_count += 1
        above_ok = line == 0 or self.states[line - 1][segment] != INVALID
        if pending and above_ok:
            self.states[line][segment] = COMPRESSED
            return True
        return False


@dataclass
class FrameResult:
    pixels: list
    kinds: list
    slot_writes: list = field(default_factory=list)


class Scanout:
    """Scanout at segment granularity, with lookups running ahead of the reads by a fixed number of segments.

    Events are callables keyed by ("lookup" | "read" | "update", line, segment) and run just before that step;
    they may write memory and snoop through write_and_snoop().
    """

    def __init__(self, memory, plane, lookahead=0):
        plane.check()
        self.memory = memory
        self.plane = plane
        self.table = SegmentTable()
        self.lookahead = lookahead
        self.frame_count = 0
        self.enabled = True

    def write_and_snoop(self, address, pixels, marked=True):
        """Write pixels and snoop every 64 B block they touch; marked=False leaves the snoops queued."""
        self.memory.write_pixels(address, pixels)
        first = address >> 6
        last = (address + 4 * len(pixels) - 1) >> 6
        for block in range(first, last + 1):
            line = snoop_line(block, self.plane, self.enabled)
            if line is not None:
                self.table.queue_snoop(line)
        if marked:
            self.table.drain()

    def reconfigure(self, plane):
        plane.check()
        if plane != self.plane:
            self.plane = plane
            self.table.sweep()

    def run_frame(self, events=None):
        events = events or {}
        plane = self.plane
        order = [(line, segment) for line in range(plane.height) for segment in range(plane.segments())]
        answers = {}
        history = [0] * plane.width
        current = [0] * plane.width
        result = FrameResult([], [])
        looked = 0

        def fire(kind, line, segment):
            action = events.get((kind, line, segment))
            if action:
                action(self)

        def lookup_upto(position):
            nonlocal looked
            while looked <= min(position, len(order) - 1):
                line, segment = order[looked]
                fire("lookup", line, segment)
                answers[looked] = self.table.lookup(line, segment, claim=True)
                looked += 1

        position = 0
        while position < len(order):
            line, segment = order[position]
            if segment == 0:
                if line > 0:
                    history = current
                current = [0] * plane.width
            lookup_upto(position + self.lookahead)
            fire("read", line, segment)
            state = answers[position]
            count = plane.segment_pixels(segment)
            first = SEGMENT_PIXELS * segment
            above = history[first:first + count] if line > 0 else [0] * count

            if state == COMPRESSED and line > 0:
                if self.table.lookup(line, segment, claim=False) != COMPRESSED:
                    # rewind: later answers are dropped and looked up again
                    for later in range(position, looked):
                        answers.pop(later, None)
                    looked = position
                    lookup_upto(position + self.lookahead)
                    state = answers[position]

            if state == COMPRESSED:
                slot = self.memory.read_bytes(plane.slot_address(line, segment), SLOT_BYTES)
                pixels = decode_slot(slot, above)
                result.kinds.append("slot")
            else:
                pixels = self.memory.read_pixels(plane.raw_address(line, segment), count)
                result.kinds.append("raw")
            current[first:first + count] = pixels
            result.pixels.extend(pixels)

            if state in (INVALID, PENDING):
                encoded = encode_segment(pixels, above)
                if encoded.fits:
                    slot_address = plane.slot_address(line, segment)
                    for beat in encoded.written_beats():
                        data = encoded.slot[BEAT_BYTES * beat:BEAT_BYTES * (beat + 1)]
                        self.memory.write_bytes(slot_address + BEAT_BYTES * beat, data)
                        result.slot_writes.append((slot_address + BEAT_BYTES * beat, data))
                fire("update", line, segment)
                self.table.update(line, segment, encoded.fits)
            position += 1

        self.table.drain()
        self.frame_count += 1
        return result

    def expected_frame(self):
        return [pixel for line in range(self.plane.height) for pixel in self.memory.line(self.plane, line)]
