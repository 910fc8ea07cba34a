#!/usr/bin/env python3
"""Hold the placed layout and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
POWER_LAYERS = ("M8", "M9")
RAIL_LAYERS = ("M1", "M2")
UTILIZATION_TARGET = 54.0
UTILIZATION_TOLERANCE = 3.0
GRADE_UTILIZATION_LIMIT = 66.0
COMPACT_DIE = (0.0, 0.0, 194.40, 91.80)
COMPACT_CORE = (192.24, 89.37)
PLACE_TOLERANCE = 0.001
SLICE_TOLERANCE = 1.0
CHANNEL = 10.0
CAPTURE_X = 18.0
LOW_CORE = 90.0
STRIP_FREE = 0.5
ROW_HEIGHT = 0.27

# Release 3.1's memories, at the places and orientations of release 3.0's routed layout (run
# full13): lower left corner in um, banks by index
SIXMACRO_MEMORIES = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")
SIXMACRO_PLACES = {
    ("fakeram_256x128", 0): (1.080, 1.104, "FN"),
    ("fakeregfile_128x64", 0): (32.886, 56.832, "FN"),
    ("fakeram_256x64", 0): (149.904, 48.432, "FN"),
    ("fakeram_256x64", 1): (176.600, 48.432, "N"),
    ("fakeram_256x64", 2): (149.904, 6.240, "FN"),
    ("fakeram_256x64", 3): (176.600, 6.240, "N"),
}

# The 64x64 that release 3.1 drops, at release 3.0's place
DROPPED_MEMORY = "fakeregfile_64x64"
DROPPED_PLACE = (32.886, 28.800, "FN")


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# Inputs

def read_make_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = macro.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([\w ]+?) ;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                xs = [float(v) for v in re.findall(r"RECT ([\d.]+) [\d.]+ [\d.]+ [\d.]+", pin.group(2))]
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "x_min": min(xs) if xs else None,
                }
            masters[macro.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "",
                "pins": pins,
            }
    return masters


def statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        raise CheckError("DEF has no %s section" % section)
    return [s.strip() for s in match.group(1).split(";") if s.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"die": die, "rows": [], "components": {}, "pins": {}, "blockages": [],
              "special": [], "nets": {}, "signal_layers": set()}

    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                           text, re.M):
        x, y, count, step = int(row.group(2)), int(row.group(3)), int(row.group(5)), int(row.group(7))
        design["rows"].append((x / units, y / units, (x + count * step) / units, row.group(1)))

    for item in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", item, re.S)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        design["components"][unescape(match.group(1))] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    for item in statements(text, "PINS"):
        name = unescape(re.match(r"- (\S+)", item).group(1))
        use = re.search(r"\+ USE (\w+)", item)
        layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        design["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": sorted({layer[0] for layer in layers}),
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
        }

    if re.search(r"^BLOCKAGES", text, re.M):
        for item in statements(text, "BLOCKAGES"):
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
            if "PLACEMENT" in item and rect:
                design["blockages"].append({
                    "soft": "+ SOFT" in item,
                    "rect": [int(v) / units for v in rect.groups()],
                })

    for item in statements(text, "SPECIALNETS"):
        net = re.match(r"- (\S+)", item).group(1)
        for segment in re.split(r"\+ ROUTED|\bNEW\b", item)[1:]:
            match = re.match(r"\s*(\w+) (\d+)(.*)", segment, re.S)
            if not match:
                continue
            shape = re.search(r"\+ SHAPE (\w+)", match.group(3))
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*) \)", match.group(3))
            via = re.search(r"\)\s+(\w+)\s*$", match.group(3).strip())
            design["special"].append({
                "net": net, "layer": match.group(1), "width": int(match.group(2)) / units,
                "shape": shape.group(1) if shape else "", "via": bool(via) and len(points) == 1,
                "length": segment_length(points, units),
            })

    for item in statements(text, "NETS"):
        name = unescape(re.match(r"- (\S+)", item).group(1))
        head = re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)", item)[0]
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        design["nets"][name] = pins
        for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", item):
            design["signal_layers"].add(layer)
    return design


def segment_length(points, units):
    if len(points) < 2:
        return 0.0
    (x0, y0), (x1, y1) = points[0], points[1]
    x1 = x0 if x1 == "*" else x1
    y1 = y0 if y1 == "*" else y1
    return (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / units


def read_pin_order(path):
    order = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) not in (2, 3) or fields[0] not in ("south", "west"):
                raise CheckError("%s:%d: can't read '%s'" % (path, number, line))
            position = fields[2] if len(fields) == 3 else None
            ranged = re.match(r"^(.+)\[(\d+):(\d+)\]$", fields[1])
            if ranged:
                first, last = int(ranged.group(2)), int(ranged.group(3))
                step = 1 if last >= first else -1
                for bit in range(first, last + step, step):
                    order.append((fields[0], "%s[%d]" % (ranged.group(1), bit), None))
            else:
                order.append((fields[0], fields[1], position))
    return order


# Geometry helpers

def box_of(design, masters, name):
    component = design["components"][name]
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(0.0, width) * max(0.0, height)


def row_boxes(design):
    return [(x0, y0, x1, y0 + ROW_HEIGHT) for x0, y0, x1, _ in design["rows"]]


def core_of(design):
    rows = row_boxes(design)
    if not rows:
        raise CheckError("DEF has no rows")
    return [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows)]


def macro_pin_edge(design, masters, name):
    """West or east: where the signal pins of a macro face after its orientation."""
    component = design["components"][name]
    master = masters[component["master"]]
    xs = [p["x_min"] for p in master["pins"].values() if p["use"] == "SIGNAL" and p["x_min"] is not None]
    west_in_r0 = max(xs) < master["width"] / 2
    mirrored = component["orient"] in ("FN", "S")
    return "west" if west_in_r0 != mirrored else "east"


def bank_indexes(names):
    numbers = [[int(v) for v in re.findall(r"\d+", n)] for n in names]
    for field in range(min(len(n) for n in numbers)):
        values = [n[field] for n in numbers]
        if sorted(values) == [0, 1, 2, 3]:
            return dict(zip(values, names))
    raise CheckError("no bank index 0 to 3 in the names of the fakeram_256x64 instances")


# Checks

def check_outline(ctx, errors):
    settings, start = ctx["settings"], ctx["start"]
    core = core_of(start)
    wanted = [float(v) for v in settings["CORE_AREA"].split()]
    if max(abs(a - b) for a, b in zip(core, wanted)) > 0.01:
        errors.append("rows span %s, CORE_AREA is %s" % (" ".join("%.3f" % v for v in core), settings["CORE_AREA"]))
    width, height = core[2] - core[0], core[3] - core[1]
    ctx["figures"]["core_um"] = "%.2f x %.2f" % (width, height)
    rows = round(height / ROW_HEIGHT)

    # Releases 3.0 and 3.1 fill the chip's slot, with the base's margins and an odd number of rows
    if ctx["grade"] in ("compact", "sixmacro"):
        die = ctx["placed"]["die"]
        if max(abs(a - b) for a, b in zip(die, COMPACT_DIE)) > 0.01:
            errors.append("die %s, the slot is %s" % (" ".join("%.2f" % v for v in die),
                                                        " ".join("%.2f" % v for v in COMPACT_DIE)))
        if rows % 2 != 1 or abs(width - COMPACT_CORE[0]) > 0.01 or abs(height - COMPACT_CORE[1]) > 0.01:
            errors.append("core %.3f x %.3f um, expected %.2f x %.2f with an odd number of rows"
                          % ((width, height) + COMPACT_CORE))

    # 5:2 less the top row, so that the core ends on a VDD rail with the M8 strap above it
    elif rows % 2 != 1 or abs(width / (height + ROW_HEIGHT) - 2.5) > 0.005:
        errors.append("core %.3f x %.3f um is not 5:2 less one row" % (width, height))
    area = 0.0
    for component in start["components"].values():
        master = ctx["masters"][component["master"]]
        if master["class"] == "CORE WELLTAP" or component["master"].startswith("TAPCELL"):
            continue
        area += master["width"] * master["height"]
    utilization = 100.0 * area / (width * height)
    ctx["figures"]["utilization_start_pct"] = utilization
    # The 1.25 GHz grade takes the base's outline as it stands, so its start is not sized to 54%.
    # It must leave room to stay below 66% routed (design plan, section The 1.25 GHz grade). Release
    # 3.0's outline is the slot's, and its start must stay below the same 66% (design plan, section
    # The compact outline), as must release 3.1's in the same slot.
    if ctx["grade"] in ("fast", "compact", "sixmacro"):
        if utilization > GRADE_UTILIZATION_LIMIT:
            errors.append("utilization at the start %.1f%%, the grade's limit %.0f%%"
                          % (utilization, GRADE_UTILIZATION_LIMIT))
    elif abs(utilization - UTILIZATION_TARGET) > UTILIZATION_TOLERANCE:
        errors.append("utilization at the start %.1f%%, target %.0f%% +- %.0f"
                      % (utilization, UTILIZATION_TARGET, UTILIZATION_TOLERANCE))


def macros_by_master(design, memories):
    found = {m: [] for m in memories}
    for name, component in design["components"].items():
        if component["master"] in found:
            found[component["master"]].append(name)
    return found


def check_macros(ctx, errors):
    design, masters = ctx["placed"], ctx["masters"]
    core = core_of(design)
    memories = ctx["memories"]
    if ctx["grade"] == "sixmacro" and sorted(memories) != sorted(SIXMACRO_MEMORIES):
        errors.append("the memory list %s is not release 3.1's %s" % (" ".join(memories), " ".join(SIXMACRO_MEMORIES)))
        return
    for name, component in sorted(design["components"].items()):
        master = masters.get(component["master"])
        if master is None:
            errors.append("%s is a %s, which is in no LEF" % (name, component["master"]))
        elif component["master"] not in memories and master["class"].startswith("BLOCK"):
            errors.append("%s is a %s, which is not one of the part's memories (%s)"
                          % (name, component["master"], " ".join(memories)))
    lacking = [m for m in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64") if m not in memories]
    if lacking:
        errors.append("the memory list %s lacks %s" % (" ".join(memories), " ".join(lacking)))
        return
    found = macros_by_master(design, memories)
    for master in memories:
        count = 4 if master == "fakeram_256x64" else 1
        if len(found[master]) != count:
            errors.append("%d instances of %s, expected %d" % (len(found[master]), master, count))
            return
    boxes = {}
    for names in found.values():
        for name in names:
            box = box_of(design, masters, name)
            boxes[name] = box
            if design["components"][name]["status"] != "FIXED":
                errors.append("%s is not fixed" % name)
            if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
                errors.append("%s lies outside the core" % name)
    names = sorted(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            if overlap(boxes[a], boxes[b]) > 0:
                errors.append("%s overlaps %s" % (a, b))

    def expect(name, orient, edge):
        component = design["components"][name]
        if component["orient"] != orient:
            errors.append("%s is %s, expected %s" % (name, component["orient"], orient))
        if macro_pin_edge(design, masters, name) != edge:
            errors.append("pins of %s face %s, expected %s" % (name, macro_pin_edge(design, masters, name), edge))

    capture = found["fakeram_256x128"][0]
    expect(capture, "FN", "east")
    box = boxes[capture]
    if core[3] - core[1] >= LOW_CORE:
        if abs(box[3] - core[3]) > 0.1 or abs(box[0] - core[0] - CAPTURE_X) > 0.5:
            errors.append("capture ring at %.2f %.2f, expected flush north %.0f um from the west edge"
                          % (box[0], box[1], CAPTURE_X))
    elif abs(box[0] - core[0]) > 0.1 or abs(box[1] - core[1]) > 0.1:
        errors.append("capture ring at %.2f %.2f, expected in the south-west corner" % (box[0], box[1]))
    for master in memories:
        if master.startswith("fakeregfile_"):
            expect(found[master][0], "FN", "east")
    delay_box = boxes[found["fakeregfile_128x64"][0]]
    if abs(delay_box[3] - core[3]) > 0.1 or delay_box[0] < box[2]:
        errors.append("the 128x64 delay macro is not flush north east of the capture ring")

    banks = bank_indexes(found["fakeram_256x64"])
    for index, (orient, edge) in {0: ("FN", "east"), 1: ("N", "west"), 2: ("FN", "east"), 3: ("N", "west")}.items():
        expect(banks[index], orient, edge)
    b = {i: boxes[banks[i]] for i in range(4)}
    if abs(b[1][2] - core[2]) > 0.1 or abs(b[3][2] - core[2]) > 0.1:
        errors.append("banks 1 and 3 are not flush with the east edge")
    if abs(b[0][3] - core[3]) > 0.1 or abs(b[1][3] - core[3]) > 0.1:
        errors.append("banks 0 and 1 are not flush with the north edge")
    for west, east in ((0, 1), (2, 3)):
        channel = b[east][0] - b[west][2]
        if abs(channel - CHANNEL) > 0.5:
            errors.append("channel between banks %d and %d is %.2f um, expected %.0f" % (west, east, channel, CHANNEL))
    if b[2][3] > b[0][1] + 1e-3 or abs(b[2][0] - b[0][0]) > 1e-3:
        errors.append("bank 2 is not below bank 0")

    # Release 3.1 takes release 3.0's place in the chip, so every memory stays where 3.0 put it
    if ctx["grade"] == "sixmacro":
        placed = {("fakeram_256x128", 0): capture, ("fakeregfile_128x64", 0): found["fakeregfile_128x64"][0]}
        placed.update({("fakeram_256x64", index): name for index, name in banks.items()})
        for key, (x, y, orient) in sorted(SIXMACRO_PLACES.items()):
            component = design["components"][placed[key]]
            if (abs(component["x"] - x) > PLACE_TOLERANCE or abs(component["y"] - y) > PLACE_TOLERANCE
                    or component["orient"] != orient):
                errors.append("%s at %.3f %.3f %s, release 3.0 has it at %.3f %.3f %s"
                              % (placed[key], component["x"], component["y"], component["orient"], x, y, orient))
    ctx["macro_boxes"] = boxes


def check_keepouts(ctx, errors):
    design, masters, settings = ctx["placed"], ctx["masters"], ctx["settings"]
    halo = float(settings["MACRO_HALO"])
    strip = float(settings["MACRO_PIN_STRIP"])
    rows = row_boxes(design)
    boxes = ctx.get("macro_boxes") or {n: box_of(design, masters, n)
                                       for names in macros_by_master(design, ctx["memories"]).values() for n in names}
    cell_boxes = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] == "CORE" and component["x"] is not None and not component["master"].startswith("TAPCELL"):
            cell_boxes.append(box_of(design, masters, name))
    for name, box in boxes.items():
        keepout = (box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3)
        if any(overlap(keepout, row) > 0 for row in rows):
            errors.append("rows reach into the %.2f um halo of %s" % (halo, name))
        if macro_pin_edge(design, masters, name) == "east":
            region = (box[2] + halo, box[1], box[2] + strip, box[3])
        else:
            region = (box[0] - strip, box[1], box[0] - halo, box[3])
        area = (region[2] - region[0]) * (region[3] - region[1])
        row_area = sum(overlap(region, row) for row in rows)
        if row_area < 0.9 * area:
            errors.append("only %.0f%% of the pin strip of %s has rows" % (100 * row_area / area, name))
            continue
        covered = any(b["soft"] and overlap(b["rect"], region) >= 0.99 * area for b in design["blockages"])
        if not covered:
            errors.append("no soft blockage keeps the pin strip of %s" % name)
        used = sum(overlap(region, cell) for cell in cell_boxes)
        if used > (1 - STRIP_FREE) * row_area:
            errors.append("the pin strip of %s is %.0f%% full" % (name, 100 * used / row_area))


def check_pins(ctx, errors):
    design, order = ctx["placed"], ctx["pin_order"]
    die = design["die"]
    core = core_of(design)
    listed = {name for _, name, _ in order}
    ports = {n for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    for name in sorted(ports - listed):
        errors.append("port %s is not in the pin order file" % name)
    for name in sorted(listed - ports):
        errors.append("pin order file names %s, which is no port" % name)
    previous = {}
    for edge, name, position in order:
        pin = design["pins"].get(name)
        if pin is None or pin["x"] is None:
            continue
        distances = {"south": abs(pin["y"] - die[1]), "north": abs(pin["y"] - die[3]),
                     "west": abs(pin["x"] - die[0]), "east": abs(pin["x"] - die[2])}
        side = min(distances, key=distances.get)
        if side != edge:
            errors.append("%s is on the %s edge, expected %s" % (name, side, edge))
            continue
        along = pin["x"] if edge == "south" else pin["y"]
        if edge in previous and along <= previous[edge][1]:
            errors.append("%s at %.3f is not %s of %s" % (name, along, "east" if edge == "south" else "north",
                                                          previous[edge][0]))
        previous[edge] = (name, along)
        if position is not None:
            start, end = (core[0], core[2]) if edge == "south" else (core[1], core[3])
            wanted = (end - start) * float(position[:-1]) / 100 if position.endswith("%") else float(position)
            if abs(along - start - wanted) > 1.0:
                errors.append("%s at %.2f um, the pin order file asks %.2f" % (name, along - start, wanted))
        if any(layer not in SIGNAL_LAYERS for layer in pin["layers"]):
            errors.append("%s is on %s" % (name, ",".join(pin["layers"])))


def slice_rule(name):
    name = name.replace("/", ".")
    match = re.match(r"^(.*)\.([A-Za-z_][A-Za-z0-9_]*?)(_reg)?((?:\[\d+\])+)(?:\$.*)?$", name)
    if not match:
        return None
    path, base = match.group(1), match.group(2)
    numbers = [int(v) for v in re.findall(r"\d+", match.group(4))]
    if path.startswith("u_fft.") and re.search(r"_(re|im)$", base):
        return ("fft", (path, base), numbers[-1])
    if path == "u_accumulator" or path.startswith("u_accumulator."):
        return ("accumulator", (path, base), numbers[-1])
    return None


def check_slices(ctx, errors):
    design, masters = ctx["placed"], ctx["masters"]
    path = ctx["slices"]
    if not os.path.exists(path):
        errors.append("%s is missing" % path)
        return
    sites = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                errors.append("slices.txt: can't read '%s'" % line.strip())
                continue
            sites[unescape(fields[0])] = (fields[1], int(fields[2]), float(fields[3]), float(fields[4]))

    # Every register that the naming rule makes a slice register has a site
    buses = {}
    for name, component in design["components"].items():
        if not re.match(r"^(SDF|DFF)", component["master"]):
            continue
        rule = slice_rule(name)
        if rule:
            buses.setdefault((rule[0],) + rule[1], []).append((name, rule[2]))
    expected = set()
    for key, members in buses.items():
        top = max(bit for _, bit in members)
        if (key[0] == "fft" and top == 15) or (key[0] == "accumulator" and top == 31):
            expected.update(name for name, _ in members)
    for name in sorted(expected - set(sites))[:10]:
        errors.append("slice register %s has no site" % name)
    ctx["figures"]["slice_registers"] = len(sites)

    worst = 0.0
    columns = {}
    for name, (group, column, x, y) in sites.items():
        component = design["components"].get(name)
        if component is None:
            errors.append("slice register %s is gone" % name)
            continue
        distance = abs(component["x"] - x) + abs(component["y"] - y)
        worst = max(worst, distance)
        if distance > SLICE_TOLERANCE:
            errors.append("%s is %.2f um from its site" % (name, distance))
        if component["status"] != "FIXED":
            errors.append("slice register %s is not fixed" % name)
        columns.setdefault((group, y), []).append((column, component["x"], name))
    ctx["figures"]["slice_worst_um"] = worst

    # Pin order: in every row of a group, the columns run LSB to MSB from west to east
    for (group, y), members in columns.items():
        members.sort()
        for (c0, x0, n0), (c1, x1, n1) in zip(members, members[1:]):
            if c1 > c0 and x1 <= x0:
                errors.append("slice column %d (%s) is not east of column %d (%s)" % (c1, n1, c0, n0))


def drivers_and_loads(design, masters):
    drivers, loads, pin_net = {}, {}, {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            pin_net[(inst, pin)] = net
            component = design["components"].get(inst)
            if component is None:
                continue
            direction = masters[component["master"]]["pins"].get(pin, {}).get("direction", "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    ports = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                ports.setdefault(net, []).append(unescape(pin))
    return drivers, loads, pin_net, ports


def check_chains(ctx, errors):
    design, masters = ctx["placed"], ctx["masters"]
    drivers, loads, pin_net, ports = drivers_and_loads(design, masters)
    inputs = {"clk", "fab_clk"}

    def root(net, depth=0):
        if depth > 40:
            return None
        for port in ports.get(net, []):
            return port
        driver = drivers.get(net)
        if driver is None:
            return None
        master = design["components"][driver[0]]["master"]
        if master.startswith("ICG"):
            through = "CLK"
        elif re.match(r"^(BUF|INV|CKINV|HB)", master):
            through = "A"
        else:
            return None
        return root(pin_net.get((driver[0], through)), depth + 1)

    # An idle spare flop is clocked by its cluster's tie net and belongs to no chain
    flops = []
    for name, component in design["components"].items():
        if not component["master"].startswith("SDF"):
            continue
        spare = re.fullmatch(r"spare_(\d+)_dff_\d+", name)
        if spare and pin_net.get((name, "CLK")) == "spare_%s_low" % spare.group(1):
            continue
        flops.append(name)
    domain = {n: root(pin_net.get((n, "CLK"))) for n in flops}
    for name, clock in domain.items():
        if clock not in inputs:
            errors.append("%s is clocked from %s" % (name, clock))

    # Scan enable reaches every flop, through buffers only
    for name in flops:
        net = pin_net.get((name, "SE"))
        if net is None or root(net) != "scan_en":
            errors.append("SE of %s does not come from scan_en" % name)
            break

    def next_scan_pins(net):
        """SI pins and scan ports reached from a net through buffers and inverters."""
        found, ends, todo, seen = [], [], [net], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            ends += [p for p in ports.get(current, []) if p.startswith("scan_out")]
            for inst, pin in loads.get(current, []):
                master = design["components"][inst]["master"]
                if pin == "SI":
                    found.append(inst)
                elif re.match(r"^(BUF|HB|INV|CKINV)", master):
                    # Hold repair puts buffers and inverter pairs on scan paths
                    todo.append(pin_net.get((inst, "Y")))
        return found, ends

    seen = set()
    lengths = {}
    for chain in range(8):
        start = None
        for net, names in ports.items():
            if "scan_in[%d]" % chain in names:
                start = net
        if start is None:
            errors.append("scan_in[%d] drives nothing" % chain)
            continue
        members = []
        net = start
        while True:
            found, ends = next_scan_pins(net)
            if "scan_out[%d]" % chain in ends and not found:
                break
            if len(found) != 1:
                errors.append("chain %d: %d scan inputs after %s" % (chain, len(found), members[-1] if members else "scan_in"))
                break
            inst = found[0]
            if inst in seen:
                errors.append("chain %d: %s is in two chains" % (chain, inst))
                break
            seen.add(inst)
            members.append(inst)
            net = pin_net.get((inst, "QN"))
        lengths[chain] = len(members)
        want = "fab_clk" if chain == 7 else "clk"
        wrong = [m for m in members if domain.get(m) != want]
        if wrong:
            errors.append("chain %d holds %d flops not on %s, such as %s" % (chain, len(wrong), want, wrong[0]))
        if members:
            last = members[-1]
            if re.search(r"(^|\.)stage1(\[\d+\])?(\$.*)?$", last.replace("/", ".")):
                errors.append("chain %d ends on a synchronizer's first stage %s" % (chain, last))
            d_net = pin_net.get((last, "D"))
            driver = drivers.get(d_net)
            if ports.get(d_net) or (driver and design["components"][driver[0]]["master"].startswith("SDF")
                                    and domain.get(driver[0]) != domain.get(last)):
                errors.append("chain %d ends on %s, whose D crosses from a port or another clock" % (chain, last))
    missing = set(flops) - seen
    if missing:
        errors.append("%d scan flops are in no chain, such as %s" % (len(missing), sorted(missing)[0]))
    ctx["figures"]["chain_lengths"] = [lengths.get(c, 0) for c in range(8)]


def check_layers(ctx, errors):
    settings, design = ctx["settings"], ctx["placed"]
    if settings.get("MAX_ROUTING_LAYER") != "M7":
        errors.append("MAX_ROUTING_LAYER is %s, expected M7" % settings.get("MAX_ROUTING_LAYER"))
    if settings.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS:
        errors.append("MIN_ROUTING_LAYER is %s" % settings.get("MIN_ROUTING_LAYER"))
    for layer in sorted(design["signal_layers"]):
        if layer not in SIGNAL_LAYERS:
            errors.append("signal wiring on %s" % layer)
    strap_layers = set()
    for wire in design["special"]:
        if wire["via"]:
            continue
        if wire["shape"] == "FOLLOWPIN":
            if wire["layer"] not in RAIL_LAYERS:
                errors.append("%s rail on %s" % (wire["net"], wire["layer"]))
        elif wire["shape"] == "DRCFILL" and wire["length"] <= 2.0:
            continue
        elif wire["layer"] not in POWER_LAYERS:
            errors.append("%s %s wire of %.2f um on %s" % (wire["net"], wire["shape"].lower() or "supply",
                                                          wire["length"], wire["layer"]))
        else:
            strap_layers.add(wire["layer"])
    if "M9" not in strap_layers:
        errors.append("no supply straps on M9")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") and any(layer not in POWER_LAYERS for layer in pin["layers"]):
            errors.append("supply pin %s on %s" % (name, ",".join(pin["layers"])))


CHECKS = (
    ("outline", check_outline),
    ("macros", check_macros),
    ("keepouts", check_keepouts),
    ("pins", check_pins),
    ("slices", check_slices),
    ("chains", check_chains),
    ("layers", check_layers),
)


def siblings(placed):
    """Floorplan DEF and slice sites that go with a placed DEF."""
    if placed.endswith(".placed.def"):
        stem = placed[:-len(".placed.def")]
        return stem + ".floorplan.def", stem + ".slices.txt"
    folder = os.path.dirname(placed)
    return os.path.join(folder, "2_floorplan.def"), os.path.join(folder, "slices.txt")


def load(args):
    floorplan, slices = siblings(args.placed)
    floorplan = args.floorplan or floorplan
    slices = args.slices or slices
    settings = read_make_settings(args.config)
    if args.grade in ("compact", "sixmacro"):
        settings.update(read_make_settings(os.path.join(os.path.dirname(args.config), "compact.mk")))
    if args.grade == "sixmacro":
        settings.update(read_make_settings(os.path.join(os.path.dirname(args.config), "sixmacro.mk")))
    lefs = [os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
    lefs += [os.path.join(PLATFORM, "lef", "%s.lef" % m) for m in args.memories]
    for path in lefs + [args.config, args.pins, args.placed, floorplan]:
        if not os.path.exists(path):
            raise CheckError("%s is missing" % path)
    masters = read_lef(lefs)
    start, placed = read_def(floorplan), read_def(args.placed)

    # A macro left out of the memory list still gets its LEF, so that the macro check can name it
    for design in (start, placed):
        for component in design["components"].values():
            extra = os.path.join(PLATFORM, "lef", "%s.lef" % component["master"])
            if component["master"] not in masters and os.path.exists(extra):
                masters.update(read_lef([extra]))
    return {
        "grade": args.grade,
        "memories": list(args.memories),
        "settings": settings,
        "masters": masters,
        "start": start,
        "placed": placed,
        "pin_order": read_pin_order(args.pins),
        "slices": slices,
        "figures": {},
    }


def run_checks(ctx):
    failures = {}
    for name, check in CHECKS:
        errors = []
        try:
            check(ctx, errors)
        except (KeyError, ValueError, TypeError, CheckError) as error:
            errors.append("check could not run: %r" % (error,))
        failures[name] = errors
    return failures


def self_test(ctx):
    """Each check must reject a layout or setting broken on purpose."""

    def edit(c, key, **changes):
        c[key] = dict(c[key], **changes)

    def edit_component(c, name, **changes):
        components = dict(c["placed"]["components"])
        components[name] = dict(components[name], **changes)
        edit(c, "placed", components=components)

    def swapped_pins(c):
        order = list(c["pin_order"])
        i = next(k for k, item in enumerate(order) if item[1] == "mon_tdata[0]")
        order[i], order[i + 1] = order[i + 1], order[i]
        c["pin_order"] = order

    def moved_bank(c):
        banks = bank_indexes(macros_by_master(c["placed"], c["memories"])["fakeram_256x64"])
        edit_component(c, banks[1], x=c["placed"]["components"][banks[1]]["x"] - 5.0)

    def turned_bank(c):
        banks = bank_indexes(macros_by_master(c["placed"], c["memories"])["fakeram_256x64"])
        edit_component(c, banks[0], orient="N")

    def filled_strip(c):
        edit(c, "placed", blockages=[])

    def moved_slice(c):
        name = next(n for n, comp in c["placed"]["components"].items() if slice_rule(n) and comp["status"] == "FIXED")
        edit_component(c, name, x=c["placed"]["components"][name]["x"] + 2.0)

    def crossed_chain(c):
        nets = dict(c["placed"]["nets"])
        fab = next(n for n, pins in nets.items() if ("PIN", "fab_clk") in pins)
        core = next(n for n, pins in nets.items() if ("PIN", "clk") in pins)
        nets[core] = nets[core] + [p for p in nets[fab] if p[0] != "PIN"]
        nets[fab] = [p for p in nets[fab] if p[0] == "PIN"]
        edit(c, "placed", nets=nets)

    def wrong_layer(c):
        edit(c, "settings", MAX_ROUTING_LAYER="M9")

    def shrunk_core(c):
        edit(c, "start", rows=[(x0, y0, x0 + (x1 - x0) * 0.8, site) for x0, y0, x1, site in c["start"]["rows"]])

    def overfull_grade(c):
        c["grade"] = "fast"
        c["masters"] = {name: dict(master, width=master["width"] * 1.25) for name, master in c["masters"].items()}

    def five_two_as_compact(c):
        c["grade"] = "compact"
        scale = 224.10 / 192.24
        edit(c, "placed", die=(0.0, 0.0, 226.26, 91.80))
        edit(c, "start", die=(0.0, 0.0, 226.26, 91.80),
             rows=[(1.08 + (x0 - 1.08) * scale, y0, 1.08 + (x1 - 1.08) * scale, site)
                   for x0, y0, x1, site in c["start"]["rows"]])
        edit(c, "settings", CORE_AREA="1.08 1.08 225.18 90.45")

    def as_sixmacro(c, keep_dropped):
        c["grade"] = "sixmacro"
        c["memories"] = list(SIXMACRO_MEMORIES)
        components = {n: comp for n, comp in c["placed"]["components"].items()
                      if keep_dropped or comp["master"] != DROPPED_MEMORY}
        if keep_dropped and not any(comp["master"] == DROPPED_MEMORY for comp in components.values()):
            x, y, orient = DROPPED_PLACE
            components["u_fft.u_stage0.u_bf2.g_ram.u_delay.g_64.u_memory.u_macro"] = {
                "master": DROPPED_MEMORY, "status": "FIXED", "x": x, "y": y, "orient": orient}
            c["masters"] = dict(c["masters"], **read_lef([os.path.join(PLATFORM, "lef", DROPPED_MEMORY + ".lef")]))
        edit(c, "placed", components=components)

    def dropped_memory_kept(c):
        as_sixmacro(c, True)

    # Absolute place, so that the error to look for is the same on every layout
    moved_delay = (SIXMACRO_PLACES[("fakeregfile_128x64", 0)][0] - 0.54, SIXMACRO_PLACES[("fakeregfile_128x64", 0)][1])

    def moved_delay_macro(c):
        as_sixmacro(c, False)
        name = macros_by_master(c["placed"], c["memories"])["fakeregfile_128x64"][0]
        edit_component(c, name, x=moved_delay[0], y=moved_delay[1])

    cases = (
        ("pins", "two monitor pins swapped in the pin order file", swapped_pins),
        ("macros", "bank 1 moved 5 um west", moved_bank),
        ("macros", "bank 0 in R0", turned_bank),
        ("keepouts", "pin strip blockages removed", filled_strip),
        ("slices", "a slice register moved 2 um", moved_slice),
        ("chains", "fab_clk flops moved onto clk", crossed_chain),
        ("layers", "signals allowed up to M9", wrong_layer),
        ("outline", "core shrunk to 80%", shrunk_core),
        ("outline", "the grade's cells 25% wider", overfull_grade),
        ("outline", "a 5:2 die given as release 3.0", five_two_as_compact),
        ("macros", "release 3.1 with the 64x64 still placed", dropped_memory_kept),
        ("macros", "release 3.1 with the 128x64 0.54 um west of release 3.0's place", moved_delay_macro,
         "at %.3f %.3f FN," % moved_delay),
    )
    passed = failed = 0
    check_of = dict(CHECKS)
    for check, description, mutate, *needle in cases:
        broken = dict(ctx, figures={})
        mutate(broken)
        errors = []
        try:
            check_of[check](broken, errors)
        except (KeyError, ValueError, TypeError, CheckError) as error:
            errors.append("check could not run: %r" % (error,))
        caught = [e for e in errors if not e.startswith("check could not run") and all(n in e for n in needle)]
        if caught:
            passed += 1
            print("caught  %-9s %s: %s" % (check, description, caught[0]))
        else:
            failed += 1
            print("MISSED  %-9s %s%s" % (check, description, (": " + errors[0]) if errors else ""))
    print("%d passed, %d failed" % (passed, failed))
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--floorplan", help="DEF at the start of placement (default: beside the placed DEF)")
    parser.add_argument("--slices", help="slice sites written by the slice script (default: beside the placed DEF)")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--pins", default="flow/rebab_foe.pins")
    parser.add_argument("--grade", choices=("base", "fast", "r13", "compact", "sixmacro"), default="base",
                        help="fast: the 1.25 GHz grade on the base's outline; r13: release 1.3, "
                        "held to the base's floorplan; compact: release 3.0 in the chip's slot; "
                        "sixmacro: release 3.1, release 3.0 on six memories")
    parser.add_argument("--memories", default=os.environ.get("MACRO_NAMES"),
                        help="memory masters of the part (default: MACRO_NAMES from the environment)")
    parser.add_argument("--self-test", action="store_true", help="break each target on purpose and expect a failure")
    args = parser.parse_args()
    args.memories = (args.memories or "").split()
    if not args.memories:
        print("check_floorplan: can't run: no memory list, give --memories or set MACRO_NAMES")
        return 1
    try:
        ctx = load(args)
    except (CheckError, OSError, AttributeError) as error:
        print("check_floorplan: can't run: %s" % error)
        return 1
    if args.self_test:
        return 0 if self_test(ctx) else 1

    failures = run_checks(ctx)
    for name, _ in CHECKS:
        errors = failures[name]
        print("%-9s %s" % (name, "ok" if not errors else "FAIL (%d)" % len(errors)))
        for error in errors[:20]:
            print("    " + error)
    for name, value in ctx["figures"].items():
        print("figure %s %s" % (name, ("%.2f" % value) if isinstance(value, float) else value))
    bad = sum(1 for errors in failures.values() if errors)
    print("%d passed, %d failed" % (len(CHECKS) - bad, bad))
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
