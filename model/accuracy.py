#!/usr/bin/env python3
# ===========================================================================
# accuracy.py : fixed-point error against a real-valued guided filter
# ===========================================================================
"""Compare the integer model with a real-valued guided filter and write
runs/model_accuracy.txt."""

import math
import sys
from pathlib import Path

import rmsc_model as model

REPOSITORY = Path(__file__).resolve().parent.parent
CASES_FOLDER = REPOSITORY / "tests" / "cases"
REPORT = REPOSITORY / "runs" / "model_accuracy.txt"

CASES = (
    "small_ph0", "small_ph1", "small_ph2", "small_ph3",
    "small_ph4", "small_ph5", "small_ph6", "small_ph7",
    "clip_eps0", "edge_red", "eps_max", "medium", "odd_size",
)
GAIN_FRACTIONS = (7, 8, 9)


# Case files

def read_values(path):
    values = []
    with open(path) as file:
        for line in file:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def read_case(name):
    width, height, phase, _, epsilon = read_values(CASES_FOLDER / f"{name}.cfg")
    pixels = read_values(CASES_FOLDER / f"{name}.in.hex")
    raw = [pixels[y * width:(y + 1) * width] for y in range(height)]
    return raw, width, height, phase, epsilon


# Real-valued filter

def real_coefficients(corners, epsilon, gain_limits=None, offset_step=None):
    """Real gain and offset about mid-scale, optionally clamped and stepped."""
    coefficients = []
    for corner_row in corners:
        coefficient_row = []
        for sums in corner_row:
            solved = []
            for n, sw, sc, sww, swc in sums:
                variance = n * sww - sw * sw
                covariance = n * swc - sw * sc
                divisor = variance + 4 * n * n * epsilon
                gain = covariance / divisor if divisor else 0.0
                if gain_limits:
                    gain = min(max(gain, gain_limits[0]), gain_limits[1])
                offset = sc / (2 * n) - gain * (sw / (2 * n) - model.MID_SCALE)
                if offset_step:
                    steps = math.floor((offset + model.MID_SCALE) / offset_step + 0.5)
                    offset = offset_step * steps - model.MID_SCALE
                solved.append((gain, offset))
            coefficient_row.append(solved)
        coefficients.append(coefficient_row)
    return coefficients


