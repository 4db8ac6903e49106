import filecmp
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import pce_case  # noqa: E402
import pce_model  # noqa: E402
from pce_model import (CULL_BACK, CULL_FRONT, CULL_NONE, Config, IndexBeat,  # noqa: E402
                       Vertex, VertexBeat)

CASES = ROOT / "tests" / "cases"
CASE_NAMES = ["cull_modes", "test_order", "index_sizes", "short_draws", "last_beat", "dropped",
              "residency", "vertex_stream", "back_to_back", "grid16", "grid32", "errors",
              "boundary_4k", "random", "workload"]

TOP = (1 << 23) - 1
BOTTOM = -(1 << 23)


def packet(base=0x1000, draw_id=0x1234, cull=CULL_BACK, front_cw=False, index32=False):
    config = Config(cull=cull, front_cw=front_cw, index32=index32, draw_id=draw_id, base=base)
    return IndexBeat(data=config.pack(), cfg=True)


def stream(count):
    positions = {index: Vertex(index * 256, -4 * index * index) for index in range(count)}
    return pce_model.vertex_beats(positions)


def right_angle(sign, outcodes=(0, 0, 0), w_negative=(False, False, False)):
    """Corners (0,0), (1,0), (0,1) in pixels, or their mirror image for sign -1."""
    points = [(0, 0), (256 * sign, 0), (0, 256)]
    return {index: Vertex(x, y, outcodes[index], w_negative[index])
            for index, (x, y) in enumerate(points)}


class Encoding(unittest.TestCase):
    def test_config_ignores_other_bits(self):
        config = Config(cull=2, front_cw=True, index32=True, draw_id=0xDEADBEEF, base=0x8765_4321_0FC0)
        data = config.pack(filler=(1 << 256) - 1)
        self.assertEqual(data & 0xF, 0b1110)
        self.assertEqual(data >> 32 & 0xFFFF_FFFF, 0xDEADBEEF)
        self.assertEqual(data >> 64 & 0x3F, 0x3F)
        self.assertEqual(Config.unpack(data), config)

    def test_index_beat_layout(self):
        beat = IndexBeat(data=0xABCD, cfg=True, last=True, count=17)
        bits = beat.pack()
        self.assertEqual(bits >> 256, 0b1101_0001)
        self.assertEqual(f"{bits:066x}"[:2], "d1")
        self.assertEqual(IndexBeat.unpack(bits), beat)

    def test_vertex_layout(self):
        vertex = Vertex(x=-1, y=BOTTOM, outcode=0x21, w_negative=True)
        bits = vertex.pack()
        self.assertEqual(bits & 0xFFFFFF, 0xFFFFFF)
        self.assertEqual(bits >> 24 & 0xFFFFFF, 0x800000)
        self.assertEqual(bits >> 48, 0x61)
        self.assertEqual(Vertex.unpack(bits), vertex)

    def test_vertex_beat_layout(self):
        beat = VertexBeat(pair=0x7FFF_FFFF, even=Vertex(1, 2), odd=Vertex(3, 4),
                          even_valid=False, odd_valid=True, last=True)
        bits = beat.pack()
        self.assertEqual(bits >> 141, 0b110)
        self.assertEqual(bits >> 110 & 0x7FFF_FFFF, 0x7FFF_FFFF)
        self.assertEqual(bits >> 55 & 0xFFFFFF, 3)
        self.assertEqual(VertexBeat.unpack(bits), beat)

    def test_index_beats_of_a_list(self):
        beats = pce_model.index_beats(list(range(17)))
        self.assertEqual([(beat.last, beat.count) for beat in beats], [(False, 0), (True, 1)])
        self.assertEqual(beats[1].data, 16)
        beats = pce_model.index_beats([], index32=True)
        self.assertEqual(beats, [IndexBeat(data=0, last=True, count=0)])


