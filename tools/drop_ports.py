#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_ports.py
# Turns netlist output ports into internal wires
# ----------------------------------------------------------------------------
"""Usage: drop_ports.py TOP PORT.. < netlist.v > copy.v

The equivalence check compares the scan-free reference with a copy of the
netlist whose scan outputs are plain wires, so that their drivers stay.
"""

import re
import sys


def main():
    top = sys.argv[1]
    ports = set(sys.argv[2:])
    text = sys.stdin.read()

    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports: module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"drop_ports: no port {' '.join(sorted(missing))} in {top}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port}")

    sys.stdout.write(text)


if __name__ == "__main__":
    main()
