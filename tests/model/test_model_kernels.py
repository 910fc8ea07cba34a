"""Arithmetic kernels of the reference model."""

import cmath
import math
import random

import pytest

from model.kernels import (BIN_MAX, POINTS, TWIDDLE, WINDOW, bitrev8, fft, fit, fourth_power, interpolate,
                           log2_approx, power_shift, rnd, sat16, saturating_add, unwrap, wrap,
                           wrap24)
from model.signals import Carrier, bin_offset


def literal_fft(samples):
    """Array definition of the FFT, one butterfly at a time."""
    x = [list(sample) for sample in samples]

    def halve(value):
        return wrap(rnd(value, 1), 16)

    for stage in range(4):
        span = POINTS >> (2 * stage)
        for g in range(0, POINTS, span):
            for m in range(span // 2):
                a, b = x[g + m], x[g + m + span // 2]
                x[g + m] = [halve(a[0] + b[0]), halve(a[1] + b[1])]
                x[g + m + span // 2] = [halve(a[0] - b[0]), halve(a[1] - b[1])]
            for h in (0, 1):
                for r in range(span // 4):
                    i = g + h * span // 2 + r
                    j = i + span // 4
                    a, b = x[i], x[j]
                    if h == 1:
                        b = [b[1], -b[0]]
                    x[i] = [halve(a[0] + b[0]), halve(a[1] + b[1])]
                    x[j] = [halve(a[0] - b[0]), halve(a[1] - b[1])]
            if stage == 3:
                continue
            for m in range(span):
                q, r = divmod(m, span // 4)
                e = r * [0, 2, 1, 3][q]
                if e == 0:
                    continue
                t = TWIDDLE[(e * POINTS // span) % POINTS]
                v = x[g + m]
                x[g + m] = [sat16(rnd(v[0] * t[0] - v[1] * t[1], 15)),
                            sat16(rnd(v[0] * t[1] + v[1] * t[0], 15))]
    return [tuple(v) for v in x]


def windowed_tone(offset_bins, seed):
    x_symbols, _ = Carrier(bin_offset(offset_bins), "qpsk", 127, seed=seed).block()
    return [fourth_power(i, q, n) for n, (i, q) in enumerate(x_symbols)]


def dft_error(samples):
    spectrum = fft(samples)
    worst = 0.0
    for k in range(POINTS):
        expected = sum(complex(*samples[n]) * cmath.exp(-2j * math.pi * k * n / POINTS)
                       for n in range(POINTS)) / POINTS
        worst = max(worst, abs(expected - complex(*spectrum[bitrev8(k)])))
    return worst


# Rounding and wrapping

def test_rounding_is_half_up():
    assert [rnd(v, 1) for v in (-3, -2, -1, 0, 1, 2, 3)] == [-1, -1, 0, 0, 1, 1, 2]
    assert rnd(-16384, 15) == 0
    assert rnd(-16385, 15) == -1
    assert rnd(16384, 15) == 1


def test_wrap_and_saturate():
    assert wrap24(1 << 23) == -(1 << 23)
    assert wrap24(-(1 << 23) - 1) == (1 << 23) - 1
    assert sat16(40000) == 32767
    assert sat16(-40000) == -32768


def test_bit_reversal_pairs_bins_k_and_k_plus_128():
    assert [bitrev8(p) for p in (0, 1, 2, 3, 255)] == [0, 128, 64, 192, 255]
    for i in range(128):
        assert bitrev8(2 * i + 1) == bitrev8(2 * i) + 128


# Fourth power and window

def test_fourth_power_values():
    assert WINDOW[0] == 0
    assert WINDOW[128] == 32768
    assert all(WINDOW[n] + WINDOW[n + 128] == 32768 for n in range(128))

    # corner symbol: y^4 = -2^30 exactly, the only value at the 16-bit limit
    assert fourth_power(-128, -128, 128) == (-32768, 0)
    assert fourth_power(127, 127, 128) == (rnd(-4 * 127 ** 4, 15), 0)
    assert fourth_power(90, 0, 128) == (rnd(90 ** 4, 15), 0)
    assert fourth_power(90, 0, 0) == (0, 0)

    # dark carrier
    for i in range(-7, 8):
        for q in range(-7, 8):
            assert fourth_power(i, q, 128) == (0, 0)
    assert fourth_power(12, 0, 128) == (1, 0)


# FFT

def test_fft_matches_array_definition():
    generator = random.Random(5)
    for _ in range(4):
        samples = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767))
                   for _ in range(POINTS)]
        assert fft(samples) == literal_fft(samples)
    samples = windowed_tone(37.3, 2)
    assert fft(samples) == literal_fft(samples)


@pytest.mark.parametrize("offset_bins", [0.0, 1.0, 37.3, -90.45, 127.5])
def test_fft_matches_float_dft_of_windowed_fourth_power(offset_bins):
    # Eight halvings and three twiddle roundings leave a few LSBs against
    # the exact DFT. A wrong ordering or twiddle gives hundreds.
    assert dft_error(windowed_tone(offset_bins, 7)) < 6.0


def test_fft_reports_twiddle_saturation():
    # Four full-scale inputs that add up at position 160, where stage 0
    # applies the 45 degree twiddle.
    samples = [(0, 0)] * POINTS
    samples[32] = (32767, 32767)
    samples[160] = (-32767, -32767)
    samples[96] = (-32767, 32767)
    samples[224] = (32767, -32767)
    overflows = []
    fft(samples, overflows)
    assert overflows == [("twiddle", 0, 160)]


def test_fft_reports_butterfly_wrap():
    samples = [(0, 0)] * POINTS
    samples[0] = (32767, 0)
    samples[128] = (-32768, 0)
    overflows = []
    spectrum = fft(samples, overflows)
    assert overflows == [("butterfly", 0, 128)]
    assert spectrum == literal_fft(samples)


# Accumulator shift

def test_saturating_add():
    assert saturating_add(BIN_MAX - 5, 5) == BIN_MAX
    assert saturating_add(BIN_MAX - 5, 6) == BIN_MAX
    assert saturating_add(BIN_MAX - 5, 4) == BIN_MAX - 1


def test_power_shift():
    rounds = [1, 2, 4, 5, 8, 9, 16, 17, 32, 33, 64, 65, 128, 129, 256]
    shifts = [0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6]
    assert [power_shift(r) for r in rounds] == shifts


# Log2 and interpolation

def test_log2_approx():
    assert log2_approx(0) == 0
    for e in range(32):
        assert log2_approx(1 << e) == 1024 * e + 6
    generator = random.Random(3)
    for _ in range(2000):
        value = generator.randint(1, (1 << 32) - 1)
        assert abs(log2_approx(value) - 1024 * math.log2(value)) <= 6.5
    assert log2_approx((1 << 32) - 1) < 1 << 15


def test_interpolation_moves_toward_larger_neighbour():
    assert interpolate(1000, 4000, 1000, 5) == 5 << 14
    right = interpolate(1000, 4000, 2000, 5)
    left = interpolate(2000, 4000, 1000, 5)
    assert right > 5 << 14
    assert left - (5 << 14) == (5 << 14) - right
    assert interpolate(0, 0, 0, 0) == 0
    assert interpolate(100, 100, 100, 200) == (200 - 256) << 14

    # equal neighbours of a flat top: vertex halfway
    assert interpolate(4000, 4000, 1000, 9) == (9 << 14) - (1 << 13)


def test_interpolation_truncates_toward_zero():
    l_minus, l_zero, l_plus = log2_approx(64), log2_approx(128), log2_approx(65)
    numerator = (l_plus - l_minus) << 14
    denominator = 2 * (2 * l_zero - l_minus - l_plus)
    assert numerator % denominator != 0
    assert interpolate(64, 128, 65, 0) == numerator // denominator
    assert interpolate(65, 128, 64, 0) == -(numerator // denominator)


# Unwrap

def test_unwrap_picks_nearest_quarter():
    assert unwrap(1000, 0) == 1000
    assert unwrap(1000, 1 << 22) == 1000 + (1 << 22)
    assert unwrap(1000, -(1 << 22)) == 1000 - (1 << 22)
    assert unwrap(1000, -(1 << 23)) == wrap24(1000 - (1 << 23))

    # ties go to the lowest m
    assert unwrap(0, 1 << 21) == 0
    assert unwrap(0, -(1 << 21)) == -(1 << 22)

    # distances wrap at 24 bits
    assert unwrap(-(1 << 21), (1 << 23) - 1) == wrap24(-(1 << 21) - (1 << 23))


# Fit

def test_fit_on_exact_line():
    freqs = [-5000 + 1200 * c for c in range(8)]
    assert fit(freqs, [1] * 8, [False] * 8, 0) == (8, -5000, 1200)
    assert fit(freqs, [0, 3, 0, 0, 200, 0, 0, 9], [False] * 8, 0) == (3, -5000, 1200)


def test_fit_truncates_toward_zero():
    # Two points at c = 0 and 1: det = 1, exact. Three points give /det.
    freqs = [0, 0, 1] + [0] * 5
    count, origin, spacing = fit(freqs, [1, 1, 1, 0, 0, 0, 0, 0], [False] * 8, 0)
    # S=3, Sx=3, Sxx=5, Sy=1, Sxy=2, det=6: B = 3/6 -> 0, A = (5 - 6)/6 -> 0
    assert (count, origin, spacing) == (3, 0, 0)
    freqs = [0, 0, -7] + [0] * 5
    # Sy=-7, Sxy=-14: B = -21/6 -> -3, A = (-35 + 42)/6 -> 1
    assert fit(freqs, [1, 1, 1, 0, 0, 0, 0, 0], [False] * 8, 0) == (3, 1, -3)


def test_fit_single_and_none():
    freqs = [100 * c for c in range(8)]
    assert fit(freqs, [0] * 7 + [5], [False] * 8, 30) == (1, 700 - 210, 30)
    assert fit(freqs, [5] + [0] * 7, [False] * 8, -30) == (1, 0, -30)
    assert fit(freqs, [0] * 8, [False] * 8, 30) == (0, None, None)
    assert fit(freqs, [5] + [0] * 7, [True] + [False] * 7, 30) == (0, None, None)
    assert fit(freqs, [5, 5] + [0] * 6, [False, True] + [False] * 6, 30) == (1, 0, 30)


def test_fit_wraps_to_24_bits():
    big = (1 << 23) - 1
    count, origin, spacing = fit([big] * 8, [0] * 7 + [1], [False] * 8, -(1 << 22))
    assert (count, spacing) == (1, -(1 << 22))
    assert origin == wrap24(big + 7 * (1 << 22))
