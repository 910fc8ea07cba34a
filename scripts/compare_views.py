#!/usr/bin/env python3
"""Compare the hand-off views with sign-off's timing of the same layout."""

import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

CORNERS = ("SS", "FF")
# Constraints of each mode at each corner
SDC_SUFFIX = {"SS": "", "FF": "_fast"}
MODES = ("func", "shift")

# Tolerances in ps. A model that gives a port less slack than the layout only costs the chip
# margin, so it may err further that way. Ports beyond NOTED either way are listed.
SIGNOFF_TOLERANCE = 0.5
OPTIMISM_TOLERANCE = 5.0
PESSIMISM_TOLERANCE = 20.0
NOTED = 2.0
REFERENCE_TOLERANCE = 2.0


class Refused(Exception):
    pass


def number(text, where):
    if text == "INF":
        return math.inf
    try:
        return float(text)
    except ValueError:
        raise Refused(f"{where}: '{text}' is not a number") from None


def decimal(text, scale, digits, where):
    try:
        return f"{float(text) * scale:.{digits}f}"
    except ValueError:
        raise Refused(f"{where}: '{text}' is not a number") from None


def read_lines(path):
    if not path.is_file():
        raise Refused(f"{path} is missing")
    return path.read_text().splitlines()


# Sign-off's table of one mode and corner

class SignoffTable:
    def __init__(self, path):
        self.path = path
        self.directions = {}
        self.delay_clock = {}
        self.clock_ports = set()
        self.periods = {}
        self.references = {}
        self.sinks = {}
        self.setup = {}
        self.hold = {}
        rows = [line.split("\t") for line in read_lines(path)]
        if not rows or rows[-1][0] != "end":
            raise Refused(f"{path} does not end with its end line, so it is cut short")
        for row in rows:
            if row[0] == "port":
                self.expect(row, 4)
                self.directions[row[1]] = row[2]
        for row in rows:
            kind = row[0]
            if kind == "sdc" and row[1] in ("set_input_delay", "set_output_delay"):
                clocks = [field[7:] for field in row if field.startswith("clocks:")]
                ports = [field[6:] for field in row if field.startswith("ports:")]
                if len(clocks) != 1 or len(ports) != 1:
                    raise Refused(f"{path}: port delay not understood: {' '.join(row)}")
                self.delay_clock[ports[0]] = clocks[0]
            elif kind == "clock":
                self.expect(row, 5)
                self.periods[row[1]] = number(row[2], path) * 1000.0
                self.clock_ports.update(row[4:])
            elif kind == "reference":
                self.expect(row, 4)
                self.references[row[1]] = (row[2], number(row[3], path) * 1000.0)
            elif kind == "sink":
                self.expect(row, 4)
                self.sinks[(row[1], row[2])] = number(row[3], path) * 1000.0
            elif kind == "slack":
                self.expect(row, 7)
                side, role, at_port, value, end, start = row[1:7]
                slack = number(value, path) * 1000.0
                if at_port == "1":
                    port = end
                elif self.directions.get(start) == "input":
                    port = start
                else:
                    continue
                table = {"max": self.setup, "min": self.hold}.get(side)
                if table is None:
                    raise Refused(f"{path}: slack side '{side}' not understood")
                table[port] = min(table.get(port, math.inf), slack)
        if not self.directions or not self.periods or not self.setup:
            raise Refused(f"{path} has no ports, clocks or slacks")

    def expect(self, row, count):
        if len(row) < count:
            raise Refused(f"{self.path}: line not understood: {' '.join(row)}")


# Our port timing of the layout or of the model

def read_port_timing(path):
    references = {}
    ports = {}
    for line in read_lines(path):
        fields = line.split("\t")
        if fields[0] == "reference" and len(fields) == 5:
            references[fields[1]] = (fields[2], number(fields[3], path), number(fields[4], path))
        elif fields[0] == "port" and len(fields) == 5:
            ports[fields[1]] = (fields[2], number(fields[3], path), number(fields[4], path))
        else:
            raise Refused(f"{path}: line not understood: {line}")
    if not ports:
        raise Refused(f"{path} has no ports")
    return references, ports


def difference(first, second):
    if math.isinf(first) and math.isinf(second):
        return 0.0
    return first - second


