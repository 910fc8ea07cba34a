#!/usr/bin/env python3
"""Unit test of the accumulator, peak and fit against the reference model.

The testbench is driven at the FFT output with spectra chosen here, and the
reference model is run on the same spectra by replacing its fourth power and
FFT with a lookup. Every Y-pass bin, every estimate, NCO word, laser request
and status word is compared bit for bit.
"""

import argparse
import math
import pathlib
import random
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

import model.foe_model as foe_model  # noqa: E402
from model.kernels import BIN_MAX, POINTS, bitrev8, power, wrap24  # noqa: E402

CARRIERS = 8
BUILD = ROOT / "build" / "backend" / "unit"

RTL = [
    "rtl/foe_clock_gate.sv",
    "rtl/foe_sram_256x64.sv",
    "rtl/foe_accumulator_bank.sv",
    "rtl/foe_accumulator.sv",
    "rtl/foe_log2_rom.sv",
    "rtl/foe_log2.sv",
    "rtl/foe_divider.sv",
    "rtl/foe_multiplier.sv",
    "rtl/foe_peak.sv",
    "rtl/foe_fit.sv",
    "macros/fakeram_256x64.v",
]


# Spectra, indexed by FFT output position

def clip16(value):
    return max(-32768, min(32767, int(round(value))))


def noise(rng, amplitude):
    return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(POINTS)]


def place(spectrum, k, value):
    spectrum[bitrev8(k % POINTS)] = value


def tone(rng, k0, amplitude, fraction=None, floor=40):
    """A peak at bin k0 plus fraction, spread over a few bins, on a noise floor."""
    if fraction is None:
        fraction = rng.uniform(-0.5, 0.5)
    spectrum = noise(rng, floor)
    for d in range(-3, 4):
        gain = max(0.0, 1.0 - abs(d - fraction) / 2.2)
        if gain == 0.0:
            continue
        angle = rng.uniform(0, 6.283)
        magnitude = amplitude * gain
        place(spectrum, k0 + d, (clip16(magnitude * math.cos(angle)), clip16(magnitude * math.sin(angle))))
    return spectrum


def zeros():
    return [(0, 0)] * POINTS


# Reference model driven with spectra instead of symbols

class SpectrumModel:
    def __init__(self):
        foe_model.unpack_symbols = lambda block: block
        foe_model.pass_power = self._pass_power
        self.model = foe_model.FoeModel()
        self.rounds = []
        self.y_bins = []

    @staticmethod
    def _pass_power(spectrum, shift, overflows=None):
        result = [0] * POINTS
        for position, (re, im) in enumerate(spectrum):
            result[bitrev8(position)] = power(re, im, shift)
        return result

    def set_registers(self, config):
        registers = self.model.registers
        weights = config["weights"]
        packed = sum((w & 0xFF) << (8 * c) for c, w in enumerate(weights))
        registers[foe_model.WEIGHT_LO] = packed & 0xFFFFFFFF
        registers[foe_model.WEIGHT_HI] = packed >> 32
        registers[foe_model.START_ORIGIN] = config["start_origin"] & 0xFFFFFF
        registers[foe_model.START_SPACING] = config["start_spacing"] & 0xFFFFFF
        registers[foe_model.TARGET_ORIGIN] = config["target_origin"] & 0xFFFFFFFF
        registers[foe_model.TARGET_SPACING] = config["target_spacing"] & 0xFFFFFFFF

    def set_period(self, period):
        self.model.registers[foe_model.PERIOD] = period & 0xFF

    def block(self, carrier, x_spectrum, y_spectrum):
        model = self.model
        nco_before = len(model.nco_events)
        laser_before = len(model.laser_requests)
        model._block(carrier, (x_spectrum, y_spectrum))
        self.y_bins.append((carrier, list(model.bins[carrier])))
        if carrier == CARRIERS - 1:
            self.rounds.append({
                "estimates": [f & 0xFFFFFF for f in model.estimates[-1]],
                "status": model.status,
                "nco": model.nco_events[nco_before:],
                "laser": model.laser_requests[laser_before:],
                "fit_origin": model.fit_origin & 0xFFFFFF,
                "fit_spacing": model.fit_spacing & 0xFFFFFF,
            })


