# ===========================================================================
# rmsc_model.py : bit-exact reference model of the remosaic engine
# ===========================================================================

PIXEL_MAX = 4095
MID_SCALE = 2048

RED = 0
GREEN = 1
BLUE = 2
COLOURS = (RED, GREEN, BLUE)
COLOUR_GRID = ((RED, GREEN), (GREEN, BLUE))

GAIN_BITS = 10
GAIN_FRACTION = 8
OFFSET_MAX = 2047
OFFSET_STEP = 4
DIVISOR_BITS = 16


# Mosaic

def is_white(y, x, phase):
    return (y + x + (phase & 1)) % 2 == 0


def quad_colour(qy, qx, phase):
    row_phase = (phase >> 2) & 1
    column_phase = (phase >> 1) & 1
    return COLOUR_GRID[(qy + row_phase) % 2][(qx + column_phase) % 2]


def bayer_colour(y, x):
    return COLOUR_GRID[y % 2][x % 2]


# Edge rule

def mirror_pixel(index, size):
    if index < 0:
        return -index
    if index >= size:
        return 2 * size - 2 - index
    return index


def mirror_quad(index, count):
    if index < 0:
        return index + 2
    if index >= count:
        return index - 2
    return index


# White plane

def white_plane(raw, width, height, phase):
    plane = []
    for y in range(height):
        row = []
        for x in range(width):
            if is_white(y, x, phase):
                row.append(raw[y][x])
                continue
            left = raw[y][mirror_pixel(x - 1, width)]
            right = raw[y][mirror_pixel(x + 1, width)]
            up = raw[mirror_pixel(y - 1, height)][x]
            down = raw[mirror_pixel(y + 1, height)][x]
            horizontal = abs(left - right)
            vertical = abs(up - down)
            if horizontal < vertical:
                row.append((left + right + 1) >> 1)
            elif vertical < horizontal:
                row.append((up + down + 1) >> 1)
            else:
                row.append((left + right + up + down + 2) >> 2)
        plane.append(row)
    return plane


# Quad sums

def quad_sums(raw, width, height, phase):
    white_sums = []
    colour_sums = []
    for qy in range(height // 2):
        white_row = []
        colour_row = []
        for qx in range(width // 2):
            white_sum = 0
            colour_sum = 0
            for y in (2 * qy, 2 * qy + 1):
                for x in (2 * qx, 2 * qx + 1):
                    if is_white(y, x, phase):
                        white_sum += raw[y][x]
                    else:
                        colour_sum += raw[y][x]
            white_row.append(white_sum)
            colour_row.append(colour_sum)
        white_sums.append(white_row)
        colour_sums.append(colour_row)
    return white_sums, colour_sums


# Window sums per corner and colour

def window_sums(white_sums, colour_sums, phase):
    quad_rows = len(white_sums)
    quad_columns = len(white_sums[0])
    corners = []
    for cy in range(quad_rows + 1):
        corner_row = []
        for cx in range(quad_columns + 1):
            sums = [[0, 0, 0, 0, 0] for _ in COLOURS]
            for window_y in range(cy - 2, cy + 2):
                qy = mirror_quad(window_y, quad_rows)
                for window_x in range(cx - 2, cx + 2):
                    qx = mirror_quad(window_x, quad_columns)
                    white_sum = white_sums[qy][qx]
                    colour_sum = colour_sums[qy][qx]
                    entry = sums[quad_colour(qy, qx, phase)]
                    entry[0] += 1
                    entry[1] += white_sum
                    entry[2] += colour_sum
                    entry[3] += white_sum * white_sum
                    entry[4] += white_sum * colour_sum
            corner_row.append([tuple(entry) for entry in sums])
        corners.append(corner_row)
    return corners


# Solver

def solve_corner(n, sw, sc, sww, swc, epsilon, gain_fraction=GAIN_FRACTION):
    gain_limit = 1 << (GAIN_BITS - 1)

    variance = n * sww - sw * sw
    covariance = n * swc - sw * sc
    divisor = variance + 4 * n * n * epsilon

    # Zero divisor
    if divisor == 0:
        gain = 0
    else:
        shift = max(0, divisor.bit_length() - DIVISOR_BITS)
        divisor_norm = divisor >> shift
        covariance_norm = abs(covariance) >> shift
        if covariance_norm << gain_fraction >= gain_limit * divisor_norm:
            magnitude = gain_limit
        else:
            quotient = (covariance_norm << (gain_fraction + 1)) // divisor_norm
            magnitude = (quotient + 1) >> 1
        if covariance >= 0:
            gain = min(magnitude, gain_limit - 1)
        else:
            gain = -magnitude

    # Offset code about mid-scale
    n_log2 = n.bit_length() - 1
    numerator = (sc << gain_fraction) - gain * (sw - 2 * MID_SCALE * n)
    numerator += (n << (gain_fraction + 1)) * (MID_SCALE + OFFSET_STEP // 2)
    offset_code = numerator >> (gain_fraction + 3 + n_log2)
    offset_code = min(max(offset_code, 0), OFFSET_MAX)

    return gain, offset_code


def solve_corners(corners, epsilon, gain_fraction=GAIN_FRACTION):
    coefficients = []
    for corner_row in corners:
        coefficient_row = []
        for sums in corner_row:
            solved = [solve_corner(*entry, epsilon, gain_fraction) for entry in sums]
            coefficient_row.append(solved)
        coefficients.append(coefficient_row)
    return coefficients


# Apply

def apply(gain_sum, offset_sum, white, gain_fraction=GAIN_FRACTION):
    rounding = 1 << (gain_fraction + 1)
    scaled = (gain_sum * (white - MID_SCALE) + rounding) >> (gain_fraction + 2)
    value = scaled + offset_sum - MID_SCALE
    return min(max(value, 0), PIXEL_MAX)


def apply_frame(coefficients, white, gain_fraction=GAIN_FRACTION):
    bayer = []
    for y, white_row in enumerate(white):
        row = []
        qy = y // 2
        for x, white_value in enumerate(white_row):
            qx = x // 2
            colour = bayer_colour(y, x)
            gain_sum = 0
            offset_sum = 0
            for cy in (qy, qy + 1):
                for cx in (qx, qx + 1):
                    gain, offset_code = coefficients[cy][cx][colour]
                    gain_sum += gain
                    offset_sum += offset_code
            row.append(apply(gain_sum, offset_sum, white_value, gain_fraction))
        bayer.append(row)
    return bayer


# Frame

def process_frame(raw, width, height, phase, bypass, epsilon):
    white = white_plane(raw, width, height, phase)
    if bypass:
        return [list(row) for row in raw], white

    white_sums, colour_sums = quad_sums(raw, width, height, phase)
    corners = window_sums(white_sums, colour_sums, phase)
    coefficients = solve_corners(corners, epsilon)
    bayer = apply_frame(coefficients, white)
    return bayer, white
