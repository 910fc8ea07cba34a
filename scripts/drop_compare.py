#!/usr/bin/env python3
"""Static drop of two signed-off layouts side by side, from sign-off's ir/ and power/ reports and the routed DEFs."""

import argparse
import hashlib
import json
import math
import os
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np
import pandas as pd

NETS = ("VDD", "VSS")
MAP_BIN = 16.2
MAP_ROWS = 5
CLOCK_BUFFER = re.compile(r"^clkbuf_")
FFT_LEAF = re.compile(r"^clkbuf_leaf_\d+_u_fft_")
FILLER = re.compile(r"^FILLER_")
LOG_FIGURES = {
    "power_w": r"Total power\s*:\s*(\S+) W",
    "supply_v": r"Supply voltage\s*:\s*(\S+) V",
    "worst_v": r"Worstcase IR drop\s*:\s*(\S+) V",
    "percent": r"Percentage drop\s*:\s*(\S+) %",
}


class Fault(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Fault(f"missing {path}")
    return path


def read_table(path, **options):
    try:
        return pd.read_csv(need(path), **options)
    except (pd.errors.ParserError, pd.errors.EmptyDataError, UnicodeDecodeError) as error:
        raise Fault(f"{path}: {error}")


def unescape(name):
    return name.replace("\\", "")


# Sign-off reports

def read_log(path):
    text = need(path).read_text()
    if "SCRIPT FINISHED" not in text:
        raise Fault(f"{path} did not finish")
    figures = {}
    for key, pattern in LOG_FIGURES.items():
        match = re.search(pattern, text)
        if not match:
            raise Fault(f"{path} has no line for {key}")
        figures[key] = float(match.group(1))
    return figures


def tcl_setting(text, name, path):
    line = next((line for line in text.splitlines() if line.startswith(f"set ::so::{name} ")), None)
    if line is None:
        raise Fault(f"{path} sets no ::so::{name}")
    return line


def read_deck(path):
    text = need(path).read_text()
    watts = {}
    for name, value in re.findall(r'"((?:[^"\\]|\\.)*)" "([^"]*)"', tcl_setting(text, "watts", path)):
        try:
            watts[unescape(name)] = float(value)
        except ValueError:
            raise Fault(f"{path}: power of {name} is {value!r}")
    if not watts:
        raise Fault(f"{path} gives no instance power")
    ohms = dict(re.findall(r'"(\w+)" "([0-9.]+)"', tcl_setting(text, "ohms", path)))
    sources = re.findall(r'"(M\d)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]', tcl_setting(text, "sources", path))
    volts = re.search(r'"([0-9.]+)"', tcl_setting(text, "volts", path))
    if not ohms or not sources or not volts:
        raise Fault(f"{path}: can't read the layer resistances, sources or supply")
    return {"watts": watts, "ohms": {layer: float(value) for layer, value in ohms.items()},
            "sources": sorted(sources), "volts": float(volts.group(1))}


def read_voltages(path, net, deck):
    table = read_table(path)
    wanted = ["Instance", "X location", "Y location", "Voltage"]
    if not set(wanted) <= set(table.columns):
        raise Fault(f"{path} has no columns {wanted}")
    table = table[wanted].rename(columns={"Instance": "instance", "X location": "x", "Y location": "y",
                                          "Voltage": "volts"})
    for column in ("x", "y", "volts"):
        table[column] = pd.to_numeric(table[column], errors="coerce")
    if table.empty:
        raise Fault(f"{path} is empty")
    broken = table[table[["x", "y", "volts"]].isna().any(axis=1)]
    if not broken.empty:
        raise Fault(f"{path}:{broken.index[0] + 2}: can't read the row of {broken.instance.iloc[0]}")
    table["instance"] = table.instance.map(unescape)
    table["drop_mv"] = 1000.0 * ((deck["volts"] - table.volts) if net == "VDD" else table.volts)
    table["current_ua"] = table.instance.map(deck["watts"]).fillna(0.0) / deck["volts"] * 1e6
    missing = set(deck["watts"]) - set(table.instance)
    if missing:
        raise Fault(f"{path} lacks {len(missing)} instances that draw power, e.g. {sorted(missing)[0]}")
    return table


def read_branches(path):
    table = read_table(path)
    if list(table.columns) != ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
                               "Node1 X location", "Node1 Y location", "Current"]:
        raise Fault(f"{path} has unexpected columns {list(table.columns)}")
    table.columns = ["layer0", "x0", "y0", "layer1", "x1", "y1", "amps"]
    for column in ("x0", "y0", "x1", "y1", "amps"):
        table[column] = pd.to_numeric(table[column], errors="coerce")
    if table.empty:
        raise Fault(f"{path} is empty")
    broken = table[table[["x0", "y0", "x1", "y1", "amps"]].isna().any(axis=1)]
    if not broken.empty:
        raise Fault(f"{path}:{broken.index[0] + 2}: can't read the branch")
    # Only the stacks' bottom cuts are needed
    return table[(table.layer0 == "M2") & (table.layer1 == "M3")].reset_index(drop=True)


