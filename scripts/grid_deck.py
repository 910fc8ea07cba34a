#!/usr/bin/env python3
"""Platform deck on the M7 to M9 shapes of a grid DEF, failing on M8 or M9 spacing markers."""

import argparse
import collections
import html
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
KEPT_LAYERS = {(70, 0), (75, 0), (80, 0), (85, 0), (90, 0)}
JUDGED = re.compile(r"^M[89]\.S\.")

EXPORT = r'''
import sys, klayout.db as db
tech = db.Technology()
tech.load(sys.argv[3] + "/KLayout/asap7.lyt")
options = tech.load_layout_options
options.lefdef_config.lef_files = [sys.argv[3] + "/lef/asap7_tech_1x_201209.lef"]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(sys.argv[1], options)
top = layout.top_cell()
kept = KEPT
out = db.Layout()
out.dbu = layout.dbu
cell = out.create_cell(top.name)
count = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) in kept:
        region = db.Region(top.begin_shapes_rec(index))
        count += region.count()
        cell.shapes(out.layer(info.layer, info.datatype)).insert(region)
if count == 0:
    sys.exit("no shapes on M7 to M9 in " + sys.argv[1])
out.write(sys.argv[2])
'''


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--work", default="build/checks/grid_deck")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Deck text from the platform's macro file
    with open(os.path.join(PLATFORM, "drc", "asap7.lydrc")) as file:
        match = re.search(r"<text>(.*)</text>", file.read(), re.S)
    if not match:
        sys.exit("grid_deck: no deck text in the platform's asap7.lydrc")
    deck = os.path.join(args.work, "deck.drc")
    with open(deck, "w") as file:
        file.write(html.unescape(match.group(1)))

    gds = os.path.join(args.work, "grid.gds")
    report = os.path.join(args.work, "grid.lyrdb")
    python = os.environ.get("PYTHON_EXE", "python3")
    with open(os.path.join(args.work, "export.log"), "w") as log:
        subprocess.run([python, "-c", EXPORT.replace("KEPT", repr(KEPT_LAYERS)), args.def_file, gds, PLATFORM],
                       check=True, stdout=log, stderr=log)
    if os.path.exists(report):
        os.remove(report)
    with open(os.path.join(args.work, "deck.log"), "w") as log:
        subprocess.run(["klayout", "-b", "-r", deck, "-rd", "in_gds=" + os.path.abspath(gds),
                        "-rd", "report_file=" + os.path.abspath(report)], check=True, stdout=log, stderr=log)

    items = ElementTree.parse(report).getroot().find("items")
    if items is None:
        sys.exit("grid_deck: no items section in " + report)
    counts = collections.Counter(item.find("category").text.strip("'") for item in items)
    judged = {rule: count for rule, count in counts.items() if JUDGED.match(rule)}
    for rule, count in sorted(counts.items()):
        print("%-14s %7d%s" % (rule, count, "  judged" if rule in judged else ""))
    if judged:
        print("grid_deck: FAIL, %d M8/M9 spacing markers in %s" % (sum(judged.values()), args.def_file))
        return 1
    print("grid_deck: PASS, no M8/M9 spacing marker in %s" % args.def_file)
    return 0


if __name__ == "__main__":
    sys.exit(main())
