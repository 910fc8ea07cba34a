#!/usr/bin/env python3
"""Compare the M9 supply pins and the die of a layout with a reference, from LEF abstracts or DEF."""

import argparse
import re
import shutil
import sys
import tempfile
from collections import Counter
from fractions import Fraction
from pathlib import Path

LAYER = "M9"
NETS = ("VDD", "VSS")
MOVE_UM = Fraction(1, 2)
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TOKEN = re.compile(r"[()]|[^\s()]+")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
DEF_POINT = re.compile(r"\(\s*(-?\d+)(\s+)")


class Unreadable(Exception):
    pass


class Layout:
    """Die and supply shapes of one file, with the lines each shape was read from."""

    def __init__(self, path, kind):
        self.path = path
        self.kind = kind
        self.die = None
        self.shapes = Counter()
        self.lines = {}
        self.net_lines = {}
        self.units = None

    def add(self, net, layer, corners, numbers):
        (x1, y1), (x2, y2) = corners
        shape = (net, layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        self.shapes[shape] += 1
        self.lines.setdefault(shape, sorted(set(numbers)))

    def count(self, net):
        return sum(n for (name, layer, _), n in self.shapes.items() if name == net and layer == LAYER)

    def summary(self):
        counts = ", ".join("%s %d" % (net, self.count(net)) for net in NETS)
        return "%s (%s, shapes on %s: %s, die %s)" % (self.path, self.kind, LAYER, counts, die_text(self.die))


def um(value):
    text = "%.4f" % value
    return text.rstrip("0").rstrip(".")


def rect_text(rect):
    return " ".join(um(v) for v in rect)


def die_text(die):
    if die is None:
        return "missing"
    if len(die) == 2:
        (x1, y1), (x2, y2) = die
        return "%s x %s um at (%s, %s)" % (um(x2 - x1), um(y2 - y1), um(x1), um(y1))
    return "polygon " + " ".join("(%s, %s)" % (um(x), um(y)) for x, y in die)


def read(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable("%s is missing" % path)
    suffix = path.suffix.lower()
    try:
        if suffix == ".lef":
            layout = read_lef(path)
        elif suffix == ".def":
            layout = read_def(path)
        else:
            raise Unreadable("%s is neither .lef nor .def" % path)
    except (ValueError, IndexError, ZeroDivisionError) as error:
        raise Unreadable("%s can't be read: %s" % (path, error))
    if layout.die is None:
        raise Unreadable("%s gives no die size" % path)
    for net in NETS:
        if not layout.count(net):
            raise Unreadable("%s has no %s shape of %s" % (path, LAYER, net))
    return layout


# LEF abstract

def read_lef(path):
    layout = Layout(path, "LEF")
    macros = []
    pin = None
    port = False
    layer = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = "%s:%d" % (path, number)

            # Supply pin, read line by line
            if pin in NETS:
                if words == ["END", pin]:
                    pin = None
                elif words == ["PORT"]:
                    port = True
                    layer = None
                elif words == ["END"] and port:
                    port = False
                elif words[0] in ("DIRECTION", "USE", "SHAPE") and words[-1] == ";" and not port:
                    pass
                elif words[0] == "CLASS" and words[-1] == ";" and port:
                    pass
                elif port and len(words) == 3 and words[0] == "LAYER" and words[2] == ";":
                    layer = words[1]
                elif (port and layer and len(words) == 6 and words[0] == "RECT" and words[5] == ";"
                      and all(NUMBER.match(word) for word in words[1:5])):
                    x1, y1, x2, y2 = (Fraction(word) for word in words[1:5])
                    layout.add(pin, layer, ((x1, y1), (x2, y2)), [number])
                else:
                    raise Unreadable("%s: can't read this line of PIN %s: %s" % (where, pin, line.strip()))
                continue

            # Other pins are skipped whole
            if pin is not None:
                if words == ["END", pin]:
                    pin = None
                continue

            if words[0] == "MACRO" and len(words) == 2:
                macros.append(words[1])
                if len(macros) > 1:
                    raise Unreadable("%s holds more than one MACRO (%s)" % (path, ", ".join(macros)))
            elif words[0] == "DATABASE" and len(words) == 4:
                layout.units = int(words[2])
            elif words[0] == "SIZE" and macros:
                if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                    raise Unreadable("%s: can't read SIZE: %s" % (where, line.strip()))
                layout.die = ((Fraction(0), Fraction(0)), (Fraction(words[1]), Fraction(words[3])))
            elif words[0] == "ORIGIN" and macros:
                # An origin away from 0 0 would shift every shape against the die
                if len(words) != 4 or [Fraction(word) for word in words[1:3]] != [0, 0]:
                    raise Unreadable("%s: ORIGIN other than 0 0 is not handled: %s" % (where, line.strip()))
            elif words[0] == "PIN" and len(words) == 2 and macros:
                pin = words[1]
                port = False
                layer = None
                if pin in NETS:
                    layout.net_lines.setdefault(pin, number)
    if pin is not None:
        raise Unreadable("%s ends inside PIN %s" % (path, pin))
    return layout


# DEF special nets

def read_def(path):
    layout = Layout(path, "DEF")
    section = None
    statement = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout.units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    layout.die = read_diearea(layout, path, number, stripped)
                elif words[:1] == ["SPECIALNETS"]:
                    section = "specialnets"
                continue
            if stripped.startswith("END SPECIALNETS"):
                if statement:
                    raise Unreadable("%s:%d: SPECIALNETS ends inside a net" % (path, number))
                section = None
                continue
            if not statement and not stripped.startswith("-"):
                continue
            statement.extend((token, number) for token in TOKEN.findall(stripped))
            if stripped.endswith(";"):
                read_special_net(layout, path, statement)
                statement = []
    return layout


def read_diearea(layout, path, number, text):
    if layout.units is None:
        raise Unreadable("%s:%d: DIEAREA comes before UNITS" % (path, number))
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if len(points) < 2 or not text.endswith(";"):
        raise Unreadable("%s:%d: can't read DIEAREA: %s" % (path, number, text))
    points = [(Fraction(int(x), layout.units), Fraction(int(y), layout.units)) for x, y in points]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        return ((min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2)))
    return tuple(points)


def read_special_net(layout, path, statement):
    """Shapes on LAYER of a VDD or VSS statement. Every token of these statements must be understood."""
    tokens = [token for token, _ in statement]
    numbers = [number for _, number in statement]
    net = tokens[1] if len(tokens) > 1 else None
    if net not in NETS:
        return
    layout.net_lines.setdefault(net, numbers[0])
    position = 2

    def fail(message, line=None, back=0):
        index = min(position - back, len(tokens) - 1)
        if line is not None:
            raise Unreadable("%s:%d: net %s, can't read %s" % (path, line, net, message))
        raise Unreadable("%s:%d: net %s, can't read '%s': %s" % (path, numbers[index], net, tokens[index], message))

    def take():
        nonlocal position
        if position >= len(tokens):
            fail("the statement ends early")
        position += 1
        return tokens[position - 1]

    def coordinate(text, previous):
        if text == "*" and previous is not None:
            return previous
        if not re.match(r"^-?\d+$", text):
            fail("not a coordinate", back=1)
        return Fraction(int(text), layout.units)

    def point(previous):
        start = position
        if take() != "(":
            fail("a point was expected", back=1)
        x = coordinate(take(), previous[0] if previous else None)
        y = coordinate(take(), previous[1] if previous else None)
        extension = Fraction(0)
        if tokens[position] != ")":
            extension = coordinate(take(), None)
        if take() != ")":
            fail("a point was expected", back=1)
        return (x, y), extension, numbers[start:position]

    def wiring():
        while True:
            layer = take()
            width = coordinate(take(), None)
            styled = False
            while tokens[position] == "+" and tokens[position + 1] in ("SHAPE", "STYLE"):
                take()
                styled = styled or take() == "STYLE"
                take()
            previous = None
            previous_extension = Fraction(0)
            lines = []
            via = False
            while tokens[position] not in ("NEW", "+", ";"):
                token = tokens[position]
                if token == "(" and via:
                    # The wire would go on in the via's other layer
                    fail("a wire that goes on after a via")
                elif token == "(":
                    (x, y), extension, point_lines = point(previous)
                    if previous is not None and layer == LAYER:
                        segment(layer, width, styled, previous, (x, y), previous_extension, extension,
                                lines + point_lines)
                    previous = (x, y)
                    previous_extension = extension
                    lines = point_lines
                elif token == "MASK":
                    take()
                    take()
                elif previous is not None:
                    # A via at the last point. Its metal on LAYER lies inside a strap, and
                    # where it is placed follows the M8 grid, so it is not compared.
                    take()
                    if tokens[position] in ORIENTS:
                        take()
                    via = True
                else:
                    fail("a point or a via was expected")
            if tokens[position] != "NEW":
                return
            take()

    def segment(layer, width, styled, start, end, start_extension, end_extension, lines):
        if styled:
            fail("a styled wire on %s" % LAYER, lines[0])
        (x1, y1), (x2, y2) = start, end
        half = width / 2
        if x1 == x2 and y1 != y2:
            low, high = (y1, y2) if y1 < y2 else (y2, y1)
            low_extension, high_extension = ((start_extension, end_extension) if y1 < y2
                                             else (end_extension, start_extension))
            corners = ((x1 - half, low - low_extension), (x1 + half, high + high_extension))
        elif y1 == y2 and x1 != x2:
            low, high = (x1, x2) if x1 < x2 else (x2, x1)
            low_extension, high_extension = ((start_extension, end_extension) if x1 < x2
                                             else (end_extension, start_extension))
            corners = ((low - low_extension, y1 - half), (high + high_extension, y1 + half))
        else:
            fail("a segment on %s that is neither vertical nor horizontal" % LAYER, lines[0])
        if width <= 0:
            fail("a segment on %s without width" % LAYER, lines[0])
        layout.add(net, layer, corners, lines)

    # Connections, then the options and wiring of the net
    while tokens[position] == "(":
        while take() != ")":
            pass
    while tokens[position] != ";":
        if take() != "+":
            fail("'+' or ';' was expected", back=1)
        keyword = take()
        if keyword in ("ROUTED", "FIXED", "COVER"):
            wiring()
        elif keyword == "SHIELD":
            take()
            wiring()
        elif keyword == "RECT":
            layer = take()
            if tokens[position] == "+":
                take()
                if take() != "MASK":
                    fail("MASK was expected", back=1)
                take()
            start = position
            (x1, y1), _, _ = point(None)
            (x2, y2), _, _ = point(None)
            if layer == LAYER:
                layout.add(net, layer, ((x1, y1), (x2, y2)), numbers[start:position])
        elif keyword == "POLYGON":
            layer = take()
            if layer == LAYER:
                fail("a polygon on %s" % LAYER, back=1)
            while tokens[position] not in ("+", ";"):
                take()
        elif keyword == "VIA":
            while tokens[position] not in ("+", ";"):
                take()
        elif keyword in ("USE", "VOLTAGE", "SOURCE", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT"):
            take()
        elif keyword == "FIXEDBUMP":
            pass
        elif keyword == "PROPERTY":
            while tokens[position] not in ("+", ";"):
                take()
        else:
            fail("unknown option", back=1)


# Comparison

def compare(reference, grade):
    """Lines that describe every difference, empty when the two are equal."""
    differences = []
    if reference.die != grade.die:
        differences.append("die: reference %s, grade %s" % (die_text(reference.die), die_text(grade.die)))

    wanted = Counter({shape: n for shape, n in reference.shapes.items() if shape[1] == LAYER})
    found = Counter({shape: n for shape, n in grade.shapes.items() if shape[1] == LAYER})
    missing = wanted - found
    extra = found - wanted

    # Same rectangle on the other net
    for shape in sorted(missing):
        net, layer, rect = shape
        for other in NETS:
            swapped = (other, layer, rect)
            if other != net and missing[shape] and extra[swapped]:
                differences.append("%s %s on %s in the reference and on %s in the grade"
                                   % (layer, rect_text(rect), net, other))
                missing[shape] -= 1
                extra[swapped] -= 1

    # Same net and size elsewhere
    for shape in sorted(missing):
        net, layer, rect = shape
        size = (rect[2] - rect[0], rect[3] - rect[1])
        while missing[shape]:
            moved = [other for other in sorted(extra) if extra[other] and other[0] == net
                     and (other[2][2] - other[2][0], other[2][3] - other[2][1]) == size]
            if not moved:
                break
            nearest = min(moved, key=lambda other: abs(other[2][0] - rect[0]) + abs(other[2][1] - rect[1]))
            differences.append("%s %s %s moved by %s, %s um to %s"
                               % (net, layer, rect_text(rect), um(nearest[2][0] - rect[0]),
                                  um(nearest[2][1] - rect[1]), rect_text(nearest[2])))
            missing[shape] -= 1
            extra[nearest] -= 1

    for shape, n in sorted((+missing).items()):
        differences.extend(["%s %s %s only in the reference" % (shape[0], shape[1], rect_text(shape[2]))] * n)
    for shape, n in sorted((+extra).items()):
        differences.extend(["%s %s %s only in the grade" % (shape[0], shape[1], rect_text(shape[2]))] * n)
    return differences


def check(reference_path, grade_path, quiet=False):
    """True when the grade's supply pins and die equal the reference's."""
    say = (lambda text: None) if quiet else print
    try:
        reference = read(reference_path)
        grade = read(grade_path)
    except (Unreadable, OSError) as error:
        say("supply_pins: FAIL: %s" % error)
        return False
    say("supply_pins: reference %s" % reference.summary())
    say("supply_pins: grade     %s" % grade.summary())
    others = [sum(n for shape, n in layout.shapes.items() if shape[1] != LAYER) for layout in (reference, grade)]
    if any(others):
        say("supply_pins: not compared: supply pin shapes on other layers, %d in the reference and %d in the grade"
            % tuple(others))
    differences = compare(reference, grade)
    for line in differences:
        say("supply_pins: differs: %s" % line)
    if differences:
        say("supply_pins: FAIL: %d %s" % (len(differences), "difference" if len(differences) == 1 else "differences"))
        return False
    shapes = sum(reference.count(net) for net in NETS)
    say("supply_pins: PASS: %d supply shapes on %s and the die are equal" % (shapes, LAYER))
    return True


# Self-test

def moved_copy(reference, source, target):
    """Copy of the reference with its first VSS strap moved by MOVE_UM in x."""
    lines = source.read_text().splitlines(keepends=True)
    strap = min((shape for shape in reference.shapes if shape[0] == "VSS" and shape[1] == LAYER),
                key=lambda shape: reference.lines[shape][0])
    numbers = reference.lines[strap]
    if len(numbers) != 1 or sum(1 for lines_of in reference.lines.values() if numbers[0] in lines_of) != 1:
        raise Unreadable("the VSS strap %s does not stand alone on one line" % rect_text(strap[2]))
    index = numbers[0] - 1
    line = lines[index]
    if reference.kind == "LEF":
        words = line.split()
        moved = [um(Fraction(words[1]) + MOVE_UM), words[2], um(Fraction(words[3]) + MOVE_UM), words[4]]
        indent = line[:len(line) - len(line.lstrip())]
        lines[index] = "%sRECT  %s ;\n" % (indent, " ".join(moved))
    else:
        step = int(MOVE_UM * reference.units)
        lines[index] = DEF_POINT.sub(lambda match: "( %d%s" % (int(match.group(1)) + step, match.group(2)), line)
    target.write_text("".join(lines))
    return strap


def without_vss(reference, source, target):
    """Copy in which the VSS pin, or net, has another name."""
    lines = source.read_text().splitlines(keepends=True)
    start = reference.net_lines["VSS"] - 1
    if reference.kind == "LEF":
        lines[start] = lines[start].replace("PIN VSS", "PIN VSS_SPARE", 1)
        for index in range(start + 1, len(lines)):
            if lines[index].split() == ["END", "VSS"]:
                lines[index] = lines[index].replace("END VSS", "END VSS_SPARE", 1)
                break
    else:
        lines[start] = re.sub(r"-\s+VSS\b", "- VSS_SPARE", lines[start], count=1)
    target.write_text("".join(lines))


def with_bad_line(reference, source, target):
    """Copy with a shape line that the reader does not take, inside the VDD pin or net."""
    lines = source.read_text().splitlines(keepends=True)
    first = min(reference.lines[shape][-1] for shape in reference.shapes if shape[0] == "VDD")
    if reference.kind == "LEF":
        bad = "        POLYGON  1 1 2 1 2 2 ;\n"
    else:
        bad = "      NEW %s 900 + SHAPE STRIPE ( 1000 1000 ) ( 2000 2000 )\n" % LAYER
    lines.insert(first, bad)
    target.write_text("".join(lines))


def self_test(reference_path):
    try:
        reference = read(reference_path)
    except (Unreadable, OSError) as error:
        print("supply_pins: FAIL: self-test can't read the reference: %s" % error)
        return False
    failures = []
    source = Path(reference_path)
    with tempfile.TemporaryDirectory() as folder:
        copy = Path(folder) / ("copy" + source.suffix)
        moved = Path(folder) / ("moved" + source.suffix)
        renamed = Path(folder) / ("no_vss" + source.suffix)
        bad = Path(folder) / ("bad_line" + source.suffix)
        shutil.copyfile(source, copy)
        try:
            strap = moved_copy(reference, source, moved)
            without_vss(reference, source, renamed)
            with_bad_line(reference, source, bad)
        except (Unreadable, KeyError) as error:
            print("supply_pins: FAIL: self-test can't build its copies: %s" % error)
            return False

        print("supply_pins: self-test, unchanged copy")
        if not check(source, copy):
            failures.append("the unchanged copy")

        print("supply_pins: self-test, VSS strap %s moved by %s um in x" % (rect_text(strap[2]), um(MOVE_UM)))
        shifted = (strap[2][0] + MOVE_UM, strap[2][1], strap[2][2] + MOVE_UM, strap[2][3])
        expected = ["VSS %s %s moved by %s, 0 um to %s"
                    % (LAYER, rect_text(strap[2]), um(MOVE_UM), rect_text(shifted))]
        try:
            found = compare(reference, read(moved))
        except Unreadable:
            found = None
        if check(source, moved) or found != expected:
            failures.append("the moved strap")

        print("supply_pins: self-test, no VSS pin")
        if check(source, renamed):
            failures.append("the missing VSS pin")

        print("supply_pins: self-test, a line in VDD that can't be read")
        if check(source, bad):
            failures.append("the unreadable line")

    if failures:
        print("supply_pins: FAIL: self-test gave the wrong verdict on " + ", ".join(failures))
        return False
    print("supply_pins: self-test passed, the unchanged copy passes, and a moved VSS strap, "
          "a missing VSS pin and an unreadable line fail")
    return True


def list_pins(path):
    try:
        layout = read(path)
    except Unreadable as error:
        print("supply_pins: %s" % error)
        return 1
    print(layout.summary())
    print("net  x from   x to     width  y from  y to")
    shapes = [(box, net) for (net, layer, box) in layout.shapes if layer == LAYER]
    for (x1, y1, x2, y2), net in sorted(shapes):
        print("%-4s %-8s %-8s %-6s %-7s %s" % (net, um(x1), um(x2), um(x2 - x1), um(y1), um(y2)))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", nargs="?", help="LEF abstract or DEF of the grade")
    parser.add_argument("--reference", help="LEF abstract or DEF of the reference part")
    parser.add_argument("--self-test", action="store_true",
                        help="check copies of the reference, one of them with a VSS strap moved")
    parser.add_argument("--list", action="store_true", help="list the layout's supply pins west to east")
    args = parser.parse_args()
    if args.list:
        if not args.layout:
            parser.error("give the LEF or DEF to list")
        return list_pins(args.layout)
    if not args.reference:
        parser.error("give the reference")
    if args.self_test:
        return 0 if self_test(args.reference) else 1
    if not args.layout:
        parser.error("give the grade's LEF or DEF")
    return 0 if check(args.reference, args.layout) else 1


if __name__ == "__main__":
    sys.exit(main())
