#!/usr/bin/env python3
"""Windows of the die that sign-off's deck ran on, over several sign-off runs of one layout."""

import argparse
import json
import math
import pathlib
import re
import sys
from collections import Counter

import klayout.db as db

WINDOW_UM = 10.0
FILL_MASTER = re.compile(r"(FILLER|DECAP|TAPCELL)")
WINDOW_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


def drc_check(run):
    report = pathlib.Path(run) / "report.json"
    if not report.is_file():
        raise SystemExit(f"deck_windows: {report} is missing")
    checks = json.loads(report.read_text())["checks"]
    if "drc" not in checks:
        raise SystemExit(f"deck_windows: {report} has no drc check")
    return checks["drc"]


def window_counts(check, run):
    for note in check.get("notes", []):
        found = WINDOW_NOTE.search(note)
        if found:
            return int(found.group(1)), int(found.group(2))
    raise SystemExit(f"deck_windows: {run} gives no window count")


def die_grid(top):
    """Columns and rows of 10 um windows over the die."""
    die = top.dbbox()
    return math.ceil(round(die.width() / WINDOW_UM, 6)), math.ceil(round(die.height() / WINDOW_UM, 6))


def window_place(layout, top, grid):
    """Column and row of a window, by the layers that the cut leaves inside it."""
    die = top.dbbox()
    pitch_x = die.width() / grid[0]
    pitch_y = die.height() / grid[1]
    votes = Counter()
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        # Straps and long wires reach out of the window, and the cells that cross its edge are
        # kept whole: each layer votes with its box's area for the window holding its centre
        if box.empty() or box.width() > 1.5 * pitch_x or box.height() > 1.5 * pitch_y:
            continue
        column = int((box.center().x - die.left) / pitch_x)
        row = int((box.center().y - die.bottom) / pitch_y)
        votes[(column, row)] += box.area()
    if not votes:
        return None
    return votes.most_common(1)[0][0]


def windows(run):
    folder = pathlib.Path(run) / "drc"
    files = sorted(folder.glob("window*.gds"))
    if not files:
        raise SystemExit(f"deck_windows: {folder} has no window GDS")
    found = {}
    for path in files:
        layout = db.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        if top is None:
            raise SystemExit(f"deck_windows: {path} has no top cell")
        # A window is known by the box of each of its layers, since long wires and straps reach
        # out of it and a window over a macro has no cells
        key = []
        for index in layout.layer_indexes():
            box = top.dbbox_per_layer(index)
            if not box.empty():
                info = layout.get_info(index)
                key.append((info.layer, info.datatype, round(box.left, 2), round(box.bottom, 2),
                            round(box.right, 2), round(box.top, 2)))
        if not key:
            raise SystemExit(f"deck_windows: {path} is empty")
        grid = die_grid(top)
        place = window_place(layout, top, grid)
        if place is None:
            raise SystemExit(f"deck_windows: {path} has no shape to place it by")
        found[tuple(sorted(key))] = place
    return found, grid


