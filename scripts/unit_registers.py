#!/usr/bin/env python3
"""Cells and registers of synthesis netlists, with the registers by unit, as a reStructuredText table.

usage: unit_registers.py LABEL=NETLIST [LABEL=NETLIST ...]

A register's unit is the first part of its instance name, or the first two where the second names a
sub-unit (u_walker.u_parse). Registers at the level's own scope count as "lane ports". The netlist is
flat, so combinational cells keep no unit and are counted only in the total.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
REGISTER_CELLS = ("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF")
MACRO_CELLS = ("fakeram", "fakeregfile")


def unit_of(name):
    parts = name.lstrip("\\").split(".")
    if len(parts) == 1:
        return "lane ports"
    if len(parts) > 2 and parts[1].startswith("u_"):
        return parts[0] + "." + parts[1]
    return parts[0]


def count(path):
    cells = 0
    macros = 0
    registers = 0
    units = {}
    in_module = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                if in_module:
                    raise SystemExit(f"{path}: more than one module; a flat netlist is expected")
                in_module = True
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            cell, name = match.groups()
            cells += 1
            if cell.startswith(MACRO_CELLS):
                macros += 1
            if cell.startswith(REGISTER_CELLS):
                registers += 1
                unit = unit_of(name)
                units[unit] = units.get(unit, 0) + 1
    if not in_module or registers == 0:
        raise SystemExit(f"{path}: not a synthesis netlist with registers")
    return {"cells": cells, "macros": macros, "registers": registers, "units": units}


def main(arguments):
    if not arguments or any("=" not in argument for argument in arguments):
        raise SystemExit(__doc__.strip().splitlines()[2])
    columns = []
    for argument in arguments:
        label, path = argument.split("=", 1)
        columns.append((label, count(path)))

    units = sorted({unit for _, figures in columns for unit in figures["units"]},
                   key=lambda unit: -max(figures["units"].get(unit, 0) for _, figures in columns))
    rows = [["cells"] + [f"{figures['cells']:,}" for _, figures in columns],
            ["of them macros"] + [f"{figures['macros']:,}" for _, figures in columns],
            ["registers"] + [f"{figures['registers']:,}" for _, figures in columns]]
    for unit in units:
        rows.append([unit] + [f"{figures['units'].get(unit, 0):,}" for _, figures in columns])

    header = ["CONTEXTS"] + [label for label, _ in columns]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    def line(cells):
        return " ".join(cells[0].ljust(widths[0]) if i == 0 else cell.rjust(widths[i])
                        for i, cell in enumerate(cells)).rstrip()
    print(rule)
    print(line(header))
    print(rule)
    for row in rows:
        print(line(row))
    print(rule)


if __name__ == "__main__":
    main(sys.argv[1:])
