"""Reference model of Pignut-PCE as seen at its ports.

run() takes the index beats, the vertex beats and the addresses whose writes
get an error response, and returns the memory image, the argument record of
each draw and the done events. The model has no notion of time, because the
interface specification makes every result independent of it.

Write errors are named by address, not by their place in the response order,
because the engine is free to group a draw's index lines into bursts. An
address names either a 64-byte index line or an argument record. The AXI slave
must answer a whole burst with SLVERR when any line of the burst is named, and
must still store the data of every write. A draw's index lines never share a
burst with another draw's lines or with a record, so this gives the same
record and done event for every legal grouping.
"""

from dataclasses import dataclass, field, replace

LINE_BYTES = 64
ADDRESS_BITS = 48
RECORD_WORDS = 16
FIRST_INDEX = 16
LOOK_BACK_PAIRS = 55

CULL_NONE = 0
CULL_BACK = 1
CULL_FRONT = 2

MASK32 = (1 << 32) - 1


def _signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


@dataclass(frozen=True)
class Config:
    cull: int = CULL_BACK
    front_cw: bool = False
    index32: bool = False
    draw_id: int = 0
    base: int = 0

    def pack(self, filler=0):
        """Packet data. filler sets the bits that the engine ignores."""
        data = filler & ~((1 << 4) - 1) & ~(MASK32 << 32) & ~(((1 << 42) - 1) << 70)
        data |= self.cull & 3
        data |= int(self.front_cw) << 2
        data |= int(self.index32) << 3
        data |= (self.draw_id & MASK32) << 32
        data |= (self.base >> 6 & ((1 << 42) - 1)) << 70
        return data & ((1 << 256) - 1)

    @staticmethod
    def unpack(data):
        return Config(cull=data & 3,
                      front_cw=bool(data >> 2 & 1),
                      index32=bool(data >> 3 & 1),
                      draw_id=data >> 32 & MASK32,
                      base=(data >> 70 & ((1 << 42) - 1)) << 6)


@dataclass(frozen=True)
class Vertex:
    x: int = 0
    y: int = 0
    outcode: int = 0
    w_negative: bool = False

    def pack(self):
        return ((self.x & 0xFFFFFF)
                | (self.y & 0xFFFFFF) << 24
                | (self.outcode & 0x3F) << 48
                | int(self.w_negative) << 54)

    @staticmethod
    def unpack(bits):
        return Vertex(x=_signed(bits, 24),
                      y=_signed(bits >> 24, 24),
                      outcode=bits >> 48 & 0x3F,
                      w_negative=bool(bits >> 54 & 1))


@dataclass(frozen=True)
class IndexBeat:
    data: int
    cfg: bool = False
    last: bool = False
    count: int = 0

    def pack(self):
        return (int(self.cfg) << 263
                | int(self.last) << 262
                | (self.count & 0x1F) << 256
                | (self.data & ((1 << 256) - 1)))

    @staticmethod
    def unpack(bits):
        return IndexBeat(data=bits & ((1 << 256) - 1),
                         cfg=bool(bits >> 263 & 1),
                         last=bool(bits >> 262 & 1),
                         count=bits >> 256 & 0x1F)


@dataclass(frozen=True)
class VertexBeat:
    pair: int
    even: Vertex = Vertex()
    odd: Vertex = Vertex()
    even_valid: bool = False
    odd_valid: bool = False
    last: bool = False

    def pack(self):
        return (self.even.pack()
                | self.odd.pack() << 55
                | (self.pair & ((1 << 31) - 1)) << 110
                | int(self.even_valid) << 141
                | int(self.odd_valid) << 142
                | int(self.last) << 143)

    @staticmethod
    def unpack(bits):
        return VertexBeat(pair=bits >> 110 & ((1 << 31) - 1),
                          even=Vertex.unpack(bits),
                          odd=Vertex.unpack(bits >> 55),
                          even_valid=bool(bits >> 141 & 1),
                          odd_valid=bool(bits >> 142 & 1),
                          last=bool(bits >> 143 & 1))


