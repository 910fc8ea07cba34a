"""Constant tables shared by the reference model and the generated RTL tables."""

import math


def round_half_up(value):
    return math.floor(value + 0.5)


def clamp16(value):
    return max(-32768, min(32767, value))


def hann_window(points=256):
    return [round_half_up(32768 * (0.5 - 0.5 * math.cos(2 * math.pi * n / points)))
            for n in range(points)]


def twiddles(points=256):
    table = []
    for k in range(points):
        angle = 2 * math.pi * k / points
        real = clamp16(round_half_up(32768 * math.cos(angle)))
        imag = clamp16(round_half_up(-32768 * math.sin(angle)))
        table.append((real, imag))
    return table


def log2_fraction(bits=7, fraction_bits=10):
    size = 1 << bits
    return [round_half_up((1 << fraction_bits) * math.log2(1 + (f + 0.5) / size))
            for f in range(size)]
