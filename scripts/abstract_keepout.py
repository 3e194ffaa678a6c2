#!/usr/bin/env python3
"""Open a level's keep-out regions in its abstract, so that the chip can place and route there."""

import argparse
import re
import sys

BLOCKAGE = re.compile(r"^\s*-\s+(LAYER\s+(\S+)|PLACEMENT)(.*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
LEF_RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")


def keepouts(def_path):
    """Rectangles, in microns, that are a hard placement blockage and a routing blockage at once, with the
    routing layers blocked over each."""
    units, placement, routing = None, set(), {}
    inside = False
    with open(def_path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("BLOCKAGES"):
                inside = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif inside:
                match = BLOCKAGE.match(line)
                if not match:
                    continue
                rect = tuple(int(value) for value in match.group(4, 5, 6, 7))
                if match.group(1) == "PLACEMENT":
                    if "SOFT" not in match.group(3) and "PARTIAL" not in match.group(3):
                        placement.add(rect)
                else:
                    routing.setdefault(rect, set()).add(match.group(2))
    if units is None:
        sys.exit("no UNITS line in %s" % def_path)
    return [(tuple(value / units for value in rect), routing[rect]) for rect in sorted(placement) if rect in routing]


def subtract(rect, hole):
    """Parts of rect outside hole."""
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = hole
    if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
        return [rect]
    parts = []
    if hy1 > y1:
        parts.append((x1, y1, x2, hy1))
    if hy2 < y2:
        parts.append((x1, hy2, x2, y2))
    if hx1 > x1:
        parts.append((x1, max(y1, hy1), hx1, min(y2, hy2)))
    if hx2 < x2:
        parts.append((hx2, max(y1, hy1), x2, min(y2, hy2)))
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the level's final DEF")
    parser.add_argument("--lef", required=True, help="abstract as written by the router")
    parser.add_argument("--routing-layers", default="M1 M2 M3 M4 M5 M6 M7 M8 M9")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    routing_layers = set(arguments.routing_layers.split())
    holes = keepouts(arguments.def_path)

    # a routing layer opens where the DEF blocks it, any other layer of the obstruction where no cell is
    lines = open(arguments.lef).read().splitlines()
    output, layer, in_obs, opened = [], None, False, 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
        elif in_obs and stripped == "END":
            in_obs = False
        elif in_obs and stripped.startswith("LAYER"):
            layer = stripped.split()[1]
        match = LEF_RECT.match(line) if in_obs else None
        if not match:
            output.append(line)
            continue
        rect = tuple(float(value) for value in match.group(2, 3, 4, 5))
        pieces = [rect]
        for hole, blocked in holes:
            if layer in routing_layers and layer not in blocked:
                continue
            pieces = [part for piece in pieces for part in subtract(piece, hole)]
        if pieces == [rect]:
            output.append(line)
            continue
        opened += 1
        for piece in pieces:
            output.append("%sRECT %s ;" % (match.group(1), " ".join("%g" % value for value in piece)))

    with open(arguments.output, "w") as stream:
        stream.write("\n".join(output) + "\n")
    for hole, blocked in holes:
        print("keep-out %.3f %.3f %.3f %.3f opened on %s and the layers without routing" % (*hole, " ".join(sorted(blocked))))
    print("%d obstruction rectangles cut" % opened)
    return 0


if __name__ == "__main__":
    sys.exit(main())