def read_cells(path):
    table = read_table(path, sep="\t")
    if not {"instance", "cell", "total_w"} <= set(table.columns):
        raise Fault(f"{path} has no instance, cell and total_w columns")
    return dict(zip(table.instance.map(unescape), table.cell))


def read_report(path):
    report = json.loads(need(path).read_text())
    for check in report.get("checks", {}).values():
        items = check.get("items", [])
        if any(item.get("name") == "drop/VDD" for item in items):
            return {item["name"]: item["text"] for item in items}, check.get("notes", [])
    raise Fault(f"{path} has no drop check")


# Routed DEF

def read_def(path, lef_sizes):
    units = die = None
    in_special = in_components = in_nets = False
    net = leaf = None
    shapes = {net: [] for net in NETS}
    places = []
    leaves = {}
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("NETS"):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    leaf = match.group(1) if match.group(1).startswith("clknet_leaf_") else None
                if leaf:
                    pins, _, wiring = line.partition("+")
                    leaves.setdefault(leaf, []).extend(re.findall(r"\( ([^\s()]+) ([A-Za-z_]\w*) \)", pins))
                    if wiring:
                        leaf = None
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_special:
                words = line.split()
                if words and words[0] == "-":
                    net = words[1]
                elif net in shapes and ("ROUTED" in words or "NEW" in words):
                    start = words.index("ROUTED") + 1 if "ROUTED" in words else words.index("NEW") + 1
                    shapes[net].append(" ".join(word for word in words[start:] if word != ";"))
            elif in_components:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    places.append(match.groups())
    if units is None or die is None or len(die) != 4 or not all(shapes.values()) or not places or not leaves:
        raise Fault(f"{path} has no units, die area, supply nets, components or clock leaf nets")

    components = pd.DataFrame(places, columns=["instance", "cell", "x", "y", "orient"])
    components["instance"] = components.instance.map(unescape)
    components[["x", "y"]] = components[["x", "y"]].astype(float) / units
    unknown = sorted(set(components.cell) - set(lef_sizes))
    if unknown:
        raise Fault(f"no LEF gives the size of {unknown[:3]}")
    components["width"] = components.cell.map(lambda cell: lef_sizes[cell][0])
    components["height"] = components.cell.map(lambda cell: lef_sizes[cell][1])

    grid = {"units": units, "die": ((die[2] - die[0]) / units, (die[3] - die[1]) / units), "shapes": shapes,
            "rails": [], "stacks": [], "straps": [], "m8": [], "leaves": leaves}
    wire = re.compile(r"^(M\d) (\d+) \+ SHAPE (\w+) \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)$")
    via = re.compile(r"^(M\d) 0 \+ SHAPE (\w+) \( (\d+) (\d+) \) (\S+)$")
    for net in NETS:
        for text in shapes[net]:
            match = wire.match(text)
            if match:
                layer, width, kind, x0, y0, x1, y1 = match.groups()
                x0, y0 = float(x0) / units, float(y0) / units
                x1 = x0 if x1 == "*" else float(x1) / units
                y1 = y0 if y1 == "*" else float(y1) / units
                width = float(width) / units
                if layer == "M2" and kind == "FOLLOWPIN":
                    grid["rails"].append((net, round(y0, 3), min(x0, x1), max(x0, x1)))
                elif layer == "M9" and x0 == x1:
                    grid["straps"].append((net, x0 - width / 2, x0 + width / 2, min(y0, y1), max(y0, y1)))
                elif layer == "M8" and x0 == x1 and kind == "STRIPE":
                    grid["m8"].append((net, x0, width, min(y0, y1), max(y0, y1)))
                continue
            match = via.match(text)
            if match and match.group(1) == "M2":
                grid["stacks"].append((net, round(float(match.group(4)) / units, 3), float(match.group(3)) / units))
    if not grid["rails"] or not grid["stacks"] or not grid["straps"]:
        raise Fault(f"{path}: no M2 rails, rail stacks or M9 straps found")
    return components, grid


def read_lefs(folder):
    sizes = {}
    paths = sorted(Path(folder).glob("*.lef"))
    if not paths:
        raise Fault(f"no LEF in {folder}")
    for path in paths:
        name = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


