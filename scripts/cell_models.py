#!/usr/bin/env python3
"""Simulation models of the ASAP7 cells that a netlist uses, in every Vt flavour it names."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP\w*)_ASAP7_75t_")
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
LIBERTY_VT = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MODEL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
)


def masters_of(netlist):
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S")
    masters = set()
    with open(netlist) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                masters.add(match.group(1))
    return masters


def read_models(folder):
    modules = {}
    primitives = {}
    for name in MODEL_FILES:
        text = (folder / name).read_text()
        for match in re.finditer(r"^module (\w+).*?^endmodule", text, re.M | re.S):
            modules[match.group(1)] = match.group(0)
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
    return modules, primitives


def read_liberty(platform):
    """Cell functions from the TT Liberty of every flavour, written as Verilog by Yosys."""
    files = []
    for flavour in LIBERTY_VT.values():
        for group in GROUPS:
            found = sorted((platform / "lib/NLDM").glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if not found:
                sys.exit(f"cell_models: no TT Liberty for {group} {flavour}")
            files.append(found[0])
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "cells.ys"
        verilog = Path(folder) / "cells.v"
        script.write_text("".join(f"read_liberty -ignore_miss_func {path}\n" for path in files)
                          + f"write_verilog -noattr {verilog}\n")
        status = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True)
        if status.returncode != 0 or not verilog.exists():
            sys.exit("cell_models: Yosys could not read the Liberty files\n" + status.stdout + status.stderr)
        text = verilog.read_text()
    return {match.group(1): match.group(0)
            for match in re.finditer(r"^module (\w+)\(.*?^endmodule", text, re.M | re.S)}


# Liberty gives no function for the clock gate's latch
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def liberty_model(modules, master, q_delay):
    if master.startswith("ICG"):
        return CLOCK_GATE.format(name=master)
    if master not in modules:
        return None
    text = modules[master]
    if q_delay and re.search(r"always @\((pos|neg)edge", text):
        text, count = re.subn(r"^(\s*)assign (QN?) = (\w+);", rf"\1assign #{q_delay} \2 = \3;", text, flags=re.M)
        if count != 1:
            sys.exit(f"cell_models: no single output assignment in the model of {master}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--source", choices=("platform", "liberty"), default="platform",
                        help="the platform's four-state models, or the functions in the Liberty files")
    # The models have no delays, so a register that is clocked a few delta cycles later than
    # its driver (behind a clock gate or a tree buffer) would take the new value. A small
    # output delay keeps every register on the value from before the edge.
    parser.add_argument("--q-delay", default="",
                        help="delay put on every register output, such as 0.01 (ns)")
    args = parser.parse_args()

    if "FLOW_HOME" not in os.environ:
        sys.exit("cell_models: FLOW_HOME is not set")
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/asap7"
    if args.source == "liberty":
        modules, primitives = read_liberty(platform), {}
    else:
        modules, primitives = read_models(platform / "verilog/stdcell")
    if not modules:
        sys.exit(f"cell_models: no cell models in {platform}")

    masters = set()
    for netlist in args.netlist:
        masters |= masters_of(netlist)
    if not masters:
        sys.exit("cell_models: the netlist names no ASAP7 cell")

    # Each used cell is taken from its RVT model under its own name
    out = []
    missing = []
    for master in sorted(masters):
        match = re.match(r"^(\w+_ASAP7_75t_)(\w+)$", master)
        if match.group(2) not in FLAVOURS:
            missing.append(master)
            continue
        if PHYSICAL.match(master):
            out.append(f"module {master};\nendmodule\n")
            continue
        if args.source == "liberty":
            text = liberty_model(modules, master, args.q_delay)
            if text is None:
                missing.append(master)
            else:
                out.append(text + "\n")
            continue
        source = match.group(1) + "R"
        if source not in modules:
            missing.append(master)
            continue
        text = modules[source].replace(source, master, 1)
        if args.q_delay and "altos_dff" in text:
            text, count = re.subn(r"^(\s*)buf \((QN?), (\w+)\);",
                                  rf"\1assign #{args.q_delay} \2 = \3;", text, flags=re.M)
            if count != 1:
                sys.exit(f"cell_models: no single output buffer in the model of {master}")
        out.append(text + "\n")
    if missing:
        sys.exit("cell_models: no model for " + ", ".join(missing))

    used = "\n".join(out)
    origin = "Liberty files" if args.source == "liberty" else "RVT cell models"
    header = [f"// Generated by scripts/cell_models.py from the ASAP7 platform's {origin}; do not edit",
              "`timescale 1ns/1ps"]
    for name, text in sorted(primitives.items()):
        if re.search(rf"\b{name}\b", used):
            header.append(text + "\n")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(header) + "\n" + used)
    print(f"cell_models: {len(masters)} cells into {args.output}")


if __name__ == "__main__":
    main()