# Stimulus

class Stimulus:
    def __init__(self, rng, stall=0.0, ready_low=0.0):
        self.rng = rng
        self.stall = stall
        self.ready_low = ready_low
        self.lines = []
        self.cycle = 0
        self.held = (0, 0, 0, 0, 0, 0)
        self.last_bins = []
        self.bin_cycles = {}

    def _cycle(self, run, valid, passing, carrier, pos, re, im):
        ready = 0 if self.rng.random() < self.ready_low else 1
        record = ready << 46 | run << 45 | valid << 44 | passing << 43 | carrier << 40 | pos << 32
        record |= (re & 0xFFFF) << 16 | (im & 0xFFFF)
        self.lines.append("0 %012x" % record)
        self.cycle += 1

    def _stalls(self):
        while self.stall and self.rng.random() < self.stall:
            self._cycle(0, *self.held)

    def config(self, period, config):
        record = (period & 0xFF) << 176
        weights = sum((w & 0xFF) << (8 * c) for c, w in enumerate(config["weights"]))
        record |= weights << 112
        record |= (config["start_origin"] & 0xFFFFFF) << 88
        record |= (config["start_spacing"] & 0xFFFFFF) << 64
        record |= (config["target_origin"] & 0xFFFFFFFF) << 32
        record |= config["target_spacing"] & 0xFFFFFFFF
        self.lines.append("1 %046x" % record)

    def bin(self, passing, carrier, pos, value):
        self._stalls()
        self.held = (1, passing, carrier, pos, value[0], value[1])
        if passing == 1 and carrier == CARRIERS - 1 and pos == POINTS - 1:
            self.last_bins.append(self.cycle)
        self.bin_cycles[(len(self.last_bins), passing, carrier, pos)] = self.cycle
        self._cycle(1, *self.held)

    def idle(self, cycles):
        for _ in range(cycles):
            self._stalls()
            self.held = (0,) + self.held[1:]
            self._cycle(1, *self.held)

    def stop(self, cycles):
        for _ in range(cycles):
            self._cycle(0, *self.held)


# Cases

def default_config(rng, weights=None):
    return {
        "weights": weights if weights is not None else [rng.randint(1, 255) for _ in range(CARRIERS)],
        "start_origin": 0,
        "start_spacing": 0,
        "target_origin": 0,
        "target_spacing": 0,
    }


def random_round(rng, amplitude=None):
    spectra = []
    for c in range(CARRIERS):
        k0 = rng.randrange(POINTS)
        a = amplitude if amplitude is not None else rng.choice([300, 3000, 20000])
        spectra.append((tone(rng, k0, a), tone(rng, k0, a)))
    return spectra


def comb_round(rng, origin_bins, spacing_bins, amplitude=8000):
    spectra = []
    for c in range(CARRIERS):
        position = origin_bins + spacing_bins * c
        k0 = int(round(position)) % POINTS
        fraction = position - round(position)
        spectra.append((tone(rng, k0, amplitude, fraction), tone(rng, k0, amplitude, fraction)))
    return spectra


def case_period(rng):
    """Several periods, a PERIOD change taking effect at the next period, shifts 0, 1 and 3."""
    rounds = []
    periods = {0: 2, 4: 0, 7: 5, 13: 16}
    period = 2
    for r in range(16):
        period = periods.get(r, period)
        rounds.append({"period_next": periods.get(r + 1, period), "config": default_config(rng),
                       "spectra": comb_round(rng, 10.3 + r * 0.01, 29.7) if r % 2 else random_round(rng)})
    return {"rounds": rounds, "period0": 2}


