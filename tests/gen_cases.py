#!/usr/bin/env python3
"""Writes the top-level testbench scenarios from the reference model, release 1.1 into tests/cases,
release 1.2 into eco/cases, release 1.3 into tests/cases/r13, release 2.0, the 1.25 GHz grade,
into tests/cases/fast, release 3.0, the compact outline, into tests/cases/compact and release 3.1,
release 3.0 on six memories, into tests/cases/sixmacro."""

import argparse
import pathlib
import shutil
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.foe_model import (BLOCK_DROPS, CARRIERS, CONFIG_READ, COUNTER_MAX, ESTIMATE,  # noqa: E402
                             FIT_ORIGIN, FIT_SPACING, ID, OTHER_DROPS, PERIOD, POINTS, ROUNDS,
                             START_ORIGIN, START_SPACING, STATUS, TARGET_ORIGIN, TARGET_SPACING,
                             WEIGHT_HI, WEIGHT_LO, FoeModel, pass_power, signed, wrap24)
from model.signals import (Carrier, bin_offset, block_beats, frequency_units,  # noqa: E402
                           pack_beat, packet_beats, read_beats, write_beats)

FOLDERS = {"1.1": ROOT / "tests" / "cases", "1.2": ROOT / "eco" / "cases",
           "1.3": ROOT / "tests" / "cases" / "r13", "2.0": ROOT / "tests" / "cases" / "fast",
           "3.0": ROOT / "tests" / "cases" / "compact", "3.1": ROOT / "tests" / "cases" / "sixmacro"}

# Entry kinds in stim.hex bits [135:134]
BEAT = 0
QUIET = 1
ACTION = 2
END = 3

# Actions
LASER_MODE = 0x01
RETURN_MODE = 0x02
SOURCE_MODE = 0x03
IDLE = 0x04
FAB_RESET = 0x05
LASER_CHECK = 0x06
SYNC_LAST_BIN = 0x07
LASER_WORDS = 0x08

# Ready and valid policies
READY_HIGH = 0
READY_RANDOM = 1
READY_LOW = 2
READY_ONE_WORD = 3
SOURCE_GAPS = 1

KEEP_MODE = 0xFF
ANY_PHASE = 0xFF
FIFO_DEPTH = 4


def marker(kind, fields):
    return (kind << 134) | fields


def action_entry(opcode, a=0, b=0, n=0):
    return marker(ACTION, opcode | (a & 0xFF) << 8 | (b & 0xFFFF) << 16 | (n & 0xFFFFFFFF) << 32)


def units(bins):
    return round(frequency_units(bin_offset(bins)))


def pack_weights(weights):
    low = sum(weights[c] << (8 * c) for c in range(4))
    high = sum(weights[c + 4] << (8 * c) for c in range(4))
    return low, high


class LaserBridge:
    """Laser requests that reach the controller, counted from the bridge's capacity.

    The fit's requests enter a FIFO of four, and the output stage holds one
    more. What the controller receives depends only on the ready policy,
    which tests change while the block is quiet, and on fabric resets that
    tests make long enough to cover a whole round.
    """

    def __init__(self):
        self.mode = READY_HIGH
        self.fifo = []
        self.stage = False
        self.delivered = 0
        self.uncertain = 0
        self.fabric_reset = False
        self.cut = False
        self.drops = 0
        self.since_quiet = 0
        self.delivered_since_quiet = 0

    def request(self):
        self.since_quiet += 1
        if self.fabric_reset or len(self.fifo) == FIFO_DEPTH:
            self.drops = min(self.drops + 1, COUNTER_MAX)
            return
        self.fifo.append(True)
        self.advance()

    def advance(self):
        while True:
            if not self.stage and self.fifo:
                self.fifo.pop(0)
                self.stage = True
            if self.stage and self.mode in (READY_HIGH, READY_RANDOM):
                self.stage = False
                self.delivered += 1
                self.delivered_since_quiet += 1
                continue
            return

    def set_mode(self, mode):
        self.mode = mode
        self.advance()

    def quiet(self):
        self.since_quiet = 0
        self.delivered_since_quiet = 0

    def core_reset(self, quiet):
        # Requests that have not started are dropped; the output stage finishes its own.
        # After a reset in mid-traffic, the rounds still in flight may or may not
        # have made their requests, so those are counted as possible only.
        if not quiet:
            self.delivered -= self.delivered_since_quiet
            self.uncertain += self.since_quiet
        self.fifo = []
        self.drops = 0
        self.quiet()

    def fab_reset(self):
        self.fifo = []
        self.stage = False
        self.cut = True

    def words(self):
        # Word 0 of the request in the output stage has gone out when the controller takes one word
        if self.cut or self.uncertain:
            raise SystemExit("the laser word count is not known after a fabric reset or a reset in traffic")
        return 2 * self.delivered + (1 if self.stage and self.mode == READY_ONE_WORD else 0)