def read_macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_die_contents(def_file, sizes, grid):
    """Macro share, logic cells and fill cells of each window of a DEF."""
    text = pathlib.Path(def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    pitch_x = (die[2] - die[0]) / grid[0]
    pitch_y = (die[3] - die[1]) / grid[1]
    start = text.index("\nCOMPONENTS ")
    end = text.index("END COMPONENTS", start)
    placed = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
    logic = Counter()
    fill = Counter()
    macro_area = Counter()
    for found in placed.finditer(text, start, end):
        master = found.group(2)
        x = float(found.group(3)) / units
        y = float(found.group(4)) / units
        if master in sizes:
            width, height = sizes[master]
            if found.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            for column in range(grid[0]):
                for row in range(grid[1]):
                    left, bottom = die[0] + column * pitch_x, die[1] + row * pitch_y
                    overlap_x = min(x + width, left + pitch_x) - max(x, left)
                    overlap_y = min(y + height, bottom + pitch_y) - max(y, bottom)
                    if overlap_x > 0 and overlap_y > 0:
                        macro_area[(column, row)] += overlap_x * overlap_y / (pitch_x * pitch_y)
            continue
        place = (min(int((x - die[0]) / pitch_x), grid[0] - 1), min(int((y - die[1]) / pitch_y), grid[1] - 1))
        if FILL_MASTER.match(master):
            fill[place] += 1
        else:
            logic[place] += 1
    if not logic:
        raise SystemExit(f"deck_windows: {def_file} has no placed cells")
    return macro_area, logic, fill


def print_contents(places, grid, macro_area, logic, fill, runs):
    print("windows by their logic cells (fill, decap and tap cells left out):")
    print("  logic cells   windows  drawn  draws per window and run")
    for label, low, high in (("none", 0, 1), ("1 to 99", 1, 100), ("100 to 299", 100, 300), ("300 and more", 300, 10**9)):
        group = [(column, row) for column in range(grid[0]) for row in range(grid[1])
                 if low <= logic.get((column, row), 0) < high]
        if not group:
            continue
        drawn = sum(1 for place in group if places.get(place))
        rate = sum(places.get(place, 0) for place in group) / (len(group) * runs)
        print(f"  {label:12s} {len(group):8d} {drawn:6d} {rate:10.3f}")
    print("undrawn windows:")
    for row in range(grid[1]):
        for column in range(grid[0]):
            if not places.get((column, row)):
                print(f"  {column},{row}: {macro_area.get((column, row), 0.0):.2f} under macros,"
                      f" {logic.get((column, row), 0)} logic cells, {fill.get((column, row), 0)} fill, decap and tap cells")


def print_map(places, grid, total_runs):
    print(f"draws of each window, north row first ('.' never drawn, '+' more than 9), of {total_runs} runs:")
    for row in reversed(range(grid[1])):
        line = ""
        for column in range(grid[0]):
            count = places.get((column, row), 0)
            line += "." if count == 0 else ("+" if count > 9 else str(count))
        print(f"  {row:2d} {line}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with report.json and drc/window*.gds")
    parser.add_argument("--def", dest="def_file", help="the routed DEF, to give each undrawn window's macro share and cells")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files with the macros' sizes, with --def")
    parser.add_argument("--table", help="write one row for each run to this CSV file")
    parser.add_argument("--partial", action="store_true",
                        help="exit 0 when some windows are still undrawn (a draw with a judged marker still fails)")
    args = parser.parse_args()
    grid = None

    union = {}
    total = None
    rows = []
    failed = []
    places = Counter()
    for run in args.runs:
        check = drc_check(run)
        drawn, die_windows = window_counts(check, run)
        if total is not None and die_windows != total:
            raise SystemExit(f"deck_windows: {run} counts {die_windows} windows on the die, others {total}")
        total = die_windows
        found, run_grid = windows(run)
        if grid is not None and run_grid != grid:
            raise SystemExit(f"deck_windows: {run} has a die of {run_grid} windows, others {grid}")
        grid = run_grid
        if len(found) != drawn:
            raise SystemExit(f"deck_windows: {run} left {len(found)} window files for {drawn} windows drawn")
        new = set(found) - set(union)
        union.update(found)
        for place in found.values():
            places[place] += 1
        figures = check.get("figures", {})
        judged = figures.get("drc_violations", {}).get("value")
        stock = figures.get("drc_stock_markers", {}).get("value")
        if judged is None or stock is None:
            raise SystemExit(f"deck_windows: {run} reports no marker counts")
        if check["status"] != "pass" or judged != 0:
            failed.append(run)
        rows.append((run, check["status"], judged, stock, len(new), len(union), check.get("seconds")))
        print(f"{run}: drc {check['status']}, {judged} judged markers, {stock} not judged,"
              f" {drawn} windows, {len(new)} not drawn before, {len(union)} in all")

    if grid[0] * grid[1] != total:
        raise SystemExit(f"deck_windows: {grid[0]} x {grid[1]} windows of {WINDOW_UM:g} um are not the die's {total}")
    keys_by_place = Counter(union.values())
    shared = [place for place, count in keys_by_place.items() if count > 1]
    if shared:
        raise SystemExit(f"deck_windows: different windows placed at one grid point: {shared}")
    print_map(places, grid, len(args.runs))
    if args.def_file:
        sizes = read_macro_sizes(args.lef)
        if not sizes:
            raise SystemExit("deck_windows: --def needs --lef with the macros' sizes")
        macro_area, logic, fill = read_die_contents(args.def_file, sizes, grid)
        print_contents(places, grid, macro_area, logic, fill, len(args.runs))
    undrawn = [(column, row) for row in range(grid[1]) for column in range(grid[0]) if (column, row) not in places]
    print(f"undrawn windows (column, row from the south-west corner): {' '.join(f'{c},{r}' for c, r in undrawn) or 'none'}")

    if args.table:
        with open(args.table, "w") as table:
            table.write("run,drc,judged_markers,markers_not_judged,new_windows,windows_so_far,seconds\n")
            for row in rows:
                table.write(",".join(str(value) for value in row) + "\n")

    print(f"union: {len(union)} of {total} windows ({100.0 * len(union) / total:.0f}%)")
    if len(union) > total:
        sys.exit("deck_windows: more windows than the die has")
    if failed:
        sys.exit(f"deck_windows: drc failed or found judged markers in {' '.join(failed)}")
    if len(union) < total and not args.partial:
        sys.exit(f"deck_windows: {total - len(union)} of the die's {total} windows are still undrawn")


if __name__ == "__main__":
    main()