class Part:
    def __init__(self, label, folder, def_path, lef_sizes):
        self.label = label
        self.folder = Path(folder)
        self.def_path = Path(def_path)
        self.def_sha = hashlib.sha256(need(self.def_path).read_bytes()).hexdigest()
        self.cells = read_cells(self.folder / "power" / "instances.tsv")
        self.checks, self.notes = read_report(self.folder / "report.json")
        self.components, self.grid = read_def(self.def_path, lef_sizes)
        self.log, self.deck, self.nodes, self.branches = {}, {}, {}, {}
        for net in NETS:
            ir = self.folder / "ir"
            self.log[net] = read_log(ir / f"{net}.log")
            self.deck[net] = read_deck(ir / f"{net}.tcl")
            deck_watts = sum(self.deck[net]["watts"].values())
            if abs(deck_watts - self.log[net]["power_w"]) > 0.005 * self.log[net]["power_w"]:
                raise Fault(f"{ir / net}.tcl gives {deck_watts:.4g} W, its log {self.log[net]['power_w']:.4g} W")
            self.nodes[net] = read_voltages(ir / f"{net}.voltage.csv", net, self.deck[net])
            self.branches[net] = read_branches(ir / f"{net}.current.csv")
            self.nodes[net]["cell"] = self.nodes[net].instance.map(self.cells).fillna("")
        self.rail_ohms_per_um = rail_resistance(self.deck["VDD"]["ohms"], self.def_path, self.grid)

    def worst(self, net):
        row = pick_worst(self.nodes[net])
        reported = 1000.0 * self.log[net]["worst_v"]
        if abs(row.drop_mv - reported) > 0.006 * reported:
            raise Fault(f"{self.label} {net}: the voltage file's worst {row.drop_mv:.3f} mV is not the log's"
                        f" {reported} mV")
        return row


def pick_worst(nodes):
    # A filler shares its node with the cell beside it, so ties go to the cell that draws current
    top = nodes[nodes.drop_mv >= nodes.drop_mv.max() - 1e-6]
    return top.loc[top.current_ua.idxmax()]


def rail_resistance(ohms, def_path, grid):
    # M1 and M2 followpins run together and are joined by a via array along their length
    widths = {}
    for net in NETS:
        for text in grid["shapes"][net]:
            match = re.match(r"^(M[12]) (\d+) \+ SHAPE FOLLOWPIN \( \d+ \d+ \) \(", text)
            if match:
                widths[match.group(1)] = float(match.group(2)) / grid["units"]
    if set(widths) != {"M1", "M2"} or not {"M1", "M2"} <= set(ohms):
        raise Fault(f"{def_path}: can't find the M1 and M2 rail widths or their resistance")
    conductance = sum(widths[layer] / ohms[layer] for layer in ("M1", "M2"))
    return 1.0 / conductance


# Rail spans

def green(x, source, west, east, fed_west, fed_east):
    """Transfer resistance in um of rail, from a sink at source to the point x, on a span fed at its fed ends."""
    if fed_west and fed_east:
        return (np.minimum(x, source) - west) * (east - np.maximum(x, source)) / (east - west)
    if fed_west:
        return np.minimum(x, source) - west
    return east - np.maximum(x, source)


def spans(part, net):
    grid = part.grid
    nodes = part.nodes[net]
    nodes = nodes.assign(rail=nodes.y.round(3))
    stacks = {}
    for stack_net, y, x in grid["stacks"]:
        if stack_net == net:
            stacks.setdefault(y, []).append(x)
    by_rail = {rail: group for rail, group in nodes.groupby("rail")}
    result = []
    for rail_net, y, x0, x1 in grid["rails"]:
        if rail_net != net or y not in by_rail:
            continue
        feeds = sorted(x for x in stacks.get(y, []) if x0 <= x <= x1)
        if not feeds:
            continue
        ends = [(x0, feeds[0], False, True)] + [(a, b, True, True) for a, b in zip(feeds, feeds[1:])] \
            + [(feeds[-1], x1, True, False)]
        cells = by_rail[y]
        cells = cells[(cells.x >= x0) & (cells.x <= x1)]
        for west, east, fed_west, fed_east in ends:
            if east - west < 0.05:
                continue
            inside = cells[(cells.x > west) & (cells.x < east)]
            if inside.empty:
                continue
            sinks = inside[inside.current_ua > 0]
            x = inside.x.to_numpy()
            model = np.zeros(len(x))
            clock = np.zeros(len(x))
            for source, current, name in zip(sinks.x, sinks.current_ua, sinks.instance):
                share = part.rail_ohms_per_um * current * green(x, source, west, east, fed_west, fed_east) / 1000.0
                model += share
                if CLOCK_BUFFER.match(name):
                    clock += share
            near_west = cells.iloc[(cells.x - west).abs().argsort()[:1]]
            near_east = cells.iloc[(cells.x - east).abs().argsort()[:1]]
            drop_west = float(near_west.drop_mv.iloc[0]) if fed_west else math.nan
            drop_east = float(near_east.drop_mv.iloc[0]) if fed_east else math.nan
            peak = inside.index.get_loc(pick_worst(inside).name)
            if fed_west and fed_east:
                base = drop_west + (drop_east - drop_west) * (x[peak] - west) / (east - west)
            else:
                base = drop_west if fed_west else drop_east
            middle = inside[(inside.x > west + (east - west) / 4) & (inside.x < east - (east - west) / 4)]
            result.append({
                "net": net, "y": y, "west": west, "east": east, "both_fed": fed_west and fed_east,
                "length": east - west, "current_ua": sinks.current_ua.sum(),
                "clock_ua": sinks[sinks.instance.str.match(CLOCK_BUFFER)].current_ua.sum(),
                "clock_middle": int(middle.instance.str.match(CLOCK_BUFFER).sum()),
                "peak_mv": float(inside.drop_mv.iloc[peak]), "peak_x": float(x[peak]),
                "peak_instance": inside.instance.iloc[peak], "base_mv": base,
                "rise_mv": float(inside.drop_mv.iloc[peak]) - base,
                "model_mv": float(model[peak]), "clock_model_mv": float(clock[peak]),
                "drop_west": drop_west, "drop_east": drop_east,
            })
    if not result:
        raise Fault(f"{part.label} {net}: no rail span has cells")
    return pd.DataFrame(result)