class ReturnPort:
    """Reply register of the return stream under the bench's ready policy."""

    def __init__(self):
        self.mode = READY_HIGH
        self.waiting = False
        self.drops = 0

    def reset(self):
        self.waiting = False
        self.drops = 0

    def set_mode(self, mode):
        self.mode = mode
        if mode != READY_LOW:
            self.waiting = False


class Scenario:
    def __init__(self, name, release="1.1", laser_check_subsequence=False):
        self.name = name
        self.release = release
        self.segments = []
        self.laser = LaserBridge()
        self.ret = ReturnPort()
        self.model = None
        self.entries = None
        self.start_segment()
        if laser_check_subsequence:
            self.entries.append(action_entry(LASER_CHECK, 1))

    # Segments

    def start_segment(self):
        self.model = FoeModel(release=self.release)
        self.entries = []
        self.ret.reset()

    def end_segment(self, reset_cycles=6, phase=ANY_PHASE, quiet=True):
        """Close the segment with a core reset; the next segment starts from a fresh model."""
        self.entries.append(marker(END, 1 | (reset_cycles & 0xFF) << 8 | (phase & 0xFF) << 16))
        self.segments.append((self.entries, self.model))
        self.laser.core_reset(quiet)
        self.start_segment()

    def finish(self):
        self.entries.append(marker(END, 0))
        self.segments.append((self.entries, self.model))
        self.entries = None

    # Stream

    def beats(self, beats):
        for tdata, tuser, tlast in beats:
            self.entries.append(pack_beat(tdata, tuser, tlast))
            requests = len(self.model.laser_requests)
            self.model.beat(tdata, tuser, tlast)
            for _ in range(len(self.model.laser_requests) - requests):
                self.laser.request()

    def write(self, address, data):
        self.beats(write_beats(address, data))

    def read(self, address):
        beat = read_beats(address)[0]
        if self.ret.waiting:
            # The previous reply still waits, so this read is dropped and counted.
            self.entries.append(pack_beat(*beat))
            self.ret.drops = min(self.ret.drops + 1, COUNTER_MAX)
            return
        self.beats([beat])
        if address == OTHER_DROPS:
            self.model.replies[-1] = (self.ret.drops << 16) | self.laser.drops
        if self.ret.mode == READY_LOW:
            self.ret.waiting = True

    def configure(self, period_rounds, weights, target=(0, 0), start=(0, 0)):
        low, high = pack_weights(weights)
        self.write(PERIOD, period_rounds - 1)
        self.write(WEIGHT_LO, low)
        self.write(WEIGHT_HI, high)
        self.write(START_ORIGIN, start[0] & 0xFFFFFF)
        self.write(START_SPACING, start[1] & 0xFFFFFF)
        self.write(TARGET_ORIGIN, target[0] & 0xFFFFFFFF)
        self.write(TARGET_SPACING, target[1] & 0xFFFFFFFF)

    def block(self, carrier, source):
        x_symbols, y_symbols = source.block()
        self.beats(block_beats(carrier, x_symbols, y_symbols))

    def round(self, sources, between=None):
        for c in range(CARRIERS):
            self.block(c, sources[c])
            if between is not None:
                between(c)

    def read_all(self):
        for address in list(range(ID, FIT_SPACING + 1)) + [ESTIMATE + c for c in range(CARRIERS)]:
            self.read(address)

    def readback(self, estimates=True):
        for address in (STATUS, BLOCK_DROPS, OTHER_DROPS, ROUNDS, FIT_ORIGIN, FIT_SPACING):
            self.read(address)
        if estimates:
            for c in range(CARRIERS):
                self.read(ESTIMATE + c)

    # Bench controls

    def action(self, opcode, a=0, b=0, n=0):
        self.entries.append(action_entry(opcode, a, b, n))

    def laser_mode(self, mode):
        self.action(LASER_MODE, mode)
        self.laser.set_mode(mode)

    def return_mode(self, mode):
        self.action(RETURN_MODE, mode)
        self.ret.set_mode(mode)

    def source_mode(self, mode):
        self.action(SOURCE_MODE, mode)

    def idle(self, cycles):
        self.action(IDLE, 0, 0, cycles)

    def fab_reset(self, fab_cycles, delay=0, mode_after=KEEP_MODE):
        self.action(FAB_RESET, mode_after, fab_cycles, delay)
        self.laser.fab_reset()
        if mode_after != KEEP_MODE:
            self.laser.mode = mode_after

    def sync_last_bin(self, cycles):
        self.action(SYNC_LAST_BIN, 0, 0, cycles)

    def laser_words(self):
        self.action(LASER_WORDS, 0, 0, self.laser.words())

    def quiet(self, laser_max_extra=0):
        delivered = len(self.model.replies) - (1 if self.ret.waiting else 0)
        low = self.laser.delivered
        high = low + self.laser.uncertain + laser_max_extra
        fields = (len(self.model.nco_events) | delivered << 16 | low << 32 | high << 48)
        self.entries.append(marker(QUIET, fields))
        self.laser.quiet()

    # Output

    def write_files(self, cases):
        folder = cases / self.name
        if folder.exists():
            shutil.rmtree(folder)
        for index, (entries, model) in enumerate(self.segments):
            segment = folder / ("seg%d" % index)
            segment.mkdir(parents=True)
            write_hex(segment / "stim.hex", entries, 34)
            write_hex(segment / "nco.hex", [pack_lanes(e) for e in model.nco_events], 48)
            write_hex(segment / "las.hex", [w0 << 32 | w1 for w0, w1 in model.laser_requests], 16)
            write_hex(segment / "ret.hex", model.replies, 8)
            write_hex(segment / "est.hex", [pack_lanes(e) for e in model.estimates], 48)
        return folder

    def summary(self):
        blocks = sum(1 for entries, _ in self.segments for e in entries
                     if e >> 134 == BEAT and (e >> 133) & 1 and not (e >> 131) & 3)
        events = sum(len(model.nco_events) for _, model in self.segments)
        requests = sum(len(model.laser_requests) for _, model in self.segments)
        replies = sum(len(model.replies) for _, model in self.segments)
        return ("%-16s %d segments, %3d symbol packets, %2d NCO events, %2d laser requests, "
                "%3d replies" % (self.name, len(self.segments), blocks, events, requests, replies))


