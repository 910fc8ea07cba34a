#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a DEF or a flat netlist."""

import argparse
import os
import re
import sys
import tempfile
from collections import Counter
from pathlib import Path

LIMIT_PCT = 25.0
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP\w*)_ASAP7_75t_")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class Unreadable(Exception):
    pass


def def_masters(path):
    masters = []
    declared = None
    inside = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not inside:
                match = re.match(r"^COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                masters.append(match.group(2))
            elif not re.match(r"^\s*\+", line) and line.strip() and line.strip() != ";":
                raise Unreadable(f"{path}:{number}: unexpected line in COMPONENTS: {line.strip()}")
    if declared is None:
        raise Unreadable(f"{path} has no COMPONENTS section")
    if declared != len(masters):
        raise Unreadable(f"{path} declares {declared} components and lists {len(masters)}")
    return masters


def netlist_masters(path):
    masters = []
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", line)
            if match and match.group(1) not in KEYWORDS:
                masters.append(match.group(1))
    if not masters:
        raise Unreadable(f"{path} has no cell instances")
    return masters


def share(path, memories):
    masters = def_masters(path) if str(path).endswith(".def") else netlist_masters(path)
    flavours = Counter()
    physical = 0
    macros = 0
    for master in masters:
        if master in memories:
            macros += 1
            continue
        match = CELL.match(master)
        if not match:
            raise Unreadable(f"{path}: {master} is neither an ASAP7 cell nor a known macro")
        if PHYSICAL.match(master):
            physical += 1
            continue
        flavours[match.group(1)] += 1
    cells = sum(flavours.values())
    if cells == 0:
        raise Unreadable(f"{path} has no logic cells")
    return flavours, cells, physical, macros


def report(path, limit, memories=()):
    flavours, cells, physical, macros = share(path, memories)
    pct = 100.0 * flavours["SL"] / cells
    print(f"vt_share: {path}: {cells} logic cells, without {physical} tap, fill and decap cells and {macros} macros")
    for flavour, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"), ("SRAM", "SRAM")):
        print(f"  {name:<5} {flavours[flavour]:>7}  {100.0 * flavours[flavour] / cells:6.2f}%")
    verdict = "PASS" if pct <= limit else "FAIL"
    print(f"vt_share: {verdict}: SLVT {pct:.2f}% of cells, limit {limit:g}%")
    return pct <= limit


SAMPLE = """VERSION 5.8 ;
DESIGN sample ;
COMPONENTS {count} ;
{lines}END COMPONENTS
END DESIGN
"""


def sample_def(folder, name, flavours, taps=0, extra=""):
    lines = []
    for flavour, count in flavours.items():
        for index in range(count):
            lines.append(f"    - u_{flavour}_{index} INVx1_ASAP7_75t_{flavour} + PLACED ( 0 0 ) N ;\n")
    for index in range(taps):
        lines.append(f"    - tap_{index} TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;\n")
    if extra:
        lines.append(extra)
    path = Path(folder) / name
    path.write_text(SAMPLE.format(count=len(lines), lines="".join(lines)))
    return path


def self_test(limit):
    """Cases whose verdict is known: the check must pass and fail exactly on them."""
    failures = []
    memory = "    - u_ram fakeregfile_64x64 + FIXED ( 0 0 ) N ;\n"
    with tempfile.TemporaryDirectory() as folder:
        cases = [
            ("at_limit.def", {"L": 6, "R": 3, "SL": 3}, 0, "", True, ()),
            ("over_limit.def", {"L": 6, "R": 3, "SL": 4}, 0, "", False, ()),
            # Taps must not dilute the share: 4 of 12 logic cells is over, though 4 of 40 cells is not
            ("over_with_taps.def", {"L": 8, "SL": 4}, 28, "", False, ()),
            ("unknown_cell.def", {"L": 8}, 0, "    - u_odd foo_cell + PLACED ( 0 0 ) N ;\n", None, ()),
            ("listed_memory.def", {"L": 8}, 0, memory, True, ("fakeregfile_64x64",)),
            ("unlisted_memory.def", {"L": 8}, 0, memory, None, ("fakeregfile_128x64",)),
        ]
        for name, flavours, taps, extra, expected, memories in cases:
            path = sample_def(folder, name, flavours, taps, extra)
            try:
                result = report(path, limit, memories)
            except Unreadable as error:
                print(f"vt_share: {error}")
                result = None
            if result != expected:
                failures.append(name)
            print(f"vt_share: self-test {name}: {'as expected' if result == expected else 'WRONG'}")
    if failures:
        sys.exit("vt_share: FAIL: self-test gave the wrong verdict on " + ", ".join(failures))
    print("vt_share: self-test passed, the over-limit cell lists and a memory outside the part's list fail the check")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="?", help="DEF (.def) or flat netlist")
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    parser.add_argument("--memories", default=os.environ.get("MACRO_NAMES"),
                        help="memory masters of the part (default: MACRO_NAMES from the environment)")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        self_test(args.limit_pct)
        return
    if not args.design or not Path(args.design).is_file():
        sys.exit(f"vt_share: FAIL: {args.design} is missing")
    memories = set((args.memories or "").split())
    if not memories:
        sys.exit("vt_share: FAIL: no memory list, give --memories or set MACRO_NAMES")
    try:
        passed = report(args.design, args.limit_pct, memories)
    except Unreadable as error:
        sys.exit(f"vt_share: FAIL: {error}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
