"""Estimator accuracy and headroom of the reference model."""

from model.foe_model import (BIN_MAX, PERIOD, START_ORIGIN, START_SPACING, STATUS, WEIGHT_HI,
                             WEIGHT_LO, FoeModel)
from model.kernels import BIN_UNITS, POINTS
from model.signals import Carrier, bin_offset, block_beats, round_beats, write_beats

# Largest tone error of the chain, in bins of the fourth-power spectrum.
# The sweep below reaches 0.0186 bin (at -37.31 bins), and the limit is
# that rounded up.
R3_LIMIT = 0.02


def estimate_errors(model, offsets):
    return [abs(f / BIN_UNITS - offset) for f, offset in zip(model.estimates[-1], offsets)]


def test_r3_tone_sweep():
    fractions = [i / 100 for i in range(46)]
    offsets = [base + sign * fraction
               for base in (-127, -37, 0, 127)
               for fraction in fractions
               for sign in (1, -1)]
    model = FoeModel()

    worst = (0.0, 0.0)
    for start in range(0, len(offsets), 8):
        group = offsets[start:start + 8]
        model.beats(round_beats([Carrier(bin_offset(offset), seed=start + c)
                                 for c, offset in enumerate(group)]))
        for error, offset in zip(estimate_errors(model, group), group):
            worst = max(worst, (error, offset))

    print("R3 worst error %.4f bin at %.2f bins" % worst)
    assert len(model.estimates) == len(offsets) // 8
    assert worst[0] <= R3_LIMIT


def test_r4_full_scale_qpsk_over_a_256_round_period():
    offsets = [-69.6 + 20 * c for c in range(8)]
    sources = [Carrier(bin_offset(offset), "qpsk", 90, seed=40 + c) for c, offset in enumerate(offsets)]
    model = FoeModel()
    model.beats(write_beats(PERIOD, 255))
    model.beats(write_beats(WEIGHT_LO, 0x01010101))
    model.beats(write_beats(WEIGHT_HI, 0x01010101))
    model.beats(write_beats(START_ORIGIN, round(offsets[0] * BIN_UNITS) & 0xFFFFFF))
    model.beats(write_beats(START_SPACING, 20 * BIN_UNITS))

    last_peak = 0
    for _ in range(256):
        model.beats(round_beats(sources))
        peak = max(max(bins) for bins in model.bins)
        assert last_peak < peak < BIN_MAX
        assert model.read_register(STATUS) & 0xFF == 0
        assert max(estimate_errors(model, offsets)) <= R3_LIMIT
        last_peak = peak

    print("R4 largest bin after 256 rounds %d (%.4f of full scale)" % (peak, peak / BIN_MAX))
    assert len(model.nco_events) == 256
    assert model.overflows == []


def test_largest_possible_bin_stays_below_saturation():
    # Corner symbols (-128, -128) give y^4 = -2^30 on every sample, the
    # largest value the fourth power can produce, all of it in bin 0.
    # R / 2^shift is at most 4 for every period, so R = 4 is the worst case.
    corner = [(-128, -128)] * POINTS
    model = FoeModel()
    model.beats(write_beats(PERIOD, 3))
    for _ in range(4):
        for c in range(8):
            model.beats(block_beats(c, corner, corner))

    peak = max(max(bins) for bins in model.bins)
    print("largest possible bin %d (%.4f of full scale)" % (peak, peak / BIN_MAX))
    assert model.bins[0].index(peak) == 0
    assert peak > 1 << 30
    assert peak < BIN_MAX
    assert model.read_register(STATUS) & 0xFF == 0


def test_r5_full_scale_qpsk_has_no_fft_overflow():
    # Stage 0 averages four samples whose windows add up to 2 x 32768, and
    # |v| <= 32768, so no value past it exceeds about 16,390 in magnitude
    # and no twiddle product can saturate for any 8-bit input. QPSK at 127
    # per component (clipped corners) reaches about 11,000.
    for amplitude in (90, 127):
        for residue in (1, 2, 3):
            offsets = [-120 + 32 * c + residue + (0.2, 0.0, -0.2)[c % 3] for c in range(8)]
            model = FoeModel()
            model.beats(round_beats([Carrier(bin_offset(offset), "qpsk", amplitude, seed=residue + 8 * c)
                                     for c, offset in enumerate(offsets)]))
            assert [bins.index(max(bins)) % 4 for bins in model.bins] == [residue] * 8
            assert model.overflows == [], (amplitude, residue, model.overflows[:4])
