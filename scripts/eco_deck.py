#!/usr/bin/env python3
"""Platform deck on the area of a metal-only change, in the base's GDS and the change's, failing on any marker the change adds."""

import argparse
import collections
import html
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
MARGIN_UM = 5.0

CLIP = r'''
import sys, klayout.db as db
source, target, x0, y0, x1, y1, planted = sys.argv[1], sys.argv[2], *map(float, sys.argv[3:7]), sys.argv[7] == "1"
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
box = db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)
out = db.Layout()
out.dbu = layout.dbu
cell = out.create_cell(top.name)
count = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    region = db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)
    count += region.count()
    cell.shapes(out.layer(info.layer, info.datatype)).insert(region)
if planted:
    # A 0.018 um square of M3 at the centre, under the layer's minimum width
    centre = box.center()
    cell.shapes(out.layer(30, 0)).insert(db.Box(centre.x - 9, centre.y - 9, centre.x + 9, centre.y + 9))
if count == 0:
    sys.exit("no shapes inside the box in " + source)
out.write(target)
'''


def change_box(def_path, changes_path):
    """Bounding box of the placed instances that the change list names, widened by the margin."""
    names = set()
    with open(changes_path) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if len(words) >= 2 and words[0] in ("use", "disconnect", "connect"):
                names.add(words[1])
    if not names:
        sys.exit(f"eco_deck: {changes_path} names no instance")
    units = None
    found = {}
    with open(def_path) as stream:
        for line in stream:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and match.group(1).replace("\\", "") in names:
                found[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    missing = names - set(found)
    if missing or units is None:
        sys.exit(f"eco_deck: {def_path} does not place {', '.join(sorted(missing))}")
    xs = [x for x, y in found.values()]
    ys = [y for x, y in found.values()]
    return min(xs) - MARGIN_UM, min(ys) - MARGIN_UM, max(xs) + MARGIN_UM, max(ys) + MARGIN_UM


def run_deck(gds, box, work, name, planted=False):
    clip = os.path.join(work, name + ".gds")
    report = os.path.join(work, name + ".lyrdb")
    python = os.environ.get("PYTHON_EXE", "python3")
    with open(os.path.join(work, name + "_clip.log"), "w") as log:
        subprocess.run([python, "-c", CLIP, gds, clip, *[f"{value:.3f}" for value in box], "1" if planted else "0"],
                       check=True, stdout=log, stderr=log)
    if os.path.exists(report):
        os.remove(report)
    with open(os.path.join(work, name + "_deck.log"), "w") as log:
        subprocess.run(["klayout", "-b", "-r", os.path.join(work, "deck.drc"), "-rd", "in_gds=" + os.path.abspath(clip),
                        "-rd", "report_file=" + os.path.abspath(report)], check=True, stdout=log, stderr=log)
    items = ElementTree.parse(report).getroot().find("items")
    if items is None:
        sys.exit(f"eco_deck: no items section in {report}")
    markers = collections.Counter()
    for item in items:
        category = item.find("category").text.strip("'")
        values = " ".join(value.text or "" for value in item.iter("value"))
        markers[(category, values)] += 1
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_gds")
    parser.add_argument("eco_gds")
    parser.add_argument("eco_def")
    parser.add_argument("changes")
    parser.add_argument("--work", default="build/checks/eco_deck")
    parser.add_argument("--self-test", action="store_true",
                        help="plant an M3 square under the minimum width in the change's clip and require a failure")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    with open(os.path.join(PLATFORM, "drc", "asap7.lydrc")) as file:
        match = re.search(r"<text>(.*)</text>", file.read(), re.S)
    if not match:
        sys.exit("eco_deck: no deck text in the platform's asap7.lydrc")
    with open(os.path.join(args.work, "deck.drc"), "w") as file:
        file.write(html.unescape(match.group(1)))

    box = change_box(args.eco_def, args.changes)
    print("eco_deck: box %.2f %.2f %.2f %.2f um" % box)
    base = run_deck(args.base_gds, box, args.work, "base")
    change = run_deck(args.eco_gds, box, args.work, "planted" if args.self_test else "eco", args.self_test)
    added = change - base
    removed = base - change
    by_rule = collections.Counter()
    for (category, values), count in added.items():
        by_rule[category] += count
    print(f"eco_deck: {sum(base.values())} markers in the base's clip, {sum(change.values())} in the change's, "
          f"{sum(added.values())} added, {sum(removed.values())} gone")
    for rule, count in sorted(by_rule.items()):
        print(f"  added {rule:<16} {count}")
    failed = bool(added)
    if args.self_test:
        if not failed:
            print("eco_deck: FAIL, the planted square was not caught")
            return 1
        print("eco_deck: self-test passed, the planted square adds markers")
        return 0
    print(f"eco_deck: {'FAIL' if failed else 'PASS'}, {sum(added.values())} markers added by the change")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
