#!/usr/bin/env python3
"""Writes the project's cases for the Pignut-PCE testbench into tests/cases.

The file format and the list of cases are given in README.rst beside this
script. Every case is seeded, so a second run writes the same files.
"""

import argparse
import itertools
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "model"))

import pce_case  # noqa: E402
import pce_model  # noqa: E402
from pce_model import (CULL_BACK, CULL_FRONT, CULL_NONE, LINE_BYTES,  # noqa: E402
                       Config, IndexBeat, Vertex, VertexBeat)

PIXEL = 256
EXTENSIONS = ("idx", "vtx", "err", "exp", "done", "len")


class CaseError(Exception):
    pass


class Builder:
    def __init__(self, name, seed, base):
        self.name = name
        self.random = random.Random(seed)
        self.index_beats = []
        self.vertex_beats = []
        self.errors = []
        self.next_base = base
        self.draw_ids = set()
        self.draws = 0
        self.open = False
        self.result = None

    def expect(self, condition, text):
        if not condition:
            raise CaseError(f"{self.name}: {text}")

    def new_id(self):
        while True:
            draw_id = self.random.getrandbits(32)
            if draw_id not in self.draw_ids:
                self.draw_ids.add(draw_id)
                return draw_id

    def allocate(self, triangles):
        base = self.next_base
        lines = 1 + -(-12 * triangles // LINE_BYTES)
        self.next_base += LINE_BYTES * (lines + self.random.randint(1, 4))
        return base

    def stray(self, count):
        self.expect(not self.open, "a stray beat needs a closed draw")
        self.index_beats.append(IndexBeat(data=self.random.getrandbits(256),
                                          last=True, count=count))

    def draw(self, indices=(), vertices=None, stream=None, *, cull=CULL_BACK,
             front_cw=False, index32=False, base=None, body=None, close=True,
             junk=False, draw_id=None):
        """Add a draw and its vertex stream. Returns the draw's number."""
        indices = list(indices)
        capacity = 8 if index32 else 16
        if body is None:
            if close:
                filler = (lambda _: self.random.randrange(32)) if junk else None
                body = pce_model.index_beats(indices, index32, filler)
            else:
                self.expect(len(indices) % capacity == 0, "an unclosed body must fill its beats")
                body = [IndexBeat(data=beat.data) for beat in
                        pce_model.index_beats(indices, index32)] if indices else []
        triangles = max(len(indices), capacity * len(body)) // 3
        if base is None:
            base = self.allocate(triangles)
        if draw_id is None:
            draw_id = self.new_id()
        else:
            self.draw_ids.add(draw_id)

        config = Config(cull=cull, front_cw=front_cw, index32=index32, draw_id=draw_id, base=base)
        if junk:
            packet = IndexBeat(data=config.pack(self.random.getrandbits(256)), cfg=True,
                               last=self.random.random() < 0.5, count=self.random.randrange(32))
        else:
            packet = IndexBeat(data=config.pack(), cfg=True)
        self.index_beats.append(packet)
        self.index_beats += body

        if stream is None:
            stream = pce_model.vertex_beats(vertices or {})
        self.expect(stream and stream[-1].last and not any(beat.last for beat in stream[:-1]),
                    "a vertex stream ends with its only last beat")
        self.vertex_beats += stream
        self.open = not close
        self.draws += 1
        return self.draws - 1

    def finish(self, errors=()):
        self.errors = sorted(set(errors))
        self.result = pce_model.run(self.index_beats, self.vertex_beats, self.errors)
        return self.result

    def outcomes(self, draw):
        return [triangle.outcome for triangle in self.result.draws[draw].triangles]

    def case(self):
        return pce_case.Case(self.index_beats, self.vertex_beats, self.errors)


def pixel_vertex(x, y, outcode=0, w_negative=False):
    return Vertex(round(x * PIXEL), round(y * PIXEL), outcode, w_negative)


def random_vertex(rng, spread=2000, outcode_rate=0.0, w_rate=0.0):
    return Vertex(rng.randint(-spread * PIXEL, spread * PIXEL),
                  rng.randint(-spread * PIXEL, spread * PIXEL),
                  rng.getrandbits(6) if rng.random() < outcode_rate else 0,
                  rng.random() < w_rate)


def parabola(first, last):
    """Vertices on a convex curve, so that every triangle with ascending
    corners is clockwise (negative area) and culled as back-facing."""
    return {index: Vertex(index * PIXEL, -4 * index * index) for index in range(first, last)}


def mirrored(vertices):
    return {index: Vertex(-vertex.x, vertex.y, vertex.outcode, vertex.w_negative)
            for index, vertex in vertices.items()}


def opposite(v0, v1, v2):
    """A position p for which area(v0, v1, p) has the sign opposite to
    area(v0, v1, v2)."""
    return Vertex(2 * v0.x - v2.x, 2 * v0.y - v2.y)


def local_triangles(rng, count, first, window, degenerate_rate=0.02):
    triangles = []
    for _ in range(count):
        if rng.random() < degenerate_rate:
            a = rng.randrange(first, first + window)
            corners = [a, a, rng.randrange(first, first + window)]
            rng.shuffle(corners)
        else:
            corners = rng.sample(range(first, first + window), 3)
        triangles.extend(corners)
    return triangles


def expected_facing_keep(area, cull, front_cw):
    front = area > 0 if not front_cw else area < 0
    if cull in (CULL_NONE, 3):
        return True
    return front if cull == CULL_BACK else not front


def case_cull_modes():
    builder = Builder("cull_modes", 101, 0x0000_1234_0000)
    rng = builder.random
    vertices = {
        0: pixel_vertex(0, 0), 1: pixel_vertex(64, 0), 2: pixel_vertex(0, 64),
        3: pixel_vertex(64, 64), 4: pixel_vertex(128, 0),
        5: pixel_vertex(0, 0, 0x04), 6: pixel_vertex(10, 0, 0x0C), 7: pixel_vertex(0, 10, 0x14),
        8: pixel_vertex(0, 0, 0, True), 9: pixel_vertex(0, 10), 10: pixel_vertex(10, 0),
        11: pixel_vertex(0, 0, 0x01), 12: pixel_vertex(20, 0, 0x02), 13: pixel_vertex(0, 20, 0x04),
    }
    for index in range(14, 40):
        vertices[index] = random_vertex(rng, 500)
    directed = [0, 1, 2, 0, 2, 1, 1, 3, 2, 1, 2, 3, 0, 1, 4,
                0, 0, 1, 2, 1, 2, 3, 2, 3,
                5, 6, 7, 8, 9, 10, 11, 12, 13, 13, 12, 11]
    indices = directed + local_triangles(rng, 24, 14, 26, 0.0)

    # draw IDs 0 and all ones at the ends
    modes = [(index32, cull, front_cw) for index32 in (False, True)
             for cull in (CULL_NONE, CULL_BACK, CULL_FRONT, 3) for front_cw in (False, True)]
    for number, (index32, cull, front_cw) in enumerate(modes):
        draw_id = {0: 0, len(modes) - 1: 0xFFFF_FFFF}.get(number)
        builder.draw(indices, vertices, cull=cull, front_cw=front_cw, index32=index32,
                     junk=cull >= CULL_FRONT, draw_id=draw_id)
    builder.finish()

    for number, draw in enumerate(builder.result.draws):
        outcomes = builder.outcomes(number)
        builder.expect(outcomes[4] == "zero", "collinear corners have zero area")
        builder.expect(outcomes[5:8] == ["degenerate"] * 3, "degenerate triangles")
        builder.expect(outcomes[8] == "outside", "common outcode bit")
        builder.expect(outcomes[9] == "near", "w signs differ")
        for position, sign in ((0, 1), (1, -1), (2, 1), (3, -1), (10, 1), (11, -1)):
            triangle = draw.triangles[position]
            builder.expect((triangle.area > 0) == (sign > 0), f"area sign of triangle {position}")
            keep = expected_facing_keep(sign, draw.config.cull, draw.config.front_cw)
            builder.expect(triangle.keep == keep, f"facing of triangle {position} in draw {number}")
    return builder


def case_test_order():
    builder = Builder("test_order", 102, 0x0000_2000_0000)
    top = (1 << 23) - 1
    bottom = -(1 << 23)
    vertices = {
        0: pixel_vertex(0, 0, 0x01), 1: pixel_vertex(10, 0, 0x01),
        2: pixel_vertex(0, 0, 0x10, True), 3: pixel_vertex(10, 0, 0x10), 4: pixel_vertex(0, 10, 0x10),
        5: pixel_vertex(0, 0), 6: pixel_vertex(10, 0, 0, True), 7: pixel_vertex(20, 0),
        8: pixel_vertex(0, 0), 9: pixel_vertex(0, 10), 10: pixel_vertex(10, 0, 0, True),
        11: pixel_vertex(0, 0, 0, True), 12: pixel_vertex(0, 10, 0, True), 13: pixel_vertex(10, 0, 0, True),
        14: pixel_vertex(0, 0, 0, True), 15: pixel_vertex(10, 0, 0, True), 16: pixel_vertex(0, 10, 0, True),
        17: pixel_vertex(0, 0, 0x21), 18: pixel_vertex(10, 0, 0x22), 19: pixel_vertex(0, 10, 0x24),
        20: pixel_vertex(0, 0, 0x03), 21: pixel_vertex(10, 0, 0x06), 22: pixel_vertex(0, 10, 0x18),
        23: Vertex(bottom, bottom), 24: Vertex(top, top - 1), 25: Vertex(bottom + 1, bottom + 1),
        26: Vertex(top - 1, top - 3), 27: Vertex(-1, -2), 28: Vertex(top, bottom),
    }
    triangles = [0, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16,
                 17, 18, 19, 20, 21, 22, 23, 24, 25, 23, 25, 24, 23, 26, 27, 23, 24, 28, 23, 28, 24]
    order = builder.draw(triangles, vertices)

    plain = {29: pixel_vertex(0, 0), 30: pixel_vertex(10, 0), 31: pixel_vertex(30, 0),
             32: pixel_vertex(0, 0), 33: pixel_vertex(0, 10), 34: pixel_vertex(10, 0)}
    cull_none = builder.draw([29, 30, 31, 32, 33, 34, 29, 29, 30], plain, cull=CULL_NONE)

    vertices = parabola(0, 10)
    del vertices[5], vertices[9]
    vertices.update(parabola(130, 133))
    vertices[120] = Vertex(120 * PIXEL, -4 * 120 * 120, 0x01)
    for index in (0, 1):
        vertices[index] = Vertex(vertices[index].x, vertices[index].y, 0x01)
    for index in (6, 7, 8):
        vertices[index] = Vertex(vertices[index].x, vertices[index].y, 0x08)
    untested = builder.draw([2, 3, 4, 2, 3, 5, 6, 7, 8, 0, 1, 120, 0, 0, 120,
                             200, 200, 201, 131, 130, 132, 2, 3, 4], vertices)
    builder.finish()

    builder.expect(builder.outcomes(order) == [
        "degenerate", "outside", "near", "near", "back", "front", "outside", "front",
        "front", "back", "zero", "back", "front"], "test order in a tested draw")
    areas = [triangle.area for triangle in builder.result.draws[order].triangles]
    builder.expect(areas[8:10] == [1, -1] and areas[10] == 0, "exact area at full scale")
    builder.expect(builder.outcomes(cull_none) == ["zero", "back", "degenerate"],
                   "cull mode none still culls zero area")
    builder.expect(builder.outcomes(untested) == [
        "back", "untested", "outside", "untested", "degenerate", "degenerate", "front",
        "untested"], "kept untested against the other tests")
    return builder


def case_index_sizes():
    builder = Builder("index_sizes", 103, 0x0000_3000_0000)
    rng = builder.random
    windows = [(False, 0), (False, 0xFFD0), (False, 0x7FE8), (True, 0x0000_FFE8),
               (True, 0xFFFF_FFD0), (True, 0x7FFF_FFE8), (True, 0x0123_4567), (False, 0x1234)]
    for index32, first in windows:
        vertices = {first + k: random_vertex(rng, 1000) for k in range(48)}
        builder.draw(local_triangles(rng, 40, first, 48, 0.0), vertices, index32=index32)
    builder.finish()

    for draw in builder.result.draws:
        builder.expect(not any(triangle.untested for triangle in draw.triangles),
                       f"every triangle of draw {draw.config.draw_id:#x} is tested")
        outcomes = {triangle.outcome for triangle in draw.triangles}
        builder.expect({"front", "back"} <= outcomes, "both facings present")
    builder.expect(max(builder.result.draws[4].indices) == 0xFFFF_FFFF, "top 32-bit index")
    builder.expect(max(builder.result.draws[1].indices) == 0xFFFF, "top 16-bit index")
    return builder


def case_short_draws():
    builder = Builder("short_draws", 104, 0x0000_4000_0000)
    rng = builder.random
    lengths = []
    for index32 in (False, True):
        for short in (None, 0, None, 1, None, 2, None, 3, None, 17, None):
            vertices = {index: random_vertex(rng, 800) for index in range(40)}
            if short is None:
                indices = local_triangles(rng, 30, 0, 40)
            else:
                indices = [rng.randrange(40) for _ in range(short)]
                vertices = {index: vertices[index] for index in range(rng.randrange(0, 20))}
            lengths.append(len(indices))
            builder.draw(indices, vertices, index32=index32, junk=True)

    # counts above the capacity of the last beat
    for index32, count in ((False, 31), (False, 17), (True, 9), (True, 16), (True, 31)):
        capacity = 8 if index32 else 16
        indices = local_triangles(rng, capacity, 0, 40)
        body = pce_model.index_beats(indices, index32)
        body[-1] = IndexBeat(data=body[-1].data, last=True, count=count)
        vertices = {index: random_vertex(rng, 800) for index in range(40)}
        builder.draw(indices, vertices, index32=index32, body=body)
        lengths.append(len(indices))
    builder.finish()

    for draw, length in zip(builder.result.draws, lengths):
        record = draw.record()
        builder.expect(record[7] == length // 3 and record[9] == length % 3,
                       f"counts of a draw of {length} indices")
    return builder


def case_last_beat():
    builder = Builder("last_beat", 105, 0x0000_5000_0000)
    rng = builder.random
    lengths = []
    for index32 in (False, True):
        capacity = 8 if index32 else 16
        width = 32 if index32 else 16
        for count in range(capacity + 1):
            full = 1 + count % 3
            indices = local_triangles(rng, (capacity * full + count) // 3 + 1, 0, 60)
            indices = indices[:capacity * full + count]
            body = [IndexBeat(data=beat.data, count=rng.randrange(32))
                    for beat in pce_model.index_beats(indices[:capacity * full], index32)]
            data = 0
            for k in range(capacity):
                index = indices[capacity * full + k] if k < count else rng.getrandbits(width)
                data |= index << (width * k)
            body.append(IndexBeat(data=data, last=True, count=count))
            vertices = {index: random_vertex(rng, 800) for index in range(60)}
            builder.draw(indices, vertices, index32=index32, body=body)
            lengths.append(len(indices))
    builder.finish()

    for draw, length in zip(builder.result.draws, lengths):
        builder.expect(len(draw.indices) == length, "indices taken from the last beat")
        builder.expect(draw.record()[9] == length % 3, "leftover indices dropped")
    return builder


def case_dropped():
    builder = Builder("dropped", 106, 0x0000_6000_0000)
    rng = builder.random

    def vertices():
        return {index: random_vertex(rng, 800) for index in range(40)}

    builder.stray(3)
    builder.stray(0)
    builder.stray(5)
    builder.draw(local_triangles(rng, 6, 0, 40) + [7, 9], vertices())
    builder.stray(7)
    builder.draw(local_triangles(rng, 8, 0, 40)[:8], vertices(), index32=True, close=False)
    builder.draw(local_triangles(rng, 11, 0, 40)[:32], vertices(), close=False)
    builder.draw([], vertices(), close=False)
    builder.draw([5], vertices())
    builder.stray(8)
    builder.stray(8)
    builder.draw(local_triangles(rng, 6, 0, 40)[:17], vertices(), index32=True)
    builder.stray(4)
    builder.finish()

    dropped = [draw.record()[9] for draw in builder.result.draws]
    read = [draw.record()[7] for draw in builder.result.draws]
    builder.expect(dropped == [10, 9, 2, 0, 1, 18], f"dropped counts {dropped}")
    builder.expect(read == [6, 2, 10, 0, 0, 5], f"triangles read {read}")
    return builder


def case_residency():
    builder = Builder("residency", 107, 0x0000_7000_0000)
    positions = parabola(0, 260)

    def stream(indices):
        return {index: positions[index] for index in range(min(indices), max(indices) + 1)}

    expected = []

    def single(corners, outcome):
        builder.draw(corners, stream(corners))
        expected.append([outcome])

    for corners in ((1, 2, 126), (0, 1, 125), (1, 2, 127), (0, 1, 126)):
        single(corners, "untested")
    for lowest in (0, 1):
        for span in range(123, 128):
            single((lowest, lowest + 1, lowest + span), "untested")
    for lowest in (0, 1, 2, 3, 40, 41, 100, 101):
        highest = 2 * (lowest // 2 + pce_model.LOOK_BACK_PAIRS) + 1
        single((lowest, lowest + 1, highest - 1), "back")
        single((lowest, lowest + 1, highest), "back")
        single((lowest, lowest + 1, highest + 1), "untested")

    history = [0, 1, 112, 0, 1, 2, 2, 3, 4, 60, 61, 62, 3, 2, 4]
    builder.draw(history, stream(history))
    expected.append(["untested", "untested", "back", "back", "front"])

    rng = builder.random
    sliding = []
    for first in range(0, 130):
        corners = [first, first + rng.randrange(1, 60), first + rng.randrange(60, 124)]
        if rng.random() < 0.5:
            corners[0], corners[1] = corners[1], corners[0]
        sliding += corners
    sliding_draw = builder.draw(sliding, stream(sliding))

    # pair bit walk. two corners sit on pairs 2^k - 1 and 2^k, which agree
    # above bit k, so that the compare at bit k alone finds the lowest. a
    # third corner 56 pairs up leaves the triangle one pair out of range, and
    # 55 pairs up one pair in range
    walk = []
    for index32, bits, repeat in ((True, 31, 5), (False, 15, 16)):
        top_pair = (1 << (31 if index32 else 15)) - 1
        for k in range(bits):
            upper = rng.randint(0, (top_pair - (1 << k) - 55) >> (k + 1))
            low = (upper << (k + 1)) | ((1 << k) - 1)
            for span in (56, 55):
                corners = (2 * low + rng.getrandbits(1), 2 * (low + 1) + rng.getrandbits(1),
                           2 * (low + span) + rng.getrandbits(1))
                offsets = (0, 1, 2, 3, 2 * span, 2 * span + 1)
                vertices = {2 * low + offset: positions[offset] for offset in offsets}
                for order in itertools.permutations(corners):
                    area = pce_model.signed_area(*(vertices[index] for index in order))
                    number = builder.draw(list(order) * repeat, vertices, index32=index32,
                                          cull=CULL_BACK if area < 0 else CULL_FRONT)
                    walk.append((number, span == 56, repeat))

    builder.finish()

    for number, outcomes in enumerate(expected):
        builder.expect(builder.outcomes(number) == outcomes,
                       f"draw {number}: {builder.outcomes(number)} against {outcomes}")
    outcomes = set(builder.outcomes(sliding_draw))
    builder.expect({"untested", "front", "back"} <= outcomes, "sliding window mixes outcomes")
    for number, beyond, repeat in walk:
        outcomes = builder.outcomes(number)
        builder.expect(len(outcomes) == repeat, f"draw {number}: {len(outcomes)} triangles")
        builder.expect(all((outcome == "untested") == beyond for outcome in outcomes),
                       f"draw {number}: {outcomes}")
        triangles = builder.result.draws[number].triangles
        builder.expect(beyond or not any(triangle.keep for triangle in triangles),
                       f"draw {number}: a triangle in range is kept")
    return builder


def beats_for(vertices, pairs):
    return [VertexBeat(pair=pair,
                       even=vertices.get(2 * pair, Vertex()), odd=vertices.get(2 * pair + 1, Vertex()),
                       even_valid=2 * pair in vertices, odd_valid=2 * pair + 1 in vertices)
            for pair in pairs]


def closed(beats):
    last = beats[-1]
    return beats[:-1] + [VertexBeat(last.pair, last.even, last.odd, last.even_valid,
                                    last.odd_valid, True)]


def empty_beat(pair, rng, last=False):
    return VertexBeat(pair=pair, even=random_vertex(rng), odd=random_vertex(rng), last=last)


def case_vertex_stream():
    builder = Builder("vertex_stream", 108, 0x0000_8000_0000)
    rng = builder.random

    # gaps and single valid vertices
    vertices = {index: random_vertex(rng, 600) for index in range(60)}
    del vertices[7], vertices[12]
    beats = closed(beats_for(vertices, [pair for pair in range(30) if not 10 <= pair <= 14]))
    gaps = builder.draw(local_triangles(rng, 80, 0, 60), stream=beats)

    # beats with no valid vertex, last one with pair index 0
    vertices = {index: random_vertex(rng, 600) for index in range(42)}
    beats = (beats_for(vertices, range(10)) + [empty_beat(0x7FFF_FFFF, rng), empty_beat(3, rng)]
             + beats_for(vertices, range(10, 21)) + [empty_beat(0, rng, last=True)])
    empty = builder.draw(local_triangles(rng, 60, 0, 42), stream=beats)
    nothing = builder.draw(local_triangles(rng, 10, 0, 20), stream=[empty_beat(0, rng, last=True)])

    # pair index going backwards
    vertices = {index: random_vertex(rng, 600) for index in range(42)}
    decoys = mirrored(vertices)
    beats = (beats_for(vertices, range(11)) + beats_for(decoys, [5, 10])
             + beats_for(vertices, [11, 12, 13, 14, 16, 17, 18]) + beats_for(decoys, [15])
             + beats_for(vertices, [19]) + closed(beats_for(vertices, [20])))
    backwards_indices = [10, 11, 21, 21, 10, 12, 9, 11, 20, 30, 31, 28, 20, 21, 31]
    backwards_indices += local_triangles(rng, 40, 0, 42)
    backwards = builder.draw(backwards_indices, stream=beats)

    # gaps whose pairs land on slots of vertices still read
    vertices = parabola(0, 16)
    vertices[140] = opposite(vertices[10], vertices[11], vertices[12])
    vertices.update(parabola(141, 144))
    beats = closed(beats_for(vertices, list(range(8)) + [70, 71]))
    alias = builder.draw([10, 11, 12, 11, 10, 12, 12, 13, 14, 13, 12, 14, 100, 101, 140,
                          140, 141, 142, 141, 140, 142, 90, 91, 140, 12, 13, 140], stream=beats)

    vertices = parabola(0, 20)
    vertices[146] = opposite(vertices[16], vertices[17], vertices[18])
    vertices[147] = opposite(vertices[17], vertices[16], vertices[19])
    vertices.update(parabola(148, 150))
    beats = closed(beats_for(vertices, list(range(10)) + [73, 74]))
    alias64 = builder.draw([16, 17, 18, 17, 16, 19, 146, 147, 148, 147, 146, 149, 18, 19, 146],
                           stream=beats)

    # one pair of triangles inside a beat or split across beats
    vertices = parabola(0, 113)
    split = []
    for index32 in (False, True):
        for fillers in range(6 if not index32 else 3):
            indices = [3, 4, 5] * fillers + [1, 0, 2, 1, 2, 111, 0, 2, 112]
            split.append(builder.draw(indices, vertices, index32=index32))
    builder.finish()

    draws = builder.result.draws
    skipped = {7, 12} | set(range(20, 30))
    builder.expect(all(triangle.untested == bool(skipped & set(triangle.corners))
                       for triangle in draws[gaps].triangles
                       if triangle.in_range and triangle.outcome != "degenerate"),
                   "gaps leave exactly the skipped vertices undelivered")
    builder.expect(not any(triangle.untested for triangle in draws[empty].triangles),
                   "beats with no valid vertex change nothing")
    builder.expect(all(outcome in ("untested", "degenerate") for outcome in builder.outcomes(nothing)),
                   "a stream with no vertex tests nothing")
    builder.expect(builder.outcomes(backwards)[3:5] == ["untested", "untested"],
                   "an ignored beat delivers nothing")
    builder.expect(builder.outcomes(alias) == ["back", "front", "back", "front", "untested",
                                               "back", "front", "untested", "untested"],
                   f"aliased slots {builder.outcomes(alias)}")
    builder.expect(builder.outcomes(alias64) == ["back", "front", "back", "front", "untested"],
                   f"aliased slots, 64 pairs {builder.outcomes(alias64)}")
    for number in split:
        builder.expect(builder.outcomes(number)[-3:] == ["front", "back", "untested"],
                       "pair at the range limit")

    changed = 0
    for triangle in draws[backwards].triangles:
        if triangle.outcome in ("front", "back"):
            keep, _, _ = pce_model.cull(triangle.corners, decoys, draws[backwards].config, True)
            changed += keep != triangle.keep
    builder.expect(changed > 0, "reading an ignored beat would change a result")
    return builder


def case_back_to_back():
    builder = Builder("back_to_back", 109, 0x0000_9000_0000)
    rng = builder.random
    pairs = []
    for index32 in (False, True):
        vertices = {index: random_vertex(rng, 700) for index in range(40)}
        indices = local_triangles(rng, 60, 0, 40)
        for _ in range(2):
            first = builder.draw(indices, vertices, index32=index32)
            second = builder.draw(indices, mirrored(vertices), index32=index32)
            pairs.append((first, second))

    # A, an empty B, then C
    for empty in ([], [3], [3, 4]):
        vertices = {index: random_vertex(rng, 700) for index in range(40)}
        indices = local_triangles(rng, 60, 0, 40)
        first = builder.draw(indices, vertices)
        builder.draw(empty, vertices)
        second = builder.draw(indices, mirrored(vertices))
        pairs.append((first, second))
    builder.finish()

    for first, second in pairs:
        for one, two in zip(builder.result.draws[first].triangles,
                            builder.result.draws[second].triangles):
            if one.outcome in ("front", "back"):
                builder.expect(one.keep != two.keep, "mirrored draws face opposite ways")
    return builder


def grid_case(name, seed, index32):
    builder = Builder(name, seed, 0x0000_A000_0000 + (index32 << 28))
    rng = builder.random
    size = 32
    vertices = {}
    for row in range(size):
        for column in range(size):
            vertices[row * size + column] = pixel_vertex(
                column * 24 + rng.uniform(-14, 14), row * 24 + rng.uniform(-14, 14),
                0x01 if column >= 28 else 0, row >= 29)
    indices = []
    for row in range(size - 1):
        for column in range(size - 1):
            v00 = row * size + column
            v01, v10, v11 = v00 + 1, v00 + size, v00 + size + 1
            if rng.random() < 0.5:
                indices += [v00, v01, v10, v10, v01, v11]
            else:
                indices += [v00, v01, v11, v00, v11, v10]
    builder.draw(indices, vertices, index32=index32)
    builder.finish()

    record = builder.result.draws[0].record()
    builder.expect(record[7] == 2 * (size - 1) ** 2, "every quad read")
    builder.expect(record[8] == 0, "a mesh that fits the window has no kept-untested triangle")
    outcomes = set(builder.outcomes(0))
    builder.expect({"front", "back", "outside", "near"} <= outcomes, f"grid outcomes {outcomes}")
    return builder


def case_errors():
    builder = Builder("errors", 110, 0x0000_B000_0FC0)
    rng = builder.random
    for count in (100, 100, 100, 100, 100, 20, 100, 330):
        vertices = {index: random_vertex(rng, 700) for index in range(50)}
        if count == 20:
            indices = [0, 0, 1] * count
        else:
            indices = local_triangles(rng, count, 0, 50, 0.0)
        builder.draw(indices, vertices, cull=CULL_NONE if count == 330 else CULL_BACK)
    draws = builder.finish().draws

    lines = [draw.index_lines() for draw in draws]
    bases = [draw.config.base for draw in draws]
    errors = [lines[1][0], lines[2][-1], bases[3], lines[4][len(lines[4]) // 2], bases[4],
              bases[5], lines[7][3], lines[7][-2]]
    builder.finish(errors)

    done = [error for _, error in builder.result.done()]
    flags = [draw.record()[10] for draw in builder.result.draws]
    builder.expect(done == [False, True, True, True, True, True, False, True], f"done errors {done}")
    builder.expect(flags == [0, 1, 1, 0, 1, 0, 0, 1], f"record error flags {flags}")
    builder.expect(any(line % 4096 == 0 for line in lines[7]), "a long draw crosses 4 KB")
    return builder


def case_boundary_4k():
    builder = Builder("boundary_4k", 111, 0)
    rng = builder.random
    page = 4096
    layouts = [(0x0000_C000_0000 + page - 64, 40, False),
               (0x0000_C000_4000 + page - 128, 12, True),
               (0x0000_C000_8000 + page - 512, 50, False),
               (0x0000_C000_C000 + page - 256, 80, True),
               (0x0000_C001_0000 + 3 * page - 64, 16, False),
               ((1 << 48) - page - 128, 60, False)]
    for base, lines, index32 in layouts:
        vertices = {index: random_vertex(rng, 700) for index in range(50)}
        indices = local_triangles(rng, lines * 16 // 3, 0, 50, 0.0)
        builder.draw(indices, vertices, cull=CULL_NONE, index32=index32, base=base, junk=True)
    builder.finish()

    for draw, (base, lines, _) in zip(builder.result.draws, layouts):
        builder.expect(draw.config.base == base, "ignored low base bits")
        index_lines = draw.index_lines()
        builder.expect(len(index_lines) == lines, f"{lines} index lines")
        builder.expect(any(line % page == 0 for line in index_lines), "index lines cross 4 KB")
    return builder


def random_stream(rng, vertices, decoy_rate=0.03):
    pairs = sorted({index // 2 for index in vertices})
    beats = []
    for pair in pairs:
        roll = rng.random()
        if roll < 0.03:
            continue
        if roll < 0.06 and beats:
            beats.append(empty_beat(rng.getrandbits(31), rng))
        if roll < 0.06 + decoy_rate and beats:
            earlier = rng.choice(beats).pair
            beats.append(VertexBeat(pair=earlier, even=random_vertex(rng), odd=random_vertex(rng),
                                    even_valid=True, odd_valid=rng.random() < 0.5))
        even = vertices.get(2 * pair)
        odd = vertices.get(2 * pair + 1)
        if rng.random() < 0.03:
            if rng.random() < 0.5:
                even = None
            else:
                odd = None
        beats.append(VertexBeat(pair=pair, even=even or random_vertex(rng),
                                odd=odd or random_vertex(rng),
                                even_valid=even is not None, odd_valid=odd is not None))
    if not beats or rng.random() < 0.5:
        beats.append(empty_beat(0 if rng.random() < 0.5 else rng.getrandbits(31), rng))
    return closed(beats)


def case_random():
    builder = Builder("random", 112, 0x0001_0000_0000)
    rng = builder.random
    draws = 70
    for number in range(draws):
        if not builder.open and rng.random() < 0.15:
            for _ in range(rng.randint(1, 3)):
                builder.stray(rng.randrange(9))

        index32 = rng.random() < 0.4
        capacity = 8 if index32 else 16
        roll = rng.random()
        if roll < 0.2:
            triangles = rng.randrange(0, 6)
        elif roll < 0.8:
            triangles = rng.randrange(5, 150)
        else:
            triangles = rng.randrange(150, 500)

        limit = (1 << 32) if index32 else (1 << 16)
        position = rng.randrange(0, limit - 4 * triangles - 200)
        indices = []
        for _ in range(triangles):
            position += rng.choice((0, 0, 1, 1, 2, 3))
            roll = rng.random()
            window = 140 if roll < 0.02 else 100 if roll < 0.05 else rng.choice((12, 40))
            if rng.random() < 0.03:
                corner = rng.randrange(position, position + window)
                corners = [corner, corner, rng.randrange(position, position + window)]
                rng.shuffle(corners)
            else:
                corners = rng.sample(range(position, position + window), 3)
            indices += corners
        indices += [rng.randrange(position, position + 12) for _ in range(rng.randrange(3))]

        close = number == draws - 1 or rng.random() < 0.85
        if not close:
            indices = indices[:len(indices) - len(indices) % capacity]

        vertices = {}
        if indices:
            for index in range(min(indices), max(indices) + 1):
                vertices[index] = random_vertex(rng, 2000, 0.1, 0.05)
        builder.draw(indices, stream=random_stream(rng, vertices), cull=rng.randrange(4),
                     front_cw=rng.random() < 0.5, index32=index32, close=close,
                     junk=rng.random() < 0.3)
    result = builder.finish()

    errors = []
    for draw in result.draws:
        errors += [line for line in draw.index_lines() if rng.random() < 0.04]
        if rng.random() < 0.05:
            errors.append(draw.config.base)
    result = builder.finish(errors)

    outcomes = {outcome for draw in range(draws) for outcome in builder.outcomes(draw)}
    builder.expect(outcomes >= {"degenerate", "untested", "outside", "near", "front", "back"},
                   f"random outcomes {outcomes}")
    builder.expect(any(error for _, error in result.done()), "some draws get errors")
    return builder


def case_workload():
    builder = Builder("workload", 113, 0x0002_0000_0000)
    rng = builder.random
    vertices = {index: random_vertex(rng, 1000) for index in range(64)}
    builder.draw(local_triangles(rng, 4800, 0, 64, 0.0), vertices)
    builder.finish()

    record = builder.result.draws[0].record()
    builder.expect(record[7] == 4800 and record[8] == 0, "every triangle tested")
    return builder


CASES = [case_cull_modes, case_test_order, case_index_sizes, case_short_draws, case_last_beat,
         case_dropped, case_residency, case_vertex_stream, case_back_to_back,
         lambda: grid_case("grid16", 114, False), lambda: grid_case("grid32", 114, True),
         case_errors, case_boundary_4k, case_random, case_workload]


def main():
    parser = argparse.ArgumentParser(description="Write the Pignut-PCE cases.")
    parser.add_argument("--out", type=Path, default=HERE)
    arguments = parser.parse_args()

    for extension in EXTENSIONS:
        for path in arguments.out.glob(f"*.{extension}.hex"):
            path.unlink()

    total = 0
    print(f"{'case':14} {'draws':>6} {'idx':>6} {'vtx':>6} {'lines':>6} "
          f"{'read':>6} {'kept':>6} {'untst':>6} {'errors':>6}")
    for function in CASES:
        builder = function()
        pce_case.write_case(arguments.out, builder.name, builder.case(), builder.result)
        draws = builder.result.draws
        records = [draw.record() for draw in draws]
        total += len(builder.index_beats)
        print(f"{builder.name:14} {len(draws):6} {len(builder.index_beats):6} "
              f"{len(builder.vertex_beats):6} {len(builder.result.lines()):6} "
              f"{sum(record[7] for record in records):6} {sum(record[6] for record in records):6} "
              f"{sum(record[8] for record in records):6} {len(builder.errors):6}")

    if total > 30000:
        raise CaseError(f"{total} index beats in all, more than a bench run should take")
    print(f"{total} index beats in all")


if __name__ == "__main__":
    main()