def compare_ports(corner, signoff, layout_file, model_file):
    """Model against layout, and layout against sign-off, at one corner."""
    failures = []
    references, layout = read_port_timing(layout_file)
    _, model = read_port_timing(model_file)

    for clock, (pin, mean) in signoff.references.items():
        if clock not in references:
            failures.append(f"{corner}: the layout's timing names no reference register for {clock}")
            continue
        ours, early, late = references[clock]
        if ours != pin or abs((early + late) / 2 - mean) > SIGNOFF_TOLERANCE:
            failures.append(f"{corner}: {clock} budgets count from {ours} at {(early + late) / 2:.3f} ps,"
                            f" sign-off's from {pin} at {mean:.3f} ps")
    if failures:
        return failures, []

    if set(layout) != set(model):
        failures.append(f"{corner}: the model's ports differ from the layout's")
        return failures, []

    model_differences = []
    signoff_differences = []
    unseen = []
    left_out = []
    for port in sorted(layout):
        direction, layout_setup, layout_hold = layout[port]
        _, model_setup, model_hold = model[port]
        clock = signoff.delay_clock.get(port)
        if port in signoff.clock_ports or clock is None:
            left_out.append(port)
            continue
        early, late = references[clock][1:]

        # Sign-off's slacks: exact for an output, the worst over the endpoints where the input is
        # the worst start for an input
        signoff_setup = signoff.setup.get(port)
        signoff_hold = signoff.hold.get(port)
        if direction == "output":
            for check, ours, theirs in (("setup", layout_setup, signoff_setup), ("hold", layout_hold, signoff_hold)):
                if theirs is None:
                    failures.append(f"{corner}: sign-off reports no {check} slack at output {port}")
                    continue
                signoff_differences.append(abs(difference(ours, theirs)))
                if signoff_differences[-1] > SIGNOFF_TOLERANCE:
                    failures.append(f"{corner}: {check} at {port} is {ours:.2f} ps in the layout's timing,"
                                    f" {theirs:.2f} ps in sign-off's")
        else:
            for check, ours, theirs in (("setup", layout_setup, signoff_setup), ("hold", layout_hold, signoff_hold)):
                if theirs is None or difference(theirs, ours) > SIGNOFF_TOLERANCE:
                    unseen.append(f"{port} {check}")
                    continue
                signoff_differences.append(abs(difference(ours, theirs)))
                if signoff_differences[-1] > SIGNOFF_TOLERANCE:
                    failures.append(f"{corner}: {check} at {port} is {ours:.2f} ps in the layout's timing,"
                                    f" sign-off shows a path from it at {theirs:.2f} ps")

        # The model has no reference register, so its budgets count from the clock edge at the pin.
        sign = 1 if direction == "input" else -1
        for check, ours, shifted in (("setup", model_setup, layout_setup + sign * late),
                                     ("hold", model_hold, layout_hold - sign * early)):
            if math.isinf(ours) != math.isinf(shifted):
                failures.append(f"{corner}: {check} at {port} is timed in only one of the model and the layout")
                continue
            gap = difference(ours, shifted)
            model_differences.append((gap, port, check))
            if gap > OPTIMISM_TOLERANCE:
                failures.append(f"{corner}: the model gives {check} at {port} {gap:.2f} ps more slack than the layout")
            elif gap < -PESSIMISM_TOLERANCE:
                failures.append(f"{corner}: the model gives {check} at {port} {-gap:.2f} ps less slack than the layout")

    if not model_differences or not signoff_differences:
        failures.append(f"{corner}: no port check was compared")
        return failures, []
    print(f"{corner}: layout against sign-off, {len(signoff_differences)} port checks, largest difference"
          f" {max(signoff_differences):.3f} ps; {len(unseen)} input checks whose worst path sign-off's endpoint"
          f" table does not show")
    model_differences.sort()
    worst_low = model_differences[0]
    worst_high = model_differences[-1]
    beyond = [f"{port} {check} {gap:+.2f} ps" for gap, port, check in model_differences if abs(gap) > NOTED]
    print(f"{corner}: model against layout, {len(model_differences)} port checks, {len(model_differences) - len(beyond)}"
          f" within {NOTED:.0f} ps, from {worst_low[0]:+.2f} ps ({worst_low[1]} {worst_low[2]}) to"
          f" {worst_high[0]:+.2f} ps ({worst_high[1]} {worst_high[2]})")
    notes = [f"{corner}: not compared, no port delay in func mode: {' '.join(left_out)}"]
    if beyond:
        shown = ", ".join(beyond[:10]) + (f" and {len(beyond) - 10} more" if len(beyond) > 10 else "")
        notes.append(f"{corner}: model minus layout beyond {NOTED:.0f} ps: {shown}")
    if unseen:
        notes.append(f"{corner}: input checks timed by the layout alone: {' '.join(unseen)}")
    return failures, notes


# Constraints

OBJECT = re.compile(r"\[get_(ports|pins|clocks|lib_cells|cells|nets)\s+(?:\{([^}]*)\}|(\S+?))\]")
TIME_POSITIONAL = {"set_clock_uncertainty", "set_input_delay", "set_output_delay", "set_max_delay",
                   "set_min_delay", "set_clock_latency", "set_clock_transition"}
TIME_OPTIONS = {"-period", "-waveform", "-input_transition_rise", "-input_transition_fall"}
FLAGS = {"-add_delay", "-min", "-max", "-setup", "-hold", "-early", "-late", "-cell_delay", "-net_delay",
         "-ignore_clock_latency", "-rise", "-fall", "-data", "-clock_fall", "-network_latency_included",
         "-source_latency_included"}
SKIPPED = {"current_design"}


