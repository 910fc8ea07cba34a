#!/usr/bin/env python3
"""Windows of the die that sign-off's deck ran on, over several sign-off runs of one layout."""

import argparse
import pathlib
import sys

import klayout.db as db


def windows(run):
    folder = pathlib.Path(run) / "drc"
    files = sorted(folder.glob("window*.gds"))
    if not files:
        raise SystemExit(f"deck_windows: {folder} has no window GDS")
    boxes = set()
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
        boxes.add(tuple(sorted(key)))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/window*.gds")
    parser.add_argument("--total", type=int, required=True, help="windows of the die")
    args = parser.parse_args()

    union = set()
    for run in args.runs:
        boxes = windows(run)
        new = boxes - union
        union |= boxes
        print(f"{run}: {len(boxes)} windows, {len(new)} not drawn before, {len(union)} in all")
    print(f"union: {len(union)} of {args.total} windows ({100.0 * len(union) / args.total:.0f}%)")
    if len(union) > args.total:
        sys.exit("deck_windows: more windows than the die has")


if __name__ == "__main__":
    main()