def case_shifts(rng):
    """One period of each shift, 0 to 6, with PERIOD at the lower end of each class."""
    rounds = []
    for period in (0, 4, 8, 16, 32, 64):
        for r in range(period + 1):
            last = r == period
            rounds.append({"period_next": {0: 4, 4: 8, 8: 16, 16: 32, 32: 64, 64: 128}[period] if last else period,
                           "config": default_config(rng), "spectra": random_round(rng)})
    rounds.append({"period_next": 128, "config": default_config(rng), "spectra": random_round(rng)})
    return {"rounds": rounds, "period0": 0}


def case_peaks(rng):
    """Peaks at bins 0 and 255, ties, an empty carrier and saturated bins."""
    rounds = []
    for r in range(5):
        spectra = []
        # carrier 0: peak at k = 0, neighbours 255 and 1
        spectra.append((tone(rng, 0, 9000), tone(rng, 0, 9000)))
        # carrier 1: peak at k = 255, neighbours 254 and 0
        spectra.append((tone(rng, 255, 9000), tone(rng, 255, 9000)))
        # carrier 2: nothing at all
        spectra.append((zeros(), zeros()))
        # carrier 3: tie between k = 128 (position 1) and k = 64 (position 2), 64 must win
        x = noise(rng, 30)
        place(x, 128, (5000, -3000))
        place(x, 64, (-3000, 5000))
        place(x, 63, (2000, 100))
        place(x, 65, (100, 1000))
        spectra.append((x, list(x)))
        # carrier 4: saturated peak and neighbours, so the parabola is flat
        x = noise(rng, 30)
        for k in (99, 100, 101):
            place(x, k, (-32768, -32768))
        spectra.append((x, list(x)))
        # carrier 5: saturated peak, lower neighbours
        x = noise(rng, 30)
        place(x, 200, (-32768, 32767))
        place(x, 199, (20000, 1000))
        place(x, 201, (9000, 9000))
        spectra.append((x, list(x)))
        # carrier 6: every bin equal, so k = 0 wins
        x = [(700, -700)] * POINTS
        spectra.append((x, list(x)))
        # carrier 7: peak at k = 128, the most negative coarse bin
        spectra.append((tone(rng, 128, 12000), tone(rng, 128, 12000)))
        config = default_config(rng, [100] * CARRIERS)
        rounds.append({"period_next": 3, "config": config, "spectra": spectra})
    return {"rounds": rounds, "period0": 3}


def case_fit(rng):
    """Fits with 0, 1, 2 and 8 weights, a zero carrier left out, extreme combs and targets."""
    plans = [
        ([0] * 8, 0x000000, 0x000000, 0),
        ([0, 0, 0, 0, 0, 0, 0, 0], 0x7FFFFF, 0x400000, 0),
        ([200, 0, 0, 0, 0, 0, 0, 0], 0x7FFFFF, 0x400000, 0x7FFFFFFF),
        ([0, 0, 0, 0, 0, 0, 0, 1], 0x000000, 0x000000, 0x80000000),
        ([0, 0, 37, 0, 0, 250, 0, 0], 0x000000, 0x000000, 0x12345678),
        ([255] * 8, 0x000000, 0x000000, 0xFFFFFFFF),
        ([255, 1, 255, 1, 255, 1, 255, 1], 0x000000, 0x000000, 0),
        ([0, 0, 0, 0, 0, 0, 9, 0], 0x000000, 0x000000, 0),
        ([0] * 8, 0x000000, 0x000000, 0),
        ([1, 2, 3, 4, 5, 6, 7, 8], 0x000000, 0x000000, 0),
        ([255, 0, 0, 0, 0, 0, 0, 255], 0x000000, 0x000000, 0),
    ]
    rounds = []
    for r, (weights, start_origin, start_spacing, target) in enumerate(plans):
        config = default_config(rng, weights)
        config["start_origin"] = start_origin
        config["start_spacing"] = start_spacing
        config["target_origin"] = target
        config["target_spacing"] = target ^ 0x80000000
        if r in (5, 6):
            # alternate coarse bins far apart so the estimates reach both ends of the range
            spectra = []
            for c in range(CARRIERS):
                k0 = 127 if c % 2 == 0 else 128
                spectra.append((tone(rng, k0, 20000), tone(rng, k0, 20000)))
        elif r == 9:
            spectra = random_round(rng)
            # carrier 3 empty: its weight must be ignored
            spectra[3] = (zeros(), zeros())
        else:
            spectra = comb_round(rng, rng.uniform(0, 256), rng.uniform(-40, 40))
        rounds.append({"period_next": 0, "config": config, "spectra": spectra})
    return {"rounds": rounds, "period0": 0, "ready_low": 0.5}