def sdc_commands(path, unit):
    """Commands as (name, options, values), times in ps, reference pins taken out."""
    text = "\n".join(read_lines(path))
    text = re.sub(r"\\\n\s*", " ", text)
    commands = []
    references = {}
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        line = OBJECT.sub(lambda match: f"{match.group(1)}:{match.group(2) or match.group(3)}", line)
        line = re.sub(r"\[list\s+([^\]]*)\]", lambda match: ",".join(sorted(match.group(1).split())), line)
        line = line.replace("{", "").replace("}", "")
        if re.search(r"\[[a-z_]+\s", line):
            raise Refused(f"{path}: line not understood: {line}")
        words = line.split()
        name = words[0]
        if name in SKIPPED:
            continue
        options = []
        values = []
        index = 1
        while index < len(words):
            word = words[index]
            if re.fullmatch(r"-[a-z_]+", word):
                if word in FLAGS:
                    options.append((word, ""))
                    index += 1
                    continue
                if index + 1 >= len(words):
                    raise Refused(f"{path}: {word} has no value: {line}")
                value = words[index + 1]
                if word in TIME_OPTIONS:
                    value = decimal(value, unit, 3, path)
                elif re.fullmatch(r"-?[\d.]+", value):
                    value = decimal(value, 1.0, 4, path)
                options.append((word, value))
                index += 2
            else:
                values.append(word)
                index += 1
        scale, digits = (unit, 3) if name in TIME_POSITIONAL else (1.0, 4)
        values = [decimal(value, scale, digits, path) if re.fullmatch(r"-?[\d.]+", value) else value
                  for value in values]
        for key, value in options:
            if key == "-reference_pin":
                clock = dict(options).get("-clock", "").removeprefix("clocks:")
                references.setdefault(clock, set()).add(value[len("pins:"):])
        options = tuple(sorted((key, "reference" if key == "-reference_pin" else value) for key, value in options))
        commands.append((name, options, tuple(values)))
    return Counter(commands), references


def clock_unit(path, periods):
    """ps per unit of an SDC, from its period of clk against sign-off's in ps."""
    for line in read_lines(path):
        match = re.match(r"create_clock -name clk -period (\S+)", line)
        if match:
            ratio = periods["clk"] / float(match.group(1))
            for unit in (1.0, 1000.0):
                if abs(ratio - unit) < 1e-6 * unit:
                    return unit
            raise Refused(f"{path}: clk period {match.group(1)} is in no unit sign-off's {periods['clk']} ps fits")
    raise Refused(f"{path} creates no clock clk")


def compare_constraints(mode, views, signoff_dir, tables):
    failures = []
    for corner in CORNERS:
        table = tables[(mode, corner)]
        ours_path = views / f"rebab_foe_{mode}{SDC_SUFFIX[corner]}.sdc"
        ours, our_references = sdc_commands(ours_path, clock_unit(ours_path, table.periods))
        theirs_path = signoff_dir / "timing" / mode / corner / "effective.sdc"
        theirs, _ = sdc_commands(theirs_path, clock_unit(theirs_path, table.periods))
        missing = theirs - ours
        extra = ours - theirs
        for command in list(missing.elements())[:3]:
            failures.append(f"{mode}: {ours_path.name} lacks {command}, which sign-off read at {corner}")
        for command in list(extra.elements())[:3]:
            failures.append(f"{mode}: {ours_path.name} has {command}, which sign-off did not read at {corner}")
        if missing or extra:
            failures.append(f"{mode} {corner}: {sum(missing.values())} constraints missing, {sum(extra.values())} extra")
        for clock, (pin, mean) in table.references.items():
            pins = our_references.get(clock, set())
            if len(pins) != 1:
                failures.append(f"{mode}: {ours_path.name} counts {clock}'s budgets from {len(pins)} registers")
                continue
            ours_pin = next(iter(pins))
            arrival = table.sinks.get((clock, ours_pin))
            if arrival is None:
                failures.append(f"{mode} {corner}: sign-off lists no clock arrival at {ours_pin}")
            elif abs(arrival - mean) > REFERENCE_TOLERANCE:
                failures.append(f"{mode} {corner}: {clock} budgets count from {ours_pin} at {arrival:.2f} ps,"
                                f" sign-off's mean arrival is {mean:.2f} ps")
            else:
                print(f"{mode} {corner}: {sum(ours.values())} constraints as sign-off read them; {clock} budgets from"
                      f" {ours_pin}, {arrival - mean:+.2f} ps from sign-off's mean arrival")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, default=Path("build/views"))
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff/rebab_foe"))
    arguments = parser.parse_args()

    failures = []
    notes = []
    try:
        tables = {(mode, corner): SignoffTable(arguments.signoff / "timing" / mode / corner / "sta.tsv")
                  for mode in MODES for corner in CORNERS}
        for mode in MODES:
            failures += compare_constraints(mode, arguments.views, arguments.signoff, tables)
        for corner in CORNERS:
            found, noted = compare_ports(corner, tables[("func", corner)],
                                         arguments.views / "timing" / f"layout_{corner}.tsv",
                                         arguments.views / "timing" / f"model_{corner}.tsv")
            failures += found
            notes += noted
    except Refused as error:
        failures.append(str(error))

    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"views against sign-off: {len(failures)} failures")
        return 1
    print("views against sign-off: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
