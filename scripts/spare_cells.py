#!/usr/bin/env python3
"""Spare cells of a routed DEF: the list for integration, and the checks that they stand ready."""

import argparse
import csv
import os
import re
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

MIX = {"dff": 2, "xor2": 1, "aoi21": 1, "oai21": 1, "nand2": 2, "nor2": 2, "and2": 2, "or2": 2,
       "buf": 3, "inv": 3, "tielo": 1}
OUTPUTS = {"Y", "QN", "L", "H"}
MACRO_SIZE_UM = {"fakeram_256x128": (16.72, 84.0), "fakeram_256x64": (16.72, 42.0),
                 "fakeregfile_128x64": (8.36, 33.6), "fakeregfile_64x64": (8.36, 28.0)}
MACRO_MARGIN_UM = 1.08 + 4.32

# 24 clusters of 20 in every part. Release 3.1 may have a 25th where release 3.0 had the 64x64's
# keep-out, so more are allowed.
MINIMUM_SPARES = 480

NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)"
                       r"(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Unreadable(Exception):
    pass


def read_def(path):
    units = None
    components = {}
    connections = {}
    section = None
    net = None
    pieces = []
    collecting = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            stripped = line.strip()
            if units is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", stripped)
                if match:
                    units = int(match.group(1))
            if re.match(r"^COMPONENTS \d+ ;", stripped):
                section = "components"
                continue
            if re.match(r"^NETS \d+ ;", stripped):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components" and stripped.startswith("-"):
                match = COMPONENT.match(line)
                if not match:
                    raise Unreadable(f"{path}:{number}: unreadable component: {stripped}")
                name, master, status, x, y, orient = match.groups()
                components[name.replace("\\", "")] = (master, status, x, y, orient)
            elif section == "nets":
                if stripped.startswith("- "):
                    net = stripped.split()[1].replace("\\", "")
                    pieces = [stripped[2:]]
                    collecting = True
                elif net is not None and collecting:
                    if stripped.startswith("+"):
                        collecting = False
                    else:
                        pieces.append(stripped)
                if net is not None and stripped.endswith(";"):
                    text = " ".join(pieces).split(" + ")[0]
                    for instance, pin in PIN.findall(text):
                        connections[(instance.replace("\\", ""), pin)] = net
                    net = None
    if units is None or not components or not connections:
        raise Unreadable(f"{path}: no units, components or nets")
    return units, components, connections


def read_changes(path):
    """Spares that a change list takes into service (its use lines)."""
    used = set()
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if words and words[0] == "use":
            if len(words) != 2:
                raise Unreadable(f"{path}: unreadable use line: {line}")
            used.add(words[1])
    if not used:
        raise Unreadable(f"{path}: takes no spare into service")
    return used


