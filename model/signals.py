"""Stimulus helpers for the monitor stream.

  Carrier(offset, modulation, amplitude, seed, noise)  symbol source, .block() -> (x, y)
  quantize(value)                    half-up rounding and clipping to 8 bits
  block_beats(carrier, x, y)         64 beats of one symbol block
  round_beats(sources)               one block from each of eight Carrier sources, carrier order
  packet_beats(kind, carrier, words) a packet of any type and length (for bad packets)
  write_beats(address, data)         one configuration write beat
  read_beats(address)                one configuration read beat
  pack_beat(tdata, tuser, tlast)     136-bit stimulus word
  beat_hex(beat)                     34 hex digits of a (tdata, tuser, tlast) beat
  bin_offset(bins)                   carrier offset in symbol rates for a fourth-power bin offset
  frequency_units(offset)            offset in units of 2^-24 of the symbol rate (float)

A beat is a (tdata, tuser, tlast) tuple, the form FoeModel.beat() takes.
Offsets are in cycles per symbol. One bin of the 256-point spectrum of y^4
is 1/1024 of the symbol rate, because the fourth power multiplies the
offset by four.
"""

import math
import random

from .foe_model import CONFIG_READ, CONFIG_WRITE, SYMBOLS

BLOCK_SYMBOLS = 256

CONSTELLATIONS = {
    "qpsk": (-1, 1),
    "16qam": (-3, -1, 1, 3),
}


def quantize(value):
    return max(-128, min(127, math.floor(value + 0.5)))


def bin_offset(bins):
    return bins / 1024


def frequency_units(offset):
    return offset * (1 << 24)


class Carrier:
    """Two polarizations of one carrier with a frequency offset.

    The outer constellation points sit at +-amplitude per component, so
    QPSK at 90 stays inside 8 bits at every rotation and QPSK at 127 clips.
    Successive blocks continue the phase. noise is the standard deviation
    of Gaussian noise per component, in 8-bit LSBs.
    """

    def __init__(self, offset, modulation="qpsk", amplitude=90, seed=0, noise=0.0):
        self.offset = offset
        self.levels = CONSTELLATIONS[modulation]
        self.scale = amplitude / max(self.levels)
        self.noise = noise
        self.random = random.Random(seed)
        self.phases = (self.random.uniform(0, 2 * math.pi), self.random.uniform(0, 2 * math.pi))
        self.index = 0

    def _symbol(self, phase):
        level_i = self.random.choice(self.levels) * self.scale
        level_q = self.random.choice(self.levels) * self.scale
        angle = phase + 2 * math.pi * self.offset * self.index
        cos_angle = math.cos(angle)
        sin_angle = math.sin(angle)
        re = level_i * cos_angle - level_q * sin_angle
        im = level_i * sin_angle + level_q * cos_angle
        if self.noise:
            re += self.random.gauss(0, self.noise)
            im += self.random.gauss(0, self.noise)
        return quantize(re), quantize(im)

    def block(self):
        x_symbols = []
        y_symbols = []
        for _ in range(BLOCK_SYMBOLS):
            x_symbols.append(self._symbol(self.phases[0]))
            y_symbols.append(self._symbol(self.phases[1]))
            self.index += 1
        return x_symbols, y_symbols


def block_beats(carrier, x_symbols, y_symbols):
    beats = []
    for b in range(BLOCK_SYMBOLS // 4):
        tdata = 0
        for s in range(4):
            x_i, x_q = x_symbols[4 * b + s]
            y_i, y_q = y_symbols[4 * b + s]
            word = (x_i & 0xFF) | (x_q & 0xFF) << 8 | (y_i & 0xFF) << 16 | (y_q & 0xFF) << 24
            tdata |= word << (32 * s)
        beats.append((tdata, (SYMBOLS << 3) | carrier, b == BLOCK_SYMBOLS // 4 - 1))
    return beats


def round_beats(sources):
    beats = []
    for carrier, source in enumerate(sources):
        beats += block_beats(carrier, *source.block())
    return beats


def packet_beats(kind, carrier, words):
    tuser = ((kind & 3) << 3) | (carrier & 7)
    return [(tdata, tuser, n == len(words) - 1) for n, tdata in enumerate(words)]


def write_beats(address, data):
    return [((address & 0xFF) | (data & 0xFFFFFFFF) << 32, CONFIG_WRITE << 3, True)]


def read_beats(address):
    return [(address & 0xFF, CONFIG_READ << 3, True)]


def pack_beat(tdata, tuser, tlast):
    return (tdata & ((1 << 128) - 1)) | (tuser & 0x1F) << 128 | (1 if tlast else 0) << 133


def beat_hex(beat):
    return "%034x" % pack_beat(*beat)
