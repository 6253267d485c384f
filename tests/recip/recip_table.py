"""Coefficient table of tmu_recip, checked against floor((2^47 - 1) / M) for every mantissa M."""

import math
import sys
from fractions import Fraction

import numpy as np

# The 7 bits below the hidden one pick a segment, and the 16 bits below them are its offset t.
# R0 = (start - (slope * t >> 15) + (curve * square >> 10)) >> 4, with square = (t >> 3)^2 >> 13.
SEGMENT_BITS = 7
SLOPE_FRACTION = 19
CURVE_BITS = 11
SQUARE_INPUT = 13
GUARD = 4

OFFSET_BITS = 23 - SEGMENT_BITS
SQUARE_SCALE = 2 * (OFFSET_BITS - SQUARE_INPUT) + SQUARE_INPUT


def curve_fraction():
    largest = Fraction(2**24, 2**46) * 2**SQUARE_SCALE
    return CURVE_BITS - math.ceil(math.log2(largest))


def nearest(value):
    return math.floor(value + Fraction(1, 2))


def fit(segment):
    """Slope and curve of the quadratic through 2^47 / M at t = w/16, w/2 and 15w/16."""
    base = 2**23 + (segment << OFFSET_BITS)
    nodes = [Fraction(2**OFFSET_BITS * n, 16) for n in (1, 8, 15)]
    rows = [[Fraction(1), -t, t * t, Fraction(2**47) / (base + t)] for t in nodes]
    for col in range(3):
        pivot = rows[col][col]
        rows[col] = [value / pivot for value in rows[col]]
        for row in range(3):
            if row != col:
                factor = rows[row][col]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[col])]
    slope = nearest(rows[1][3] * 2**SLOPE_FRACTION)
    curve = nearest(rows[2][3] * 2**SQUARE_SCALE * 2**curve_fraction())
    return slope, curve


def build():
    count = 1 << SEGMENT_BITS
    slopes = np.zeros(count, dtype=np.int64)
    curves = np.zeros(count, dtype=np.int64)
    for segment in range(count):
        slopes[segment], curves[segment] = fit(segment)

    mantissa = np.arange(2**23, 2**24, dtype=np.int64)
    exact = (2**47 - 1) // mantissa
    segment = (mantissa >> OFFSET_BITS) & (count - 1)
    offset = mantissa & ((1 << OFFSET_BITS) - 1)
    top = offset >> (OFFSET_BITS - SQUARE_INPUT)
    square = (top * top) >> SQUARE_INPUT
    linear = (slopes[segment] * offset) >> (SLOPE_FRACTION - GUARD)
    quadratic = (curves[segment] * square) >> (curve_fraction() - GUARD)
    rest = quadratic - linear

    # Smallest start of each segment that keeps R0 at or above the exact quotient
    need = (exact << GUARD) - rest
    starts = need.reshape(count, -1).max(axis=1)

    first = (starts[segment] + rest) >> GUARD
    error = first - exact
    if error.min() < 0 or error.max() > 1:
        sys.exit("estimate off by %d to %d" % (error.min(), error.max()))

    low = (mantissa * (first & 0xFFFFFF)) & 0x1FFFFFF
    final = np.where((low >> 24) & 1, first, first - 1) & 0xFFFFFF
    if not (final == exact).all():
        sys.exit("correction fails for %d mantissas" % int((final != exact).sum()))
    return starts, slopes, curves


def main():
    starts, slopes, curves = build()
    for segment in range(len(starts)):
        print("      7'h%02x: coefficients = {29'h%07x, 20'h%05x, 11'h%03x};"
              % (segment, starts[segment], slopes[segment], curves[segment]))


if __name__ == "__main__":
    main()
