#!/usr/bin/env python3
"""Four-state reset check: from all X, both resets, then no output may be unknown."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/xcheck/reset_xcheck_tb.sv"
RUNNER = ROOT / "tools/check_sim.sh"
CONTROL = ["mon_tready", "nco_valid", "ret_tvalid", "ret_tlast", "las_valid"]
DATA = ["nco_word", "ret_tdata", "las_data"]
INJECTED = CONTROL + ["nco_word"]


def fail(message):
    sys.exit(f"reset_xcheck: FAIL: {message}")


def sources(design, out, memories):
    macros = [ROOT / f"macros/{macro}.v" for macro in memories]
    if design == "rtl" or Path(design).is_dir():
        folder = ROOT / "rtl" if design == "rtl" else Path(design)
        icg = out / "icg_lvt.v"
        subprocess.run(["sh", str(ROOT / "scripts/icg_model.sh"), str(icg)], check=True)
        rtl = sorted(folder.glob("*.sv"))
        if not rtl:
            fail(f"no RTL in {folder}")
        return "rtl", macros + [icg] + rtl + [BENCH]
    cells = out / "cells.v"
    subprocess.run([sys.executable, str(ROOT / "scripts/cell_models.py"), design, "-o", str(cells),
                    "--q-delay", "0.01"], check=True)
    return "netlist", [cells] + macros + [Path(design), BENCH]


def run(kind, files, log, inject=None, defines=()):
    command = ["sh", str(RUNNER), str(log), "reset_xcheck_tb", kind, *map(str, files)]
    command += [f"+define+{define}" for define in defines]
    if inject:
        command.append(f"+inject_x={inject}")
    status = subprocess.run(command).returncode
    text = log.read_text() if log.exists() else ""
    counts = {name: int(count) for name, count in
              re.findall(r"^XCHECK OUTPUT (\w+) unknown (\d+)$", text, re.M)}
    summary = re.search(r"^XCHECK control outputs known .*$", text, re.M)
    passed = re.search(r"^XCHECK PASS$", text, re.M) is not None
    failed = re.search(r"^XCHECK FAIL$", text, re.M) is not None
    if status != 0 or sorted(counts) != sorted(CONTROL + DATA) or summary is None or passed == failed:
        print("\n".join(text.splitlines()[-20:]))
        fail(f"the simulation ended with status {status} and no complete result (see {log})")
    return counts, passed, summary.group(0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="'rtl', a folder of RTL or a netlist")
    parser.add_argument("--out", default="build/checks/xcheck")
    parser.add_argument("--define", action="append", default=[],
                        help="a define of the RTL, FOE_FAST for the 1.25 GHz grade (repeatable)")
    parser.add_argument("--self-test", action="store_true",
                        help="force X on each control output and nco_word in turn and require the check to fail")
    parser.add_argument("--memories", default=os.environ.get("MACRO_NAMES"),
                        help="memory masters of the part (default: MACRO_NAMES from the environment)")
    args = parser.parse_args()

    memories = (args.memories or "").split()
    if not memories:
        fail("no memory list, give --memories or set MACRO_NAMES")
    for path in [BENCH, RUNNER] + [ROOT / f"macros/{macro}.v" for macro in memories]:
        if not path.is_file():
            fail(f"{path} is missing")
    if args.design != "rtl" and not Path(args.design).exists():
        fail(f"{args.design} is missing")
    name = "rtl" if args.design == "rtl" else f"{Path(args.design).parent.name}_{Path(args.design).stem}"
    out = Path(args.out) / name
    out.mkdir(parents=True, exist_ok=True)
    kind, files = sources(args.design, out, memories)
    defines = args.define if kind == "rtl" else []

    counts, passed, summary = run(kind, files, out / "sim.log", defines=defines)
    print(f"reset_xcheck: {args.design}: {summary[len('XCHECK '):]}")
    for output in CONTROL + DATA:
        print(f"  {output:<11} {'control' if output in CONTROL else 'data':<8} unknown in {counts[output]} checks")

    if args.self_test:
        missed = []
        for output in INJECTED:
            if counts[output]:
                missed.append(f"{output} (already unknown without the forced X)")
                continue
            forced, forced_passed, _ = run(kind, files, out / f"inject_{output}.log", output, defines)
            caught = not forced_passed and forced[output] > 0
            print(f"reset_xcheck: forced X on {output}: {'caught' if caught else 'NOT caught'}"
                  f" ({forced[output]} unknown)")
            if not caught:
                missed.append(output)
        if missed:
            fail("self-test could not show a failure for " + ", ".join(missed))
        print("reset_xcheck: self-test passed, every forced X fails the check")
        return

    unknown = [output for output in CONTROL + DATA if counts[output]]
    if unknown or not passed:
        fail(f"{args.design}: unknown after reset on " + ", ".join(unknown))
    print(f"reset_xcheck: PASS on {args.design}")


if __name__ == "__main__":
    main()