def real_apply(coefficients, white):
    bayer = []
    for y, white_row in enumerate(white):
        row = []
        for x, white_value in enumerate(white_row):
            colour = model.bayer_colour(y, x)
            corners = [coefficients[cy][cx][colour]
                       for cy in (y // 2, y // 2 + 1) for cx in (x // 2, x // 2 + 1)]
            gain = sum(entry[0] for entry in corners) / 4
            offset = sum(entry[1] for entry in corners) / 4
            value = gain * (white_value - model.MID_SCALE) + offset
            row.append(min(max(value, 0.0), float(model.PIXEL_MAX)))
        bayer.append(row)
    return bayer


# Error figures

def gain_range(gain_fraction):
    limit = 1 << (model.GAIN_BITS - 1)
    return -limit / (1 << gain_fraction), (limit - 1) / (1 << gain_fraction)


class Errors:
    def __init__(self):
        self.count = 0
        self.total = 0.0
        self.squares = 0.0
        self.largest = 0.0

    def add_frame(self, result, reference):
        for result_row, reference_row in zip(result, reference):
            for value, expected in zip(result_row, reference_row):
                error = value - expected
                self.count += 1
                self.total += error
                self.squares += error * error
                self.largest = max(self.largest, abs(error))

    def columns(self):
        rms = math.sqrt(self.squares / self.count)
        mean = self.total / self.count
        return f"{rms:8.3f} {self.largest:8.2f} {mean:+8.3f}"


class Saturation:
    def __init__(self):
        self.coefficients = 0
        self.gains = 0
        self.offsets = 0

    def add(self, coefficients):
        limit = 1 << (model.GAIN_BITS - 1)
        for corner_row in coefficients:
            for corner in corner_row:
                for gain, offset_code in corner:
                    self.coefficients += 1
                    if gain in (-limit, limit - 1):
                        self.gains += 1
                    if offset_code in (0, model.OFFSET_MAX):
                        self.offsets += 1

    def columns(self):
        gains = 100.0 * self.gains / self.coefficients
        offsets = 100.0 * self.offsets / self.coefficients
        return f"{gains:8.2f} {offsets:8.2f}"


# Comparison

def main():
    against_real = {fraction: Errors() for fraction in GAIN_FRACTIONS}
    against_clamped = {fraction: Errors() for fraction in GAIN_FRACTIONS}
    saturation = {fraction: Saturation() for fraction in GAIN_FRACTIONS}
    offset_step = Errors()
    per_case = []
    pixels = 0

    for name in CASES:
        raw, width, height, phase, epsilon = read_case(name)
        pixels += width * height
        white = model.white_plane(raw, width, height, phase)
        white_sums, colour_sums = model.quad_sums(raw, width, height, phase)
        corners = model.window_sums(white_sums, colour_sums, phase)
        reference = real_apply(real_coefficients(corners, epsilon), white)

        # Offset step alone
        stepped = real_coefficients(corners, epsilon, offset_step=model.OFFSET_STEP)
        offset_step.add_frame(real_apply(stepped, white), reference)

        # Fixed-point gain and offset
        for fraction in GAIN_FRACTIONS:
            clamped = real_coefficients(corners, epsilon, gain_range(fraction))
            clamped_reference = real_apply(clamped, white)
            coefficients = model.solve_corners(corners, epsilon, fraction)
            bayer = model.apply_frame(coefficients, white, fraction)
            against_real[fraction].add_frame(bayer, reference)
            against_clamped[fraction].add_frame(bayer, clamped_reference)
            saturation[fraction].add(coefficients)
            if fraction == model.GAIN_FRACTION:
                case_real = Errors()
                case_real.add_frame(bayer, reference)
                case_clamped = Errors()
                case_clamped.add_frame(bayer, clamped_reference)
                per_case.append((name, width, height, epsilon, case_real, case_clamped))

    errors_header = f"{'RMS':>8} {'max':>8} {'mean':>8}"
    lines = [
        "Generated by model/accuracy.py",
        "",
        "Bayer output of the integer model against a real-valued guided filter",
        "with the same white plane, windows, edge rule and epsilon. The real",
        "filter keeps gain and offset unrounded and clamps only the output to",
        "0..4095. Errors are in output codes over every output pixel of the",
        "cases below, taken from tests/cases.",
        "",
        f"Cases: {', '.join(CASES[:8])},",
        f"       {', '.join(CASES[8:])}",
        f"Output pixels: {pixels}",
        "",
        "Gain of 10 bits with 7, 8 or 9 fraction bits, offset code of 11 bits in",
        "steps of 4 codes. The first error columns compare with the real filter",
        "as it is. The second compare with the real filter whose gain is clamped",
        "to the same range, which leaves the rounding of gain and offset and the",
        "offset's range. The last columns give the share of solved coefficients",
        "(corners times colours) at a limit.",
        "",
        f"{'':<11} {'gain range':>16}   {'against real filter':^26}   "
        f"{'against clamped gain':^26}   {'% at limit':^17}",
        f"{'fraction':<11} {'':>16}   {errors_header}   {errors_header}   "
        f"{'gain':>8} {'offset':>8}",
    ]
    for fraction in GAIN_FRACTIONS:
        low, high = gain_range(fraction)
        span = f"{low:+.3f} to {high:+.3f}"
        lines.append(f"{fraction:<11} {span:>16}   "
                     f"{against_real[fraction].columns()}   "
                     f"{against_clamped[fraction].columns()}   "
                     f"{saturation[fraction].columns()}")
    lines += [
        "",
        "Offset step alone: the real filter with its offset rounded to 4 codes",
        "and nothing else changed.",
        "",
        f"{'':<28} {errors_header}",
        f"{'real gain, offset step 4':<28} {offset_step.columns()}",
        "",
        f"Per case at {model.GAIN_FRACTION} fraction bits:",
        "",
        f"{'case':<14} {'size':>9} {'epsilon':>8}   {'against real filter':^26}   "
        f"{'against clamped gain':^26}",
        f"{'':<14} {'':>9} {'':>8}   {errors_header}   {errors_header}",
    ]
    for name, width, height, epsilon, case_real, case_clamped in per_case:
        size = f"{width}x{height}"
        lines.append(f"{name:<14} {size:>9} {epsilon:>8}   "
                     f"{case_real.columns()}   {case_clamped.columns()}")

    lines = [line.rstrip() for line in lines]
    REPORT.parent.mkdir(parents=True, exist_ok=True)
    REPORT.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