def pack_lanes(lanes):
    word = 0
    for c, lane in enumerate(lanes):
        word |= (lane & 0xFFFFFF) << (24 * c)
    return word


def write_hex(path, values, digits):
    lines = ["%x" % len(values)] + ["%0*x" % (digits, v) for v in values]
    path.write_text("\n".join(lines) + "\n")


# Signal sources

def comb(origin_bins, spacing_bins, amplitude=90, noise=2.0, seed=0, modulation="qpsk"):
    return [Carrier(bin_offset(origin_bins + spacing_bins * c), modulation, amplitude,
                    seed=seed * 16 + c, noise=noise) for c in range(CARRIERS)]


def log_fraction(value):
    exponent = value.bit_length() - 1
    if exponent >= 7:
        return (value >> (exponent - 7)) & 0x7F
    return (value << (7 - exponent)) & 0x7F


def source_reaching(fraction, offset_bins, first_seed):
    """A carrier whose first block, in a one-round period, puts the given 7-bit log2
    fraction on its peak bin or a neighbour."""
    for seed in range(first_seed, first_seed + 2000):
        x_symbols, y_symbols = Carrier(bin_offset(offset_bins), "qpsk", 90, seed=seed, noise=3.0).block()
        bins = [a + b for a, b in zip(pass_power(x_symbols, 0), pass_power(y_symbols, 0))]
        peak = bins.index(max(bins))
        if any(log_fraction(bins[(peak + d) % POINTS]) == fraction for d in (-1, 0, 1)):
            return Carrier(bin_offset(offset_bins), "qpsk", 90, seed=seed, noise=3.0)
    raise SystemExit("no carrier seed reaches log2 fraction %d" % fraction)


WEIGHTS = [12, 40, 100, 200, 255, 90, 30, 7]
ORIGIN_BINS = -23.37
SPACING_BINS = 6.61
START = (units(-23.0), units(6.5))


def target_for(index):
    return (units(-23.0) + 1000 * index, units(6.6) - 77 * index)


# Scenarios

def workload(release):
    s = Scenario("workload", release)
    sources = comb(ORIGIN_BINS, SPACING_BINS, seed=1)
    s.configure(4, WEIGHTS, target_for(0), START)
    for _ in range(9):
        s.round(sources)
    s.quiet()
    s.readback()
    s.quiet()
    s.finish()
    return s


def core_reset(release):
    s = Scenario("core_reset", release, laser_check_subsequence=True)

    def full_round(index, seed):
        s.configure(2, WEIGHTS, target_for(index), START)
        sources = comb(ORIGIN_BINS + 0.2 * index, SPACING_BINS, seed=seed)
        s.round(sources)
        s.quiet()
        s.read(STATUS)
        s.read(ESTIMATE + 3)
        return sources

    def cut_block(carrier, source, beats_sent):
        x_symbols, y_symbols = source.block()
        beats = block_beats(carrier, x_symbols, y_symbols)
        s.beats(beats[:beats_sent])
        return beats[beats_sent:]

    # Inside a block at beat 20, with the next round in flight
    sources = full_round(0, 10)
    for c in range(4):
        s.block(c, sources[c])
    rest = cut_block(4, sources[4], 20)
    s.end_segment(reset_cycles=3, quiet=False)

    # The remainder arrives as a short block and is dropped, and every other register
    # is back at its reset value; then at beat 1
    s.beats(rest)
    for address in [ID, PERIOD, WEIGHT_LO, WEIGHT_HI, START_ORIGIN, START_SPACING, TARGET_ORIGIN,
                    TARGET_SPACING, STATUS, OTHER_DROPS, ROUNDS, FIT_ORIGIN, FIT_SPACING]:
        s.read(address)
    for c in range(CARRIERS):
        s.read(ESTIMATE + c)
    sources = full_round(1, 11)
    for c in range(2):
        s.block(c, sources[c])
    rest = cut_block(2, sources[2], 1)
    s.end_segment(reset_cycles=2, quiet=False)

    # Between packets, with blocks still in the ring and a reply waiting, which is withdrawn
    s.beats(rest)
    sources = full_round(2, 12)
    for c in range(6):
        s.block(c, sources[c])
    s.return_mode(READY_LOW)
    s.read(ID)
    s.idle(20)
    s.end_segment(reset_cycles=5, quiet=False)

    # On the last beat before tlast
    s.write(WEIGHT_LO, 0x01020304)
    s.return_mode(READY_HIGH)
    s.read(WEIGHT_LO)
    sources = full_round(3, 13)
    for c in range(3):
        s.block(c, sources[c])
    rest = cut_block(3, sources[3], 63)
    s.end_segment(reset_cycles=4, quiet=False)

    # The lone tlast beat is a one-beat block and is dropped
    s.beats(rest)
    full_round(4, 14)
    s.readback()
    s.quiet()
    s.finish()
    return s


