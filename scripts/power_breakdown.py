#!/usr/bin/env python3
"""Standard-cell power and cell area of a signed-off layout, by kind of cell, by unit, and for the
hold buffers by the path that each one fixes."""

import argparse
import collections
import json
import os
import re
import shutil
import sys
import tempfile
import time
from pathlib import Path

STANDARD_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef")
SEQUENTIAL_LIBERTY = "asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_220123.lib"
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "cell_area_um2", "placed_cells")
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
POWER_TOLERANCE = 0.001
FIT_LEAST_R2 = 0.95
CLOCK_PORTS = ("clk", "fab_clk")

# Names that the router's repair and our clock and port hooks give to the cells they add. A new
# name fails the run, so that it is looked at before it is counted.
REPAIR_NAMES = ("rebuffer", "split", "load_slew", "port_buffer", "input", "output", "remap")
REPAIR = re.compile(r"^(%s)_?\d+$" % "|".join(REPAIR_NAMES))
CLOCK_BUFFER = re.compile(r"^(clkbuf_\w+|memory_clock_buffer_\d+)$")
HOLD = re.compile(r"^hold\d+$")
SYNTHESIS_GLUE = re.compile(r"^_\d+_$")
BUFFER_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
REGISTER_CELL = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
PHYSICAL_KINDS = ("tap", "endcap", "decap", "fill")

KINDS = (
    ("clock buffer", "Clock buffers"),
    ("clock gate", "Clock gates"),
    ("register", "Registers"),
    ("hold", "Hold buffers"),
    ("repair", "Other repair cells"),
    ("logic", "Datapath logic"),
    ("spare", "Spares"),
    ("tie", "Tie cells"),
    ("tap", "Taps"),
    ("endcap", "Endcaps"),
    ("decap", "Decaps"),
    ("fill", "Fill"),
)
UNIT_COLUMNS = (
    ("Clock tree", ("clock buffer", "clock gate")),
    ("Registers", ("register",)),
    ("Hold", ("hold",)),
    ("Repair", ("repair",)),
    ("Logic", ("logic",)),
    ("Other", ("spare", "tie") + PHYSICAL_KINDS),
)
TAIL_UNITS = ("top", "ports", "shared", "spares", "physical")

HOLD_CLASSES = (
    ("a", "same", "Scan hop inside one clock gate's group"),
    ("a", "ungated", "Scan hop inside the ungated tree"),
    ("b", "ungated to gated", "Scan hop, ungated to gated"),
    ("b", "gated to ungated", "Scan hop, gated to ungated"),
    ("b", "gated to gated", "Scan hop, gated to another gate's group"),
    ("c", "input", "Functional, from an input port"),
    ("c", "register", "Functional, to a register's data pin"),
    ("c", "logic", "Functional, to logic"),
    ("c", "port", "Functional, to an output port"),
    ("c", "mixed", "Functional and scan together"),
    ("d", "memory", "Memory input"),
    ("e", "port", "Scan_in port to a chain's first flop"),
)
HOLD_NAMES = {(letter, detail): text for letter, detail, text in HOLD_CLASSES}


class Fault(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# Cell library

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = None
        self.pins = {}
        self.supplies = set()

    @property
    def is_macro(self):
        return self.kind.startswith("BLOCK")

    @property
    def in_rows(self):
        return self.kind.startswith("CORE")

    @property
    def is_buffer(self):
        directions = sorted(self.pins.values())
        return bool(BUFFER_CELL.match(self.name)) and directions == ["input", "output"]

    def pin(self, direction):
        return next(pin for pin, way in self.pins.items() if way == direction)


def read_lef(path, masters):
    master = None
    pin = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = Master(words[1])
            pin = None
            continue
        if master is None:
            continue
        if pin is not None:
            if words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif words[0] == "USE":
                pin["use"] = words[1].upper()
            elif words[0] == "END" and words[1:2] == [pin["name"]]:
                if pin["use"] in ("POWER", "GROUND"):
                    master.supplies.add(pin["name"])
                elif pin["direction"] not in ("input", "output", "inout"):
                    raise Fault(f"{path}:{number}: pin {pin['name']} of {master.name} has no direction")
                else:
                    master.pins[pin["name"]] = pin["direction"]
                pin = None
        elif words[0] == "CLASS":
            master.kind = " ".join(word for word in words[1:] if word != ";")
        elif words[0] == "SIZE":
            if len(words) < 4 or words[2] != "BY":
                raise Fault(f"{path}:{number}: unreadable SIZE of {master.name}")
            master.size = (words[1], words[3])
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
        elif words[0] == "END" and words[1:2] == [master.name]:
            if master.size is None or not master.kind:
                raise Fault(f"{path}:{number}: {master.name} has no SIZE or CLASS")
            if master.name in masters:
                raise Fault(f"{path}: {master.name} is defined twice")
            masters[master.name] = master
            master = None
    if master is not None:
        raise Fault(f"{path}: MACRO {master.name} has no END")


def read_library(lef_folder, names):
    masters = {}
    for name in STANDARD_LEFS:
        path = lef_folder / name
        if not path.is_file():
            raise Fault(f"missing LEF {path}")
        read_lef(path, masters)
    for name in sorted(set(names) - set(masters)):
        path = lef_folder / f"{name}.lef"
        if not path.is_file():
            raise Fault(f"no LEF defines {name} (looked for {path})")
        read_lef(path, masters)
        if name not in masters:
            raise Fault(f"{path} does not define {name}")
    return masters


def clock_pin_capacitance(liberty_folder, corner, cells):
    """CLK pin capacitance in fF of the given register cells, and the supply voltage."""
    capacitance = {}
    voltage = None
    for flavour in ("RVT", "LVT", "SLVT"):
        path = liberty_folder / SEQUENTIAL_LIBERTY.format(flavour=flavour, corner=corner)
        if not path.is_file():
            raise Fault(f"missing Liberty {path}")
        text = path.read_text()
        match = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)\s*;", text, re.M)
        unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)", text)
        if not match or not unit:
            raise Fault(f"{path}: no nom_voltage or a capacitance unit other than 1 fF")
        if voltage is not None and float(match.group(1)) != voltage:
            raise Fault(f"{path}: nom_voltage {match.group(1)} differs from {voltage}")
        voltage = float(match.group(1))
        starts = [(found.start(), found.group(1)) for found in re.finditer(r"^\s*cell\s*\((\S+)\)", text, re.M)]
        for index, (start, cell) in enumerate(starts):
            if cell not in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            pin = re.search(r"pin\s*\(CLK\)\s*\{[^{}]*?\bcapacitance\s*:\s*([\d.]+)\s*;", text[start:end], re.S)
            if not pin:
                raise Fault(f"{path}: no CLK capacitance in {cell}")
            capacitance[cell] = float(pin.group(1))
    missing = sorted(set(cells) - set(capacitance))
    if missing:
        raise Fault(f"no Liberty of corner {corner} describes {', '.join(missing)}")
    return capacitance, voltage


# Layout

def read_components(path):
    units = None
    declared = None
    components = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if declared is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"^COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                name = unescape(match.group(1))
                if name in components:
                    raise Fault(f"{path}:{number}: {name} is listed twice")
                components[name] = match.group(2)
            elif line.strip() and not re.match(r"^\s*\+", line) and line.strip() != ";":
                raise Fault(f"{path}:{number}: unexpected line in COMPONENTS: {line.strip()}")
        else:
            raise Fault(f"{path} has no complete COMPONENTS section")
    if units is None:
        raise Fault(f"{path} has no UNITS DISTANCE MICRONS")
    if declared != len(components):
        raise Fault(f"{path} declares {declared} components and lists {len(components)}")
    return units, components


TOKEN = re.compile(r"\s*(?:\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S))")


class Netlist:
    def __init__(self):
        self.cells = {}
        self.connections = {}
        self.ports = {}
        self.aliases = {}


def tokens_of(text, path):
    tokens = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            raise Fault(f"{path}:{text.count(chr(10), 0, position) + 1}: unreadable text")
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            tokens.append(("name", escaped, match.start(1)))
        elif word is not None:
            tokens.append(("name", word, match.start(2)))
        elif number is not None:
            tokens.append(("number", number, match.start(3)))
        else:
            tokens.append(("mark", mark, match.start(4)))
        position = match.end()
    return tokens


