#!/usr/bin/env python3
"""Which of sign-off's sampled DRC windows hold the cells and wires of a metal-only change."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


# A window's clip keeps whole wires and rails that cross its edge, but its V1 and V2 cuts stay
# inside, so their extent stands for the window
CUT_LAYERS = ((21, 0), (25, 0))


def windows(folder):
    boxes = []
    for path in sorted(Path(folder).glob("window*.gds"), key=lambda p: int(re.sub(r"\D", "", p.stem))):
        layout = db.Layout()
        layout.read(str(path))
        box = db.DBox()
        for layer, datatype in CUT_LAYERS:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                box += layout.top_cell().dbbox_per_layer(index)
        # A window over a macro has no cut, and no cell of the change either
        if not box.empty():
            boxes.append((path.stem, box.left, box.bottom, box.right, box.top))
    return boxes


def read_change(def_path, instances, nets, require=True):
    """Origins of the instances and wire segments of the nets, in um."""
    units = None
    places = {}
    segments = {net: [] for net in nets}
    section = None
    current = None
    layer = None
    with open(def_path) as stream:
        for line in stream:
            stripped = line.strip()
            if units is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", stripped)
                if match:
                    units = int(match.group(1))
            if re.match(r"^(COMPONENTS|NETS) \d+ ;", stripped):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS" and stripped.startswith("- "):
                words = stripped.split()
                name = words[1].replace("\\", "")
                match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", stripped)
                if name in instances and match:
                    places[name] = (int(match.group(1)) / units, int(match.group(2)) / units)
            elif section == "NETS":
                if stripped.startswith("- "):
                    current = stripped.split()[1].replace("\\", "")
                    current = current if current in segments else None
                if current is None:
                    continue
                match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", stripped)
                if match:
                    layer = match.group(1)
                    points = POINT.findall(match.group(2))
                    previous = None
                    for x, y in points:
                        x = previous[0] if x == "*" else int(x)
                        y = previous[1] if y == "*" else int(y)
                        if previous is not None:
                            segments[current].append((layer, previous[0] / units, previous[1] / units,
                                                      x / units, y / units))
                        previous = (x, y)
                if stripped.endswith(";"):
                    current = None
    missing = sorted(set(instances) - set(places)) + sorted(net for net in nets if not segments[net])
    if missing and require:
        sys.exit(f"eco_windows: FAIL: not found in {def_path}: {', '.join(missing)}")
    return places, segments


def read_start(def_path, nets):
    """Wire segments of the nets before the change, as sets; a net the start lacks has none."""
    _, segments = read_change(def_path, set(), nets, require=False)
    return {net: set(found) for net, found in segments.items()}


def inside(box, x, y):
    return box[1] <= x <= box[3] and box[2] <= y <= box[4]


def covered_length(boxes, segment):
    """Length of a straight segment inside any window, sampled every 10 nm."""
    layer, x0, y0, x1, y1 = segment
    length = abs(x1 - x0) + abs(y1 - y0)
    steps = max(1, int(length / 0.01))
    hits = sum(1 for step in range(steps + 1)
               if any(inside(box, x0 + (x1 - x0) * step / steps, y0 + (y1 - y0) * step / steps) for box in boxes))
    return length, length * hits / (steps + 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF of the changed layout")
    parser.add_argument("changes", help="change list")
    parser.add_argument("draws", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--net", action="append", default=[],
                        help="a further net that the router rewired, such as a neighbour it moved")
    parser.add_argument("--start", help="DEF before the change: also count the wire segments that it lacks")
    args = parser.parse_args()

    instances, nets = set(), set()
    for line in Path(args.changes).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "use":
            instances.add(words[1])
        elif words[0] == "net":
            nets.add(words[1])
        elif words[0] == "connect":
            instances.add(words[1])
            nets.add(words[3])
    nets.update(args.net)
    places, segments = read_change(args.design, instances, nets)
    new = {}
    if args.start:
        old = read_start(args.start, nets)
        new = {net: [segment for segment in segments[net] if segment not in old[net]] for net in nets}

    every = []
    for folder in args.draws + (["all draws together"] if len(args.draws) > 1 else []):
        boxes = every if folder == "all draws together" else windows(folder)
        if not boxes:
            sys.exit(f"eco_windows: FAIL: no windows in {folder}")
        if boxes is not every:
            every.extend(boxes)
        cells = [name for name, (x, y) in sorted(places.items()) if any(inside(box, x, y) for box in boxes)]
        print(f"{folder}: {len(boxes)} windows with cells; changed cells inside: {len(cells)} of {len(places)}"
              + (f" ({', '.join(cells)})" if cells else ""))
        for net in sorted(nets):
            total = part = 0.0
            for segment in segments[net]:
                length, inner = covered_length(boxes, segment)
                total += length
                part += inner
            line = f"  {net:<32} {part:7.2f} of {total:7.2f} um of wire inside"
            if args.start:
                new_total = new_part = 0.0
                for segment in new[net]:
                    length, inner = covered_length(boxes, segment)
                    new_total += length
                    new_part += inner
                line += f", {new_part:7.2f} of {new_total:7.2f} um of the wire new since the start"
            print(line)


if __name__ == "__main__":
    main()