def fab_reset(release):
    s = Scenario("fab_reset", release, laser_check_subsequence=True)
    sources = comb(ORIGIN_BINS, SPACING_BINS, seed=20)
    s.configure(2, WEIGHTS, target_for(0), START)
    s.round(sources)
    s.quiet()

    # Two requests held: one in the output stage, one in the FIFO
    s.laser_mode(READY_LOW)
    s.round(sources)
    s.round(sources)
    s.quiet()

    # Fabric reset while the next round streams; the held requests are lost
    s.fab_reset(8, delay=300, mode_after=READY_ONE_WORD)
    s.round(sources)
    s.quiet()

    # Word 1 of that request is cut, and the next round's request is made in reset
    s.fab_reset(1800, delay=0, mode_after=READY_HIGH)
    s.laser.fabric_reset = True
    s.round(sources)
    s.laser.fabric_reset = False
    s.quiet()

    s.round(sources)
    s.quiet()
    s.readback()
    s.quiet()
    s.finish()
    return s


def short_resets(release):
    s = Scenario("short_resets", release, laser_check_subsequence=True)
    plan = [
        # kind, pulse width in clk cycles, fab_clk phase step
        ("held_pair_and_queued", 2, 0),
        ("sent", 1, 1),
        ("held_pair_and_queued", 1, 2),
        ("sent", 2, 3),
        ("held_pair", 3, 4),
        ("sent", 3, 5),
        ("held_pair", 4, 6),
        ("sent", 4, 7),
    ]
    extra = 0
    for index, (kind, width, phase) in enumerate(plan):
        if index:
            s.idle(64)
            s.laser_mode(READY_HIGH)
            s.quiet(laser_max_extra=extra)
        sources = comb(ORIGIN_BINS, SPACING_BINS, seed=30 + index)
        s.configure(1, WEIGHTS, target_for(index + 1), START)
        s.laser_mode(READY_HIGH if kind == "sent" else READY_ONE_WORD)
        s.round(sources)
        if kind == "held_pair_and_queued":
            s.round(sources)
        s.quiet()
        # A one-cycle pulse may be ignored, and a queued request then still goes out.
        queued = 1 if kind == "held_pair_and_queued" else 0
        extra = queued if width < 2 else 0
        s.end_segment(reset_cycles=width, phase=phase)
    s.idle(64)
    s.laser_mode(READY_HIGH)
    s.quiet(laser_max_extra=extra)

    sources = comb(ORIGIN_BINS, SPACING_BINS, seed=39)
    s.configure(1, WEIGHTS, target_for(20), START)
    s.round(sources)
    s.quiet()
    s.readback(estimates=False)
    s.quiet()
    s.finish()
    return s


def backpressure(release):
    s = Scenario("backpressure", release, laser_check_subsequence=True)
    sources = comb(ORIGIN_BINS, SPACING_BINS, seed=40)
    s.laser_mode(READY_RANDOM)
    s.return_mode(READY_RANDOM)
    s.configure(2, WEIGHTS, target_for(0), START)
    s.round(sources)
    s.quiet()

    # Reads while a reply waits
    s.return_mode(READY_LOW)
    s.read(PERIOD)
    s.read(WEIGHT_LO)
    s.read(ID)
    s.idle(100)
    s.return_mode(READY_RANDOM)

    # Laser port held off: one request in the output stage, four in the FIFO, the sixth dropped
    s.laser_mode(READY_LOW)

    def spaced_read(c):
        if c in (1, 5):
            s.read(TARGET_SPACING)
            s.idle(24)

    for _ in range(6):
        s.round(sources, between=spaced_read)
    s.quiet()
    s.laser_mode(READY_RANDOM)
    s.quiet()

    s.return_mode(READY_HIGH)
    s.readback()
    s.quiet()
    s.finish()
    return s


