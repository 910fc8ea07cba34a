#!/usr/bin/env python3
"""Compare the signal pins of a layout with a reference part's, from LEF abstracts or DEF."""

import argparse
import re
import sys
import tempfile
from pathlib import Path

SUPPLY_USES = {"POWER", "GROUND"}


class Unreadable(Exception):
    pass


def read_lef(path):
    pins = {}
    name = None
    layer = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ;").split()
        if not words:
            continue
        if name is None:
            if words[0] == "PIN" and len(words) == 2:
                name, layer = words[1], None
                pins[name] = {"direction": None, "use": None, "shapes": []}
            continue
        pin = pins[name]
        if words[0] == "END" and words[1:] == [name]:
            name = None
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) != 6:
                raise Unreadable("%s:%d: can't read '%s'" % (path, number, line.strip()))
            pin["shapes"].append((layer,) + tuple(round(float(v) * 1000) for v in words[1:5]))
    if name is not None:
        raise Unreadable("%s: pin %s has no END" % (path, name))
    return pins


def read_def(path):
    text = Path(path).read_text()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise Unreadable("%s has no PINS section" % path)
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1)) / 1000
    pins = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise Unreadable("%s: can't read pin statement '%s'" % (path, " ".join(words[:6])))
        pin = {"direction": None, "use": None, "shapes": []}
        pins[words[1]] = pin
        boxes = []
        place = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                x1, y1, x2, y2 = (int(words[index + k]) for k in (3, 4, 7, 8))
                boxes.append((words[index + 1], x1, y1, x2, y2))
                index += 9
                continue
            elif word in ("PLACED", "FIXED"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            index += 1
        if pin["use"] in SUPPLY_USES:
            continue
        if place is None or place[2] != "N" or not boxes:
            raise Unreadable("%s: pin %s is not placed with orientation N on a box" % (path, words[1]))
        for layer, x1, y1, x2, y2 in boxes:
            pin["shapes"].append((layer,) + tuple(round(v / scale) for v in
                                                  (place[0] + x1, place[1] + y1, place[0] + x2, place[1] + y2)))
    return pins


def read(path):
    if not Path(path).is_file():
        raise Unreadable("%s is missing" % path)
    pins = read_def(path) if str(path).endswith(".def") else read_lef(path)
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in SUPPLY_USES}
    if not signals:
        raise Unreadable("%s has no signal pin" % path)
    return signals


def compare(reference, layout):
    differences = []
    for name in sorted(set(reference) | set(layout)):
        if name not in layout:
            differences.append("%s only in the reference" % name)
        elif name not in reference:
            differences.append("%s only in the layout" % name)
        else:
            for key in ("direction", "use"):
                if reference[name][key] != layout[name][key]:
                    differences.append("%s %s %s against %s" % (name, key, layout[name][key], reference[name][key]))
            if sorted(reference[name]["shapes"]) != sorted(layout[name]["shapes"]):
                differences.append("%s at %s against %s" % (name, sorted(layout[name]["shapes"]),
                                                          sorted(reference[name]["shapes"])))
    return differences


def check(reference_path, layout_path):
    try:
        reference = read(reference_path)
        layout = read(layout_path)
    except (Unreadable, ValueError, IndexError, OSError) as error:
        print("signal_pins: FAIL: %s" % error)
        return False
    differences = compare(reference, layout)
    for line in differences[:20]:
        print("signal_pins: differs: %s" % line)
    if differences:
        print("signal_pins: FAIL: %d of %d signal pins differ from %s" % (len(differences), len(reference), reference_path))
        return False
    print("signal_pins: PASS: %d signal pins of %s equal %s's in name, direction, layer and place"
          % (len(layout), layout_path, reference_path))
    return True


# Self-test: a pin moved by one track and a pin left out must fail, the unchanged copy pass
def self_test(reference_path):
    suffix = Path(reference_path).suffix
    text = Path(reference_path).read_text()
    first = sorted(read(reference_path))[0]
    if suffix == ".def":
        block = re.search(r"^\s*- %s \+ NET.*?;\n" % re.escape(first), text, re.M | re.S)
        place = re.compile(r"(\+ (?:PLACED|FIXED) \( )(-?\d+)")
        moved_block = place.sub(lambda m: m.group(1) + str(int(m.group(2)) + 48), block.group(0), count=1)
    else:
        block = re.search(r"^\s*PIN %s\n.*?^\s*END %s\n" % (re.escape(first), re.escape(first)), text, re.M | re.S)
        rect = re.compile(r"(RECT\s+)(-?[\d.]+)")
        moved_block = rect.sub(lambda m: m.group(1) + "%.3f" % (float(m.group(2)) + 0.048), block.group(0), count=1)
    moved = text[:block.start()] + moved_block + text[block.end():]
    dropped = text[:block.start()] + text[block.end():]
    cases = [("the unchanged copy", text, True), ("pin %s moved by 0.048 um" % first, moved, False),
             ("pin %s left out" % first, dropped, False)]
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for label, content, passes in cases:
            path = Path(folder) / ("copy" + suffix)
            path.write_text(content)
            print("signal_pins: self-test, %s" % label)
            if check(reference_path, path) != passes:
                print("signal_pins: self-test FAIL: %s was %s" % (label, "refused" if passes else "accepted"))
                failures += 1
    if failures:
        return False
    print("signal_pins: self-test passed, the unchanged copy passes, and a moved pin and a missing pin fail")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", nargs="?", help="LEF abstract or DEF of the layout")
    parser.add_argument("--reference", required=True, help="LEF abstract or DEF of the reference part")
    parser.add_argument("--self-test", action="store_true", help="check that changed copies of the reference fail")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test(args.reference) else 1
    if not args.layout:
        parser.error("give the layout to compare")
    return 0 if check(args.reference, args.layout) else 1


if __name__ == "__main__":
    sys.exit(main())
