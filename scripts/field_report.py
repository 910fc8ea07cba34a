#!/usr/bin/env python3
"""Cell density and global-route guide demand in each field of the floorplan."""

import argparse
import math
import os
import re
import sys
import tempfile
from array import array

SIGNAL_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
FIELDS = ("west", "fft", "accumulator", "banks", "south")
CELL_LEFS = (
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
)
ROTATED = ("E", "W", "FE", "FW")
PERCENTILE = 95.0


class ReportError(Exception):
    pass


def default_lefs(memories):
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    names = list(CELL_LEFS) + ["%s.lef" % memory for memory in memories]
    return [os.path.join(home, "platforms", "asap7", "lef", name) for name in names]


# Inputs

def read_lef(paths):
    masters, sites = {}, {}
    for path in paths:
        block = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if block is None:
                    if words[0] in ("MACRO", "SITE") and len(words) == 2 and ";" not in line:
                        block = {"kind": words[0], "name": words[1], "size": None, "class": None, "body": False}
                    continue
                if words[0] == "END" and words[1:] == [block["name"]]:
                    table = masters if block["kind"] == "MACRO" else sites
                    table[block["name"]] = (block["size"], block["class"])
                    block = None
                elif words[0] in ("PIN", "OBS"):
                    block["body"] = True
                elif block["body"]:
                    continue
                elif words[0] == "SIZE" and block["size"] is None:
                    block["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and block["class"] is None:
                    block["class"] = " ".join(words[1:])
    if not masters:
        raise ReportError("no MACRO in %s" % " ".join(paths))
    return masters, sites


def read_def(path):
    layout = {"units": None, "die": None, "rows": [], "tracks": {}, "components": []}
    declared = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if declared is not None:
                if words[:2] == ["END", "COMPONENTS"]:
                    break
                statement += " " + line.strip()
                if ";" not in line:
                    continue
                layout["components"].append(component_of(path, statement.strip().rstrip(";").split()))
                statement = ""
                continue
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                layout["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "ROW":
                words = line.replace(";", " ").split()
                counts = [int(words[7]), int(words[9])] if "DO" in words else [1, 1]
                steps = [int(words[11]), int(words[12])] if "STEP" in words else [0, 0]
                layout["rows"].append((words[2], int(words[3]), int(words[4]), *counts, *steps))
            elif words[0] == "TRACKS":
                words = line.replace(";", " ").split()
                start, count, step = int(words[2]), int(words[4]), int(words[6])
                for name in words[words.index("LAYER") + 1:]:
                    coordinates = layout["tracks"].setdefault(name, {"X": set(), "Y": set()})[words[1]]
                    coordinates.update(range(start, start + count * step, step))
            elif words[0] == "COMPONENTS":
                declared = int(words[1])
    if layout["units"] is None:
        raise ReportError("%s has no UNITS DISTANCE MICRONS" % path)
    if layout["die"] is None:
        raise ReportError("%s has no DIEAREA" % path)
    if not layout["rows"]:
        raise ReportError("%s has no ROW statements" % path)
    if declared is None:
        raise ReportError("%s has no COMPONENTS section" % path)
    if len(layout["components"]) != declared:
        raise ReportError("%s declares %d components, %d were read" % (path, declared, len(layout["components"])))
    return layout


def component_of(path, words):
    if len(words) < 3 or words[0] != "-":
        raise ReportError("%s: can't read component '%s'" % (path, " ".join(words[:6])))
    name, master = words[1], words[2]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            return (name, master, word, x, y, orient)
    return (name, master, "UNPLACED", None, None, None)


def read_slices(path, units):
    columns = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 5 or not re.fullmatch(r"fft\d+|accumulator", words[1]):
                raise ReportError("%s:%d: can't read '%s'" % (path, number, line.strip()))
            columns.setdefault(words[1], []).append(round(float(words[3]) * units))
    if "accumulator" not in columns:
        raise ReportError("%s has no slice in group accumulator" % path)
    return columns


def read_guides(path):
    boxes = {layer: array("q") for layer in SIGNAL_LAYERS}
    box_line = re.compile(r"\s*(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)\s*$")
    names = {}
    net = None
    inside = False
    smallest_x = smallest_y = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = box_line.match(line) if inside else None
            if match:
                x0, y0, x1, y1 = int(match[1]), int(match[2]), int(match[3]), int(match[4])
                if x1 <= x0 or y1 <= y0:
                    raise ReportError("%s:%d: empty guide box" % (path, number))
                if smallest_x is None or x1 - x0 < smallest_x:
                    smallest_x = x1 - x0
                if smallest_y is None or y1 - y0 < smallest_y:
                    smallest_y = y1 - y0
                if match[5] in boxes:
                    boxes[match[5]].extend((net, x0, y0, x1, y1))
                continue
            words = line.split()
            if not inside and len(words) == 1 and words[0] not in ("(", ")"):
                if words[0] in names:
                    raise ReportError("%s:%d: net %s appears twice" % (path, number, words[0]))
                net = names[words[0]] = len(names)
            elif words == ["("] and net is not None and not inside:
                inside = True
            elif words == [")"] and inside:
                inside, net = False, None
            elif words or inside:
                raise ReportError("%s:%d: can't read '%s'" % (path, number, line.strip()))
    if inside:
        raise ReportError("%s ends inside the guides of a net" % path)
    if not names:
        raise ReportError("%s holds no guides" % path)
    return boxes, (smallest_x, smallest_y), len(names)


def read_congestion(path, units):
    spots = []
    direction = None
    patterns = (
        ("direction", re.compile(r"violation type: (Horizontal|Vertical) congestion$")),
        ("sources", re.compile(r"srcs:")),
        ("comment", re.compile(r"comment: capacity:\d+ usage:\d+ congestion:\d+$")),
        ("box", re.compile(r"bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer \S+$")),
    )
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            for kind, pattern in patterns:
                match = pattern.match(text)
                if match:
                    break
            else:
                raise ReportError("%s:%d: can't read '%s'" % (path, number, text))
            if kind == "direction":
                direction = match.group(1)[0]
            elif kind == "box":
                if direction is None:
                    raise ReportError("%s:%d: bbox without a violation type" % (path, number))
                x0, y0, x1, y1 = (float(v) * units for v in match.groups())
                spots.append((direction, (x0 + x1) / 2, (y0 + y1) / 2))
                direction = None
    if direction is not None:
        raise ReportError("%s ends inside an entry" % path)
    return spots


# Geometry

def union_area(boxes):
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(box, frame):
    x0, y0 = max(box[0], frame[0]), max(box[1], frame[1])
    x1, y1 = min(box[2], frame[2]), min(box[3], frame[3])
    return (x0, y0, x1, y1) if x1 > x0 and y1 > y0 else None


def locate(bounds, x, y):
    core, strip_top, edges = bounds
    if not (core[0] <= x < core[2] and core[1] <= y < core[3]):
        return None
    if y < strip_top:
        return FIELDS.index("south")
    for index, edge in enumerate(edges):
        if x < edge:
            return index
    return FIELDS.index("banks")


# Measurement

def measure(def_path, lef_paths, slices_path, strip, halo, guides_path=None, congestion_path=None, pin_strip=4.32):
    masters, sites = read_lef(lef_paths)
    layout = read_def(def_path)
    units = layout["units"]

    # Core from the rows
    row_boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout["rows"]:
        if site not in sites or sites[site][0] is None:
            raise ReportError("row site %s is in no LEF" % site)
        width, height = (round(v * units) for v in sites[site][0])
        row_boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
            max(b[2] for b in row_boxes), max(b[3] for b in row_boxes))

    # Components by class
    unknown = sorted({c[1] for c in layout["components"] if c[1] not in masters})
    if unknown:
        raise ReportError("%d masters are in no LEF, first %s" % (len(unknown), ", ".join(unknown[:3])))
    macros, cells, unplaced = [], [], []
    for name, master, status, x, y, orient in layout["components"]:
        size, kind = masters[master]
        if size is None or kind is None:
            raise ReportError("LEF gives no SIZE or CLASS for %s" % master)
        if x is None:
            unplaced.append(name)
            continue
        width, height = round(size[0] * units), round(size[1] * units)
        if orient in ROTATED:
            width, height = height, width
        box = (x, y, x + width, y + height)
        if kind.startswith("BLOCK"):
            macros.append((master, box))
        elif kind == "CORE SPACER" or master.startswith(("FILLER", "DECAP")):
            cells.append((True, box))
        elif kind.startswith(("CORE", "ENDCAP")):
            cells.append((False, box))
        else:
            raise ReportError("%s has class %s, which belongs to no field" % (master, kind))
    if unplaced:
        raise ReportError("%d components are not placed, first %s" % (len(unplaced), unplaced[0]))

    # Field edges
    delays = [box for master, box in macros if master.startswith("fakeregfile_")]
    banks = [box for master, box in macros if master == "fakeram_256x64"]
    if not delays:
        raise ReportError("no delay macro (fakeregfile_*) in %s" % def_path)
    if not banks:
        raise ReportError("no bank macro (fakeram_256x64) in %s" % def_path)
    # The fft field starts at the keep-out of the delay macros, so the rows below them count as fft.
    # Macro areas are taken out of the free area anyway.
    halo_units = round(halo * units)
    strip_top = core[1] + round(strip * units)
    accumulator_west = min(read_slices(slices_path, units)["accumulator"])
    edges = (min(b[0] for b in delays) - halo_units, accumulator_west, min(b[0] for b in banks) - halo_units)
    if not core[0] < edges[0] < edges[1] < edges[2] < core[2]:
        raise ReportError("field edges %s um are out of order in the core %.3f-%.3f um"
                          % (" ".join("%.3f" % (e / units) for e in edges), core[0] / units, core[2] / units))
    if not core[1] < strip_top < core[3]:
        raise ReportError("a %.2f um strip does not fit the core" % strip)
    bounds = (core, strip_top, edges)
    frames = [
        (core[0], strip_top, edges[0], core[3]),
        (edges[0], strip_top, edges[1], core[3]),
        (edges[1], strip_top, edges[2], core[3]),
        (edges[2], strip_top, core[2], core[3]),
        (core[0], core[1], core[2], strip_top),
        core,
    ]
    names = FIELDS + ("core",)
    rows = [{"field": name, "frame": frame} for name, frame in zip(names, frames)]

    # Pin strips of the delay macros
    # Rows in front of each pin edge, which overlap the fields above and are counted in them too.
    # The pins stand on the west edge of the master, so a mirrored macro has them on the east.
    strip_units = round(pin_strip * units)
    strips = []
    for master, box in sorted(macros, key=lambda item: (item[1][0], -item[1][1])):
        if not master.startswith("fakeregfile_"):
            continue
        orient = next(c[5] for c in layout["components"] if c[1] == master and c[3] == box[0] and c[4] == box[1])
        if orient in ("FN", "S"):
            frame = (box[2], box[1], box[2] + strip_units, box[3])
        else:
            frame = (box[0] - strip_units, box[1], box[0], box[3])
        strips.append({"field": "pins " + master.split("_", 1)[1], "frame": frame})
    rows[-1:-1] = strips

    def strips_at(x, y):
        return [row for row in strips if row["frame"][0] <= x < row["frame"][2] and row["frame"][1] <= y < row["frame"][3]]

    # Free area
    keepouts = [(b[0] - halo_units, b[1] - halo_units, b[2] + halo_units, b[3] + halo_units) for _, b in macros]
    for row in rows:
        frame = row["frame"]
        blocked = [c for c in (clip(k, frame) for k in keepouts) if c]
        free = (frame[2] - frame[0]) * (frame[3] - frame[1]) - union_area(blocked)
        if free <= 0:
            raise ReportError("field %s has no free area" % row["field"])
        row.update(free=free / units ** 2, cells=0, cell_area=0.0, filler_area=0.0)

    # Cell area
    outside = 0
    for filler, box in cells:
        index = locate(bounds, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if index is None:
            outside += 1
            continue
        area = (box[2] - box[0]) * (box[3] - box[1]) / units ** 2
        for row in [rows[index], rows[-1]] + strips_at((box[0] + box[2]) / 2, (box[1] + box[3]) / 2):
            if filler:
                row["filler_area"] += area
            else:
                row["cells"] += 1
                row["cell_area"] += area
    for row in rows:
        row["density"] = 100.0 * row["cell_area"] / row["free"]

    notes = []
    if outside:
        notes.append("%d cells have their centre outside the core and are in no field" % outside)
    if guides_path:
        notes.extend(guide_demand(layout, bounds, rows, guides_path, strips_at))
    if congestion_path:
        for row in rows:
            row["congested"] = {"H": 0, "V": 0}
        spots = read_congestion(congestion_path, units)
        if not spots:
            notes.append("the congestion report lists no congested gcell")
        for direction, x, y in spots:
            index = locate(bounds, x, y)
            if index is None:
                notes.append("a congested gcell at %.2f %.2f um lies outside the core" % (x / units, y / units))
                continue
            for row in [rows[index], rows[-1]] + strips_at(x, y):
                row["congested"][direction] += 1
    return {"units": units, "core": core, "rows": rows, "notes": notes}


def guide_demand(layout, bounds, rows, guides_path, strips_at):
    boxes, smallest, net_count = read_guides(guides_path)
    die = layout["die"]
    # The router stretches the last gcell row and column to the die edge.
    size_x, size_y = smallest
    count_x = max(1, (die[2] - die[0]) // size_x)
    count_y = max(1, (die[3] - die[1]) // size_y)

    # Direction from guide shape
    # The DEF carries tracks both ways on every layer, so the preferred direction is read from the
    # way the router stretched its guides.
    directions = {}
    for layer in SIGNAL_LAYERS:
        records = boxes[layer]
        wide = tall = 0
        for i in range(0, len(records), 5):
            width, height = records[i + 3] - records[i + 1], records[i + 4] - records[i + 2]
            wide += width > height
            tall += height > width
        if wide + tall == 0 or min(wide, tall) > 0.05 * (wide + tall):
            raise ReportError("can't tell the routing direction of %s from its guides (%d wide, %d tall)"
                              % (layer, wide, tall))
        directions[layer] = "H" if wide > tall else "V"

    # Track capacity per gcell row or column
    capacity = {}
    for layer in SIGNAL_LAYERS:
        horizontal = directions[layer] == "H"
        coordinates = layout["tracks"].get(layer, {}).get("Y" if horizontal else "X")
        if not coordinates:
            raise ReportError("no TRACKS %s for %s in the DEF" % ("Y" if horizontal else "X", layer))
        origin, size, count, top = (die[1], size_y, count_y, die[3]) if horizontal else (die[0], size_x, count_x, die[2])
        tracks = [0] * count
        for c in coordinates:
            if origin <= c < top:
                tracks[min(count - 1, (c - origin) // size)] += 1
        capacity[layer] = tracks

    # Distinct nets per gcell
    demand = {}
    for layer in SIGNAL_LAYERS:
        grid = [0] * (count_x * count_y)
        records = boxes[layer]
        net, covered = None, set()
        for i in range(0, len(records), 5):
            if records[i] != net:
                for cell in covered:
                    grid[cell] += 1
                net, covered = records[i], set()
            first_x = min(count_x - 1, max(0, (records[i + 1] - die[0]) // size_x))
            last_x = min(count_x - 1, max(0, (records[i + 3] - 1 - die[0]) // size_x))
            first_y = min(count_y - 1, max(0, (records[i + 2] - die[1]) // size_y))
            last_y = min(count_y - 1, max(0, (records[i + 4] - 1 - die[1]) // size_y))
            for gy in range(first_y, last_y + 1):
                base = gy * count_x
                covered.update(range(base + first_x, base + last_x + 1))
        for cell in covered:
            grid[cell] += 1
        demand[layer] = grid

    # Gcells into fields by centre
    for row in rows:
        row.update(demand={layer: 0 for layer in SIGNAL_LAYERS}, capacity={layer: 0 for layer in SIGNAL_LAYERS},
                   overflow=0, ratios=[])
    for gy in range(count_y):
        low = die[1] + gy * size_y
        high = die[3] if gy == count_y - 1 else low + size_y
        for gx in range(count_x):
            left = die[0] + gx * size_x
            right = die[2] if gx == count_x - 1 else left + size_x
            index = locate(bounds, (left + right) / 2, (low + high) / 2)
            if index is None:
                continue
            cell = gy * count_x + gx
            counted = [rows[index], rows[-1]] + strips_at((left + right) / 2, (low + high) / 2)
            used = available = overflow = 0
            for layer in SIGNAL_LAYERS:
                nets = demand[layer][cell]
                tracks = capacity[layer][gy if directions[layer] == "H" else gx]
                used += nets
                available += tracks
                overflow += nets > tracks
                for row in counted:
                    row["demand"][layer] += nets
                    row["capacity"][layer] += tracks
            for row in counted:
                row["overflow"] += overflow
                if available:
                    row["ratios"].append(100.0 * used / available)

    for row in rows:
        if not row["ratios"]:
            raise ReportError("field %s holds no gcell" % row["field"])
        total = sum(row["capacity"].values())
        row["guide_pct"] = 100.0 * sum(row["demand"].values()) / total
        shares = {layer: 100.0 * row["demand"][layer] / row["capacity"][layer]
                  for layer in SIGNAL_LAYERS if row["capacity"][layer]}
        row["worst_layer"] = max(shares, key=shares.get)
        row["worst_pct"] = shares[row["worst_layer"]]
        ordered = sorted(row["ratios"])
        row["p95_pct"] = ordered[max(0, math.ceil(PERCENTILE / 100.0 * len(ordered)) - 1)]
    return ["guides: %d nets, gcell %.3f x %.3f um, grid %d x %d, %s" % (
        net_count, size_x / layout["units"], size_y / layout["units"], count_x, count_y,
        " ".join("%s %s" % (layer, directions[layer]) for layer in SIGNAL_LAYERS))]


# Output

def print_report(result, def_path, strip, halo, out_path):
    units = result["units"]
    rows = result["rows"]
    guides = "guide_pct" in rows[0]
    congestion = "congested" in rows[0]
    header = ["field", "x0 um", "x1 um", "y0 um", "y1 um", "free um2", "cells", "cell um2", "density %", "filler um2"]
    if guides:
        header += ["guide %", "worst layer", "worst %", "over", "p95 %"]
    if congestion:
        header += ["cong H", "cong V"]
    lines = [header]
    for row in rows:
        frame = row["frame"]
        line = [row["field"]] + ["%.3f" % (v / units) for v in (frame[0], frame[2], frame[1], frame[3])]
        line += ["%.1f" % row["free"], "%d" % row["cells"], "%.1f" % row["cell_area"], "%.1f" % row["density"],
                 "%.1f" % row["filler_area"]]
        if guides:
            line += ["%.1f" % row["guide_pct"], row["worst_layer"], "%.1f" % row["worst_pct"], "%d" % row["overflow"],
                     "%.1f" % row["p95_pct"]]
        if congestion:
            line += ["%d" % row["congested"]["H"], "%d" % row["congested"]["V"]]
        lines.append(line)

    core = result["core"]
    print("%s: core %.3f-%.3f x %.3f-%.3f um, south strip %.2f um, halo %.2f um" % (
        def_path, core[0] / units, core[2] / units, core[1] / units, core[3] / units, strip, halo))
    print("Density is standard-cell area over the field less the macros grown by the halo. "
          "Cells go to the field of their centre, fillers and decaps apart.")
    if guides:
        print("Guide demand is an estimate: distinct nets whose global-route guides cover a gcell on a layer, "
              "against the raw track count of that layer in the gcell. It is not the global router's overflow, "
              "which counts derated edge capacity. 'over' counts gcell-layer pairs with more nets than tracks, "
              "p95 is the 95th percentile of per-gcell demand over capacity on M2-M7.")
    if congestion:
        print("cong H/V counts the gcells that the global router's congestion report flags in each field.")
    for note in result["notes"]:
        print(note)
    widths = [max(len(line[i]) for line in lines) for i in range(len(lines[0]))]
    for line in lines:
        print("  ".join(cell.ljust(widths[i]) if i == 0 else cell.rjust(widths[i]) for i, cell in enumerate(line)))
    if out_path:
        with open(out_path, "w") as handle:
            for line in lines:
                handle.write("\t".join(line) + "\n")


# Self-test

TEST_LEF = """VERSION 5.8 ;
SITE testsite
  CLASS CORE ;
  SIZE 0.200 BY 1.000 ;
END testsite
MACRO INV_TEST
  CLASS CORE ;
  SIZE 0.400 BY 1.000 ;
  SITE testsite ;
  PIN A
    DIRECTION INPUT ;
  END A
END INV_TEST
MACRO TAPCELL_TEST
  CLASS CORE WELLTAP ;
  SIZE 0.200 BY 1.000 ;
END TAPCELL_TEST
MACRO FILLER_TEST
  CLASS CORE SPACER ;
  SIZE 0.600 BY 1.000 ;
END FILLER_TEST
MACRO fakeregfile_64x64
  SIZE 4.000 BY 6.000 ;
  CLASS BLOCK ;
END fakeregfile_64x64
MACRO fakeregfile_128x64
  SIZE 4.000 BY 4.000 ;
  CLASS BLOCK ;
END fakeregfile_128x64
MACRO fakeram_256x64
  SIZE 5.000 BY 8.000 ;
  CLASS BLOCK ;
END fakeram_256x64
"""

TEST_COMPONENTS = [
    ("delay64", "fakeregfile_64x64", "FIXED", 8000, 8000, "N"),
    ("delay128", "fakeregfile_128x64", "FIXED", 8000, 14000, "FN"),
    ("bank", "fakeram_256x64", "FIXED", 32000, 10000, "N"),
    ("west_inverter", "INV_TEST", "PLACED", 2000, 5000, "N"),
    ("west_tap", "TAPCELL_TEST", "FIXED", 1000, 6000, "N"),
    ("west_edge", "INV_TEST", "PLACED", 5000, 3600, "N"),
    ("fft_first", "INV_TEST", "PLACED", 15000, 5000, "N"),
    ("fft_second", "INV_TEST", "PLACED", 15000, 6000, "FS"),
    ("fft_filler", "FILLER_TEST", "PLACED", 16000, 5000, "N"),
    ("accumulator_cell", "INV_TEST", "PLACED", 22000, 10000, "E"),
    ("bank_cell", "INV_TEST", "PLACED", 38000, 12000, "N"),
    ("south_first", "INV_TEST", "PLACED", 10000, 2000, "N"),
    ("south_second", "INV_TEST", "PLACED", 3000, 3400, "N"),
]

TEST_TRACKS = [
    "TRACKS X 100 DO 200 STEP 200 LAYER M2 ;",
    "TRACKS Y 50 DO 200 STEP 100 LAYER M2 ;",
    "TRACKS X 250 DO 80 STEP 500 LAYER M3 ;",
    "TRACKS Y 250 DO 80 STEP 500 LAYER M3 ;",
    "TRACKS Y 100 DO 100 STEP 200 LAYER M4 ;",
    "TRACKS X 100 DO 160 STEP 250 LAYER M5 ;",
    "TRACKS Y 100 DO 40 STEP 500 LAYER M6 ;",
    "TRACKS X 250 DO 80 STEP 500 LAYER M7 ;",
]

TEST_GUIDES = {
    "a": ["2000 5000 6000 6000 M2", "2000 5000 3000 6000 M2", "5000 5000 6000 9000 M3", "5000 5000 6000 6000 M1"],
    "b": ["3000 5000 4000 6000 M2"],
    "c": ["5000 6000 6000 7000 M3"],
    "d": ["5000 6000 6000 7000 M3"],
    "e": ["5000 6000 6000 7000 M3"],
    "f": ["33000 10000 35000 11000 M4", "33000 10000 34000 12000 M5",
          "33000 10000 35000 11000 M6", "33000 10000 34000 12000 M7"],
}

TEST_CONGESTION = """violation type: Horizontal congestion
\tsrcs: net:a net:b
\tcomment: capacity:10 usage:11 congestion:1
\tbbox = (3.0000, 5.0000) - (4.0000, 6.0000) on Layer -
violation type: Vertical congestion
\tsrcs: net:f
\tcomment: capacity:2 usage:4 congestion:2
\tbbox = (33.0000, 10.0000) - (34.0000, 11.0000) on Layer -
"""

# Field, free um2, cells, cell um2, filler um2, guide %, worst layer, worst %, overflow, p95 %, cong H, cong V
TEST_EXPECTED = {
    "west": (90.0, 3, 1.0, 0.0, 12 / 2250 * 100, "M3", 7 / 180 * 100, 1, 4.0, 1, 0),
    "fft": (123.0, 2, 0.8, 0.6, 0.0, "M2", 0.0, 0, 0.0, 0, 0),
    "accumulator": (165.0, 1, 0.4, 0.0, 0.0, "M2", 0.0, 0, 0.0, 0, 0),
    "banks": (50.0, 1, 0.4, 0.0, 8 / 3000 * 100, "M6", 2 / 240 * 100, 0, 0.0, 0, 1),
    "south": (114.0, 2, 0.8, 0.0, 0.0, "M2", 0.0, 0, 0.0, 0, 0),
    "pins 128x64": (13.28, 0, 0.0, 0.0, 0.0, "M2", 0.0, 0, 0.0, 0, 0),
    "pins 64x64": (19.92, 0, 0.0, 0.0, 1 / 600 * 100, "M3", 1 / 48 * 100, 0, 0.0, 0, 0),
    "core": (542.0, 9, 3.4, 0.6, 20 / 17100 * 100, "M3", 7 / 1368 * 100, 1, 0.0, 1, 1),
}


def write_test_case(folder, components=TEST_COMPONENTS, rows=True, slices=None, guide_lines=None):
    paths = {name: os.path.join(folder, name) for name in ("test.lef", "test.def", "slices.txt", "route.guide",
                                                           "congestion.rpt")}
    with open(paths["test.lef"], "w") as handle:
        handle.write(TEST_LEF)
    lines = ["VERSION 5.8 ;", "DESIGN field_test ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 40000 20000 ) ;"]
    if rows:
        lines += ["ROW ROW_%d testsite 1000 %d %s DO 190 BY 1 STEP 200 0 ;" % (i, 1000 * (i + 1), "FS" if i % 2 else "N")
                  for i in range(18)]
    lines += TEST_TRACKS
    lines.append("COMPONENTS %d ;" % len(components))
    lines += ["    - %s %s + %s ( %d %d ) %s ;" % component for component in components]
    lines += ["END COMPONENTS", "END DESIGN"]
    with open(paths["test.def"], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    slices = slices or ["u_fft.low fft0 0 14.000 5.000", "u_fft.high fft0 1 15.000 5.000",
                        "u_accumulator.low accumulator 0 20.000 6.000", "u_accumulator.high accumulator 1 21.000 6.000"]
    with open(paths["slices.txt"], "w") as handle:
        handle.write("\n".join(slices) + "\n")
    with open(paths["route.guide"], "w") as handle:
        for net, boxes in TEST_GUIDES.items():
            handle.write("%s\n(\n%s\n)\n" % (net, "\n".join(boxes)))
        handle.writelines(guide_lines or [])
    with open(paths["congestion.rpt"], "w") as handle:
        handle.write(TEST_CONGESTION)
    return paths


def mismatches(result):
    found = []
    keys = ("free", "cells", "cell_area", "filler_area", "guide_pct", "worst_layer", "worst_pct", "overflow", "p95_pct")
    for row in result["rows"]:
        expected = TEST_EXPECTED[row["field"]]
        got = tuple(row[key] for key in keys) + (row["congested"]["H"], row["congested"]["V"])
        for key, want, have in zip(keys + ("cong H", "cong V"), expected, got):
            same = abs(want - have) < 1e-6 if isinstance(want, float) else want == have
            if not same:
                found.append("%s %s: expected %s, got %s" % (row["field"], key, want, have))
    return found


def self_test():
    failures = []

    def expect_error(label, run):
        try:
            run()
        except (ReportError, OSError) as error:
            print("caught, as expected: %s: %s" % (label, error))
            return
        failures.append("%s was not caught" % label)

    with tempfile.TemporaryDirectory() as folder:
        paths = write_test_case(folder)
        arguments = (paths["test.def"], [paths["test.lef"]], paths["slices.txt"], 3.0, 1.0,
                     paths["route.guide"], paths["congestion.rpt"])
        result = measure(*arguments)
        failures += mismatches(result)

        # A cell moved into the wrong field must show
        moved = [c if c[0] != "accumulator_cell" else c[:3] + (18000,) + c[4:] for c in TEST_COMPONENTS]
        paths = write_test_case(folder, components=moved)
        caught = mismatches(measure(*arguments))
        if caught:
            print("caught, as expected: moved cell: %s" % "; ".join(caught))
        else:
            failures.append("a cell moved from accumulator to fft changed no figure")

        paths = write_test_case(folder, rows=False)
        expect_error("DEF without rows", lambda: measure(*arguments))
        paths = write_test_case(folder, slices=["u_fft.low fft0 0 14.000 5.000"])
        expect_error("no accumulator slices", lambda: measure(*arguments))
        paths = write_test_case(folder, guide_lines=["g\n(\n1000 1000 M2\n)\n"])
        expect_error("short guide line", lambda: measure(*arguments))
        paths = write_test_case(folder, guide_lines=["b\n(\n3000 5000 4000 6000 M2\n)\n"])
        expect_error("repeated guide net", lambda: measure(*arguments))
        paths = write_test_case(folder)
        with open(paths["congestion.rpt"], "a") as handle:
            handle.write("Total congestion 2\n")
        expect_error("unknown congestion line", lambda: measure(*arguments))
        paths = write_test_case(folder)
        expect_error("missing LEF", lambda: measure(paths["test.def"], [os.path.join(folder, "none.lef")],
                                                      paths["slices.txt"], 3.0, 1.0))
        status = main([os.path.join(folder, "none.def"), "--lef", paths["test.lef"], "--slices", paths["slices.txt"]])
        if status == 1:
            print("caught, as expected: missing DEF gave exit status 1")
        else:
            failures.append("a missing DEF gave exit status %s" % status)

    for failure in failures:
        print("FAIL: %s" % failure)
    print("self-test %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", nargs="?", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", help="LEF with the masters (repeatable, default: the kit's "
                        "cells and the part's memories)")
    parser.add_argument("--memories", default=os.environ.get("MACRO_NAMES"),
                        help="memory masters of the part, for the default LEFs (default: MACRO_NAMES from the "
                        "environment)")
    parser.add_argument("--slices", help="slice sites: instance group column x y")
    parser.add_argument("--guides", help="global-route guides")
    parser.add_argument("--congestion", help="global-route congestion report")
    parser.add_argument("--strip", type=float, default=12.0, help="south strip height, um")
    parser.add_argument("--halo", type=float, default=1.08, help="macro halo, um")
    parser.add_argument("--pin-strip", type=float, default=4.32, help="depth of the rows in front of a delay "
                        "macro's pin edge, um")
    parser.add_argument("--out", help="TSV copy of the table")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args(argv)
    if args.self_test:
        return self_test()
    if not args.def_path or not args.slices:
        parser.error("a DEF and --slices are needed")
    memories = (args.memories or "").split()
    if not args.lef and not memories:
        print("field_report: no memory list, give --memories or set MACRO_NAMES", file=sys.stderr)
        return 1
    try:
        result = measure(args.def_path, args.lef or default_lefs(memories), args.slices, args.strip, args.halo,
                         args.guides, args.congestion, args.pin_strip)
        print_report(result, args.def_path, args.strip, args.halo, args.out)
    except (ReportError, OSError, ValueError) as error:
        print("field_report: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
