#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into wires."""

import argparse
import re
import sys


def remove_ports(text, top, ports):
    header = re.compile(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", re.S)
    found = header.search(text)
    if found is None:
        sys.exit(f"no module {top} in the netlist")

    names = [name.strip() for name in found.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"module {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:found.start(1)] + ",\n    ".join(kept) + text[found.end(1):]

    # The driver stays in place, so the port's net only loses its pin.
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"port {port} is not declared as an output")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("source")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    with open(arguments.source) as source:
        text = source.read()
    text = remove_ports(text, arguments.top, arguments.port)
    with open(arguments.copy, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