def config(release):
    s = Scenario("config", release)
    patterns = [0xA5C3F00F, 0x5A3C0FF0, 0xFFFFFFFF, 0x00000000]

    # Reset values
    s.read_all()

    # Read-write registers keep their own bits
    for address in (PERIOD, WEIGHT_LO, WEIGHT_HI, START_ORIGIN, START_SPACING,
                    TARGET_ORIGIN, TARGET_SPACING):
        for value in patterns:
            s.write(address, value)
            s.read(address)

    # Read-only and unlisted addresses
    for address in (ID, STATUS, BLOCK_DROPS, OTHER_DROPS, ROUNDS, FIT_ORIGIN, FIT_SPACING,
                    ESTIMATE, ESTIMATE + 7):
        s.write(address, 0x13579BDF)
        s.read(address)
    for address in (0x0E, 0x0F, 0x18, 0x1F, 0x20, 0x7F, 0x80, 0xFF):
        s.write(address, 0x2468ACE0)
        s.read(address)

    # Address bits above [7:0] are ignored, and a read follows a write at once
    s.beats([(0x11223344 << 32 | 0xF00 | TARGET_ORIGIN, 1 << 3 | 6, True)])
    s.beats([(0x1234_0000_0000_0000 | TARGET_ORIGIN, 2 << 3 | 5, True)])
    s.quiet()

    sources = comb(ORIGIN_BINS, SPACING_BINS, seed=50)
    s.configure(2, WEIGHTS, target_for(0), START)
    s.round(sources)

    # Weight write inside a round, between carriers 5 and 6
    def weight_write(c):
        if c == 5:
            s.write(WEIGHT_LO, 0x30FF2010)

    # PERIOD write after carrier 4, used from the next period
    def period_write(c):
        weight_write(c)
        if c == 4:
            s.write(PERIOD, 7)

    s.round(sources, between=period_write)
    s.round(sources)

    # Weight write while the fit of the last round runs
    s.sync_last_bin(20)
    s.write(WEIGHT_HI, 0x01804020)
    s.round(sources)
    s.quiet()
    s.readback()
    for address in (PERIOD, WEIGHT_LO, WEIGHT_HI):
        s.read(address)
    s.quiet()

    # One round of each remaining power shift (2 to 5), with weak carriers so that
    # the shift's rounding reaches the interpolation
    for index, rounds in enumerate((12, 24, 48, 100)):
        s.end_segment(reset_cycles=4)
        s.configure(rounds, WEIGHTS, target_for(index + 1), START)
        s.round(comb(ORIGIN_BINS, SPACING_BINS, amplitude=30, noise=1.0, seed=51 + index))
        s.quiet()
        s.readback()
        s.quiet()
    s.finish()
    return s


def packets(release):
    s = Scenario("packets", release)
    sources = comb(ORIGIN_BINS, SPACING_BINS, seed=60)
    s.configure(1, WEIGHTS, target_for(0), START)

    for c in range(3):
        s.block(c, sources[c])

    # Carriers out of turn
    for carrier in (4, 7, 0):
        s.block(carrier, sources[carrier])

    # tlast on beat 63 and on beat 65
    x_symbols, y_symbols = sources[3].block()
    beats = block_beats(3, x_symbols, y_symbols)
    s.beats(beats[:62] + [(beats[62][0], beats[62][1], True)])
    s.beats(beats[:63] + [(beats[63][0], beats[63][1], False), (0x77, 0, True)])

    # Configuration write of two beats, then a type-3 packet
    s.beats(packet_beats(1, 0, [PERIOD | 5 << 32, 0]))
    s.beats(packet_beats(3, 0, [0x0123456789ABCDEF, 0x42]))
    s.beats(packet_beats(3, 2, [0xFEDCBA98]))
    s.read(PERIOD)

    for c in range(3, CARRIERS):
        s.block(c, sources[c])
    s.quiet()
    s.readback()
    s.quiet()

    # After a reset while idle, the first packet is a configuration write, then a read
    s.end_segment(reset_cycles=8)
    s.write(TARGET_SPACING, 0x89ABCDEF)
    s.read(TARGET_SPACING)
    s.read(BLOCK_DROPS)
    s.configure(1, WEIGHTS, target_for(1), START)
    s.round(comb(ORIGIN_BINS, SPACING_BINS, seed=61))
    s.quiet()
    s.readback()
    s.quiet()
    s.finish()
    return s


def fullscale(release):
    s = Scenario("fullscale", release)
    # Peaks at bins -27, -18, -9, 0, 9, 18, 27 and 36: k mod 4 of 1, 2, 3 and 0
    sources = comb(-26.6, 9.0, amplitude=127, noise=0.0, seed=70)
    s.configure(256, WEIGHTS, target_for(0), (units(-26.6), units(9.0)))
    for _ in range(3):
        s.round(sources)
    s.quiet()
    s.readback()
    s.quiet()
    s.finish()
    for _, model in s.segments:
        if model.overflows:
            raise SystemExit("fullscale: the model reports FFT overflows %s" % model.overflows[:4])
        if model.status & 0xFF:
            raise SystemExit("fullscale: a peak bin saturated (STATUS %08x)" % model.status)
    return s