class SignedArea(unittest.TestCase):
    def test_signs(self):
        self.assertEqual(pce_model.signed_area(Vertex(0, 0), Vertex(256, 0), Vertex(0, 256)), 65536)
        self.assertEqual(pce_model.signed_area(Vertex(0, 0), Vertex(0, 256), Vertex(256, 0)), -65536)
        self.assertEqual(pce_model.signed_area(Vertex(0, 0), Vertex(256, 0), Vertex(768, 0)), 0)

    def test_full_scale(self):
        area = pce_model.signed_area(Vertex(BOTTOM, BOTTOM), Vertex(TOP, BOTTOM), Vertex(BOTTOM, TOP))
        self.assertEqual(area, 281474943156225)
        area = pce_model.signed_area(Vertex(BOTTOM, BOTTOM), Vertex(TOP, TOP - 1),
                                     Vertex(BOTTOM + 1, BOTTOM + 1))
        self.assertEqual(area, 1)
        area = pce_model.signed_area(Vertex(BOTTOM, BOTTOM), Vertex(TOP - 1, TOP - 3), Vertex(-1, -2))
        self.assertEqual(area, 0)


class CullOrder(unittest.TestCase):
    def decide(self, corners, positions, tested=True, cull=CULL_BACK, front_cw=False):
        config = Config(cull=cull, front_cw=front_cw)
        keep, outcome, _ = pce_model.cull(corners, positions, config, tested)
        return keep, outcome

    def test_degenerate_first(self):
        positions = right_angle(1, outcodes=(1, 1, 1))
        self.assertEqual(self.decide((0, 0, 1), positions), (False, "degenerate"))
        self.assertEqual(self.decide((0, 1, 1), positions, tested=False), (False, "degenerate"))
        self.assertEqual(self.decide((2, 1, 2), {}, tested=False), (False, "degenerate"))

    def test_untested_before_outcodes(self):
        positions = right_angle(-1, outcodes=(1, 1, 1))
        self.assertEqual(self.decide((0, 1, 2), positions, tested=False), (True, "untested"))

    def test_outcodes_before_near_plane(self):
        positions = right_angle(1, outcodes=(0x21, 0x22, 0x24), w_negative=(True, False, False))
        self.assertEqual(self.decide((0, 1, 2), positions), (False, "outside"))
        positions = right_angle(1, outcodes=(0x03, 0x06, 0x18))
        self.assertEqual(self.decide((0, 1, 2), positions), (True, "front"))

    def test_near_plane_before_area(self):
        positions = {0: Vertex(0, 0), 1: Vertex(256, 0, 0, True), 2: Vertex(512, 0)}
        self.assertEqual(self.decide((0, 1, 2), positions), (True, "near"))
        positions = right_angle(-1, w_negative=(False, False, True))
        self.assertEqual(self.decide((0, 1, 2), positions), (True, "near"))

    def test_all_w_negative_goes_on(self):
        positions = right_angle(-1, w_negative=(True, True, True))
        self.assertEqual(self.decide((0, 1, 2), positions), (False, "back"))

    def test_zero_area_before_facing(self):
        positions = {0: Vertex(0, 0), 1: Vertex(256, 256), 2: Vertex(512, 512)}
        self.assertEqual(self.decide((0, 1, 2), positions, cull=CULL_NONE), (False, "zero"))

    def test_facing(self):
        expected = {
            (CULL_NONE, False): (True, True), (CULL_NONE, True): (True, True),
            (CULL_BACK, False): (True, False), (CULL_BACK, True): (False, True),
            (CULL_FRONT, False): (False, True), (CULL_FRONT, True): (True, False),
            (3, False): (True, True), (3, True): (True, True),
        }
        for (cull, front_cw), (positive, negative) in expected.items():
            with self.subTest(cull=cull, front_cw=front_cw):
                self.assertEqual(self.decide((0, 1, 2), right_angle(1), cull=cull,
                                             front_cw=front_cw)[0], positive)
                self.assertEqual(self.decide((0, 1, 2), right_angle(-1), cull=cull,
                                             front_cw=front_cw)[0], negative)