def case_extreme(rng):
    """Estimates at both ends of the 24-bit range with full weights, for the widest sums."""
    rounds = []
    for r in range(4):
        weights = [255] * 8 if r != 2 else [255, 1, 1, 255, 255, 1, 1, 255]
        config = default_config(rng, weights)
        config["start_origin"] = 0x800000
        config["target_origin"] = 0x80000000 if r % 2 else 0x7FFFFFFF
        config["target_spacing"] = 0x7FFFFFFF if r % 2 else 0x80000000
        spectra = []
        for c in range(CARRIERS):
            # f_raw just above or below zero, unwrapped by two quarter turns toward -2^23
            fraction = 0.3 if (c + r) % 2 else -0.3
            spectra.append((tone(rng, 0, 20000, fraction), tone(rng, 0, 20000, fraction)))
        rounds.append({"period_next": 0, "config": config, "spectra": spectra})
    return {"rounds": rounds, "period0": 0}


def case_unwrap(rng):
    """Distances of exactly a half quarter turn, where the lower m must win, and one off."""
    rounds = []
    for origin in (-(1 << 21), -(1 << 21) + 1, -(1 << 21) - 1, (1 << 21)):
        config = default_config(rng, [0] * CARRIERS)
        config["start_origin"] = origin & 0xFFFFFF
        config["start_spacing"] = 1 << 22
        # flat spectra put every peak at k = 0 with delta = 0, so f_raw = 0
        flat = [(500, 500)] * POINTS
        rounds.append({"period_next": 0, "config": config, "spectra": [(flat, flat)] * CARRIERS})
    return {"rounds": rounds, "period0": 0}


def case_stall(rng):
    """Run held low at random, idle gaps, and a long stop with the peak reading while run is low."""
    rounds = []
    for r in range(6):
        rounds.append({"period_next": 1, "config": default_config(rng), "spectra": random_round(rng),
                       "gap": 512 if r == 2 else 0, "stop": 3000 if r == 3 else 0})
    return {"rounds": rounds, "period0": 1, "stall": 0.1}


def case_random(rng):
    """Random tones, weights, periods and combs."""
    rounds = []
    period = rng.randint(0, 5)
    period0 = period
    for r in range(20):
        if rng.random() < 0.3:
            period = rng.choice([0, 1, 2, 3, 7, 255])
        weights = [rng.choice([0, 0, 1, 255, rng.randint(1, 255)]) for _ in range(CARRIERS)]
        config = default_config(rng, weights)
        config["start_origin"] = rng.getrandbits(24)
        config["start_spacing"] = rng.getrandbits(24)
        config["target_origin"] = rng.getrandbits(32)
        config["target_spacing"] = rng.getrandbits(32)
        spectra = random_round(rng) if rng.random() < 0.5 else comb_round(rng, rng.uniform(0, 256),
                                                                            rng.uniform(-32, 32))
        rounds.append({"period_next": period, "config": config, "spectra": spectra})
    return {"rounds": rounds, "period0": period0, "ready_low": 0.2}


CASES = {
    "period": case_period,
    "shifts": case_shifts,
    "peaks": case_peaks,
    "fit": case_fit,
    "extreme": case_extreme,
    "unwrap": case_unwrap,
    "stall": case_stall,
    "random": case_random,
}