def read_netlist(path):
    text = path.read_text()
    if "//" in text or "/*" in text:
        text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"),
                      re.sub(r"//[^\n]*", "", text), flags=re.S)
    tokens = tokens_of(text, path)
    netlist = Netlist()
    index = 0

    def where():
        position = tokens[min(index, len(tokens) - 1)][2]
        return f"{path}:{text.count(chr(10), 0, position) + 1}"

    def take(kind=None, value=None):
        nonlocal index
        if index >= len(tokens):
            raise Fault(f"{path}: ends early")
        token = tokens[index]
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise Fault(f"{where()}: expected {value or kind}, found {token[1]!r}")
        index += 1
        return token[1]

    def peek():
        return tokens[index][1] if index < len(tokens) else None

    def net():
        if index < len(tokens) and tokens[index][0] == "number":
            return take("number")
        name = take("name")
        if peek() == "[":
            take("mark", "[")
            bit = take("number")
            take("mark", "]")
            name = f"{name}[{bit}]"
        return name

    def declared_names():
        width = None
        if peek() == "[":
            take("mark", "[")
            high = int(take("number"))
            take("mark", ":")
            low = int(take("number"))
            take("mark", "]")
            width = (min(high, low), max(high, low))
        names = [take("name")]
        while peek() == ",":
            take("mark", ",")
            names.append(take("name"))
        take("mark", ";")
        if width is None:
            return names
        return [f"{name}[{bit}]" for name in names for bit in range(width[0], width[1] + 1)]

    take("name", "module")
    take("name")
    take("mark", "(")
    while peek() != ")":
        take()
    take("mark", ")")
    take("mark", ";")
    while True:
        word = take("name")
        if word == "endmodule":
            break
        if word in ("input", "output", "inout"):
            for name in declared_names():
                netlist.ports[name] = word
        elif word == "wire":
            declared_names()
        elif word == "assign":
            left = net()
            take("mark", "=")
            right = net()
            take("mark", ";")
            netlist.aliases[left] = right
        else:
            instance = take("name")
            if instance in netlist.cells:
                raise Fault(f"{where()}: instance {instance} appears twice")
            pins = {}
            take("mark", "(")
            while peek() != ")":
                take("mark", ".")
                pin = take("name")
                take("mark", "(")
                if peek() == "{":
                    take("mark", "{")
                    nets = [net()]
                    while peek() == ",":
                        take("mark", ",")
                        nets.append(net())
                    take("mark", "}")
                    pins[pin] = nets
                else:
                    pins[pin] = net()
                take("mark", ")")
                if peek() == ",":
                    take("mark", ",")
            take("mark", ")")
            take("mark", ";")
            netlist.cells[instance] = word
            netlist.connections[instance] = pins
    if index != len(tokens):
        raise Fault(f"{where()}: text after endmodule")
    return netlist


def bits_of(pins, master, instance):
    """Pin and net pairs, with a concatenation spread over the bus bits, most significant first."""
    for pin, value in pins.items():
        if not isinstance(value, list):
            yield pin, value
            continue
        bits = sorted((int(name[len(pin) + 1:-1]) for name in master.pins
                       if name.startswith(pin + "[") and name.endswith("]")), reverse=True)
        if len(bits) != len(value):
            raise Fault(f"{instance} connects {len(value)} nets to bus {pin}, which has {len(bits)} bits")
        for bit, name in zip(bits, value):
            yield f"{pin}[{bit}]", name


class Graph:
    """Drivers and loads of every net, with ports as pins of the instance None."""

    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        root = {}

        def find(name):
            while name in root:
                name = root[name]
            return name

        for left, right in netlist.aliases.items():
            left, right = find(left), find(right)
            if left != right:
                root[left] = right
        self.net_of = {}
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        for instance, pins in netlist.connections.items():
            master = masters.get(netlist.cells[instance])
            if master is None:
                raise Fault(f"the netlist's {instance} is a {netlist.cells[instance]}, which no LEF defines")
            for pin, name in bits_of(pins, master, instance):
                if pin in master.supplies:
                    continue
                direction = master.pins.get(pin)
                if direction is None:
                    raise Fault(f"{instance} connects pin {pin}, which {master.name} does not have")
                if direction == "inout":
                    raise Fault(f"{instance}/{pin} is bidirectional, which the trace does not follow")
                name = find(name)
                self.net_of[(instance, pin)] = name
                (self.drivers if direction == "output" else self.loads)[name].append((instance, pin))
        for port, direction in netlist.ports.items():
            name = find(port)
            if direction == "input":
                self.drivers[name].append((None, port))
            elif direction == "output":
                self.loads[name].append((None, port))
            else:
                raise Fault(f"port {port} is bidirectional")
        for name, drivers in self.drivers.items():
            if len(drivers) > 1:
                raise Fault(f"net {name} has {len(drivers)} drivers")

    def master(self, instance):
        return self.masters[self.netlist.cells[instance]]

    def output_net(self, instance):
        return self.net_of.get((instance, self.master(instance).pin("output")))

    def input_net(self, instance):
        return self.net_of.get((instance, self.master(instance).pin("input")))

    def driver(self, net):
        drivers = self.drivers.get(net)
        return drivers[0] if drivers else None

    def forward(self, net):
        """Sink pins of a net, through buffers and inverters."""
        sinks = []
        seen = set()
        queue = [net]
        while queue:
            current = queue.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, ()):
                if instance is not None and self.master(instance).is_buffer:
                    queue.append(self.output_net(instance))
                else:
                    sinks.append((instance, pin))
        return sinks

    def backward(self, net):
        """Launching pin of a net, back through buffers and inverters, and the buffers passed."""
        passed = []
        while len(passed) < 10000:
            driver = self.driver(net)
            if driver is None:
                return None, passed
            instance, pin = driver
            if instance is None or not self.master(instance).is_buffer:
                return driver, passed
            passed.append(instance)
            net = self.input_net(instance)
        raise Fault(f"net {net} loops through buffers")


# Sign-off run