def span_under(table_spans, point):
    found = table_spans[(table_spans.y == round(point.y, 3)) & (table_spans.west < point.x)
                        & (table_spans.east > point.x)]
    if found.empty:
        raise Fault(f"no rail span under {point.instance} ({point.x:.3f}, {point.y:.2f})")
    return found.iloc[0]


def stack_current(part, net, x, y):
    branches = part.branches[net]
    near = branches[((branches.y0 - y).abs() < 0.01) & ((branches.x0 - x).abs() < 0.35)]
    if near.empty:
        raise Fault(f"{part.label} {net}: no stack current at ({x:.3f}, {y:.2f})")
    return 1e6 * near.amps.abs().sum()


def feed_kind(part, net, x, y):
    for strap_net, x0, x1, y0, y1 in part.grid["straps"]:
        if strap_net == net and x0 - 0.01 <= x <= x1 + 0.01 and y0 <= y <= y1:
            return "M9 strap"
    for m8_net, mx, width, y0, y1 in part.grid["m8"]:
        if m8_net == net and abs(mx - x) < width / 2 and y0 <= y <= y1:
            return "M8 finger"
    return "stack only"


def strap_distances(part, net, x):
    centres = sorted((x0 + x1) / 2 for strap_net, x0, x1, _, _ in part.grid["straps"] if strap_net == net)
    west = max((c for c in centres if c <= x), default=math.nan)
    east = min((c for c in centres if c > x), default=math.nan)
    return west, east


# Windows around a point

def window(part, net, x, y, size):
    nodes = part.nodes[net]
    inside = nodes[((nodes.x - x).abs() <= size / 2) & ((nodes.y - y).abs() <= size / 2)]
    clock = inside[inside.instance.str.match(CLOCK_BUFFER)]
    components = part.components
    placed = components[((components.x + components.width / 2 - x).abs() <= size / 2)
                        & ((components.y + components.height / 2 - y).abs() <= size / 2)]
    cells = placed[~placed.instance.str.match(FILLER)]
    return {
        "current_ua": inside.current_ua.sum(), "cells": len(cells),
        "density": (cells.width * cells.height).sum() / max((placed.width * placed.height).sum(), 1e-9),
        "clock": len(clock), "clock_ua": clock.current_ua.sum(), "worst_mv": inside.drop_mv.max(),
    }


# Drop maps

def drop_map(nodes, width, height):
    columns = max(1, round(width / MAP_BIN))
    column = np.clip((nodes.x / width * columns).astype(int), 0, columns - 1)
    row = np.clip((nodes.y / height * MAP_ROWS).astype(int), 0, MAP_ROWS - 1)
    worst = np.full((MAP_ROWS, columns), np.nan)
    for c, r, value in zip(column, row, nodes.drop_mv):
        if np.isnan(worst[r, c]) or value > worst[r, c]:
            worst[r, c] = value
    return worst


# Clock leaves against their registers

def leaf_offsets(part):
    places = part.components.set_index("instance")
    rows = []
    for net, pins in part.grid["leaves"].items():
        if "u_fft_" not in net:
            continue
        drivers = [unescape(name) for name, pin in pins if pin == "Y"]
        sinks = [unescape(name) for name, pin in pins if pin != "Y"]
        if len(drivers) != 1 or not sinks:
            raise Fault(f"{part.def_path}: leaf net {net} has {len(drivers)} drivers and {len(sinks)} sinks")
        centre = places.loc[sinks, ["x", "y"]].mean()
        driver = places.loc[drivers[0]]
        rows.append((drivers[0], len(sinks), driver.x - centre.x, driver.y - centre.y))
    if not rows:
        raise Fault(f"{part.def_path}: no leaf net of the FFT's clock")
    return pd.DataFrame(rows, columns=["leaf", "sinks", "dx", "dy"])


# Supply shapes near a point

def rail_cover(grid, net, y, x0, x1):
    pieces = sorted((max(a, x0), min(b, x1)) for rail_net, rail_y, a, b in grid["rails"]
                    if rail_net == net and rail_y == y and b > x0 and a < x1)
    return [(round(a, 3), round(b, 3)) for a, b in pieces]


def shape_box(text, units):
    numbers = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\( (\d+) (\d+) \)", text)]
    if not numbers:
        raise Fault(f"can't read the supply shape {text!r}")
    xs, ys = zip(*numbers)
    return min(xs), min(ys), max(xs), max(ys)


