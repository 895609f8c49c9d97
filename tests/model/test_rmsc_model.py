# ===========================================================================
# test_rmsc_model.py : unit tests of the reference model
# ===========================================================================

import math
import random
import sys
import unittest
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import rmsc_model as model  # noqa: E402
from rmsc_model import BLUE, GREEN, RED  # noqa: E402

WIDTH = 32
HEIGHT = 16


# Frame builders

def mosaic_frame(width, height, phase, white, colours):
    raw = []
    for y in range(height):
        row = []
        for x in range(width):
            if model.is_white(y, x, phase):
                row.append(white)
            else:
                row.append(colours[model.quad_colour(y // 2, x // 2, phase)])
        raw.append(row)
    return raw


def red_edge_frame(phase):
    """Left half white 3900 and red 900, right half white 3100 and red 1700."""
    raw = []
    for y in range(HEIGHT):
        row = []
        for x in range(WIDTH):
            if x < WIDTH // 2:
                white, colours = 3900, (900, 3700, 2100)
            else:
                white, colours = 3100, (1700, 2500, 1600)
            if model.is_white(y, x, phase):
                row.append(white)
            else:
                row.append(colours[model.quad_colour(y // 2, x // 2, phase)])
        raw.append(row)
    return raw


def sums_of_quads(quads):
    n = len(quads)
    sw = sum(white for white, _ in quads)
    sc = sum(colour for _, colour in quads)
    sww = sum(white * white for white, _ in quads)
    swc = sum(white * colour for white, colour in quads)
    return n, sw, sc, sww, swc


def all_values(rows):
    return {value for row in rows for value in row}


# Worked cases

class WorkedCases(unittest.TestCase):

    def test_flat_colour(self):
        for epsilon in (1, 16, 0xFFFF):
            raw = mosaic_frame(WIDTH, HEIGHT, 0, 1000, (600, 600, 600))
            bayer, white = model.process_frame(raw, WIDTH, HEIGHT, 0, 0, epsilon)
            self.assertEqual(all_values(bayer), {600})
            self.assertEqual(all_values(white), {1000})

    def test_flat_full_scale(self):
        raw = mosaic_frame(WIDTH, HEIGHT, 0, 4095, (4095, 4095, 4095))
        bayer, white = model.process_frame(raw, WIDTH, HEIGHT, 0, 0, 16)
        self.assertEqual(all_values(bayer), {4095})
        self.assertEqual(all_values(white), {4095})

    def test_clipped_white_zero_epsilon(self):
        raw = mosaic_frame(WIDTH, HEIGHT, 1, 4095, (2000, 2000, 2000))
        bayer, _ = model.process_frame(raw, WIDTH, HEIGHT, 1, 0, 0)
        self.assertEqual(all_values(bayer), {2000})

        white_sums, colour_sums = model.quad_sums(raw, WIDTH, HEIGHT, 1)
        corners = model.window_sums(white_sums, colour_sums, 1)
        coefficients = model.solve_corners(corners, 0)
        self.assertEqual({entry for row in coefficients for corner in row for entry in corner},
                         {(0, 1012)})

    def test_red_edge(self):
        raw = red_edge_frame(0)
        bayer, _ = model.process_frame(raw, WIDTH, HEIGHT, 0, 0, 1)

        # Red outputs whose four corner windows stay on one side
        for y in range(0, HEIGHT, 2):
            self.assertEqual([bayer[y][x] for x in range(0, 8, 2)], [900] * 4)
            self.assertEqual([bayer[y][x] for x in range(24, 32, 2)], [1700] * 4)

        # Red outputs sit on white pixels, so the fit is exact up to the edge
        for y in range(0, HEIGHT, 2):
            for x in range(0, WIDTH, 2):
                self.assertEqual(bayer[y][x], 4800 - raw[y][x], f"pixel ({y}, {x})")

        # Window of two quads from each side
        quads = [(7800, 1800), (7800, 1800), (6200, 3400), (6200, 3400)]
        self.assertEqual(model.solve_corner(*sums_of_quads(quads), 1), (-256, 1200))


# Solver

class Solver(unittest.TestCase):

    def test_zero_divisor(self):
        for white in (0, 2000, 8190):
            quads = [(white, 4000)] * 8
            self.assertEqual(model.solve_corner(*sums_of_quads(quads), 0), (0, 1012))

    def test_flat_window_with_epsilon(self):
        quads = [(5000, 1000)] * 4
        self.assertEqual(model.solve_corner(*sums_of_quads(quads), 1), (0, 637))

    def test_gain_saturation(self):
        whites = (0, 0, 100, 100)
        cases = [
            (3, 511),
            (2, 511),
            (-2, -512),
            (-3, -512),
        ]
        for slope, expected in cases:
            quads = [(white, 4000 + slope * white) for white in whites]
            gain, _ = model.solve_corner(*sums_of_quads(quads), 0)
            self.assertEqual(gain, expected, f"slope {slope}")

    def test_gain_just_below_limit(self):
        # cov / var = 511.5 / 256 rounds to 512 before the limit
        whites = (0, 0, 512, 512)
        quads = [(white, white * 1023 // 512) for white in whites]
        self.assertEqual(model.solve_corner(*sums_of_quads(quads), 0)[0], 511)
        quads = [(white, 4000 - white * 1023 // 512) for white in whites]
        self.assertEqual(model.solve_corner(*sums_of_quads(quads), 0)[0], -512)

    def test_gain_rounding_symmetric(self):
        # var = 40000, cov = +-400 c, so gain = 256 c / 100 before rounding
        for c, expected in ((1, 3), (2, 5), (50, 128), (99, 253)):
            rising = [(0, 0), (0, 0), (100, c), (100, c)]
            falling = [(0, c), (0, c), (100, 0), (100, 0)]
            self.assertEqual(model.solve_corner(*sums_of_quads(rising), 0)[0], expected)
            self.assertEqual(model.solve_corner(*sums_of_quads(falling), 0)[0], -expected)

    def test_gain_close_to_exact_quotient(self):
        generator = random.Random(5)
        for _ in range(2000):
            n = generator.choice((4, 8))
            quads = [(generator.randrange(8191), generator.randrange(8191)) for _ in range(n)]
            epsilon = generator.choice((0, 1, 16, 100, 0xFFFF))
            n, sw, sc, sww, swc = sums_of_quads(quads)
            divisor = n * sww - sw * sw + 4 * n * n * epsilon
            if divisor == 0:
                continue
            exact = Fraction(256 * (n * swc - sw * sc), divisor)
            gain, _ = model.solve_corner(n, sw, sc, sww, swc, epsilon)
            if -512 < exact < 511:
                self.assertLessEqual(abs(gain - exact), 1)

    def test_offset_rounding_and_clamp(self):
        generator = random.Random(9)
        for _ in range(2000):
            n = generator.choice((4, 8))
            quads = [(generator.randrange(8191), generator.randrange(8191)) for _ in range(n)]
            sums = sums_of_quads(quads)
            _, sw, sc, _, _ = sums
            gain, offset_code = model.solve_corner(*sums, generator.choice((0, 16, 0xFFFF)))
            mean_white = Fraction(sw, 2 * n)
            mean_colour = Fraction(sc, 2 * n)
            exact = (mean_colour - Fraction(gain, 256) * (mean_white - 2048) + 2048) / 4
            rounded = math.floor(exact + Fraction(1, 2))
            self.assertEqual(offset_code, min(max(rounded, 0), 2047))

    def test_offset_limits(self):
        # Gain -2 on a bright window saturates the code high
        quads = [(8190, 7000), (8190, 7000), (8000, 8190), (8000, 8190)]
        self.assertEqual(model.solve_corner(*sums_of_quads(quads), 0), (-512, 2047))

        # Gain +2 on a bright window with dark colour saturates it low
        quads = [(8190, 400), (8190, 400), (8000, 0), (8000, 0)]
        self.assertEqual(model.solve_corner(*sums_of_quads(quads), 0), (511, 0))

        # Gain -1 at the brightest window stays inside
        quads = [(8190, 8188), (8190, 8188), (8188, 8190), (8188, 8190)]
        self.assertEqual(model.solve_corner(*sums_of_quads(quads), 0), (-256, 2047))


# Apply

class Apply(unittest.TestCase):

    def test_floor_of_negative_products(self):
        self.assertEqual(model.apply(-1, 3000, 2048 + 512), 952)
        self.assertEqual(model.apply(-1, 3000, 2048 + 513), 951)
        self.assertEqual(model.apply(1, 3000, 2048 - 513), 951)
        self.assertEqual(model.apply(1, 3000, 2048 - 512), 952)

    def test_unity_gain(self):
        for white in (0, 1, 2047, 2048, 4095):
            self.assertEqual(model.apply(4 * 256, 4 * 1024, white), white)

    def test_clamp(self):
        self.assertEqual(model.apply(-4 * 512, 0, 4095), 0)
        self.assertEqual(model.apply(4 * 511, 4 * 2047, 4095), 4095)


# Edge rule

class EdgeRule(unittest.TestCase):

    def test_pixel_mirror(self):
        self.assertEqual(model.mirror_pixel(-1, 16), 1)
        self.assertEqual(model.mirror_pixel(16, 16), 14)
        self.assertEqual(model.mirror_pixel(0, 16), 0)
        self.assertEqual(model.mirror_pixel(15, 16), 15)

    def test_quad_mirror(self):
        self.assertEqual([model.mirror_quad(i, 8) for i in (-2, -1, 0, 7, 8, 9)],
                         [0, 1, 0, 7, 6, 7])

    def test_white_plane_edges(self):
        # Distinct values on the mirrored neighbours decide each edge pixel
        phase = 0
        raw = [[(37 * y + 101 * x) % 4096 for x in range(WIDTH)] for y in range(HEIGHT)]
        white = model.white_plane(raw, WIDTH, HEIGHT, phase)
        for y in range(HEIGHT):
            for x in range(WIDTH):
                if model.is_white(y, x, phase):
                    continue
                left = raw[y][x - 1 if x > 0 else 1]
                right = raw[y][x + 1 if x < WIDTH - 1 else WIDTH - 2]
                up = raw[y - 1 if y > 0 else 1][x]
                down = raw[y + 1 if y < HEIGHT - 1 else HEIGHT - 2][x]
                if abs(left - right) < abs(up - down):
                    expected = (left + right + 1) >> 1
                elif abs(up - down) < abs(left - right):
                    expected = (up + down + 1) >> 1
                else:
                    expected = (left + right + up + down + 2) >> 2
                self.assertEqual(white[y][x], expected, f"pixel ({y}, {x})")

    def test_white_plane_each_edge(self):
        phase = 1
        raw = [[1000] * WIDTH for _ in range(HEIGHT)]
        raw[1][0] = 3000
        raw[0][1] = 3000
        raw[HEIGHT - 2][WIDTH - 1] = 3000
        raw[HEIGHT - 1][WIDTH - 2] = 3000
        white = model.white_plane(raw, WIDTH, HEIGHT, phase)

        # Top and left edges of colour pixel (0, 0)
        self.assertEqual(white[0][0], 3000)
        # Bottom and right edges of colour pixel (H-1, W-1)
        self.assertEqual(white[HEIGHT - 1][WIDTH - 1], 3000)

    def test_white_plane_ties(self):
        raw = [[0] * WIDTH for _ in range(HEIGHT)]
        raw[4][6] = 11
        raw[4][8] = 12
        raw[3][7] = 13
        raw[5][7] = 15
        white = model.white_plane(raw, WIDTH, HEIGHT, 0)
        self.assertEqual(white[4][7], 12)
        raw[5][7] = 14
        white = model.white_plane(raw, WIDTH, HEIGHT, 0)
        self.assertEqual(white[4][7], 13)
        raw[4][8] = 20
        white = model.white_plane(raw, WIDTH, HEIGHT, 0)
        self.assertEqual(white[4][7], 14)

    def test_window_at_corners(self):
        quad_rows = HEIGHT // 2
        quad_columns = WIDTH // 2
        white_sums = [[100 * qy + qx for qx in range(quad_columns)] for qy in range(quad_rows)]
        colour_sums = [[1] * quad_columns for _ in range(quad_rows)]
        corners = model.window_sums(white_sums, colour_sums, 0)
        windows = {
            (0, 0): ([0, 1, 0, 1], [0, 1, 0, 1]),
            (0, quad_columns): ([0, 1, 0, 1], [14, 15, 14, 15]),
            (quad_rows, 0): ([6, 7, 6, 7], [0, 1, 0, 1]),
            (quad_rows, quad_columns): ([6, 7, 6, 7], [14, 15, 14, 15]),
            (1, 1): ([1, 0, 1, 2], [1, 0, 1, 2]),
            (quad_rows - 1, quad_columns - 1): ([5, 6, 7, 6], [13, 14, 15, 14]),
        }
        for (cy, cx), (rows, columns) in windows.items():
            for colour in (RED, GREEN, BLUE):
                chosen = [white_sums[qy][qx] for qy in rows for qx in columns
                          if model.quad_colour(qy, qx, 0) == colour]
                expected = (len(chosen), sum(chosen), len(chosen),
                            sum(v * v for v in chosen), sum(chosen))
                self.assertEqual(corners[cy][cx][colour], expected, f"corner ({cy}, {cx})")

    def test_window_counts(self):
        raw = [[(y * 7 + x * 3) % 4096 for x in range(WIDTH)] for y in range(HEIGHT)]
        for phase in range(8):
            white_sums, colour_sums = model.quad_sums(raw, WIDTH, HEIGHT, phase)
            corners = model.window_sums(white_sums, colour_sums, phase)
            counts = {tuple(entry[0] for entry in corner) for row in corners for corner in row}
            self.assertEqual(counts, {(4, 8, 4)})


# Pattern phase

MOSAICS = {
    0: ["WRWG", "RWGW", "WGWB", "GWBW"],
    1: ["RWGW", "WRWG", "GWBW", "WGWB"],
    2: ["WGWR", "GWRW", "WBWG", "BWGW"],
    3: ["GWRW", "WGWR", "BWGW", "WBWG"],
    4: ["WGWB", "GWBW", "WRWG", "RWGW"],
    5: ["GWBW", "WGWB", "RWGW", "WRWG"],
    6: ["WBWG", "BWGW", "WGWR", "GWRW"],
    7: ["BWGW", "WBWG", "GWRW", "WGWR"],
}


class PatternPhase(unittest.TestCase):

    def test_mosaic(self):
        for phase, rows in MOSAICS.items():
            for y in range(8):
                for x in range(8):
                    if model.is_white(y, x, phase):
                        found = "W"
                    else:
                        found = "RGB"[model.quad_colour(y // 2, x // 2, phase)]
                    self.assertEqual(found, rows[y % 4][x % 4], f"phase {phase} ({y}, {x})")

    def test_output_colours(self):
        levels = (300, 600, 900)
        for phase in range(8):
            raw = mosaic_frame(WIDTH, HEIGHT, phase, 1000, levels)
            bayer, _ = model.process_frame(raw, WIDTH, HEIGHT, phase, 0, 16)
            for y in range(HEIGHT):
                for x in range(WIDTH):
                    expected = levels[((RED, GREEN), (GREEN, BLUE))[y % 2][x % 2]]
                    self.assertEqual(bayer[y][x], expected, f"phase {phase} ({y}, {x})")


# Bypass

class Bypass(unittest.TestCase):

    def test_bypass(self):
        generator = random.Random(3)
        raw = [[generator.randrange(4096) for _ in range(WIDTH)] for _ in range(HEIGHT)]
        for phase in range(8):
            bayer, white = model.process_frame(raw, WIDTH, HEIGHT, phase, 1, 16)
            self.assertEqual(bayer, raw)
            self.assertEqual(white, model.white_plane(raw, WIDTH, HEIGHT, phase))


if __name__ == "__main__":
    unittest.main()