def tone_sweep(release):
    s = Scenario("tone_sweep", release)
    s.configure(1, WEIGHTS, target_for(0), (units(-21.0), units(6.0)))
    for sweep in range(2):
        fractions = [(0.45 * c / 7) if sweep == 0 else (0.03 + 0.06 * c) for c in range(CARRIERS)]
        sources = [Carrier(bin_offset(-21.0 + 6.0 * c + fractions[c]), "qpsk", 90,
                           seed=80 + 8 * sweep + c, noise=0.0) for c in range(CARRIERS)]
        s.round(sources)
        s.quiet()
        for c in range(CARRIERS):
            s.read(ESTIMATE + c)

    # A round whose carrier 3 puts the rarest log2 table entry (fraction 123) on a bin the
    # interpolation reads
    sources = [Carrier(bin_offset(-21.0 + 6.0 * c + 0.2), "qpsk", 90, seed=97 + c) for c in range(CARRIERS)]
    sources[3] = source_reaching(123, -21.0 + 6.0 * 3 + 0.2, 1000)
    s.round(sources)
    s.quiet()
    s.readback(estimates=False)
    s.quiet()
    s.finish()
    return s


def weights(release):
    s = Scenario("weights", release)
    sources = comb(ORIGIN_BINS, SPACING_BINS, seed=90)
    s.configure(1, [0] * CARRIERS, target_for(0), START)
    s.round(sources)
    s.quiet()
    s.readback(estimates=False)

    for only in (0, 7):
        low, high = pack_weights([200 if c == only else 0 for c in range(CARRIERS)])
        s.write(WEIGHT_LO, low)
        s.write(WEIGHT_HI, high)
        s.round(sources)
        s.quiet()
        s.readback(estimates=False)

    # A dark carrier: |I| and |Q| stay at 7 or below, so its bins are zero
    low, high = pack_weights(WEIGHTS)
    s.write(WEIGHT_LO, low)
    s.write(WEIGHT_HI, high)
    sources[5] = Carrier(bin_offset(ORIGIN_BINS + 5 * SPACING_BINS), "qpsk", 4, seed=95, noise=0.0)

    # Reads after carrier 5's bins but well before the round's last bin return the last
    # round's results, with no carrier of the new round in them
    def mid_round_reads(c):
        if c == 5:
            s.sync_last_bin(200)
            for address in (STATUS, ESTIMATE, ESTIMATE + 5, ESTIMATE + 7, FIT_ORIGIN):
                s.read(address)

    s.round(sources, between=mid_round_reads)
    if not s.model.status & (1 << (16 + 5)):
        raise SystemExit("weights: the dark carrier's bins are not zero in the model")
    s.quiet()
    s.readback()

    # The smallest weights give the smallest determinants: all at 1, then two carriers at 1
    for small in ([1] * CARRIERS, [0, 0, 1, 0, 0, 0, 1, 0]):
        low, high = pack_weights(small)
        s.write(WEIGHT_LO, low)
        s.write(WEIGHT_HI, high)
        s.round(sources)
        s.quiet()
        s.readback(estimates=False)

    # Every weight at its largest and a comb spread over nearly the whole range
    low, high = pack_weights([255] * CARRIERS)
    s.write(WEIGHT_LO, low)
    s.write(WEIGHT_HI, high)
    s.round(comb(-110.3, 31.45, seed=96))
    s.quiet()
    s.readback()
    s.quiet()
    s.finish()
    return s


def stalls(release):
    s = Scenario("stalls", release)
    sources = comb(ORIGIN_BINS, SPACING_BINS, seed=100)
    s.source_mode(SOURCE_GAPS)
    s.configure(2, WEIGHTS, target_for(0), START)

    # Long gaps let the processor drain and stop
    def long_gap(c):
        if c == 3:
            s.idle(2600)

    s.round(sources, between=long_gap)
    s.round(sources)
    s.idle(3000)
    s.round(sources, between=long_gap)
    s.round(sources)
    s.quiet()
    s.readback()
    s.quiet()
    s.finish()
    return s


# Release 1.2: a fit of one carrier makes no laser request

SINGLE_WEIGHT = 200
NO_WEIGHTS = [0] * CARRIERS


def single(carrier):
    return [SINGLE_WEIGHT if c == carrier else 0 for c in range(CARRIERS)]


def set_weights(s, weights):
    low, high = pack_weights(weights)
    s.write(WEIGHT_LO, low)
    s.write(WEIGHT_HI, high)