def build_case(name, seed):
    rng = random.Random(f"{name}:{seed}")
    case = CASES[name](rng)
    stimulus = Stimulus(rng, case.get("stall", 0.0), case.get("ready_low", 0.0))
    reference = SpectrumModel()

    period = case["period0"]
    stimulus.config(period, case["rounds"][0]["config"])
    reference.set_period(period)

    previous = case["rounds"][0]["config"]
    for r, plan in enumerate(case["rounds"]):
        # Weights and targets for this round go in 20 cycles after the previous round's
        # last bin, after their latch and before the previous fit reads them. The start
        # comb follows at 128 cycles, once the previous round no longer reads it, and
        # PERIOD for the next round goes in after carrier 4.
        early = dict(plan["config"], start_origin=previous["start_origin"],
                     start_spacing=previous["start_spacing"])
        previous = plan["config"]
        reference.set_registers(plan["config"])
        for c in range(CARRIERS):
            if c == 4:
                period = plan["period_next"]
                reference.set_period(period)
            x_spectrum, y_spectrum = plan["spectra"][c]
            reference.block(c, x_spectrum, y_spectrum)
            for passing, spectrum in ((0, x_spectrum), (1, y_spectrum)):
                for pos in range(POINTS):
                    if c == 0 and passing == 0 and pos == 20:
                        stimulus.config(period, early)
                    if c == 0 and passing == 0 and pos == 128:
                        stimulus.config(period, plan["config"])
                    if c == 4 and passing == 0 and pos == 0:
                        stimulus.config(period, plan["config"])
                    stimulus.bin(passing, c, pos, spectrum[pos])
        if plan.get("gap"):
            stimulus.idle(plan["gap"])
        if plan.get("stop"):
            # Eight run cycles bring pair_done[3] out, so its neighbour reads fall in the stop
            stimulus.idle(8)
            stimulus.stop(plan["stop"])
    stimulus.idle(2000)
    return stimulus, reference, case


# Streams that break the schedule, to see the accumulator's checks fire

def violation_slot_clash(rng):
    """One idle cycle between the passes of a carrier puts a read on the write slot."""
    stimulus = Stimulus(rng)
    stimulus.config(0, default_config(rng))
    x_spectrum, y_spectrum = random_round(rng)[0]
    for pos in range(POINTS):
        stimulus.bin(0, 0, pos, x_spectrum[pos])
    stimulus.idle(1)
    for pos in range(POINTS):
        stimulus.bin(1, 0, pos, y_spectrum[pos])
    stimulus.idle(100)
    return stimulus


def violation_busy_bank(rng):
    """Carrier 0 straight after pair 0 is done, while the peak unit reads bank 0."""
    stimulus = Stimulus(rng)
    stimulus.config(0, default_config(rng))
    spectra = random_round(rng)
    for c in (0, 1, 0):
        for passing in (0, 1):
            for pos in range(POINTS):
                stimulus.bin(passing, c, pos, spectra[c][passing][pos])
    stimulus.idle(100)
    return stimulus


VIOLATIONS = {
    "slot_clash": (violation_slot_clash, "read and written in one cycle"),
    "busy_bank": (violation_busy_bank, "while the accumulator uses it"),
}


# Simulation

def compile_bench(jobs):
    obj = BUILD / "obj"
    obj.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-Wall", "-Wno-fatal", "--timescale", "1ns/100ps",
               "--top-module", "tb_backend",
               "-j", str(jobs), "--Mdir", str(obj), "-o", "tb_backend"]
    command += [str(ROOT / f) for f in RTL]
    command += [str(ROOT / "tests/unit/backend/tb_backend.sv")]
    command += [str(model_icg())]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit("bench did not compile")
    warnings = [line for line in result.stderr.splitlines() if line.startswith("%Warning")]
    return obj / "tb_backend", warnings


def model_icg():
    path = BUILD / "icg_lvt.v"
    subprocess.run(["sh", str(ROOT / "scripts/icg_model.sh"), str(path)], cwd=ROOT, check=True)
    return path


