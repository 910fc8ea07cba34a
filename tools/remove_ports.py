#!/usr/bin/env python3
"""Turn output ports of a flat structural netlist into plain wires.

The equivalence check compares functional outputs only, so ports that scan adds or rewires
(scan_out) are taken off the netlist as they are taken off the reference."""

import re
import sys


def main():
    source, target, *names = sys.argv[1:]
    text = open(source).read()
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module header in {source}")
    ports = [port.strip() for port in header[1].split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"remove_ports: {source} has no port {' '.join(missing)}")
    kept = ",\n    ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + "\n    " + kept + text[header.end(1):]
    for name in names:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(name)}\s*;)", r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {name} in {source}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