def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise Fault(f"missing {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Fault(f"{path}: {error}")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Fault(f"{path} has no figure {', '.join(missing)}")
    items = report.get("checks", {}).get("power", {}).get("items", [])
    texts = [item.get("text", "") for item in items if item.get("name") == "total"]
    corner = re.search(r"\bcorner (\w+)", texts[0]) if texts else None
    if not corner:
        raise Fault(f"{path}: the power check's total names no corner")
    return report, figures, corner.group(1)


def read_power(path):
    if not path.is_file():
        raise Fault(f"missing {path}")
    power = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            raise Fault(f"{path}: header is {header}, expected {POWER_HEADER}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(POWER_HEADER):
                raise Fault(f"{path}:{number}: {len(fields)} fields")
            try:
                values = tuple(float(field) for field in fields[2:])
            except ValueError:
                raise Fault(f"{path}:{number}: unreadable number in {line.strip()}")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-18:
                raise Fault(f"{path}:{number}: the parts of {fields[0]} do not add up to its total")
            if fields[0] in power:
                raise Fault(f"{path}:{number}: {fields[0]} is listed twice")
            power[fields[0]] = (fields[1], values)
    if not power:
        raise Fault(f"{path} has no instances")
    return power


def read_activity(path):
    if not path.is_file():
        raise Fault(f"missing {path}")
    rates = {}
    form = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith("set "):
                continue
            match = form.match(line.rstrip("\n"))
            if not match:
                raise Fault(f"{path}:{number}: unreadable activity line")
            try:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
            except ValueError:
                raise Fault(f"{path}:{number}: unreadable toggle rate")
    if not rates:
        raise Fault(f"{path} has no activity")
    return rates


def read_chains(path):
    if not path.is_file():
        raise Fault(f"missing {path}")
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("chain "):
            words = line.split()
            chains.append((words[1], words[2], int(words[3]), []))
        elif line.startswith("  ") and chains:
            chains[-1][3].append(unescape(line.strip()))
        elif line.strip():
            raise Fault(f"{path}:{number}: unreadable line")
    if not chains:
        raise Fault(f"{path} has no chains")
    for chain, _, count, flops in chains:
        if count != len(flops):
            raise Fault(f"{path}: chain {chain} says {count} flops and lists {len(flops)}")
    return chains


def kind_of(name, master):
    if master.is_macro:
        return "memory"
    if "WELLTAP" in master.kind:
        return "endcap" if name.startswith("PHY_EDGE_ROW") else "tap"
    if "SPACER" in master.kind:
        return "decap" if master.name.startswith("DECAP") else "fill"
    if name.startswith("spare_"):
        return "spare"
    if "TIEHIGH" in master.kind or "TIELOW" in master.kind:
        return "tie"
    if CLOCK_GATE_CELL.match(master.name):
        return "clock gate"
    if CLOCK_BUFFER.match(name):
        return "clock buffer"
    if HOLD.match(name):
        return "hold"
    if REGISTER_CELL.match(master.name):
        return "register"
    if REPAIR.match(name):
        return "repair"
    if name.startswith("u_") or SYNTHESIS_GLUE.match(name):
        return "logic"
    raise Fault(f"cannot tell the kind of {name} ({master.name})")


def unit_of_name(name):
    return name.split(".")[0] if name.startswith("u_") else "top"


class Design:
    def __init__(self, folder, lef_folder, liberty_folder):
        self.folder = folder
        self.report, self.figures, self.corner = read_report(folder)
        self.power = read_power(folder / "power" / "instances.tsv")
        for name in ("final.def", "final.v"):
            if not (folder / "layout" / name).is_file():
                raise Fault(f"missing {folder / 'layout' / name}")
        self.units, self.components = read_components(folder / "layout" / "final.def")
        self.masters = read_library(lef_folder, set(self.components.values()))
        self.netlist = read_netlist(folder / "layout" / "final.v")
        self.graph = Graph(self.netlist, self.masters)
        self.activity = read_activity(folder / "activity" / "activity.tcl")
        self.match_sources()
        self.kinds = {name: kind_of(name, self.masters[cell]) for name, cell in self.components.items()}
        registers = {cell for name, cell in self.components.items() if self.kinds[name] == "register"}
        self.clock_capacitance, self.voltage = clock_pin_capacitance(liberty_folder, self.corner, registers)

    def match_sources(self):
        power_only = sorted(set(self.power) - set(self.components))
        layout_only = sorted(set(self.components) - set(self.power))
        if power_only or layout_only:
            raise Fault(f"instances.tsv and final.def differ: {len(layout_only)} instances only in the DEF "
                        f"({', '.join(layout_only[:3])}), {len(power_only)} only in the power table "
                        f"({', '.join(power_only[:3])})")
        for name, (cell, _) in self.power.items():
            if self.components[name] != cell:
                raise Fault(f"{name} is a {self.components[name]} in the DEF and a {cell} in instances.tsv")
        for name, cell in self.netlist.cells.items():
            if self.components.get(name) != cell:
                raise Fault(f"netlist instance {name} ({cell}) is not the DEF's")
        for name, cell in self.components.items():
            if name not in self.netlist.cells and self.masters[cell].pins:
                raise Fault(f"DEF instance {name} ({cell}) has signal pins but is not in the netlist")

    def area(self, name):
        width, height = self.masters[self.components[name]].size
        return round(float(width) * self.units) * round(float(height) * self.units)

    def in_cell_area(self, name):
        master = self.masters[self.components[name]]
        return master.in_rows and bool(master.pins)


# Clock-gating groups

def clock_groups(design):
    """Group of every clocked register and clock gate: ("gated", ICG) or ("ungated", clock port)."""
    graph = design.graph
    memo = {}

    def root(net):
        path = []
        while net not in memo:
            path.append(net)
            if len(path) > 200:
                raise Fault(f"clock net {net} loops")
            driver = graph.driver(net)
            if driver is None:
                raise Fault(f"clock net {net} has no driver")
            instance, pin = driver
            if instance is None:
                if pin not in CLOCK_PORTS:
                    raise Fault(f"clock net {net} comes from port {pin}, not a clock")
                memo[net] = ("ungated", pin)
                break
            master = graph.master(instance)
            if CLOCK_GATE_CELL.match(master.name):
                memo[net] = ("gated", instance)
                break
            if not master.is_buffer:
                raise Fault(f"clock net {net} is driven by {instance} ({master.name}), "
                            "neither a buffer nor a clock gate")
            net = graph.input_net(instance)
        for item in path:
            memo[item] = memo[net]
        return memo[net]

    groups = {}
    for instance, cell in design.netlist.cells.items():
        if not (REGISTER_CELL.match(cell) or CLOCK_GATE_CELL.match(cell)):
            continue
        net = graph.net_of.get((instance, "CLK"))
        driver = graph.driver(net) if net else None
        if design.kinds[instance] == "spare" and (driver is None or (
                driver[0] is not None and graph.master(driver[0]).kind.startswith("CORE TIE"))):
            continue
        if net is None:
            raise Fault(f"{instance} has no clock")
        groups[instance] = root(net)
    return groups


def clock_port(groups, name):
    group = groups[name]
    while group[0] == "gated":
        group = groups[group[1]]
    return group[1]


def group_label(group):
    kind, source = group
    return f"{source} (ungated)" if kind == "ungated" else source


# Hold buffers

def hold_heads(design):
    """First hold buffer of the chain that every hold buffer belongs to."""
    graph = design.graph
    heads = {}
    for name, kind in design.kinds.items():
        if kind == "hold":
            _, passed = graph.backward(graph.input_net(name))
            upstream = [buffer for buffer in passed if design.kinds[buffer] == "hold"]
            heads[name] = upstream[-1] if upstream else name
    return heads


def classify_holds(design, groups, heads):
    graph = design.graph
    labels = {}
    sinks_of = {}
    for head in set(heads.values()):
        sinks = graph.forward(graph.output_net(head))
        launch, _ = graph.backward(graph.input_net(head))
        if not sinks:
            raise Fault(f"hold buffer {head} drives nothing")
        if launch is None:
            raise Fault(f"hold buffer {head} has no launching pin")
        labels[head] = hold_class(design, groups, head, sinks, launch)
        sinks_of[head] = sinks
    return {name: labels[head] for name, head in heads.items()}, sinks_of


def hold_class(design, groups, name, sinks, launch):
    graph = design.graph
    types = set()
    for instance, pin in sinks:
        if instance is None:
            types.add("port")
            continue
        master = graph.master(instance)
        if master.is_macro:
            types.add("memory")
        elif REGISTER_CELL.match(master.name) and pin == "SI":
            types.add("scan")
        elif REGISTER_CELL.match(master.name) or CLOCK_GATE_CELL.match(master.name):
            types.add("register")
        else:
            types.add("logic")
    if "memory" in types:
        return ("d", "memory")
    if types == {"scan"}:
        return scan_class(design, groups, launch, [instance for instance, _ in sinks], name)
    if "scan" in types:
        return ("c", "mixed")
    if launch[0] is None:
        return ("c", "input")
    if "register" in types:
        return ("c", "register")
    if "logic" in types:
        return ("c", "logic")
    return ("c", "port")


def scan_class(design, groups, launch, flops, name):
    instance, pin = launch
    if instance is None:
        if not pin.startswith("scan_in"):
            raise Fault(f"{name} carries port {pin} to a scan input")
        return ("e", "port")
    if not REGISTER_CELL.match(design.netlist.cells[instance]) or pin not in ("QN", "Q"):
        raise Fault(f"{name} carries {instance}/{pin} to a scan input, not a register output")
    labels = {hop_class(groups[instance], groups[flop], name) for flop in flops}
    if len(labels) != 1:
        raise Fault(f"{name} serves scan hops of several classes")
    return labels.pop()


def hop_class(source, target, name):
    if source[0] == "ungated" and target[0] == "ungated":
        if source[1] != target[1]:
            raise Fault(f"{name}: scan hop between clocks {source[1]} and {target[1]}")
        return ("a", "ungated")
    if source == target:
        return ("a", "same")
    if source[0] == "ungated":
        return ("b", "ungated to gated")
    if target[0] == "ungated":
        return ("b", "gated to ungated")
    return ("b", "gated to gated")


def scan_hops(design, groups):
    """Every scan hop, from the SI pin of each scan flop back to a QN or a scan_in port."""
    graph = design.graph
    hops = []
    for instance, cell in design.netlist.cells.items():
        if not cell.startswith("SDF") or design.kinds[instance] == "spare":
            continue
        net = graph.net_of.get((instance, "SI"))
        if net is None:
            raise Fault(f"scan flop {instance} has no SI connection")
        launch, passed = graph.backward(net)
        if launch is None:
            raise Fault(f"SI of {instance} has no driver")
        holds = [buffer for buffer in passed if design.kinds[buffer] == "hold"]
        source, pin = launch
        if source is None:
            if not pin.startswith("scan_in"):
                raise Fault(f"SI of {instance} comes from port {pin}")
            hops.append((pin, instance, ("e", "port"), holds))
        elif REGISTER_CELL.match(design.netlist.cells[source]) and pin in ("QN", "Q"):
            hops.append((source, instance, hop_class(groups[source], groups[instance], instance), holds))
        else:
            raise Fault(f"SI of {instance} comes from {source}/{pin}, not a register output or a scan_in port")
    if not hops:
        raise Fault("the netlist has no scan flops")
    return hops


def check_chains(hops, chains):
    previous = {target: source for source, target, _, _ in hops}
    for chain, _, _, flops in chains:
        expected = f"scan_in[{chain}]"
        for flop in flops:
            if previous.get(flop) != expected:
                raise Fault(f"chain {chain}: {flop} is fed from {previous.get(flop)}, the chain file has {expected}")
            expected = flop
    listed = sum(len(flops) for *_, flops in chains)
    if listed != len(hops):
        raise Fault(f"the chain file lists {listed} flops and the netlist has {len(hops)} scan hops")


# Units

def attribute(design, heads, hold_sinks):
    """Unit of every cell. Top-level cells go to the unit of what they drive."""
    graph = design.graph
    units = {}
    open_names = set()

    def owner(name):
        if name in units:
            return units[name]
        kind = design.kinds[name]
        if kind in PHYSICAL_KINDS:
            units[name] = "physical"
        elif kind == "spare":
            units[name] = "spares"
        elif name.startswith("u_"):
            units[name] = unit_of_name(name)
        elif name in open_names:
            return None
        else:
            open_names.add(name)
            if kind == "hold":
                sinks = hold_sinks[heads[name]]
            elif kind in ("clock buffer", "repair", "logic", "tie"):
                sinks = graph.forward(graph.output_net(name))
            else:
                raise Fault(f"no rule gives the unit of {name} ({kind})")
            found = {owner(instance) if instance is not None else "ports" for instance, _ in sinks} - {None}
            if found - {"ports"}:
                found.discard("ports")
            elif graph.master(name).is_buffer:
                launch, _ = graph.backward(graph.input_net(name))
                if launch and launch[0] is not None:
                    found = {owner(launch[0]) or "ports"}
            units[name] = found.pop() if len(found) == 1 else ("shared" if found else "ports")
            open_names.discard(name)
        return units[name]

    for name in design.kinds:
        if design.kinds[name] != "memory":
            owner(name)
    return units


# Register clock pins

def least_squares(rows, label):
    size = len(rows[0][0])
    matrix = [[sum(row[0][i] * row[0][j] for row in rows) for j in range(size)] for i in range(size)]
    vector = [sum(row[0][i] * row[1] for row in rows) for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(matrix[row][column]))
        if matrix[pivot][column] == 0:
            raise Fault(f"the clock-pin fit of {label} is singular")
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        vector[column], vector[pivot] = vector[pivot], vector[column]
        for row in range(size):
            if row != column:
                factor = matrix[row][column] / matrix[column][column]
                matrix[row] = [a - factor * b for a, b in zip(matrix[row], matrix[column])]
                vector[row] -= factor * vector[column]
    return [vector[i] / matrix[i][i] for i in range(size)]


def clock_pins(design, groups):
    """Internal power of each register type fitted as an energy per clock-pin transition plus one per
    QN transition, and the switching power of every register's clock pin capacitance."""
    samples = collections.defaultdict(list)
    for instance in groups:
        if design.kinds[instance] != "register":
            continue
        rates = []
        for pin in ("CLK", "QN"):
            key = f"{instance}.{pin}"
            if key not in design.activity:
                raise Fault(f"no activity for {key}")
            rates.append(design.activity[key])
        samples[design.netlist.cells[instance]].append((instance, rates, design.power[instance][1][0]))
    fits = []
    parts = {}
    for cell, data in sorted(samples.items(), key=lambda item: -len(item[1])):
        energy = least_squares([(rates, value) for _, rates, value in data], cell)
        internal = sum(value for *_, value in data)
        mean = internal / len(data)
        residual = sum((value - energy[0] * rates[0] - energy[1] * rates[1]) ** 2 for _, rates, value in data)
        spread = sum((value - mean) ** 2 for *_, value in data)
        fit = 1 - residual / spread if spread else 1.0
        if fit < FIT_LEAST_R2:
            raise Fault(f"the clock-pin fit of {cell} explains only {fit:.3f} of its internal power's spread")
        pin_energy = 0.5 * design.clock_capacitance[cell] * 1e-15 * design.voltage ** 2
        for instance, rates, _ in data:
            parts[instance] = (energy[0] * rates[0], pin_energy * rates[0], rates[0])
        quiet = sorted(value / rates[0] for _, rates, value in data if rates[0] > 0 and rates[1] == 0)
        fits.append({"cell": cell, "count": len(data), "energy": energy, "fit": fit, "internal": internal,
                     "quiet": quiet[len(quiet) // 2] if quiet else None})
    return fits, parts


def bank_of(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


# Tables

def table(headings, rows, text_columns=1):
    cells = [list(headings)] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(row, heading=False):
        return "  ".join(cell.ljust(width) if heading or i < text_columns else cell.rjust(width)
                         for i, (cell, width) in enumerate(zip(row, widths))).rstrip()

    return "\n".join([rule, line(cells[0], True), rule] + [line(row) for row in cells[1:]] + [rule]) + "\n"


def mw(watts):
    return f"{watts * 1e3:,.3f}"


def heading(text, mark="-"):
    return f"{text}\n{mark * len(text)}\n"


class Sums:
    def __init__(self):
        self.count = 0
        self.parts = [0.0, 0.0, 0.0, 0.0]
        self.area = 0

    def add(self, values, area):
        self.count += 1
        self.parts = [a + b for a, b in zip(self.parts, values)]
        self.area += area

    def merge(self, other):
        self.count += other.count
        self.parts = [a + b for a, b in zip(self.parts, other.parts)]
        self.area += other.area

    @property
    def total(self):
        return self.parts[3]


def close_to(value, target):
    return abs(value - target) <= POWER_TOLERANCE * abs(target)


def spares_in_service(design):
    """Spares that drive a cell outside the spares, directly or through other spares in service."""
    graph = design.graph
    loads = {}
    for name, kind in design.kinds.items():
        if kind == "spare" and name in design.netlist.cells and "output" in graph.master(name).pins.values():
            loads[name] = {instance for instance, _ in graph.forward(graph.output_net(name))}
    used = set()
    while True:
        found = {name for name, sinks in loads.items() if name not in used and any(
            instance is None or design.kinds[instance] != "spare" or instance in used for instance in sinks)}
        if not found:
            return sorted(used)
        used |= found


def build_report(design, chains_path=None):
    figures = design.figures
    units = design.units

    def um2(area):
        return f"{area / units ** 2:,.1f}"

    groups = clock_groups(design)
    heads = hold_heads(design)
    hold_classes, hold_sinks = classify_holds(design, groups, heads)
    owners = attribute(design, heads, hold_sinks)
    hops = scan_hops(design, groups)
    if chains_path:
        check_chains(hops, read_chains(chains_path))
    fits, clock_parts = clock_pins(design, groups)

    # Sums by kind
    by_kind = collections.defaultdict(Sums)
    memories = Sums()
    area_set = Sums()
    cells = Sums()
    for name, (_, values) in design.power.items():
        kind = design.kinds[name]
        area = design.area(name)
        if kind == "memory":
            memories.add(values, area)
            continue
        by_kind[kind].add(values, area)
        cells.add(values, area)
        if design.in_cell_area(name):
            area_set.add(values, area)

    # Totals that must reproduce sign-off's
    standard_mw = figures["power_mw"] - figures["macro_power_mw"]
    if not close_to(cells.total * 1e3, standard_mw):
        raise Fault(f"standard cells add up to {cells.total * 1e3:.6g} mW, sign-off's power less macros is "
                    f"{standard_mw:.6g} mW")
    for index, key in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        whole = (cells.parts[index] + memories.parts[index]) * 1e3
        if not close_to(whole, figures[key]):
            raise Fault(f"{key} is {figures[key]:.6g} mW in report.json and {whole:.6g} mW in instances.tsv")
    area_set_um2 = area_set.area / units ** 2
    if abs(area_set_um2 - figures["cell_area_um2"]) > 0.0005:
        raise Fault(f"cells in rows with a signal pin take {area_set_um2:.5f} um2, sign-off's cell_area_um2 "
                    f"is {figures['cell_area_um2']:.5f}")
    if area_set.count != figures["placed_cells"]:
        raise Fault(f"{area_set.count} cells in rows with a signal pin, sign-off's placed_cells is "
                    f"{figures['placed_cells']}")
    clock_w = by_kind["clock buffer"].total + by_kind["clock gate"].total
    sequential_w = sum(values[3] for name, (cell, values) in design.power.items() if REGISTER_CELL.match(cell))
    combinational_w = cells.total - clock_w - sequential_w
    for key, value in (("clock_power_mw", clock_w), ("sequential_power_mw", sequential_w),
                       ("combinational_power_mw", combinational_w)):
        if not close_to(value * 1e3, figures[key]):
            raise Fault(f"{key} is {figures[key]:.6g} mW in report.json and {value * 1e3:.6g} mW for the "
                        "cells taken as that group")

    out = [".. Written by scripts/power_breakdown.py; do not edit.\n"]
    name = design.report.get("name", design.folder.name)
    out.append(heading(f"Power and cell area of {name}", "="))
    out.append(f"From the sign-off run in ``{design.folder}`` (verdict {design.report.get('verdict')}). Power "
               f"comes from the power check on the workload at {design.corner}, per instance from "
               "``power/instances.tsv``. Cell sizes come from the LEFs and connectivity from the routed "
               f"netlist ``layout/final.v``. The standard cells take {standard_mw:.3f} mW of the "
               f"{figures['power_mw']:.3f} mW of the block.\n")

    # Groups
    out.append(heading("Power check groups"))
    out.append("Internal, switching and leakage power include the memories' Liberty power. The macro group "
               "adds the memory power stated in the limits file, which no instance carries. The clock group "
               "is exactly the clock buffers and clock gates, and the sequential group the registers with "
               "the spare flip-flops.\n")
    stated = figures["macro_power_mw"] - memories.total * 1e3
    rows = [
        ("Internal", f"{figures['internal_power_mw']:.3f}", mw(cells.parts[0]), mw(memories.parts[0])),
        ("Switching", f"{figures['switching_power_mw']:.3f}", mw(cells.parts[1]), mw(memories.parts[1])),
        ("Leakage", f"{figures['leakage_power_mw']:.3f}", mw(cells.parts[2]), mw(memories.parts[2])),
        ("Stated memory power", f"{stated:.3f}", "", f"{stated:.3f}"),
        ("Clock", f"{figures['clock_power_mw']:.3f}", mw(clock_w), ""),
        ("Sequential", f"{figures['sequential_power_mw']:.3f}", mw(sequential_w), ""),
        ("Combinational", f"{figures['combinational_power_mw']:.3f}", mw(combinational_w), ""),
        ("Macro", f"{figures['macro_power_mw']:.3f}", "", f"{figures['macro_power_mw']:.3f}"),
        ("Total", f"{figures['power_mw']:.3f}", f"{standard_mw:.3f}", f"{figures['macro_power_mw']:.3f}"),
    ]
    out.append(table(("Group", "Report (mW)", "Standard cells (mW)", "Memories (mW)"), rows))

    # Kinds
    out.append(heading("By kind of cell"))
    rows = []
    for kind, label in KINDS:
        sums = by_kind.get(kind, Sums())
        rows.append((label, f"{sums.count:,}", mw(sums.parts[0]), mw(sums.parts[1]), mw(sums.parts[2]),
                     mw(sums.total), um2(sums.area), "no" if kind in PHYSICAL_KINDS else "yes"))
    for label, sums in (("All standard cells", cells), ("Cell area set", area_set)):
        rows.append((label, f"{sums.count:,}", mw(sums.parts[0]), mw(sums.parts[1]), mw(sums.parts[2]),
                     mw(sums.total), um2(sums.area), ""))
    rows.append(("Memories", f"{memories.count:,}", mw(memories.parts[0]), mw(memories.parts[1]),
                 mw(memories.parts[2]), mw(memories.total), um2(memories.area), "no"))
    out.append(table(("Kind", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)",
                      "Area (um2)", "In cell area"), rows))
    out.append(f"The sign-off figures cell_area_um2 and placed_cells count the cells placed in rows that "
               "have a signal pin, which are the kinds marked yes, spares and tie cells included. Taps, "
               "endcaps, decaps and fill have no signal pin, and the memories are blocks outside the rows. "
               f"That set takes exactly {area_set_um2:,.5f} um2 in {area_set.count:,} cells, as in the "
               "report. The memory row gives only their Liberty power.\n")
    patterns = collections.Counter(REPAIR.match(name).group(1) for name, kind in design.kinds.items()
                                   if kind == "repair")
    glue = sum(1 for name, kind in design.kinds.items() if kind == "logic" and SYNTHESIS_GLUE.match(name))
    used = spares_in_service(design)
    out.append("The other repair cells are, by name, " + ", ".join(
        f"``{pattern}*`` ({count:,})" for pattern, count in patterns.most_common()) +
        f". The ``remap*`` cells are logic gates, the others buffers and inverters. Datapath logic includes "
        f"{glue} top-level cells from synthesis (``_NNNN_``). Of the {by_kind['spare'].count} spares, "
        f"{len(used)} are in service, driving other cells directly or through spares in service "
        f"({', '.join(used) if used else 'none'}).\n")

    # Units
    out.append(heading("By unit"))
    out.append("Cells named under a unit belong to it. A top-level clock buffer goes to the unit of the "
               "registers, clock gates or memories it clocks. A hold buffer goes to the unit of the pins its "
               "chain drives, and any other top-level cell to the unit of its loads, or of its driver when it "
               "drives only ports. A cell that serves several units is shared.\n")
    by_unit = collections.defaultdict(lambda: collections.defaultdict(Sums))
    for name, (_, values) in design.power.items():
        if design.kinds[name] != "memory":
            by_unit[owners[name]][design.kinds[name]].add(values, design.area(name))
    order = sorted((unit for unit in by_unit if unit.startswith("u_")),
                   key=lambda unit: -sum(sums.total for sums in by_unit[unit].values()))
    order += [unit for unit in TAIL_UNITS if unit in by_unit]
    if set(by_unit) - set(order):
        raise Fault(f"units without a row: {', '.join(sorted(set(by_unit) - set(order)))}")
    for title, measure in (("Power (mW)", lambda sums: mw(sums.total)), ("Area (um2)", lambda sums: um2(sums.area)),
                           ("Cells", lambda sums: f"{sums.count:,}")):
        rows = []
        totals = [Sums() for _ in UNIT_COLUMNS]
        grand = Sums()
        for unit in order:
            row = [unit]
            whole = Sums()
            for position, (_, kinds) in enumerate(UNIT_COLUMNS):
                sums = Sums()
                for kind in kinds:
                    sums.merge(by_unit[unit].get(kind, Sums()))
                whole.merge(sums)
                totals[position].merge(sums)
                row.append(measure(sums))
            grand.merge(whole)
            rows.append(row + [measure(whole)])
        rows.append(["Total"] + [measure(sums) for sums in totals] + [measure(grand)])
        if grand.count != cells.count or not close_to(grand.total, cells.total):
            raise Fault("the unit table does not add up to the standard cells")
        out.append(f"{title}:\n")
        out.append(table(["Unit"] + [heading for heading, _ in UNIT_COLUMNS] + ["All"], rows))

    # Hold buffers
    out.append(heading("Hold buffers by the path they fix"))
    out.append("Each hold buffer is followed forward through buffers and inverters to the pins it drives, and "
               "back to the pin that launches its path. Every buffer of a chain of hold buffers takes the "
               "class of the chain's first buffer. A buffer that reaches a memory pin is a memory input, and "
               "one that reaches a scan input and other pins is functional and scan together. A register's "
               "group is the clock gate that its clock net leads up to through the clock buffers, or the "
               "ungated tree of its clock port (the memory clock buffers hang on it). Scan hops are traced "
               "from the SI pin of every scan flop back to the QN that launches it. A hop counts as buffered "
               "when a hold buffer of any class lies on it.\n")
    hold_sums = collections.defaultdict(Sums)
    hold_units = collections.defaultdict(Sums)
    for name, label in hold_classes.items():
        values = design.power[name][1]
        hold_sums[label].add(values, design.area(name))
        hold_units[(owners[name], label[0])].add(values, design.area(name))
    hop_counts = collections.defaultdict(lambda: [0, 0, set()])
    for _, _, label, holds in hops:
        hop_counts[label][0 if holds else 1] += 1
        hop_counts[label][2].update(holds)
    unknown = (set(hold_sums) | set(hop_counts)) - set(HOLD_NAMES)
    if unknown:
        raise Fault(f"hold classes without a row: {sorted(unknown)}")
    rows = []
    every = Sums()
    for letter, detail, text in HOLD_CLASSES:
        sums = hold_sums.get((letter, detail), Sums())
        every.merge(sums)
        scan = letter in ("a", "b", "e")
        buffered, bare, on_hops = hop_counts.get((letter, detail), [0, 0, set()])
        rows.append((letter, text, f"{sums.count:,}", um2(sums.area), mw(sums.total),
                     f"{buffered:,}" if scan else "", f"{len(on_hops):,}" if scan else "",
                     f"{bare:,}" if scan else ""))
    all_on_hops = set().union(*(count[2] for count in hop_counts.values()))
    rows.append(("All", "", f"{every.count:,}", um2(every.area), mw(every.total),
                 f"{sum(count[0] for count in hop_counts.values()):,}", f"{len(all_on_hops):,}",
                 f"{sum(count[1] for count in hop_counts.values()):,}"))
    if every.count != by_kind["hold"].count:
        raise Fault("some hold buffers have no class")
    out.append(table(("Class", "Path", "Buffers", "Area (um2)", "Power (mW)", "Buffered hops", "Buffers on them",
                      "Hops without"), rows, text_columns=2))
    out.append(f"The scan flops form {len(hops):,} hops, of which "
               f"{sum(count[0] for count in hop_counts.values()):,} carry a hold buffer.\n")
    out.append("By unit:\n")
    rows = []
    for unit in order + sorted(set(unit for unit, _ in hold_units) - set(order)):
        for letter in "abcde":
            sums = hold_units.get((unit, letter))
            if sums:
                rows.append((unit, letter, f"{sums.count:,}", um2(sums.area), mw(sums.total)))
    out.append(table(("Unit", "Class", "Buffers", "Area (um2)", "Power (mW)"), rows, text_columns=2))
    pairs = collections.defaultdict(lambda: [0, 0, set()])
    for source, target, label, holds in hops:
        if label[0] == "b":
            pair = pairs[(group_label(groups[source]), group_label(groups[target]))]
            pair[0 if holds else 1] += 1
            pair[2].update(holds)
    rows = [(start, end, f"{buffered + bare:,}", f"{buffered:,}", f"{len(on_hops):,}", f"{bare:,}")
            for (start, end), (buffered, bare, on_hops) in
            sorted(pairs.items(), key=lambda item: (-len(item[1][2]), item[0]))[:12]]
    out.append("Class b hops between groups, the twelve pairs with the most buffers:\n")
    out.append(table(("From group", "To group", "Hops", "Buffered", "Buffers", "Without"), rows, text_columns=2))

    # Register clock pins
    out.append(heading("Register clock pins"))
    out.append("The internal power of the registers is fitted for each cell type as an energy per transition "
               "at the clock pin plus one per transition at QN, at the toggle rates of the activity file. "
               "The clock part is what the registers spend on being clocked, whatever their data do. Quiet "
               "registers, whose QN never toggles, show that energy directly. The switching power of the "
               "clock pin capacitance is booked to the clock buffers that drive it and is worked out "
               f"here from the Liberty pin capacitance at {design.corner} ({design.voltage:g} V).\n")
    edges = sum(part[0] for part in clock_parts.values())
    pins = sum(part[1] for part in clock_parts.values())
    internal = sum(fit["internal"] for fit in fits)
    rows = []
    for fit in fits:
        members = [name for name in clock_parts if design.netlist.cells[name] == fit["cell"]]
        rows.append((fit["cell"], f"{fit['count']:,}", f"{fit['energy'][0] * 1e15:.3f}",
                     f"{fit['quiet'] * 1e15:.3f}" if fit["quiet"] is not None else "",
                     f"{fit['energy'][1] * 1e15:.3f}", f"{fit['fit']:.4f}", mw(fit["internal"]),
                     mw(sum(clock_parts[name][0] for name in members)),
                     mw(sum(clock_parts[name][1] for name in members))))
    rows.append(("All registers", f"{len(clock_parts):,}", "", "", "", "", mw(internal), mw(edges), mw(pins)))
    out.append(table(("Cell", "Registers", "Clock fJ", "Quiet fJ", "QN fJ", "R2", "Internal (mW)",
                      "Clock part (mW)", "Pin switching (mW)"), rows))
    clock_switching = by_kind["clock buffer"].parts[1] + by_kind["clock gate"].parts[1]
    if pins > clock_switching:
        raise Fault(f"the registers' clock pins would switch {pins * 1e3:.3f} mW, more than the clock tree's "
                    f"{clock_switching * 1e3:.3f} mW")
    register_clock = edges + pins
    out.append(f"The registers' clock pins cost {register_clock * 1e3:.3f} mW: {edges * 1e3:.3f} mW inside "
               f"the registers ({100 * edges / internal:.1f}% of their internal power) and {pins * 1e3:.3f} mW "
               f"switching their pin capacitance ({100 * pins / clock_switching:.1f}% of the clock tree's "
               f"{clock_switching * 1e3:.3f} mW switching power). That is "
               f"{100 * register_clock / cells.total:.1f}% of the standard cells' power. With the rest of "
               f"the clock tree ({(clock_w - pins) * 1e3:.3f} mW) the clock takes "
               f"{(edges + clock_w) * 1e3:.3f} mW ({100 * (edges + clock_w) / cells.total:.1f}%).\n")

    out.append("By clock-gating group, with the clock rate as a share of the free-running clock's. Clock pins "
               "are the clock part and the pin switching together:\n")
    by_group = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (edge, pin, rate) in clock_parts.items():
        entry = by_group[groups[name]]
        entry[0] += 1
        port = clock_port(groups, name)
        if not design.activity.get(port):
            raise Fault(f"the activity file gives no toggle rate for clock port {port}")
        entry[1] += rate / design.activity[port]
        entry[2] += edge
        entry[3] += pin
        entry[4] += design.power[name][1][3]
    rows = [(group_label(group), f"{count:,}", f"{100 * share / count:.1f}%", mw(edge), mw(pin), mw(edge + pin),
             mw(total))
            for group, (count, share, edge, pin, total) in sorted(by_group.items(), key=lambda item: -item[1][4])]
    out.append(table(("Group", "Registers", "Clocked", "Clock part (mW)", "Pin switching (mW)",
                      "Clock pins (mW)", "Register power (mW)"), rows))

    out.append("The fifteen register banks with the most power (a bank is a register name without its bit "
               "indices). Clock pins include the pin switching, which the power check books to the clock "
               "buffers, so they can exceed the registers' own power:\n")
    banks = collections.defaultdict(lambda: [0, 0.0, 0.0, set()])
    for name, (edge, pin, _) in clock_parts.items():
        bank = banks[bank_of(name)]
        bank[0] += 1
        bank[1] += design.power[name][1][3]
        bank[2] += edge + pin
        bank[3].add(group_label(groups[name]))
    rows = [(bank, ", ".join(sorted(members)), f"{count:,}", mw(total), mw(clock))
            for bank, (count, total, clock, members) in sorted(banks.items(), key=lambda item: -item[1][1])[:15]]
    out.append(table(("Bank", "Group", "Registers", "Power (mW)", "Clock pins (mW)"), rows, text_columns=2))
    details = {"holds": hold_classes, "hops": hops, "owners": owners, "area_set": area_set}
    return "\n".join(out).rstrip("\n") + "\n", details


# Self-test

SAMPLE_NETLIST = """module sample (clk, scan_en, scan_in, scan_out, data_in, data_out);
 input clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 input data_in;
 output data_out;

 wire clock_root;
 // comment
 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk), .Y(clock_root));
 ICGx2_ASAP7_75t_L \\u_a.u_clock_gate.u_icg  (.CLK(clock_root), .ENA(enable), .SE(scan_en), .GCLK(gated));
 BUFx2_ASAP7_75t_L clkbuf_leaf_0_u_a (.A(gated), .Y(leaf_a));
 BUFx2_ASAP7_75t_L memory_clock_buffer_0 (.A(clock_root), .Y(memory_clock));
 SDFHx1_ASAP7_75t_L \\u_a.first[0]$_DFF_P_  (.CLK(leaf_a), .D(data_buffered), .SE(scan_en),
    .SI(scan_in[0]), .QN(first));
 SDFHx1_ASAP7_75t_L \\u_a.second$_DFF_P_  (.CLK(leaf_a), .D(sum), .SE(scan_en), .SI(hop_same), .QN(second));
 SDFHx1_ASAP7_75t_L \\u_b.third$_DFF_P_  (.CLK(clock_root), .D(second), .SE(scan_en), .SI(hop_out), .QN(third));
 BUFx2_ASAP7_75t_R hold1 (.A(first), .Y(hop_same));
 BUFx2_ASAP7_75t_R hold2 (.A(second), .Y(hop_chain));
 BUFx2_ASAP7_75t_R hold3 (.A(hop_chain), .Y(hop_out));
 BUFx2_ASAP7_75t_R hold4 (.A(third), .Y(address));
 AND2x2_ASAP7_75t_R \\u_a._1_  (.A(first), .B(second), .Y(sum));
 INVx1_ASAP7_75t_R \\u_a._2_  (.A(third), .Y(enable));
 BUFx2_ASAP7_75t_R input1 (.A(data_in), .Y(data_buffered));
 BUFx2_ASAP7_75t_R rebuffer2 (.A(third), .Y(data_out));
 TIELOx1_ASAP7_75t_R \\u_b.tie  (.L(low));
 INVx1_ASAP7_75t_L spare_00_inv_0 (.A(low), .Y(spare_out));
 fakeram_256x64 \\u_b.u_macro  (.clk(memory_clock), .ce_in(low), .we_in(low),
    .addr_in({low, low, low, low, low, low, low, address}));
 assign scan_out[0] = third;
endmodule
"""

SAMPLE_POWER = {
    # instance: cell, internal, switching, leakage in uW
    "clkbuf_0_clk": ("BUFx4_ASAP7_75t_L", 2.0, 3.0, 0.01),
    "u_a.u_clock_gate.u_icg": ("ICGx2_ASAP7_75t_L", 1.0, 0.5, 0.01),
    "clkbuf_leaf_0_u_a": ("BUFx2_ASAP7_75t_L", 1.0, 1.5, 0.01),
    "memory_clock_buffer_0": ("BUFx2_ASAP7_75t_L", 1.0, 1.0, 0.01),
    "u_a.first[0]$_DFF_P_": ("SDFHx1_ASAP7_75t_L", 2.0, 0.2, 0.01),
    "u_a.second$_DFF_P_": ("SDFHx1_ASAP7_75t_L", 3.0, 0.3, 0.01),
    "u_b.third$_DFF_P_": ("SDFHx1_ASAP7_75t_L", 4.0, 0.4, 0.01),
    "hold1": ("BUFx2_ASAP7_75t_R", 0.1, 0.1, 0.001),
    "hold2": ("BUFx2_ASAP7_75t_R", 0.1, 0.1, 0.001),
    "hold3": ("BUFx2_ASAP7_75t_R", 0.1, 0.1, 0.001),
    "hold4": ("BUFx2_ASAP7_75t_R", 0.1, 0.1, 0.001),
    "u_a._1_": ("AND2x2_ASAP7_75t_R", 0.3, 0.2, 0.001),
    "u_a._2_": ("INVx1_ASAP7_75t_R", 0.2, 0.1, 0.001),
    "input1": ("BUFx2_ASAP7_75t_R", 0.2, 0.2, 0.001),
    "rebuffer2": ("BUFx2_ASAP7_75t_R", 0.2, 0.3, 0.001),
    "u_b.tie": ("TIELOx1_ASAP7_75t_R", 0.0, 0.0, 0.001),
    "spare_00_inv_0": ("INVx1_ASAP7_75t_L", 0.0, 0.0, 0.001),
    "u_b.u_macro": ("fakeram_256x64", 100.0, 1.0, 10.0),
    "TAP_TAPCELL_ROW_0_1": ("TAPCELL_ASAP7_75t_L", 0.0, 0.0, 0.0),
    "PHY_EDGE_ROW_0_Left_2": ("TAPCELL_ASAP7_75t_L", 0.0, 0.0, 0.0),
    "FILLER_0_3": ("FILLERxp5_ASAP7_75t_R", 0.0, 0.0, 0.0),
    "FILLER_0_4": ("DECAPx1_ASAP7_75t_R", 0.0, 0.0, 0.0),
}

# Clock and QN toggle rates per second of the three registers, chosen so that a fit of 0.5 fJ per
# clock transition and 2 fJ per QN transition gives their internal power above exactly.
SAMPLE_RATES = {"u_a.first[0]$_DFF_P_": (2e9, 5e8), "u_a.second$_DFF_P_": (2e9, 1e9),
                "u_b.third$_DFF_P_": (4e9, 1e9)}

# The sample's 17 cells with a signal pin are 8.424 um wide in all by the kit's LEFs, in 0.27 um rows.
SAMPLE_CELL_AREA_UM2 = 2.27448
SAMPLE_STATED_MW = 0.005


def write_sample(folder):
    (folder / "power").mkdir(parents=True)
    (folder / "layout").mkdir()
    (folder / "activity").mkdir()
    (folder / "layout" / "final.v").write_text(SAMPLE_NETLIST)
    lines = [f"    - {name.replace('[', chr(92) + '[').replace(']', chr(92) + ']')} {cell} + PLACED ( 0 0 ) N ;"
             for name, (cell, *_) in SAMPLE_POWER.items()]
    (folder / "layout" / "final.def").write_text(
        "VERSION 5.8 ;\nDESIGN sample ;\nUNITS DISTANCE MICRONS 1000 ;\n"
        f"COMPONENTS {len(lines)} ;\n" + "\n".join(lines) + "\nEND COMPONENTS\nEND DESIGN\n")
    rows = ["\t".join(POWER_HEADER)]
    totals = [0.0, 0.0, 0.0]
    macro = 0.0
    for name, (cell, *parts) in SAMPLE_POWER.items():
        watts = [part * 1e-6 for part in parts]
        if name in SAMPLE_RATES:
            clock, output = SAMPLE_RATES[name]
            watts[0] = 0.5e-15 * clock + 2e-15 * output
        rows.append("\t".join([name, cell] + [repr(value) for value in watts + [sum(watts)]]))
        totals = [a + b for a, b in zip(totals, watts)]
        if cell.startswith("fake"):
            macro += sum(watts)
    (folder / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")
    activity = ['set "::so::activity(clk)" {4e+09 0.5}']
    for name, (clock, output) in SAMPLE_RATES.items():
        escaped = name.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")
        activity.append(f'set "::so::activity({escaped}.CLK)" {{{clock:g} 0.5}}')
        activity.append(f'set "::so::activity({escaped}.QN)" {{{output:g} 0.5}}')
    (folder / "activity" / "activity.tcl").write_text("\n".join(activity) + "\n")
    cell_power = sum(totals) - macro
    figures = {
        "power_mw": (sum(totals) * 1e3) + SAMPLE_STATED_MW, "internal_power_mw": totals[0] * 1e3,
        "switching_power_mw": totals[1] * 1e3, "leakage_power_mw": totals[2] * 1e3,
        "macro_power_mw": macro * 1e3 + SAMPLE_STATED_MW, "cell_area_um2": SAMPLE_CELL_AREA_UM2,
        "placed_cells": 17,
    }
    clock_names = ("clkbuf_0_clk", "u_a.u_clock_gate.u_icg", "clkbuf_leaf_0_u_a", "memory_clock_buffer_0")
    watts_of = {line.split("\t")[0]: float(line.split("\t")[5]) for line in rows[1:]}
    figures["clock_power_mw"] = sum(watts_of[name] for name in clock_names) * 1e3
    figures["sequential_power_mw"] = sum(watts_of[name] for name in SAMPLE_RATES) * 1e3
    figures["combinational_power_mw"] = cell_power * 1e3 - figures["clock_power_mw"] - figures["sequential_power_mw"]
    report = {"name": "sample", "verdict": "PASS", "figures": figures,
              "checks": {"power": {"items": [{"name": "total", "text": "on the run x, mode func, corner TT"}]}}}
    (folder / "report.json").write_text(json.dumps(report, indent=1))
    (folder / "chains.txt").write_text("chain 0 clk 3\n  u_a.first\\[0\\]$_DFF_P_\n  u_a.second$_DFF_P_\n"
                                       "  u_b.third$_DFF_P_\n")


def edit(path, old, new, count=1):
    text = path.read_text()
    if text.count(old) < count:
        raise Fault(f"self-test: {old!r} is not in {path.name}")
    path.write_text(text.replace(old, new))


def edit_figure(folder, key, factor):
    path = folder / "report.json"
    report = json.loads(path.read_text())
    report["figures"][key] *= factor
    path.write_text(json.dumps(report))


def drop_power_row(folder):
    path = folder / "power" / "instances.tsv"
    lines = path.read_text().splitlines()
    path.write_text("\n".join(line for line in lines if not line.startswith("hold2\t")) + "\n")


def rename(folder, old, new):
    for path in (folder / "layout" / "final.v", folder / "layout" / "final.def", folder / "power" / "instances.tsv"):
        edit(path, old, new)


# Each damage, the change that makes it and a piece of the failure it must give
DAMAGES = (
    ("a row dropped from instances.tsv", drop_power_row, "instances.tsv and final.def differ"),
    ("cell_area_um2 off by 0.01 um2",
     lambda folder: edit_figure(folder, "cell_area_um2", 1 + 0.01 / SAMPLE_CELL_AREA_UM2), "cell_area_um2 is"),
    ("power_mw 1% high", lambda folder: edit_figure(folder, "power_mw", 1.01), "power less macros"),
    ("clock_power_mw 1% low", lambda folder: edit_figure(folder, "clock_power_mw", 0.99), "clock_power_mw is"),
    ("a top-level cell with an unknown name", lambda folder: rename(folder, "rebuffer2", "fixup2"),
     "cannot tell the kind of fixup2"),
    ("the netlist missing", lambda folder: (folder / "layout" / "final.v").unlink(), "missing"),
    ("an unreadable netlist line",
     lambda folder: edit(folder / "layout" / "final.v", " wire clock_root;", " wire clock_root ~;"), "expected ;"),
    ("a scan input fed by logic",
     lambda folder: edit(folder / "layout" / "final.v", "hold1 (.A(first)", "hold1 (.A(sum)"),
     "to a scan input, not a register output"),
    ("a register clocked from logic",
     lambda folder: edit(folder / "layout" / "final.v", ".CLK(clock_root), .D(second)", ".CLK(sum), .D(second)"),
     "neither a buffer nor a clock gate"),
    ("a DEF cell of another type",
     lambda folder: edit(folder / "layout" / "final.def", "hold1 BUFx2_ASAP7_75t_R", "hold1 BUFx4_ASAP7_75t_R"),
     "in the DEF and a"),
    ("a power row whose parts miss its total",
     lambda folder: edit(folder / "power" / "instances.tsv", "hold4\tBUFx2_ASAP7_75t_R\t1e-07\t",
                         "hold4\tBUFx2_ASAP7_75t_R\t2e-07\t"), "do not add up"),
    ("a missing figure", lambda folder: edit(folder / "report.json", '"placed_cells"', '"placed"'),
     "has no figure placed_cells"),
    ("a chain file in another order",
     lambda folder: edit(folder / "chains.txt", "  u_a.second$_DFF_P_\n  u_b.third$_DFF_P_",
                         "  u_b.third$_DFF_P_\n  u_a.second$_DFF_P_"), "chain 0:"),
)

EXPECTED_HOLDS = {"hold1": ("a", "same"), "hold2": ("b", "gated to ungated"), "hold3": ("b", "gated to ungated"),
                  "hold4": ("d", "memory")}


def self_test(lef_folder, liberty_folder):
    failures = []
    with tempfile.TemporaryDirectory() as scratch:
        intact = Path(scratch) / "intact"
        write_sample(intact)
        try:
            _, result = build_report(Design(intact, lef_folder, liberty_folder), intact / "chains.txt")
        except Fault as error:
            print(f"power_breakdown: self-test: the intact sample fails: {error}")
            return False
        owners = result["owners"]
        checks = [
            ("hold classes", result["holds"] == EXPECTED_HOLDS),
            ("cell area set", result["area_set"].count == 17),
            ("chain attributed to u_b", owners["hold2"] == owners["hold3"] == "u_b"),
            ("memory clock buffer to u_b", owners["memory_clock_buffer_0"] == "u_b"),
            ("trunk buffer shared", owners["clkbuf_0_clk"] == "shared"),
            ("output buffer to its driver's unit", owners["rebuffer2"] == "u_b"),
            ("scan hops", sorted(label for _, _, label, _ in result["hops"]) ==
             [("a", "same"), ("b", "gated to ungated"), ("e", "port")]),
        ]
        for label, passed in checks:
            print(f"power_breakdown: self-test: intact sample, {label}: {'as expected' if passed else 'WRONG'}")
            if not passed:
                failures.append(label)
        for number, (label, damage, message) in enumerate(DAMAGES):
            folder = Path(scratch) / f"damaged{number}"
            shutil.copytree(intact, folder)
            damage(folder)
            try:
                build_report(Design(folder, lef_folder, liberty_folder), folder / "chains.txt")
                print(f"power_breakdown: self-test: {label}: passed, which is WRONG")
                failures.append(label)
            except Fault as error:
                expected = message in str(error)
                print(f"power_breakdown: self-test: {label}: fails "
                      f"{'as expected' if expected else 'for another reason, which is WRONG'} ({error})")
                if not expected:
                    failures.append(label)
    if failures:
        print("power_breakdown: FAIL: self-test went wrong on " + ", ".join(failures))
        return False
    print("power_breakdown: self-test passed, the intact sample passes and every damaged copy fails")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", nargs="?", help="sign-off run folder (report.json, power/, layout/, activity/)")
    parser.add_argument("--out", help="reStructuredText file to write, else standard output")
    parser.add_argument("--chains", help="scan chain list of the stitch step, to hold the traced hops to")
    parser.add_argument("--lef-folder", help="platform and macro LEFs (default $FLOW_HOME/platforms/asap7/lef)")
    parser.add_argument("--liberty-folder", help="platform Liberty (default $FLOW_HOME/platforms/asap7/lib/NLDM)")
    parser.add_argument("--self-test", action="store_true", help="run on a small sample, intact and damaged")
    args = parser.parse_args()
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" if os.environ.get("FLOW_HOME") else None
    if platform is None and not (args.lef_folder and args.liberty_folder):
        sys.exit("power_breakdown: FAIL: FLOW_HOME is not set and no --lef-folder and --liberty-folder were given")
    lef_folder = Path(args.lef_folder) if args.lef_folder else platform / "lef"
    liberty_folder = Path(args.liberty_folder) if args.liberty_folder else platform / "lib" / "NLDM"
    sys.setrecursionlimit(20000)
    if args.self_test:
        sys.exit(0 if self_test(lef_folder, liberty_folder) else 1)
    if not args.signoff:
        sys.exit("power_breakdown: FAIL: no sign-off folder given")
    started = time.monotonic()
    try:
        text, _ = build_report(Design(Path(args.signoff), lef_folder, liberty_folder),
                               Path(args.chains) if args.chains else None)
    except Fault as error:
        sys.exit(f"power_breakdown: FAIL: {error}")
    if args.out:
        Path(args.out).write_text(text)
    else:
        print(text)
    print(f"power_breakdown: PASS: {args.signoff} in {time.monotonic() - started:.1f} s", file=sys.stderr)


if __name__ == "__main__":
    main()