def grid_changes_near(before, after, net, x, y, reach):
    rails = sorted({rail_y for rail_net, rail_y, _, _ in before.grid["rails"] + after.grid["rails"]
                    if rail_net == net and abs(rail_y - y) <= reach})
    changed_rails = sum(rail_cover(before.grid, net, rail_y, x - reach, x + reach)
                        != rail_cover(after.grid, net, rail_y, x - reach, x + reach) for rail_y in rails)
    first, second = set(before.grid["shapes"][net]), set(after.grid["shapes"][net])
    changed_shapes = 0
    for text in (first ^ second):
        if "FOLLOWPIN" in text:
            continue
        x0, y0, x1, y1 = shape_box(text, before.grid["units"])
        if x0 <= x + reach and x1 >= x - reach and y0 <= y + reach and y1 >= y - reach:
            changed_shapes += 1
    return len(rails), changed_rails, changed_shapes


def contributions(part, net, span, count):
    nodes = part.nodes[net]
    sinks = nodes[((nodes.y - span.y).abs() < 0.001) & (nodes.x > span.west) & (nodes.x < span.east)
                  & (nodes.current_ua > 0)].copy()
    sinks["share_mv"] = part.rail_ohms_per_um * sinks.current_ua * green(
        span.peak_x, sinks.x, span.west, span.east, True, True) / 1000.0
    return sinks.sort_values("share_mv", ascending=False).head(count)


# Picture

def png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(values, top):
    # Dark blue at 0 mV through green and yellow to red at the top of the scale
    stops = np.array([[20, 30, 110], [30, 120, 200], [60, 180, 90], [240, 220, 40], [210, 30, 30]], float)
    position = np.clip(values / top, 0, 1) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    fraction = (position - low)[..., None]
    return stops[low] * (1 - fraction) + stops[low + 1] * fraction


def panel(part, net, box, scale, top):
    x0, y0, x1, y1 = box
    width, height = int(round((x1 - x0) * scale)), int(round((y1 - y0) * scale))
    image = np.full((height, width, 3), 255.0)
    nodes = part.nodes[net]
    nodes = nodes[(nodes.x >= x0 - 1) & (nodes.x <= x1 + 1) & (nodes.y >= y0 - 1) & (nodes.y <= y1 + 1)]
    columns = x0 + (np.arange(width) + 0.5) / scale
    for rail, group in nodes.groupby(nodes.y.round(3)):
        group = group.sort_values("x")
        values = np.interp(columns, group.x, group.drop_mv)
        band_low = int(math.floor((y1 - rail - 0.27) * scale))
        band_high = int(math.ceil((y1 - rail + 0.27) * scale))
        for row in range(max(0, band_low), min(height, band_high)):
            image[row] = colour(values, top)
    for strap_net, sx0, sx1, _, _ in part.grid["straps"]:
        if strap_net == net and sx1 > x0 and sx0 < x1:
            left, right = int((sx0 - x0) * scale), max(int((sx0 - x0) * scale) + 1, int((sx1 - x0) * scale))
            image[::2, max(0, left):min(width, right)] = 255.0
    for m8_net, mx, m8_width, _, _ in part.grid["m8"]:
        if m8_net == net and m8_width < 1.0 and x0 < mx < x1 and feed_kind(part, net, mx, (y0 + y1) / 2) == "M8 finger":
            column = int((mx - x0) * scale)
            image[::4, column] = 0.0
    clocks = part.nodes[net]
    clocks = clocks[clocks.instance.str.match(CLOCK_BUFFER) & (clocks.x > x0) & (clocks.x < x1)
                    & (clocks.y > y0) & (clocks.y < y1)]
    for cx, cy in zip(clocks.x, clocks.y):
        column, row = int((cx - x0) * scale), int((y1 - cy) * scale)
        image[max(0, row - 3):row + 4, max(0, column - 3):column + 4] = 255.0
        image[max(0, row - 2):row + 3, max(0, column - 2):column + 3] = 0.0
    worst = part.worst(net)
    column, row = int((worst.x - x0) * scale), int((y1 - worst.y) * scale)
    for offset in range(-9, 10):
        for dx, dy in ((offset, offset), (offset, -offset)):
            if 0 <= row + dy < height and 0 <= column + dx < width:
                image[row + dy, column + dx] = [255, 0, 255]
    return image


def picture(path, parts, box, scale, top):
    rows = []
    gap = 6
    for net in NETS:
        tiles = [panel(part, net, box, scale, top) for part in parts]
        spacer = np.full((tiles[0].shape[0], gap, 3), 255.0)
        rows.append(np.concatenate([tiles[0], spacer, tiles[1]], axis=1))
    spacer = np.full((gap, rows[0].shape[1], 3), 255.0)
    legend = np.repeat(colour(np.linspace(0, top, rows[0].shape[1])[None, :], top), 8, axis=0)
    png(path, np.concatenate([rows[0], spacer, rows[1], spacer, legend], axis=0))