def fit_round(s, sources, fitted, between=None):
    """A round whose fit must use exactly `fitted` carriers, with the outcome of that fit size in
    release 1.2 checked on the model."""
    model = s.model
    events = len(model.nco_events)
    requests = len(model.laser_requests)
    origin = model.fit_origin
    if model.fitted:
        spacing = model.comb_spacing
    else:
        spacing = signed(model.registers[START_SPACING], 24)

    s.round(sources, between)

    weights = model.weights()
    dark = [(model.status >> (16 + c)) & 1 for c in range(CARRIERS)]
    used = [c for c in range(CARRIERS) if weights[c] and not dark[c]]
    new_events = len(model.nco_events) - events
    new_requests = len(model.laser_requests) - requests
    flags = (model.status >> 8) & 3
    problems = []
    if len(used) != fitted:
        problems.append("carriers %s fitted" % used)
    if fitted >= 2 and (new_events, new_requests, flags) != (1, 1, 0):
        problems.append("%d NCO events, %d requests, STATUS[9:8] %d" % (new_events, new_requests, flags))
    if fitted == 1:
        if (new_events, new_requests, flags) != (1, 0, 2):
            problems.append("%d NCO events, %d requests, STATUS[9:8] %d" % (new_events, new_requests, flags))
        lit = used[0] if used else 0
        lit_origin = wrap24(model.estimates[-1][lit] - spacing * lit)
        lanes = [wrap24(-(lit_origin + spacing * c)) & 0xFFFFFF for c in range(CARRIERS)]
        if (model.fit_origin, model.fit_spacing) != (lit_origin, spacing) or model.nco_events[-1] != lanes:
            problems.append("the fit is not carrier %d's estimate on the last spacing" % lit)
    if fitted == 0:
        if (new_events, new_requests, flags) != (0, 0, 1):
            problems.append("%d NCO events, %d requests, STATUS[9:8] %d" % (new_events, new_requests, flags))
        if model.fit_origin != origin:
            problems.append("FIT_ORIGIN changed")
    if problems:
        raise SystemExit("%s: round %d, fit of n = %d: %s"
                         % (s.name, model.rounds, fitted, "; ".join(problems)))


def settle(s, estimates=False):
    s.quiet()
    s.laser_words()
    s.readback(estimates)


def dark_except(lit, sources, seed):
    """Every carrier but `lit` at an amplitude whose fourth-power bins are all zero."""
    return [sources[c] if c == lit else
            Carrier(bin_offset(ORIGIN_BINS + c * SPACING_BINS), "qpsk", 4, seed=seed + c, noise=0.0)
            for c in range(CARRIERS)]


def single_fit(release):
    s = Scenario("single_fit", release)

    # The first fit after reset has one carrier, so its spacing is START_SPACING
    s.configure(1, single(2), target_for(0), START)
    fit_round(s, comb(ORIGIN_BINS, SPACING_BINS, seed=110), 1)
    settle(s, estimates=True)

    set_weights(s, WEIGHTS)
    sources = comb(ORIGIN_BINS + 0.4, SPACING_BINS, seed=111)
    fit_round(s, sources, 8)
    settle(s)

    # One carrier at either end of the comb, on combs moved by a fraction of a bin
    for carrier, shift in ((0, 0.25), (7, -0.3)):
        set_weights(s, single(carrier))
        fit_round(s, comb(ORIGIN_BINS + shift, SPACING_BINS, seed=112 + carrier), 1)
        settle(s, estimates=True)

    # Every weight set and all carriers but one dark
    set_weights(s, WEIGHTS)
    fit_round(s, dark_except(4, comb(ORIGIN_BINS + 0.1, SPACING_BINS, seed=120), 121), 1)
    settle(s, estimates=True)

    fit_round(s, sources, 8)
    settle(s)
    s.quiet()
    s.finish()
    return s


def fit_sizes(release):
    s = Scenario("fit_sizes", release)
    sources = comb(ORIGIN_BINS, SPACING_BINS, seed=130)
    s.configure(2, WEIGHTS, target_for(0), START)

    # Quiet after each round
    for weights, fitted in ((WEIGHTS, 8), (single(5), 1), (NO_WEIGHTS, 0), (WEIGHTS, 8)):
        set_weights(s, weights)
        fit_round(s, sources, fitted)
        settle(s)

    # Word 0 of a request taken and word 1 held while fits of one carrier and of none pass
    s.laser_mode(READY_ONE_WORD)
    for weights, fitted in ((WEIGHTS, 8), (single(1), 1), (NO_WEIGHTS, 0)):
        set_weights(s, weights)
        fit_round(s, sources, fitted)
        settle(s)
    s.laser_mode(READY_HIGH)
    s.quiet()
    s.laser_words()
    set_weights(s, WEIGHTS)
    fit_round(s, sources, 8)
    settle(s)

    # Back to back with las_ready random, the weights written between carriers 5 and 6
    s.laser_mode(READY_RANDOM)
    plan = [(WEIGHTS, 8), (single(6), 1), (NO_WEIGHTS, 0), ([0, 0, 1, 0, 0, 0, 1, 0], 2),
            (single(0), 1), (single(3), 1), (NO_WEIGHTS, 0), (WEIGHTS, 8)]
    for weights, fitted in plan:
        fit_round(s, sources, fitted, between=lambda c, w=weights: set_weights(s, w) if c == 5 else None)
    s.quiet()
    s.laser_words()
    s.readback()
    s.quiet()
    s.finish()
    return s