@dataclass
class Triangle:
    corners: tuple
    in_range: bool
    outcome: str
    keep: bool
    area: int = None

    @property
    def untested(self):
        return self.outcome == "untested"


@dataclass
class Draw:
    config: Config
    indices: list = field(default_factory=list)
    dropped: int = 0
    triangles: list = field(default_factory=list)
    index_error: bool = False
    record_error: bool = False

    @property
    def survivors(self):
        return [triangle.corners for triangle in self.triangles if triangle.keep]

    @property
    def error(self):
        return self.index_error or self.record_error

    @property
    def index_bytes(self):
        return 12 * len(self.survivors)

    def record(self):
        survivors = len(self.survivors)
        untested = sum(1 for triangle in self.triangles if triangle.untested)
        words = [3 * survivors, 1, FIRST_INDEX, 0, 0,
                 self.config.draw_id, survivors, len(self.triangles),
                 untested, self.dropped, int(self.index_error)]
        words += [0] * (RECORD_WORDS - len(words))
        return [word & MASK32 for word in words]

    def index_lines(self):
        lines = -(-self.index_bytes // LINE_BYTES)
        return [self.config.base + LINE_BYTES * (line + 1) for line in range(lines)]


@dataclass
class Result:
    draws: list
    memory: dict

    def done(self):
        return [(draw.config.draw_id, draw.error) for draw in self.draws]

    def lines(self):
        """Every line written, as (address, strobe, data), ascending."""
        lines = {}
        for address, value in self.memory.items():
            line = address - address % LINE_BYTES
            offset = address % LINE_BYTES
            strobe, data = lines.get(line, (0, 0))
            lines[line] = (strobe | 1 << offset, data | value << 8 * offset)
        return [(line, *lines[line]) for line in sorted(lines)]


def signed_area(v0, v1, v2):
    return (v1.x - v0.x) * (v2.y - v0.y) - (v2.x - v0.x) * (v1.y - v0.y)


def in_range(lowest, highest_so_far):
    return lowest // 2 + LOOK_BACK_PAIRS >= highest_so_far // 2


def cull(corners, positions, config, tested):
    """Apply the tests in order. Returns (keep, outcome, area)."""
    i0, i1, i2 = corners
    if i0 == i1 or i1 == i2 or i0 == i2:
        return False, "degenerate", None
    if not tested:
        return True, "untested", None

    v0, v1, v2 = (positions[index] for index in corners)
    if v0.outcode & v1.outcode & v2.outcode:
        return False, "outside", None
    if not v0.w_negative == v1.w_negative == v2.w_negative:
        return True, "near", None

    area = signed_area(v0, v1, v2)
    if area == 0:
        return False, "zero", area

    front = area > 0 if not config.front_cw else area < 0
    mode = config.cull if config.cull in (CULL_BACK, CULL_FRONT) else CULL_NONE
    keep = mode == CULL_NONE or (mode == CULL_BACK) == front
    return keep, "front" if front else "back", area


def beat_indices(beat, index32, count):
    width = 32 if index32 else 16
    return [beat.data >> (width * k) & ((1 << width) - 1) for k in range(count)]


def split_draws(index_beats):
    """Group index beats into draws. Returns (draws, draw left open or None)."""
    draws = []
    current = None
    stray = 0

    # no draw gives the index size of a beat outside a draw, so it is counted
    # at the size of the last packet (16-bit before the first one). the cases
    # put only last beats of at most eight indices there, which both sizes
    # count alike.
    index32 = False

    for beat in index_beats:
        if beat.cfg:
            if current is not None:
                draws.append(current)
            config = Config.unpack(beat.data)
            index32 = config.index32
            current = Draw(config=config, dropped=stray)
            stray = 0
            continue

        capacity = 8 if index32 else 16
        count = min(beat.count, capacity) if beat.last else capacity
        if current is None:
            stray += count
            continue

        current.indices += beat_indices(beat, index32, count)
        if beat.last:
            draws.append(current)
            current = None

    return draws, current


def split_streams(vertex_beats):
    streams = []
    stream = []
    for beat in vertex_beats:
        stream.append(beat)
        if beat.last:
            streams.append(stream)
            stream = []
    return streams, stream


def delivered_vertices(stream):
    vertices = {}
    last_pair = None
    for beat in stream:
        if not (beat.even_valid or beat.odd_valid):
            continue
        if last_pair is not None and beat.pair <= last_pair:
            continue
        last_pair = beat.pair
        if beat.even_valid:
            vertices[2 * beat.pair] = beat.even
        if beat.odd_valid:
            vertices[2 * beat.pair + 1] = beat.odd
    return vertices


def cull_draw(draw, vertices):
    count = len(draw.indices)
    draw.dropped += count % 3
    highest = 0
    for first in range(0, count - count % 3, 3):
        corners = tuple(draw.indices[first:first + 3])
        highest = max(highest, *corners)
        ranged = in_range(min(corners), highest)
        delivered = all(index in vertices for index in corners)
        keep, outcome, area = cull(corners, vertices, draw.config, ranged and delivered)
        draw.triangles.append(Triangle(corners, ranged, outcome, keep, area))


def store(memory, owner, address, payload, draw_number):
    if address + len(payload) > 1 << ADDRESS_BITS:
        raise ValueError(f"draw {draw_number} writes past the 48-bit address space")
    for offset, value in enumerate(payload):
        if address + offset in owner:
            raise ValueError(f"draws {owner[address + offset]} and {draw_number} "
                             f"both write byte {address + offset:#x}")
        owner[address + offset] = draw_number
        memory[address + offset] = value


def run(index_beats, vertex_beats, error_addresses=()):
    draws, open_draw = split_draws(index_beats)
    if open_draw is not None:
        raise ValueError("the index beats end inside an open draw")
    streams, partial = split_streams(vertex_beats)
    if partial:
        raise ValueError("the vertex beats end inside a stream")
    if len(streams) != len(draws):
        raise ValueError(f"{len(draws)} draws but {len(streams)} vertex streams")

    errors = set(error_addresses)
    named = set()
    memory = {}
    owner = {}
    for number, (draw, stream) in enumerate(zip(draws, streams)):
        cull_draw(draw, delivered_vertices(stream))

        lines = draw.index_lines()
        draw.index_error = any(line in errors for line in lines)
        draw.record_error = draw.config.base in errors
        named.update(errors.intersection(lines + [draw.config.base]))

        record = b"".join(word.to_bytes(4, "little") for word in draw.record())
        store(memory, owner, draw.config.base, record, number)
        payload = b"".join(index.to_bytes(4, "little")
                           for corners in draw.survivors for index in corners)
        store(memory, owner, draw.config.base + LINE_BYTES, payload, number)

    unused = errors - named
    if unused:
        raise ValueError("error addresses that no write reaches: "
                         + ", ".join(f"{address:#x}" for address in sorted(unused)))
    return Result(draws=draws, memory=memory)


def index_beats(indices, index32=False, count_filler=None):
    """The index beats of a draw's list, the last with idx_last."""
    capacity = 8 if index32 else 16
    width = 32 if index32 else 16
    beats = []
    for first in range(0, max(len(indices), 1), capacity):
        chunk = indices[first:first + capacity]
        data = 0
        for k, index in enumerate(chunk):
            data |= (index & ((1 << width) - 1)) << (width * k)
        last = first + capacity >= len(indices)
        if last:
            count = len(chunk)
        else:
            count = 0 if count_filler is None else count_filler(len(beats))
        beats.append(IndexBeat(data=data, last=last, count=count))
    return beats


def vertex_beats(vertices, last=True):
    """One beat per pair that holds a vertex, in ascending order."""
    pairs = sorted({index // 2 for index in vertices})
    beats = []
    for pair in pairs:
        even = vertices.get(2 * pair)
        odd = vertices.get(2 * pair + 1)
        beats.append(VertexBeat(pair=pair,
                                even=even or Vertex(), odd=odd or Vertex(),
                                even_valid=even is not None,
                                odd_valid=odd is not None))
    if not beats:
        beats.append(VertexBeat(pair=0))
    if last:
        beats[-1] = replace(beats[-1], last=True)
    return beats