class Draws(unittest.TestCase):
    def test_small_draw(self):
        beats = [packet()] + pce_model.index_beats([0, 1, 2, 0, 2, 1, 3, 3, 4, 5])
        positions = right_angle(1)
        positions.update({3: Vertex(0, 0), 4: Vertex(9, 9), 5: Vertex(1, 1)})
        result = pce_model.run(beats, pce_model.vertex_beats(positions))
        draw = result.draws[0]
        self.assertEqual(draw.record(), [3, 1, 16, 0, 0, 0x1234, 1, 3, 0, 1, 0, 0, 0, 0, 0, 0])
        self.assertEqual(result.done(), [(0x1234, False)])

        lines = result.lines()
        self.assertEqual([line[:2] for line in lines], [(0x1000, (1 << 64) - 1), (0x1040, 0xFFF)])
        self.assertEqual(lines[0][2] & 0xFFFF_FFFF, 3)
        self.assertEqual(lines[0][2] >> 160 & 0xFFFF_FFFF, 0x1234)
        self.assertEqual(lines[1][2], 0 | 1 << 32 | 2 << 64)

    def test_partial_strobe(self):
        indices = [0, 1, 2] * 6
        result = pce_model.run([packet(base=0x40, cull=CULL_NONE)] + pce_model.index_beats(indices),
                               pce_model.vertex_beats(right_angle(1)))
        lines = result.lines()
        self.assertEqual([(address, strobe) for address, strobe, _ in lines],
                         [(0x40, (1 << 64) - 1), (0x80, (1 << 64) - 1), (0xC0, 0xFF)])
        self.assertEqual(lines[2][2], 1 | 2 << 32)

    def test_stray_beats_and_implicit_close(self):
        beats = [IndexBeat(data=0xFFFF, last=True, count=5),
                 packet(base=0x1000, draw_id=1),
                 IndexBeat(data=0),
                 packet(base=0x2000, draw_id=2, index32=True),
                 IndexBeat(data=0, last=True, count=31),
                 IndexBeat(data=0, last=True, count=3),
                 packet(base=0x3000, draw_id=3)]
        beats += pce_model.index_beats([0, 1, 2, 0])
        result = pce_model.run(beats, stream(4) + stream(4) + stream(4))
        records = [draw.record() for draw in result.draws]
        self.assertEqual([record[5] for record in records], [1, 2, 3])
        self.assertEqual([record[7] for record in records], [5, 2, 1])
        self.assertEqual([record[9] for record in records], [5 + 1, 2, 3 + 1])

    def test_indices_are_32_bit(self):
        indices = [0xFFFF_FFFD, 0xFFFF_FFFE, 0xFFFF_FFFF]
        positions = {index: Vertex(x, y) for index, (x, y) in zip(indices, [(0, 0), (256, 0), (0, 256)])}
        result = pce_model.run([packet(index32=True)] + pce_model.index_beats(indices, index32=True),
                               pce_model.vertex_beats(positions))
        self.assertEqual(result.draws[0].survivors, [tuple(indices)])
        self.assertEqual(result.lines()[1][2], sum(index << 32 * k for k, index in enumerate(indices)))

    def test_16_bit_indices_are_zero_extended(self):
        result = pce_model.run([packet()] + pce_model.index_beats([0xFFFF, 0x8000, 1]),
                               stream(2))
        self.assertEqual(result.draws[0].indices, [65535, 32768, 1])


class Residency(unittest.TestCase):
    def test_range_limit(self):
        cases = {(0, 110): True, (0, 111): True, (0, 112): False, (1, 111): True, (1, 112): False,
                 (2, 113): True, (2, 114): False, (3, 113): True, (3, 114): False}
        for (lowest, highest), in_range in cases.items():
            with self.subTest(lowest=lowest, highest=highest):
                self.assertEqual(pce_model.in_range(lowest, highest), in_range)

    def test_highest_corner_so_far(self):
        indices = [0, 1, 112, 0, 1, 2, 2, 3, 4, 1, 2, 126]
        result = pce_model.run([packet()] + pce_model.index_beats(indices), stream(130))
        outcomes = [triangle.outcome for triangle in result.draws[0].triangles]
        self.assertEqual(outcomes, ["untested", "untested", "back", "untested"])
        self.assertEqual(result.draws[0].record()[8], 3)

    def test_undelivered_corner(self):
        beats = pce_model.vertex_beats({0: Vertex(0, 0), 1: Vertex(0, 256), 2: Vertex(256, 0)})
        result = pce_model.run([packet()] + pce_model.index_beats([0, 1, 2, 0, 1, 3]), beats)
        outcomes = [triangle.outcome for triangle in result.draws[0].triangles]
        self.assertEqual(outcomes, ["back", "untested"])


