#!/usr/bin/env python3
"""Worst setup and hold paths of sign-off's timing reports, by stage."""

import argparse
import re
import sys
from pathlib import Path

# Mode, check, corners searched, report file
SELECTION = (
    ("func", "setup", ("SS",), "setup.rpt"),
    ("func", "hold", ("FF",), "hold.rpt"),
    ("shift", "setup", ("SS", "FF"), "setup.rpt"),
    ("shift", "hold", ("SS", "FF"), "hold.rpt"),
)

PIN_ROW = re.compile(r"^\s*((?:-?[\d.]+\s+){3,5})([\^v])\s+(\S+)(?:\s+\(([^)]+)\))?\s*$")
TIME_ROW = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[\^v]\s+)?([a-z_][a-z_ ()]*?)\s*$")
TOTAL_ROW = re.compile(r"^\s*(-?[\d.]+)\s+(data arrival time|data required time|slack \((MET|VIOLATED)\))\s*$")


class Refused(Exception):
    pass


class Path_:
    def __init__(self, report, line_number):
        self.report = report
        self.line_number = line_number
        self.start = ""
        self.start_kind = ""
        self.end = ""
        self.end_kind = ""
        self.group = ""
        self.kind = ""
        self.arrival_rows = []
        self.required_rows = []
        self.arrival = None
        self.required = None
        self.slack = None
        self.verdict = ""


def parse_report(report):
    """Every path of one report, each with its rows in ps."""
    if not report.is_file():
        raise Refused(f"{report} is missing")
    lines = report.read_text().splitlines()
    paths = []
    path = None
    section = None
    index = 0
    while index < len(lines):
        line = lines[index]
        where = f"{report}:{index + 1}"
        stripped = line.strip()
        if path is None:
            if stripped.startswith("Startpoint: "):
                path = Path_(report, index + 1)
                path.start = stripped[len("Startpoint: "):]
                inline = re.fullmatch(r"(\S+) \((.+)\)", path.start)
                if inline:
                    path.start, path.start_kind = inline.groups()
                section = "header"
            elif stripped and not re.match(r"\[(WARNING|INFO) ", stripped):
                raise Refused(f"{where}: line not understood outside a path: {stripped}")
            index += 1
            continue

        if section == "header":
            if stripped.startswith("(") and stripped.endswith(")"):
                if path.end:
                    path.end_kind = stripped[1:-1]
                else:
                    path.start_kind = stripped[1:-1]
            elif stripped.startswith("Endpoint: "):
                path.end = stripped[len("Endpoint: "):]
                inline = re.fullmatch(r"(\S+) \((.+)\)", path.end)
                if inline:
                    path.end, path.end_kind = inline.groups()
            elif stripped.startswith("Path Group: "):
                path.group = stripped[len("Path Group: "):]
            elif stripped.startswith("Path Type: "):
                path.kind = stripped[len("Path Type: "):]
            elif stripped.startswith("Fanout") and "Description" in stripped:
                pass
            elif re.fullmatch(r"-+", stripped):
                section = "arrival"
            elif stripped:
                raise Refused(f"{where}: path header line not understood: {stripped}")
            index += 1
            continue

        if not stripped:
            if section == "arrival" and path.arrival is not None:
                section = "required"
            index += 1
            continue
        if re.fullmatch(r"-+", stripped):
            section = "totals" if section == "required" else section
            index += 1
            continue

        total = TOTAL_ROW.match(line)
        pin = PIN_ROW.match(line)
        timed = TIME_ROW.match(line)
        if total:
            value = float(total.group(1)) * 1000.0
            name = total.group(2)
            if section == "arrival" and name == "data arrival time":
                path.arrival = value
            elif section == "required" and name == "data required time":
                path.required = value
            elif section == "totals" and name.startswith("slack"):
                path.slack = value
                path.verdict = total.group(3)
                if path.arrival is None or path.required is None or not path.end or not path.kind:
                    raise Refused(f"{report}:{path.line_number}: path without arrival, required time or header")
                paths.append(path)
                path = None
            elif section != "totals":
                raise Refused(f"{where}: '{name}' out of place")
        elif pin:
            numbers = [float(value) for value in pin.group(1).split()]
            row = {"pin": pin.group(3), "cell": pin.group(4) or "", "edge": pin.group(2),
                   "delay": numbers[-2] * 1000.0, "time": numbers[-1] * 1000.0}
            (path.arrival_rows if section == "arrival" else path.required_rows).append(row)
        elif timed:
            row = {"pin": "", "cell": "", "edge": "", "label": timed.group(3),
                   "delay": float(timed.group(1)) * 1000.0, "time": float(timed.group(2)) * 1000.0}
            (path.arrival_rows if section == "arrival" else path.required_rows).append(row)
        else:
            raise Refused(f"{where}: path line not understood: {stripped}")
        index += 1

    if path is not None:
        raise Refused(f"{report}:{path.line_number}: the last path has no slack line")
    if not paths:
        raise Refused(f"{report} holds no path")
    return paths


def short_cell(cell):
    match = re.fullmatch(r"(\w+?)_ASAP7_75t_(\w+)", cell)
    return f"{match.group(1)}_{match.group(2)}" if match else cell