def check(path, memories, slices_path=None, listing=None, in_service=frozenset(), minimum=MINIMUM_SPARES):
    units, components, connections = read_def(path)
    problems = []
    clusters = defaultdict(Counter)
    spares = []
    for name, (master, status, x, y, orient) in sorted(components.items()):
        match = NAME.match(name)
        if not name.startswith("spare_"):
            continue
        if not match:
            problems.append(f"{name}: name does not follow spare_NN_function_N")
            continue
        cluster, function = match.group(1), match.group(2)
        clusters[cluster][function] += 1
        if status != "FIXED":
            problems.append(f"{name}: {status}, not FIXED")
        spares.append((name, master, cluster, function, int(x) / units, int(y) / units, orient))

    if not spares:
        raise Unreadable(f"{path}: no spare cells")
    if len(spares) < minimum:
        problems.append(f"{len(spares)} spare cells, at least {minimum} are needed")
    for cluster, mix in sorted(clusters.items()):
        if dict(mix) != MIX:
            problems.append(f"cluster {cluster}: mix {dict(mix)} differs from the plan's {MIX}")

    # Every input on the cluster's tie net, every output open
    pins = defaultdict(dict)
    for (instance, pin), net in connections.items():
        if instance.startswith("spare_"):
            pins[instance][pin] = net
    for name in sorted(in_service - {spare[0] for spare in spares}):
        problems.append(f"{name}: named by the change list, but no such spare")
    for name, master, cluster, function, x, y, orient in spares:
        tie = f"spare_{cluster}_low"
        if name in in_service:
            # In service: every pin on a net of the logic, none left on the tie net
            if not any(pin in OUTPUTS for pin in pins[name]):
                problems.append(f"{name}: in service, but its output drives nothing")
            for pin, net in pins[name].items():
                if net == tie:
                    problems.append(f"{name}/{pin}: in service, but still on {tie}")
            continue
        for pin, net in pins[name].items():
            if function == "tielo" and pin == "L":
                if net != tie:
                    problems.append(f"{name}/L drives {net}, not {tie}")
            elif pin in OUTPUTS:
                problems.append(f"{name}/{pin} drives {net}")
            elif net != tie:
                problems.append(f"{name}/{pin} is on {net}, not {tie}")
        if function != "tielo" and not pins[name]:
            problems.append(f"{name}: no input is tied")

    # Off the macros and their pin strips, and off the slice bands
    keepouts = []
    for name, (master, status, x, y, orient) in components.items():
        if master in memories:
            width, height = MACRO_SIZE_UM[master]
            x0, y0 = int(x) / units, int(y) / units
            keepouts.append((f"macro {name}", x0 - MACRO_MARGIN_UM, y0 - MACRO_MARGIN_UM,
                             x0 + width + MACRO_MARGIN_UM, y0 + height + MACRO_MARGIN_UM))
    if slices_path:
        bands = {}
        for line in Path(slices_path).read_text().splitlines():
            fields = line.split()
            if len(fields) != 5:
                continue
            group, x, y = fields[1], float(fields[3]), float(fields[4])
            x0, y0, x1, y1 = bands.get(group, (x, y, x, y))
            bands[group] = (min(x0, x), min(y0, y), max(x1, x), max(y1, y))
        for group, (x0, y0, x1, y1) in bands.items():
            keepouts.append((f"slice band {group}", x0, y0, x1 + 1.35, y1 + 0.27))
    for name, master, cluster, function, x, y, orient in spares:
        for label, x0, y0, x1, y1 in keepouts:
            if x0 < x < x1 and y0 < y < y1:
                problems.append(f"{name} at {x:.3f} {y:.3f} lies in {label}")

    if listing:
        with open(listing, "w", newline="") as stream:
            stream.write(f"# Spare cells of {Path(path).name}, written by scripts/spare_cells.py\n")
            writer = csv.writer(stream, lineterminator="\n")
            header = ["instance", "cell", "cluster", "x_um", "y_um", "orientation"]
            writer.writerow(header + (["in_service"] if in_service else []))
            for name, master, cluster, function, x, y, orient in spares:
                row = [name, master, cluster, f"{x:.3f}", f"{y:.3f}", orient]
                writer.writerow(row + (["yes" if name in in_service else "no"] if in_service else []))

    print(f"spare_cells: {path}: {len(spares)} spare cells in {len(clusters)} clusters"
          + (f", {len(in_service)} in service by the change list" if in_service else ""))
    for problem in problems[:20]:
        print(f"  {problem}")
    if len(problems) > 20:
        print(f"  ... and {len(problems) - 20} more")
    verdict = "PASS" if not problems else "FAIL"
    print(f"spare_cells: {verdict}: {len(problems)} problems")
    return not problems


SAMPLE = """VERSION 5.8 ;
DESIGN sample ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS {count} ;
{components}END COMPONENTS
NETS {nets} ;
{net_lines}END NETS
END DESIGN
"""