class VertexStream(unittest.TestCase):
    def test_delivery(self):
        beats = [VertexBeat(pair=4, even=Vertex(1, 1), even_valid=True),
                 VertexBeat(pair=0x7FFF_FFFF),
                 VertexBeat(pair=5, odd=Vertex(2, 2), odd_valid=True),
                 VertexBeat(pair=3, even=Vertex(9, 9), odd=Vertex(9, 9), even_valid=True, odd_valid=True),
                 VertexBeat(pair=5, even=Vertex(9, 9), even_valid=True),
                 VertexBeat(pair=6, even=Vertex(3, 3), odd=Vertex(4, 4), even_valid=True, odd_valid=True),
                 VertexBeat(pair=0, last=True)]
        delivered = pce_model.delivered_vertices(beats)
        self.assertEqual(delivered, {8: Vertex(1, 1), 11: Vertex(2, 2), 12: Vertex(3, 3), 13: Vertex(4, 4)})


class Errors(unittest.TestCase):
    def run_with(self, errors):
        indices = [0, 1, 2] * 8
        beats = [packet(base=0x1000, cull=CULL_NONE)] + pce_model.index_beats(indices)
        return pce_model.run(beats, pce_model.vertex_beats(right_angle(1)), errors)

    def test_index_line_error(self):
        result = self.run_with([0x1080])
        self.assertEqual(result.draws[0].record()[10], 1)
        self.assertEqual(result.done(), [(0x1234, True)])

    def test_record_error(self):
        result = self.run_with([0x1000])
        self.assertEqual(result.draws[0].record()[10], 0)
        self.assertEqual(result.done(), [(0x1234, True)])

    def test_data_is_still_stored(self):
        self.assertEqual(self.run_with([0x1040]).lines()[1:], self.run_with([]).lines()[1:])

    def test_unwritten_address(self):
        with self.assertRaises(ValueError):
            self.run_with([0x10C0])


class Malformed(unittest.TestCase):
    def test_open_draw(self):
        with self.assertRaises(ValueError):
            pce_model.run([packet(), IndexBeat(data=0)], stream(2))

    def test_missing_stream(self):
        with self.assertRaises(ValueError):
            pce_model.run([packet()] + pce_model.index_beats([0, 1, 2]), [])

    def test_overlapping_draws(self):
        beats = [packet(base=0x1000, cull=CULL_NONE)] + pce_model.index_beats([0, 1, 2])
        beats += [packet(base=0x1040, draw_id=7)] + pce_model.index_beats([])
        with self.assertRaises(ValueError):
            pce_model.run(beats, stream(3) + stream(3))


class CaseFiles(unittest.TestCase):
    def test_cases_match_the_model(self):
        for name in CASE_NAMES:
            with self.subTest(case=name):
                self.assertEqual(pce_case.check(CASES / name), [])

    def test_generator_is_current(self):
        with tempfile.TemporaryDirectory() as directory:
            subprocess.run([sys.executable, str(CASES / "gen_cases.py"), "--out", directory],
                           check=True, stdout=subprocess.DEVNULL)
            written = sorted(path.name for path in Path(directory).glob("*.hex"))
            held = sorted(path.name for path in CASES.glob("*.hex"))
            self.assertEqual(written, held)
            self.assertEqual(len(written), 6 * len(CASE_NAMES))
            _, mismatch, errors = filecmp.cmpfiles(directory, CASES, written, shallow=False)
            self.assertEqual(mismatch + errors, [])


if __name__ == "__main__":
    unittest.main()