def unit_of(pin):
    instance = pin.rsplit("/", 1)[0]
    if "." not in instance:
        return "top-level buffers"
    return ".".join(instance.split(".")[:-1][:2])


def belongs_to(pin, name):
    return pin == name or pin.startswith(name + "/")


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def clock_detail(pins):
    tree = pins[1:-1]
    gates = sum(1 for row in tree if "ICG" in row["cell"])
    return f"from {pins[0]['pin']} through {plural(len(tree), 'cell')} ({plural(gates, 'clock gate')})"


def stages(path):
    """(delay, time, stage, detail) of the arrival and then the required side."""
    rows = path.arrival_rows
    found = []

    # Launch: the clock up to the start register, or up to the reference of an input delay
    start = next((index for index, row in enumerate(rows) if belongs_to(row["pin"], path.start)), None)
    if start is None:
        raise Refused(f"{path.report}:{path.line_number}: the start {path.start} is not on the path")
    external = next((index for index, row in enumerate(rows[:start]) if row.get("label") == "input external delay"),
                    None)
    if external is not None:
        reference = [row for row in rows[:external] if row["pin"]]
        if reference:
            found.append((reference[-1]["time"], reference[-1]["time"], "reference clock",
                          clock_detail(reference)))
        found.append((rows[external]["delay"], rows[external]["time"], "input external delay", ""))
        found.append((rows[start]["delay"], rows[start]["time"], f"port {path.start}", short_cell(rows[start]["cell"])))
        index = start + 1
    else:
        launch = [row for row in rows[:start + 1] if row["pin"]]
        if len(launch) > 1:
            found.append((rows[start]["time"], rows[start]["time"], "launch clock", clock_detail(launch)))
        index = start + 1
        if index < len(rows) and belongs_to(rows[index]["pin"], path.start):
            output = rows[index]
            found.append((output["delay"], output["time"], f"clock to output, {output['pin']}",
                          short_cell(output["cell"])))
            index += 1

    # Data path, in runs of cells of one unit, up to the end point
    group = None
    for row in rows[index:]:
        if not row["pin"]:
            raise Refused(f"{path.report}:{path.line_number}: '{row['label']}' inside the data path")
        if belongs_to(row["pin"], path.end):
            found.append((row["delay"], row["time"], f"into {row['pin']}", short_cell(row["cell"])))
            group = None
            continue
        unit = unit_of(row["pin"])
        if group is None or group[2] != unit:
            group = [0.0, 0.0, unit, []]
            found.append(group)
        group[0] += row["delay"]
        group[1] = row["time"]
        group[3].append(f"{short_cell(row['cell'])} {row['delay']:.1f}")
    found = [(item[0], item[1], f"{item[2]}, {plural(len(item[3]), 'cell')}", ", ".join(item[3]))
             if isinstance(item, list) else item for item in found]

    # Required side: the capture clock, then each adjustment
    edge = next((row["time"] for row in path.required_rows if row.get("label", "").startswith("clock ")), 0.0)
    capture = [row for row in path.required_rows if row["pin"]]
    if capture:
        found.append((capture[-1]["time"] - edge, capture[-1]["time"], f"capture clock, edge at {edge:.1f}",
                      clock_detail(capture)))
    for row in path.required_rows:
        label = row.get("label", "")
        if row["pin"] or label.startswith("clock ") and ("edge" in label or "source latency" in label):
            continue
        found.append((row["delay"], row["time"], label, ""))
    return found


def describe(title, report, path):
    lines = [f"{title} ({report})",
             f"  start  {path.start}" + (f" ({path.start_kind})" if path.start_kind else ""),
             f"  end    {path.end}" + (f" ({path.end_kind})" if path.end_kind else ""),
             f"  group  {path.group}, slack {path.slack:+.1f} ps ({path.verdict}),"
             f" arrival {path.arrival:.1f} ps, required {path.required:.1f} ps",
             f"  {'delay':>8} {'at':>8}  stage (ps)"]
    for delay, time, name, detail in stages(path):
        lines.append(f"  {delay:8.1f} {time:8.1f}  {name}" + (f": {detail}" if detail else ""))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", nargs="?", type=Path, default=Path("build/signoff/rebab_foe"),
                        help="sign-off output folder")
    arguments = parser.parse_args()

    try:
        texts = []
        for mode, check, corners, name in SELECTION:
            candidates = []
            for corner in corners:
                report = arguments.signoff / "timing" / mode / corner / name
                paths = parse_report(report)
                expected = "max" if check == "setup" else "min"
                if any(path.kind != expected for path in paths):
                    raise Refused(f"{report} holds paths that are not of type {expected}")
                worst = min(paths, key=lambda path: path.slack)
                candidates.append((worst.slack, corner, report, worst))
            slack, corner, report, worst = min(candidates, key=lambda item: item[0])
            searched = " and ".join(corners)
            title = f"{mode} {check}, worst at {corner}" + (f" of {searched}" if len(corners) > 1 else "")
            texts.append(describe(title, report.relative_to(arguments.signoff), worst))
    except Refused as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        return 1
    print("\n\n".join(texts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