def single_fit_drops(release):
    s = Scenario("single_fit_drops", release, laser_check_subsequence=True)
    sources = comb(ORIGIN_BINS, SPACING_BINS, seed=140)
    s.configure(1, WEIGHTS, target_for(0), START)

    # One request in the output stage, four in the FIFO, and the sixth dropped
    s.laser_mode(READY_LOW)
    for _ in range(FIFO_DEPTH + 2):
        fit_round(s, sources, 8)
    settle(s)

    # Fits of one carrier and of none against the full FIFO, then a wide one that is dropped
    for weights, fitted in ((single(3), 1), (single(3), 1), (NO_WEIGHTS, 0), (WEIGHTS, 8)):
        set_weights(s, weights)
        fit_round(s, sources, fitted)
        settle(s)
    if s.laser.drops != 2:
        raise SystemExit("single_fit_drops: %d requests dropped, expected 2" % s.laser.drops)

    # Released, the port sends the five kept requests, then one per wide fit
    s.laser_mode(READY_HIGH)
    s.quiet()
    s.laser_words()
    for weights, fitted in ((single(3), 1), (WEIGHTS, 8)):
        fit_round(s, sources, fitted, between=lambda c, w=weights: set_weights(s, w) if c == 5 else None)
    settle(s)
    s.quiet()
    s.finish()
    return s


def identity(release):
    s = Scenario("identity", release)

    # First packet after reset, then writes to the read-only register
    s.read(ID)
    for value in (0xFFFFFFFF, 0):
        s.write(ID, value)
        s.read(ID)

    # Replies before and after the ID reply with every value of bits 1 and 0
    for value in (0x00, 0x01, 0x02, 0x03, 0xFE, 0xFD):
        s.write(PERIOD, value)
        s.read(PERIOD)
        s.read(ID)
        s.read(PERIOD)

    # An unlisted address, then ID with address bits above [7:0] set
    s.read(0x80)
    s.beats([(0x5A5A_0000_0000_0F00 | ID, CONFIG_READ << 3, True)])
    s.read(WEIGHT_HI)

    # ID reads dropped behind a waiting reply, and reads dropped behind a waiting ID reply
    s.write(PERIOD, 0x01)
    s.write(WEIGHT_LO, 0x0000_0003)
    for first, later in ((PERIOD, (ID, ID)), (ID, (PERIOD, WEIGHT_LO))):
        s.return_mode(READY_LOW)
        s.read(first)
        for address in later:
            s.read(address)
        s.idle(20)
        s.return_mode(READY_HIGH)
        s.read(ID)
        s.idle(20)
    s.read(OTHER_DROPS)

    # ID reads between the blocks of a round
    s.configure(1, WEIGHTS, target_for(0), START)
    s.round(comb(ORIGIN_BINS, SPACING_BINS, seed=150), between=lambda c: s.read(ID) if c in (2, 6) else None)
    s.quiet()
    s.readback(estimates=False)
    s.quiet()

    # After a core reset
    s.end_segment(reset_cycles=4)
    s.read(ID)
    s.read(PERIOD)
    s.quiet()
    s.finish()
    return s


SCENARIOS = {
    "workload": workload,
    "core_reset": core_reset,
    "fab_reset": fab_reset,
    "short_resets": short_resets,
    "backpressure": backpressure,
    "config": config,
    "packets": packets,
    "fullscale": fullscale,
    "tone_sweep": tone_sweep,
    "weights": weights,
    "stalls": stalls,
}

# Release 1.2 adds its own runs to those of release 1.1, and releases 1.3, 3.0 and 3.1 and the
# grade run release 1.2's
RELEASE_SCENARIOS = {
    "1.1": SCENARIOS,
    "1.2": dict(SCENARIOS, single_fit=single_fit, fit_sizes=fit_sizes, single_fit_drops=single_fit_drops,
                identity=identity),
}
RELEASE_SCENARIOS["1.3"] = RELEASE_SCENARIOS["1.2"]
RELEASE_SCENARIOS["2.0"] = RELEASE_SCENARIOS["1.2"]
RELEASE_SCENARIOS["3.0"] = RELEASE_SCENARIOS["1.2"]
RELEASE_SCENARIOS["3.1"] = RELEASE_SCENARIOS["1.2"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="scenarios to write (default: all)")
    parser.add_argument("--release", choices=sorted(RELEASE_SCENARIOS), default="1.1",
                        help="release of the model (default 1.1)")
    parser.add_argument("--out", type=pathlib.Path,
                        help="folder to write into (default tests/cases for 1.1, eco/cases for 1.2, "
                             "tests/cases/r13 for 1.3, tests/cases/fast for 2.0, tests/cases/compact for 3.0, "
                             "tests/cases/sixmacro for 3.1)")
    args = parser.parse_args()
    scenarios = RELEASE_SCENARIOS[args.release]
    cases = args.out or FOLDERS[args.release]
    names = args.names or list(scenarios)
    for name in names:
        if name not in scenarios:
            raise SystemExit("unknown scenario %s for release %s" % (name, args.release))
        scenario = scenarios[name](args.release)
        scenario.write_files(cases)
        print(scenario.summary())


if __name__ == "__main__":
    main()
