#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports turned into plain wires."""

import re
import sys


def main():
    ports = set(sys.argv[1:])
    text = sys.stdin.read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text = re.sub(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", text, flags=re.M)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