# Report

def table(headers, rows):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(header), *(len(row[i]) for row in cells)) for i, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)) for row in cells]
    lines.append(rule)
    return "\n".join(lines)


def report(parts, size, top_spans, shares, areas, groups):
    before, after = parts
    out = []
    out.append("Inputs")
    for part in parts:
        out.append(f"  {part.label}: {part.folder}, DEF {part.def_path.name} sha256 {part.def_sha[:8]}..."
                   f"{part.def_sha[-6:]}")
        for name in ("drop/VDD", "drop/VSS"):
            out.append(f"    {name}: {part.checks.get(name, 'missing')}")
        for note in part.notes:
            out.append(f"    note: {note}")
    same_sources = all(before.deck[net]["sources"] == after.deck[net]["sources"] for net in NETS)
    same_ohms = all(before.deck[net]["ohms"] == after.deck[net]["ohms"] for net in NETS)
    out.append(f"  M9 source shapes equal: {same_sources}; layer resistances equal: {same_ohms}; "
               f"rail M1 and M2 in parallel {before.rail_ohms_per_um:.1f} ohm/um")

    out.append("\nWorst points and currents")
    rows = []
    for net in NETS:
        for part in parts:
            worst = part.worst(net)
            nodes = part.nodes[net]
            macro = nodes[~nodes.cell.str.contains("ASAP7", regex=False) & (nodes.current_ua > 0)]
            rows.append([net, part.label, f"{part.log[net]['percent']:.2f}%", f"{worst.drop_mv:.2f}",
                         worst.instance, f"({worst.x:.3f}, {worst.y:.2f})",
                         f"{nodes.current_ua.sum() / 1000:.2f}",
                         f"{(nodes.current_ua.sum() - macro.current_ua.sum()) / 1000:.2f}",
                         f"{macro.current_ua.sum() / 1000:.2f}"])
    out.append(table(["Net", "Part", "Drop", "mV", "Worst instance", "At (um)", "Total mA", "Cells mA", "Macros mA"],
                     rows))

    out.append(f"\nWindows of {size:g} by {size:g} um around each worst point, read in both parts")
    rows = []
    for net in NETS:
        for owner in parts:
            worst = owner.worst(net)
            for part in parts:
                figures = window(part, net, worst.x, worst.y, size)
                rows.append([net, f"{owner.label} ({worst.x:.1f}, {worst.y:.1f})", part.label,
                             f"{figures['current_ua']:.0f}", figures["cells"], f"{100 * figures['density']:.1f}%",
                             f"{figures['clock']}, {figures['clock_ua']:.0f}", f"{figures['worst_mv']:.2f}"])
    out.append(table(["Net", "Worst point of", "Read in", "uA", "Cells", "Density", "Clock buffers, uA",
                      "Worst mV"], rows))

    out.append("\nThe rail span under each worst point")
    rows = []
    all_spans = {}
    for net in NETS:
        for part in parts:
            all_spans[part.label, net] = table_spans = spans(part, net)
            worst = part.worst(net)
            span = span_under(table_spans, worst)
            straps = strap_distances(part, net, worst.x)
            rows.append([
                net, part.label, f"{span.y:.2f}",
                f"{span.west:.3f} {feed_kind(part, net, span.west, span.y)}",
                f"{span.east:.3f} {feed_kind(part, net, span.east, span.y)}", f"{span.length:.2f}",
                f"{worst.x - straps[0]:.1f}, {straps[1] - worst.x:.1f}",
                f"{stack_current(part, net, span.west, span.y):.0f}, {stack_current(part, net, span.east, span.y):.0f}",
                f"{span.current_ua:.0f}, {span.clock_ua:.0f}",
                f"{span.drop_west:.2f}, {span.drop_east:.2f}", f"{span.peak_mv:.2f}", f"{span.rise_mv:.2f}",
                f"{span.model_mv:.2f}, {span.clock_model_mv:.2f}"])
    out.append(table(["Net", "Part", "Rail y", "West feed", "East feed", "Span um", "M9 straps W, E um",
                      "Stack uA W, E", "Span uA, clock", "Feed mV W, E", "Peak mV", "Rise mV",
                      "Rail model mV, clock"], rows))

    out.append("\nLargest shares of the rail model at each worst point")
    rows = []
    for net in NETS:
        for part in parts:
            worst = part.worst(net)
            table_spans = all_spans[part.label, net]
            span = span_under(table_spans, worst)
            for _, sink in contributions(part, net, span, shares).iterrows():
                rows.append([net, part.label, sink.instance, sink.cell.split("_")[0], f"{sink.x:.3f}",
                             f"{sink.current_ua:.1f}", f"{sink.share_mv:.2f}"])
    out.append(table(["Net", "Part", "Instance", "Cell", "x um", "uA", "Model mV"], rows))

    out.append("\nRail model against the solver, spans fed at both ends")
    rows = []
    for (label, net), table_spans in all_spans.items():
        fed = table_spans[table_spans.both_fed & (table_spans.current_ua > 0)]
        slope = (fed.rise_mv * fed.model_mv).sum() / (fed.model_mv ** 2).sum()
        residual = fed.rise_mv - slope * fed.model_mv
        fit = 1 - (residual ** 2).sum() / ((fed.rise_mv - fed.rise_mv.mean()) ** 2).sum()
        rows.append([net, label, len(fed), f"{slope:.2f}", f"{fit:.3f}",
                     int((fed.clock_middle >= 2).sum()), int((fed.clock_middle >= 3).sum())])
    out.append(table(["Net", "Part", "Spans", "Rise / model", "R squared",
                      "Spans with 2+ clock buffers in the middle half", "With 3+"], rows))

    out.append(f"\nThe {top_spans} worst spans of each rail")
    rows = []
    for (label, net), table_spans in all_spans.items():
        for _, span in table_spans.sort_values("peak_mv", ascending=False).head(top_spans).iterrows():
            rows.append([net, label, f"{span.y:.2f}", f"{span.west:.1f} to {span.east:.1f}", f"{span.peak_mv:.2f}",
                         f"{span.rise_mv:.2f}", f"{span.model_mv:.2f}", f"{span.current_ua:.0f}",
                         f"{span.clock_ua:.0f}", span.clock_middle, span.peak_instance])
    out.append(table(["Net", "Part", "Rail y", "Span x", "Peak mV", "Rise mV", "Model mV", "Span uA", "Clock uA",
                      "Clock buffers in middle half", "Worst instance"], rows))

    if areas or groups:
        out.append("\nNamed areas and groups of instances")
        rows = []
        for net in NETS:
            for part in parts:
                nodes = part.nodes[net]
                worst = part.worst(net)
                chosen = [(name, nodes[(nodes.x >= x0) & (nodes.x <= x1) & (nodes.y >= y0) & (nodes.y <= y1)])
                          for name, x0, y0, x1, y1 in areas]
                chosen += [(name, nodes[nodes.instance.str.contains(pattern, regex=True)]) for name, pattern in groups]
                for name, inside in chosen:
                    if inside.empty:
                        rows.append([net, part.label, name, 0, "-", "-", "-", "-"])
                        continue
                    distance = np.hypot(inside.x - worst.x, inside.y - worst.y).min()
                    rows.append([net, part.label, name, len(inside), f"{inside.current_ua.sum():.0f}",
                                 f"{inside.drop_mv.max():.2f}",
                                 f"{inside.x.min():.1f}-{inside.x.max():.1f}, "
                                 f"{inside.y.min():.1f}-{inside.y.max():.1f}",
                                 f"{distance:.1f}"])
        out.append(table(["Net", "Part", "Name", "Instances", "uA", "Worst mV", "x, y extent um",
                          "Nearest to worst point um"], rows))

    out.append("\nClock buffers")
    rows = []
    for part in parts:
        nodes = part.nodes["VDD"]
        clock = nodes[nodes.instance.str.match(CLOCK_BUFFER)]
        leaves = nodes[nodes.instance.str.match(FFT_LEAF)]
        kinds = ", ".join(f"{count} {cell.split('_')[0]}" for cell, count in leaves.cell.value_counts().items())
        rows.append([part.label, len(clock), f"{clock.current_ua.sum() / 1000:.3f}", len(leaves), kinds,
                     f"{leaves.current_ua.mean():.1f}", f"{leaves.current_ua.max():.1f}",
                     f"{leaves.current_ua.sum() / 1000:.3f}"])
    out.append(table(["Part", "Clock buffers", "mA", "FFT leaves", "Cells", "Mean uA", "Max uA", "FFT leaves mA"],
                     rows))

    out.append("\nFFT leaves against the centre of their registers, and the rails with the most clock buffers")
    rows = []
    for part in parts:
        offsets = leaf_offsets(part)
        crowded = []
        for net in NETS:
            nodes = part.nodes[net]
            counts = nodes[nodes.instance.str.match(CLOCK_BUFFER)].groupby(nodes.y.round(3)).size()
            crowded += [f"{net} {y:.2f}: {count}" for y, count in counts.sort_values(ascending=False).head(2).items()]
        rows.append([part.label, len(offsets), f"{offsets.sinks.mean():.1f}", f"{offsets.dx.abs().mean():.2f}",
                     f"{offsets.dy.abs().mean():.2f}", f"{offsets.dy.abs().max():.2f}", ", ".join(crowded)])
    out.append(table(["Part", "FFT leaves", "Mean sinks", "Mean |dx| um", "Mean |dy| um", "Max |dy| um",
                      "Rails with most clock buffers"], rows))

    out.append("\nSupply shapes in one routed DEF and not the other")
    rows = []
    for net in NETS:
        first, second = set(before.grid["shapes"][net]), set(after.grid["shapes"][net])
        for label, only in ((before.label, first - second), (after.label, second - first)):
            layers, xs = {}, []
            for text in only:
                x0, _, x1, _ = shape_box(text, before.grid["units"])
                layer = text.split()[0]
                kind = "rail" if "FOLLOWPIN" in text else "other"
                layers[layer, kind] = layers.get((layer, kind), 0) + 1
                if kind == "other":
                    xs += [x0, x1]
            summary = ", ".join(f"{layer} {kind} {count}" for (layer, kind), count in sorted(layers.items()))
            extent = f"{min(xs):.1f} to {max(xs):.1f}" if xs else "-"
            rows.append([net, label, len(only), summary or "-", extent])
    out.append(table(["Net", "Only in", "Shapes", "By layer and kind", "x range of other shapes um"], rows))

    out.append(f"\nSupply shapes that differ within {size:g} um of each worst point (own net)")
    rows = []
    for net in NETS:
        for part in parts:
            worst = part.worst(net)
            rails, changed_rails, changed_shapes = grid_changes_near(before, after, net, worst.x, worst.y, size)
            rows.append([net, f"{part.label} ({worst.x:.1f}, {worst.y:.1f})", rails, changed_rails, changed_shapes])
    out.append(table(["Net", "Worst point of", "Rails", "Rails whose pieces differ", "Other shapes that differ"], rows))

    for net in NETS:
        width, height = before.grid["die"]
        maps = [drop_map(part.nodes[net], width, height) for part in parts]
        columns = maps[0].shape[1]
        out.append(f"\n{net} drop map, worst mV in bins of {width / columns:.1f} by {height / MAP_ROWS:.1f} um, "
                   f"north row first: {before.label}, {after.label}, and {after.label} less {before.label}")
        header = "y \\ x    " + " ".join(f"{width * (c + 0.5) / columns:5.0f}" for c in range(columns))
        for name, grid in ((before.label, maps[0]), (after.label, maps[1]), ("change", maps[1] - maps[0])):
            out.append(f"  {name}")
            out.append("  " + header)
            for row in reversed(range(MAP_ROWS)):
                values = " ".join("    ." if np.isnan(value) else f"{value:5.1f}" for value in grid[row])
                out.append(f"  {height * (row + 0.5) / MAP_ROWS:5.1f}    {values}")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="sign-off folder of the first part (ir/, power/, report.json)")
    parser.add_argument("after", help="sign-off folder of the second part")
    parser.add_argument("--before-def", required=True, help="routed DEF of the first part")
    parser.add_argument("--after-def", required=True, help="routed DEF of the second part")
    parser.add_argument("--labels", nargs=2, default=("before", "after"), metavar=("BEFORE", "AFTER"))
    parser.add_argument("--lef-folder", help="standard-cell and macro LEFs (default $FLOW_HOME/platforms/asap7/lef)")
    parser.add_argument("--window", type=float, default=10.0, help="window side in um (default 10)")
    parser.add_argument("--top", type=int, default=5, help="worst spans listed per rail (default 5)")
    parser.add_argument("--shares", type=int, default=6, help="largest shares listed at each worst point (default 6)")
    parser.add_argument("--area", nargs=5, action="append", metavar=("NAME", "X0", "Y0", "X1", "Y1"),
                        help="box in um whose current and drop are listed in both parts")
    parser.add_argument("--group", nargs=2, action="append", metavar=("NAME", "PATTERN"),
                        help="instances whose names match PATTERN, listed in both parts")
    parser.add_argument("--picture", help="PNG of both rails of both parts over --box")
    parser.add_argument("--box", nargs=4, type=float, default=(44.0, 36.0, 104.0, 76.0),
                        metavar=("X0", "Y0", "X1", "Y1"), help="picture area in um")
    parser.add_argument("--scale", type=float, default=5.0, help="picture pixels per um (default 5)")
    parser.add_argument("--top-mv", type=float, default=10.0, help="drop at the red end of the scale (default 10)")
    args = parser.parse_args()

    lef_folder = args.lef_folder
    if not lef_folder and os.environ.get("FLOW_HOME"):
        lef_folder = str(Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef")
    if not lef_folder:
        parser.error("give --lef-folder or set FLOW_HOME")
    try:
        areas = [(name, *(float(value) for value in box)) for name, *box in args.area or []]
    except ValueError:
        parser.error("--area takes a name and four numbers")
    groups = [(name, pattern) for name, pattern in args.group or []]
    for name, pattern in groups:
        try:
            re.compile(pattern)
        except re.error as error:
            parser.error(f"--group {name}: {error}")

    try:
        sizes = read_lefs(lef_folder)
        parts = [Part(args.labels[0], args.before, args.before_def, sizes),
                 Part(args.labels[1], args.after, args.after_def, sizes)]
        print(report(parts, args.window, args.top, args.shares, areas, groups))
        if args.picture:
            picture(args.picture, parts, args.box, args.scale, args.top_mv)
            print(f"\nwrote {args.picture} ({Path(args.picture).stat().st_size} bytes)")
    except Fault as fault:
        print(f"drop_compare: {fault}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