def sample_def(folder, name, fault=None, clusters=1):
    components = ["    - ram fakeregfile_64x64 + FIXED ( 0 0 ) N ;\n"]
    nets = []
    for cluster in range(clusters):
        pins = []
        for function, count in MIX.items():
            for index in range(count):
                instance = f"spare_{cluster:02d}_{function}_{index}"
                status = "PLACED" if fault == "placed" and function == "inv" and cluster == 0 else "FIXED"
                x = 10000 if fault == "keepout" and function == "buf" and cluster == 0 else 30000
                components.append(f"    - {instance} CELL + {status} ( {x} 20000 ) N ;\n")
                if function == "tielo":
                    pins.append(f"( {instance} L )")
                elif function == "nand2":
                    pins.append(f"( {instance} A ) ( {instance} B )")
                else:
                    pins.append(f"( {instance} A )")
        if fault in ("used", "listed") and cluster == 0:
            pins = [pin for pin in pins if "spare_00_buf_0" not in pin]
            pins.append("( spare_00_buf_1 A )")
        nets.append(f"    - spare_{cluster:02d}_low {' '.join(pins[:5])}\n      {' '.join(pins[5:])}\n"
                    "      + USE SIGNAL ;\n")
    if fault in ("used", "listed"):
        nets.append("    - data ( spare_00_buf_0 Y ) ( u_logic A ) + USE SIGNAL ;\n")
        nets.append("    - logic ( u_other Y ) ( spare_00_buf_0 A ) + USE SIGNAL ;\n")
    path = Path(folder) / name
    path.write_text(SAMPLE.format(count=len(components), components="".join(components),
                                  nets=len(nets), net_lines="".join(nets)))
    return path


def self_test():
    """Cases whose verdict is known: the check must pass and fail exactly on them."""
    failures = []
    memories = {"fakeregfile_64x64"}
    with tempfile.TemporaryDirectory() as folder:
        cases = ((None, set(), 1, True), ("placed", set(), 1, False), ("keepout", set(), 1, False),
                 ("used", set(), 1, False), ("listed", {"spare_00_buf_0"}, 1, True),
                 (None, {"spare_00_buf_0"}, 1, False), ("listed", {"spare_00_buf_0", "spare_00_and2_0"}, 1, False),
                 (None, set(), 24, True), (None, set(), 25, True), (None, set(), 23, False))
        for fault, listed, clusters, expected in cases:
            path = sample_def(folder, f"{fault}.def", fault, clusters)
            # A sample of one cluster is held to one cluster's spares
            minimum = sum(MIX.values()) if clusters == 1 else MINIMUM_SPARES
            result = check(path, memories, in_service=frozenset(listed), minimum=minimum)
            fault = f"{fault} with {sorted(listed)} in service" if listed else fault
            fault = f"{fault} in {clusters} clusters" if clusters > 1 else fault
            if result != expected:
                failures.append(str(fault))
            print(f"spare_cells: self-test {fault}: {'as expected' if result == expected else 'WRONG'}")
    if failures:
        sys.exit("spare_cells: FAIL: self-test gave the wrong verdict on " + ", ".join(failures))
    print("spare_cells: self-test passed, a moved, unfixed or unlisted used spare fails the check, "
          "and so do a listed spare left idle and fewer than 480 spares")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="?", help="routed DEF")
    parser.add_argument("--slices", help="slice sites of the layout")
    parser.add_argument("--list", help="CSV of the spare cells to write")
    parser.add_argument("--changes", help="change list whose use lines name the spares in service")
    parser.add_argument("--memories", default=os.environ.get("MACRO_NAMES"),
                        help="memory masters of the part (default: MACRO_NAMES from the environment)")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        self_test()
        return
    if not args.design or not Path(args.design).is_file():
        sys.exit(f"spare_cells: FAIL: {args.design} is missing")
    memories = set((args.memories or "").split())
    if not memories:
        sys.exit("spare_cells: FAIL: no memory list, give --memories or set MACRO_NAMES")
    unknown = sorted(memories - set(MACRO_SIZE_UM))
    if unknown:
        sys.exit(f"spare_cells: FAIL: no size for the memory {', '.join(unknown)}")
    try:
        in_service = frozenset(read_changes(args.changes)) if args.changes else frozenset()
        passed = check(args.design, memories, args.slices, args.list, in_service)
    except Unreadable as error:
        sys.exit(f"spare_cells: FAIL: {error}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