def run_violation(binary, name, seed):
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    builder, message = VIOLATIONS[name]
    stimulus = builder(random.Random(f"{name}:{seed}"))
    (folder / "stimulus.txt").write_text("\n".join(stimulus.lines) + "\n")
    result = subprocess.run([str(binary), f"+stimulus={folder / 'stimulus.txt'}", f"+log={folder / 'events.txt'}"],
                            capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr
    (folder / "simulation.txt").write_text(output)
    if result.returncode == 0 or message not in output:
        return [f"expected the check '{message}' to fail the simulation (exit {result.returncode})"]
    return []


def run_case(binary, name, seed):
    if name in VIOLATIONS:
        return run_violation(binary, name, seed), {}
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    stimulus, reference, case = build_case(name, seed)
    (folder / "stimulus.txt").write_text("\n".join(stimulus.lines) + "\n")
    log = folder / "events.txt"
    if log.exists():
        log.unlink()
    result = subprocess.run([str(binary), f"+stimulus={folder / 'stimulus.txt'}", f"+log={log}"],
                            capture_output=True, text=True, timeout=600)
    (folder / "simulation.txt").write_text(result.stdout + result.stderr)
    errors = []
    if result.returncode != 0 or "%Error" in result.stdout + result.stderr:
        errors.append(f"simulation failed (exit {result.returncode}), see {folder / 'simulation.txt'}")
        for line in (result.stdout + result.stderr).splitlines():
            if "Error" in line or "Assertion" in line:
                errors.append("  " + line)
                if len(errors) > 12:
                    break
    if not log.exists():
        errors.append("no event log")
        return errors, {}
    events = parse(log.read_text())
    if not any(kind == "X" for kind, *_ in events):
        errors.append("event log ends early")
    errors += compare(events, reference, stimulus)
    idle_reads = sum(1 for e in events if e[0] == "K")
    if any(plan.get("stop") for plan in case["rounds"]) and idle_reads == 0:
        errors.append("no neighbour read fell in a stop of the processor")
    figures = measure(events, stimulus)
    if idle_reads:
        figures["neighbour reads while run is low"] = idle_reads
    return errors, figures


def parse(text):
    events = []
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        cycle = int(fields[1])
        values = fields[2:]
        events.append((kind, cycle, *values))
    return events


def compare(events, reference, stimulus):
    errors = []

    def check(label, got, want):
        if got != want and len(errors) < 40:
            errors.append(f"{label}: got {got}, expected {want}")

    # Every Y-pass bin, in write order
    writes = [(int(e[2]), int(e[3]), int(e[4], 16)) for e in events if e[0] == "W"]
    expected = []
    for carrier, bins in reference.y_bins:
        for pos in range(POINTS):
            k = bitrev8(pos)
            expected.append((carrier, k, bins[k]))
    check("write-back count", len(writes), len(expected))
    for index, (got, want) in enumerate(zip(writes, expected)):
        if got != want:
            check(f"write-back {index} (round {index // (POINTS * CARRIERS)})", got, want)

    rounds = reference.rounds
    estimates = [e for e in events if e[0] == "E"]
    check("estimate count", len(estimates), len(rounds))
    for r, (event, want) in enumerate(zip(estimates, rounds)):
        freq = int(event[2], 16)
        got = [(freq >> (24 * c)) & 0xFFFFFF for c in range(CARRIERS)]
        check(f"round {r} estimates", [f"{v:06x}" for v in got], [f"{v:06x}" for v in want["estimates"]])
        check(f"round {r} zero flags", int(event[3], 16), (want["status"] >> 16) & 0xFF)
        check(f"round {r} saturation flags", int(event[4], 16), want["status"] & 0xFF)

    nco = [int(e[2], 16) for e in events if e[0] == "N"]
    want_nco = []
    for want in rounds:
        for lanes in want["nco"]:
            want_nco.append(sum(lane << (24 * c) for c, lane in enumerate(lanes)))
    check("NCO update count", len(nco), len(want_nco))
    for index, (got, want) in enumerate(zip(nco, want_nco)):
        check(f"NCO update {index}", f"{got:048x}", f"{want:048x}")

    laser = [e for e in events if e[0] == "L"]
    want_laser = [w for want in rounds for w in want["laser"]]
    check("laser request count", len(laser), len(want_laser))
    for index, (event, (word0, word1)) in enumerate(zip(laser, want_laser)):
        check(f"laser request {index}", event[2], f"{word0:08x}{word1:08x}")
    drops = [e[1] for e in events if e[0] == "D"]
    want_drops = [e[1] + 1 for e in laser if e[3] == "0"]
    check("laser drop cycles", drops, want_drops)

    fits = [e for e in events if e[0] == "F"]
    check("fit count", len(fits), len(rounds))
    for r, (event, want) in enumerate(zip(fits, rounds)):
        check(f"round {r} no_fit", int(event[2]), (want["status"] >> 8) & 1)
        check(f"round {r} single_fit", int(event[3]), (want["status"] >> 9) & 1)
        check(f"round {r} fit origin", event[4], f"{want['fit_origin']:06x}")
        check(f"round {r} fit spacing", event[5], f"{want['fit_spacing']:06x}")
    return errors


def measure(events, stimulus):
    """Latencies in cycles from the event log."""
    figures = {}
    bank_writes = [e for e in events if e[0] == "B"]
    pairs = [e for e in events if e[0] == "P" and e[2] == "8"]
    estimates = [e for e in events if e[0] == "E"]
    ncos = [e for e in events if e[0] == "N"]
    fits = [e for e in events if e[0] == "F"]

    # First bank write against the first even bin
    first_bin = stimulus.bin_cycles.get((0, 0, 0, 0))
    if bank_writes and first_bin is not None:
        figures["first bin to its bank write"] = bank_writes[0][1] - first_bin

    last_writes = [e[1] for e in bank_writes if e[2] == "3" and e[3] == "ff"]
    y_last_writes = last_writes[1::2]
    spans = {"last bin to last write": [], "last write to pair_done[3]": [],
             "pair_done[3] to est_valid": [], "est_valid to fit_done": [],
             "pair_done[3] to nco_valid": [], "last write to nco_valid": []}
    nco_cycles = [e[1] for e in ncos]
    for r, pair in enumerate(pairs):
        if r < len(stimulus.last_bins) and r < len(y_last_writes):
            spans["last bin to last write"].append(y_last_writes[r] - stimulus.last_bins[r])
            spans["last write to pair_done[3]"].append(pair[1] - y_last_writes[r])
        if r < len(estimates):
            spans["pair_done[3] to est_valid"].append(estimates[r][1] - pair[1])
        if r < len(estimates) and r < len(fits):
            spans["est_valid to fit_done"].append(fits[r][1] - estimates[r][1])
        following = [n for n in nco_cycles if n > pair[1]]
        if following and (r + 1 >= len(pairs) or following[0] < pairs[r + 1][1]):
            spans["pair_done[3] to nco_valid"].append(following[0] - pair[1])
            if r < len(y_last_writes):
                spans["last write to nco_valid"].append(following[0] - y_last_writes[r])
    for label, values in spans.items():
        if values:
            figures[label] = (min(values), max(values))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", default=list(CASES) + list(VIOLATIONS))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    # The RTL must be lint-clean, so a compile warning fails the run
    binary, warnings = compile_bench(args.jobs)
    for warning in warnings:
        print("compile:", warning)
    if warnings:
        print("bench compiled with warnings")
        return 1

    failed = 0
    for name in args.cases:
        errors, figures = run_case(binary, name, args.seed)
        print(f"case {name}: {'FAIL' if errors else 'PASS'}")
        for error in errors:
            print("   ", error)
        for label, value in figures.items():
            print(f"    {label}: {value}")
        failed += bool(errors)
    print(f"{len(args.cases) - failed} of {len(args.cases)} cases passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
