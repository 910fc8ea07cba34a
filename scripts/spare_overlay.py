#!/usr/bin/env python3
"""Outline the spare clusters on a picture of the whole die, and mark the spares in service."""

import argparse
import csv
import re
import subprocess
import sys
from collections import defaultdict

MARGIN_UM = 1.0
WIDEST_SPARE_UM = 1.35
ROW_UM = 0.27
MARKER_UM = 1.0


def die_area(def_path):
    units = None
    with open(def_path) as stream:
        for line in stream:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if match and units:
                return [int(value) / units for value in match.groups()]
    sys.exit(f"spare_overlay: no DIEAREA in {def_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("image", help="picture whose edges are the die's")
    parser.add_argument("spares", help="spare list from scripts/spare_cells.py")
    parser.add_argument("design", help="DEF with the die area")
    parser.add_argument("out")
    args = parser.parse_args()

    x0, y0, x1, y1 = die_area(args.design)
    size = subprocess.run(["identify", "-format", "%w %h", args.image], capture_output=True, text=True, check=True)
    width, height = (int(value) for value in size.stdout.split())
    scale = width / (x1 - x0)

    clusters = defaultdict(list)
    in_service = []
    with open(args.spares) as stream:
        rows = [line for line in stream if not line.startswith("#")]
    for row in csv.DictReader(rows):
        clusters[row["cluster"]].append((float(row["x_um"]), float(row["y_um"])))
        if row.get("in_service") == "yes":
            in_service.append((float(row["x_um"]), float(row["y_um"])))
    if not clusters:
        sys.exit(f"spare_overlay: no spare cells in {args.spares}")

    draw = []
    for origins in clusters.values():
        left = (min(x for x, y in origins) - MARGIN_UM - x0) * scale
        right = (max(x for x, y in origins) + WIDEST_SPARE_UM + MARGIN_UM - x0) * scale
        top = height - (max(y for x, y in origins) + ROW_UM + MARGIN_UM - y0) * scale
        bottom = height - (min(y for x, y in origins) - MARGIN_UM - y0) * scale
        draw += ["-draw", f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}"]
    # Spares in service as rings that stay visible when the picture is scaled down
    marks = []
    for x, y in in_service:
        cx = (x + WIDEST_SPARE_UM / 2 - x0) * scale
        cy = height - (y + ROW_UM / 2 - y0) * scale
        marks += ["-draw", f"circle {cx:.0f},{cy:.0f} {cx + 4 * MARKER_UM * scale:.0f},{cy:.0f}"]
    subprocess.run(["convert", args.image, "-fill", "none", "-stroke", "white", "-strokewidth", "7", *draw,
                    "-stroke", "red", "-strokewidth", "3", *draw,
                    "-stroke", "black", "-strokewidth", "9", *marks,
                    "-stroke", "yellow", "-strokewidth", "5", *marks, args.out], check=True)
    print(f"spare_overlay: {args.out}: {len(clusters)} clusters outlined, {len(in_service)} spares in service marked")


if __name__ == "__main__":
    main()
