#!/usr/bin/env python3
"""Hold both routed levels to the targets that sign-off does not measure."""

import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CHAIN_BALANCE, CHAIN_MAX, PHYSICAL_ONLY, read_lef_sizes, trace_chains  # noqa: E402

LANE_UTILIZATION = 0.53
# rows come in whole sites beside macros of fixed height, which moves the floorplan's share by a few tenths
FLOORPLAN_TOLERANCE = 0.005
# repair, the clock tree and hold buffers grow cell area after the floorplan; the lane leaves room for 13%
ROUTED_UTILIZATION_MAX = 0.60
CHANNEL_MAX_UM = 12.0
SLVT_MAX = 0.28
SCAN_WIRE_MAX = 0.05
IR_DROP_MAX_PCT = 3.0
PERIOD_PS = 889.0
# the bar that sign-off puts on registers at a level's ports, applied across the lane boundary where capture is later
BOUNDARY_SKEW_MAX_PS = 0.05 * PERIOD_PS
# the top's tree is balanced to the view's latency, so an error beyond the hold uncertainty eats hold margin
VIEW_LATENCY_ERROR_MAX_PS = 8.0
# the functional mode holds scan enable low and the BIST mode register at 0, so no path crosses these lane pins
UNTIMED_GROUPS = ("scan_en", "scan_in", "scan_out", "bist_mode")
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]


def unescape(name):
    return name.replace("\\", "")


def route_length(words):
    """Length in database units of the wires of one net's ROUTED and NEW segments."""
    length = 0
    index = 0
    previous = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            previous = None
            index += 2
            continue
        if word == "RECT":
            index += 7
            continue
        if word in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
            index += 2
            continue
        if word == "VIRTUAL":
            previous = None
            index += 5
            continue
        if word == "(":
            close = words.index(")", index)
            x, y = words[index + 1], words[index + 2]
            if previous is None:
                point = (int(x), int(y))
            else:
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
            index = close + 1
            continue
        if word == "+":
            previous = None
        index += 1
    return length


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "wire": {}}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
                elif words[0] == "ROW":
                    design["rows"].append((words[2], int(words[7]) * int(words[9])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if statement[0] == "-":
                if section == "COMPONENTS":
                    entry = {"master": statement[2], "location": None, "orient": None}
                    for index, word in enumerate(statement):
                        if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                            entry["location"] = (int(statement[index + 2]), int(statement[index + 3]))
                            entry["orient"] = statement[index + 5]
                    design["components"][unescape(statement[1])] = entry
                elif section == "PINS":
                    entry = {"supply": "POWER" in statement or "GROUND" in statement, "direction": None, "location": None}
                    for index, word in enumerate(statement):
                        if word == "DIRECTION":
                            entry["direction"] = statement[index + 1]
                        elif word in ("PLACED", "FIXED", "COVER") and statement[index + 1] == "(":
                            entry["location"] = (int(statement[index + 2]), int(statement[index + 3]))
                    design["pins"][unescape(statement[1])] = entry
                elif section == "NETS":
                    name = unescape(statement[1])
                    connections = []
                    index = 2
                    while index < len(statement) and statement[index] == "(":
                        connections.append((unescape(statement[index + 1]), unescape(statement[index + 2])))
                        index += 4
                    routed = any(word in ("ROUTED", "FIXED", "COVER") for word in statement[index:])
                    design["nets"][name] = {"connections": connections, "layers": set(), "routed": routed}
                    design["wire"][name] = route_length(statement[index:])
            statement = []
    return design


def utilization(design, sizes, classes):
    site_area = {key[5:]: size[0] * size[1] for key, size in sizes.items() if key.startswith("site:")}
    rows = sum(site_area.get(site, 0.0) * count for site, count in design["rows"])
    cells = 0.0
    for component in design["components"].values():
        master = component["master"]
        if classes.get(master) == "CORE" and not master.startswith(PHYSICAL_ONLY) and master in sizes:
            cells += sizes[master][0] * sizes[master][1]
    return cells / rows if rows else 0.0


def slvt_share(design, classes):
    cells = [component["master"] for component in design["components"].values()
             if classes.get(component["master"]) == "CORE" and not component["master"].startswith(PHYSICAL_ONLY)]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    return slvt, len(cells)


def read_lef_pins(paths):
    """Class and signal pin directions of every macro in the abstracts."""
    cells, macro, pin = {}, None, None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    cells[macro] = {"class": None, "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cells[macro]["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    cells[macro]["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin:
                    cells[macro]["pins"][pin] = words[1]
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    del cells[macro]["pins"][pin]
                    pin = None
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro, pin = None, None
    return cells


# kit cells by family; a latch passes its D pin, which is how a lockup latch sits in a chain
FLOPS = re.compile(r"^(SDF|DFF|DFH|ASYNC_DFF)")
LATCHES = re.compile(r"^(DLL|DHL)")
CLOCK_GATES = re.compile(r"^ICG")
GATES = re.compile(r"^(A2O1A1|AND|AO|BUF|CKINV|FA|HA|HB|INV|MAJ|NAND|NOR|O2A1O1|OA|OR|TIE|XNOR|XOR)")
SCAN_IN = re.compile(r"^scan_in(\[\d+\])?$")
SCAN_OUT = re.compile(r"^scan_out(\[\d+\])?$")
SCAN_ENABLE = "scan_en"


def scan_wire(design, cells):
    """Chain wire, scan enable wire and routed signal wire of one level, in um, and what could not be
    classified.

    Chain wire is followed from each scan source (a scan_in port, a flop's output, a block's scan_out pin)
    through buffers, inverters, gates and latches up to the next scan input (a scan flop's SI pin, a
    block's scan_in pin) or a scan_out port. A net counts whole when every one of its loads lies on such
    a path. Of a net that also feeds functional logic only the distance from its driver to each of its
    loads on such a path counts, taken between the cells' origins.

    Scan enable wire is followed from the scan_en port through buffers and inverters. A net of that tree
    counts whole when every load is a scan enable pin (a scan flop's SE, a clock gate's SE, a block's
    scan_en pin) or a cell whose outputs all carry scan alone, such as the gates on the chain ends. A net
    of the tree that feeds no such load is functional and is not counted, and one that feeds both cannot
    be classified."""
    dbu = design["dbu"]
    total = sum(design["wire"].values())
    problems = []
    loads, driver = {}, {}
    for name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            if instance == "PIN":
                direction = design["pins"].get(pin, {}).get("direction")
                if direction == "INPUT":
                    driver[name] = (instance, pin)
                else:
                    loads.setdefault(name, []).append((instance, pin, direction))
                continue
            master = design["components"].get(instance, {}).get("master")
            direction = cells.get(master, {}).get("pins", {}).get(pin)
            if direction == "OUTPUT":
                driver[name] = (instance, pin)
            else:
                loads.setdefault(name, []).append((instance, pin, direction))
    outputs = {}
    for name, (instance, pin) in driver.items():
        outputs.setdefault(instance, []).append(name)

    # each load as a scan input, a cell that passes the bit on, or the end of a functional path
    def kind(instance, pin, direction):
        if instance == "PIN":
            if direction != "OUTPUT":
                return "unknown", "port %s has no direction" % pin
            return ("scan", None) if SCAN_OUT.match(pin) else ("function", None)
        master = design["components"].get(instance, {}).get("master")
        if master is None:
            return "unknown", "%s is not among the components" % instance
        if master not in cells:
            return "unknown", "%s (%s) is in no abstract" % (instance, master)
        if direction is None:
            return "unknown", "pin %s of %s (%s) is not a signal pin of its abstract" % (pin, instance, master)
        if direction != "INPUT":
            return "unknown", "pin %s of %s (%s) is %s" % (pin, instance, master, direction)
        if cells[master]["class"] == "BLOCK":
            if pin == SCAN_ENABLE:
                return "enable", None
            return ("scan", None) if SCAN_IN.match(pin) else ("function", None)
        if FLOPS.match(master):
            if pin == "SE":
                return "enable", None
            return ("scan", None) if pin == "SI" else ("function", None)
        if LATCHES.match(master):
            return ("pass", None) if pin == "D" else ("function", None)
        if CLOCK_GATES.match(master):
            return ("enable", None) if pin == "SE" else ("function", None)
        if GATES.match(master):
            return "pass", None
        return "unknown", "%s (%s) is of no known kind" % (instance, master)

    classified = {}

    def classify(name):
        if name not in classified:
            found = []
            for instance, pin, direction in loads.get(name, []):
                what, problem = kind(instance, pin, direction)
                if problem:
                    problems.append("net %s: %s" % (name, problem))
                found.append((instance, pin, what))
            classified[name] = found
        return classified[name]

    # a net is scan-only when every load is a scan input, a scan enable pin or a cell all of whose outputs
    # are scan-only; a loop through latches reads as functional
    only = {}

    def scan_only(name):
        if name in only:
            return only[name]
        only[name] = False
        found = classify(name)
        result = bool(found)
        for instance, pin, what in found:
            if what == "pass":
                following = outputs.get(instance, [])
                result = bool(following) and all(scan_only(net) for net in following)
            elif what not in ("scan", "enable"):
                result = False
            if not result:
                break
        only[name] = result
        return result

    def location(instance, pin):
        if instance == "PIN":
            return design["pins"].get(pin, {}).get("location")
        return design["components"].get(instance, {}).get("location")

    counted = set()
    scan = 0

    def follow(name):
        nonlocal scan
        if name in counted:
            return
        counted.add(name)
        if scan_only(name):
            length = design["wire"][name]
            branches = [(instance, pin, outputs.get(instance, []) if what == "pass" else [])
                        for instance, pin, what in classify(name)]
        else:
            length = 0
            branches = []
            start = location(*driver[name]) if name in driver else None
            for instance, pin, what in classify(name):
                following = [net for net in outputs.get(instance, []) if what == "pass" and scan_only(net)]
                if what != "scan" and not following:
                    continue
                end = location(instance, pin)
                if start is None or end is None:
                    problems.append("net %s: no placement to measure its scan branch to %s %s" % (name, instance, pin))
                else:
                    length += abs(start[0] - end[0]) + abs(start[1] - end[1])
                branches.append((instance, pin, following))
            if not branches:
                return
        if not design["nets"][name]["routed"]:
            problems.append("net %s carries scan and has no routing" % name)
        scan += length
        for instance, pin, following in branches:
            for net in following:
                follow(net)

    # scan enable tree, through cells of one input
    enable = 0
    functional = []

    def single(instance):
        master = design["components"].get(instance, {}).get("master")
        pins = cells.get(master, {}).get("pins", {})
        return sum(1 for direction in pins.values() if direction == "INPUT") == 1

    def reaches_enable(name, seen):
        if name in seen:
            return False
        seen.add(name)
        for instance, pin, what in classify(name):
            if what == "enable" or (what == "pass" and scan_only_outputs(instance)):
                return True
            if what == "pass" and single(instance) and any(reaches_enable(net, seen) for net in outputs.get(instance, [])):
                return True
        return False

    def scan_only_outputs(instance):
        following = outputs.get(instance, [])
        return bool(following) and all(scan_only(net) for net in following)

    def follow_enable(name):
        nonlocal enable
        if name in counted:
            return
        counted.add(name)
        found = classify(name)
        if scan_only(name):
            if not design["nets"][name]["routed"]:
                problems.append("net %s carries scan enable and has no routing" % name)
            enable += design["wire"][name]
        elif reaches_enable(name, set()):
            # a buffer that leads on to the shared net is not named here, as that net is named itself
            others = ["%s %s" % (instance, pin) for instance, pin, what in found
                      if what not in ("scan", "enable") and not (what == "pass" and scan_only_outputs(instance))
                      and not (what == "pass" and single(instance)
                               and any(reaches_enable(net, set()) for net in outputs.get(instance, [])))]
            if others:
                problems.append("net %s of the scan enable tree also feeds %s" % (name, ", ".join(others[:4])
                                                                                 + (", ..." if len(others) > 4 else "")))
        else:
            functional.append(name)
            return
        for instance, pin, what in found:
            if what == "pass" and single(instance):
                for net in outputs.get(instance, []):
                    follow_enable(net)

    # every scan port must have its direction
    for name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            if (SCAN_IN.match(pin) or SCAN_OUT.match(pin)) and instance == "PIN" \
                    and design["pins"].get(pin, {}).get("direction") not in ("INPUT", "OUTPUT"):
                problems.append("net %s: scan port %s has no direction" % (name, pin))

    sources = []
    for name, (instance, pin) in driver.items():
        if instance == "PIN":
            if SCAN_IN.match(pin):
                sources.append(name)
            continue
        master = design["components"][instance]["master"]
        if (cells[master]["class"] == "BLOCK" and SCAN_OUT.match(pin)) or FLOPS.match(master):
            sources.append(name)
    for name in sorted(sources):
        follow(name)
    for name, (instance, pin) in sorted(driver.items()):
        if instance == "PIN" and pin == SCAN_ENABLE:
            follow_enable(name)

    # a scan input or scan enable pin that no source reached is followed from its own driver, and without
    # one it is unknown
    for name, net in sorted(design["nets"].items()):
        if name in counted:
            continue
        for instance, pin in net["connections"]:
            master = design["components"].get(instance, {}).get("master", "")
            chain = (instance == "PIN" and SCAN_OUT.match(pin)) or (pin == "SI" and FLOPS.match(master)) \
                or (instance != "PIN" and SCAN_IN.match(pin))
            enabled = pin in ("SE", SCAN_ENABLE) and instance != "PIN" \
                and kind(instance, pin, cells.get(master, {}).get("pins", {}).get(pin))[0] == "enable"
            if chain or enabled:
                if name not in driver:
                    problems.append("net %s: scan %s %s %s has no driver that its abstract names"
                                    % (name, "input" if chain else "enable pin", instance, pin))
                elif chain:
                    follow(name)
                else:
                    follow_enable(name)
                break
    return scan / dbu, enable / dbu, functional, total / dbu, problems


def report_figure(path, figure):
    if not path or not os.path.exists(path):
        return None
    with open(path) as handle:
        report = json.load(handle)
    values = []
    for figures in [report.get("figures", {})] + [check.get("figures", {}) for check in report.get("checks", {}).values()]:
        for key, value in figures.items():
            if (key == figure or key.startswith(figure + "_")) and isinstance(value, (int, float)):
                values.append(value)
    return max(values) if values else None


def liberty_latency(path):
    """Clock tree latency inside the lane, as its timing view gives it on core_clk, in ps."""
    with open(path) as handle:
        text = handle.read()
    unit = 1000.0 if re.search(r'time_unit\s*:\s*"1ns"', text) else 1.0
    values = {}
    for kind in ("min", "max"):
        found = re.findall(r"timing_type\s*:\s*%s_clock_tree_path\s*;.*?values\s*\(\s*\"([-\d.e]+)" % kind, text, re.S)
        if found:
            pick = min if kind == "min" else max
            values[kind] = pick(float(value) for value in found) * unit
    return values


def lane_pin_groups(path):
    """Signal pins of the lane's abstract, a bus counted once."""
    groups = set()
    with open(path) as handle:
        for statement in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", handle.read(), re.M | re.S):
            if not re.search(r"\bUSE\s+(POWER|GROUND)\b", statement.group(2)):
                groups.add(re.sub(r"\[\d+\]$", "", statement.group(1)))
    return groups


def boundary_sections(path):
    """The flat timing report across the lane pins, as one section for each lane, pin group and check (setup,
    hold, or clock for a clock pin, which is not reported). Each path gives the clock latency, in ps, at both
    registers, the common path's pessimism credit, and where the capture register is in a lane, the latency
    at its first cell there. A section that holds neither paths nor the note that there are none is
    unparsable and comes back as None."""
    with open(path) as handle:
        text = handle.read()
    marker = re.compile(r"^Boundary group (\S+) (\S+) (setup|hold|clock)$", re.M)
    line = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+) \(", re.M)
    edge = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)", re.M)
    sections = {}
    found = list(marker.finditer(text))
    for index, match in enumerate(found):
        body = text[match.end():found[index + 1].start() if index + 1 < len(found) else len(text)]
        key = match.group(1, 2, 3)
        blocks = [block for block in re.split(r"\n(?=Startpoint:)", body) if block.startswith("Startpoint:")]
        if match.group(3) == "clock" or (not blocks and "No paths found." in body):
            sections[key] = []
            continue
        paths = []
        for block in blocks:
            start = re.search(r"Startpoint: (\S+)", block)
            end = re.search(r"Endpoint: (\S+)\s+\(([^)]*)\)", block)
            if not start or not end or "data arrival time" not in block:
                paths = None
                break
            # a clock gate's enable is timed against the gate's own clock pin, which sits in the tree
            # ahead of the registers that it clocks, so its arrival is no register's
            if "clock gating" in end.group(2):
                paths.append({"from": start.group(1), "to": end.group(1), "launch": None, "gate": True})
                continue
            launch_part, capture_part = block.split("data arrival time", 1)
            launch_edge, capture_edge = edge.search(launch_part), edge.search(capture_part)
            # the first pin of the register itself is its clock pin; a path from or to a port has none
            launch = [float(pin.group(2)) for pin in line.finditer(launch_part) if pin.group(3).startswith(start.group(1) + "/")]
            capture = [float(pin.group(2)) for pin in line.finditer(capture_part) if pin.group(3).startswith(end.group(1) + "/")]
            entry = [(pin.group(3).split("/")[0], float(pin.group(2))) for pin in line.finditer(capture_part)
                     if re.match(r"u_lane\d/", pin.group(3))]
            # the common path's early and late derates are pessimism, not skew; a report without the line
            # gets no credit
            credit = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism", capture_part, re.M)
            if launch and capture and launch_edge and capture_edge:
                offset = float(capture_edge.group(2))
                paths.append({"from": start.group(1), "to": end.group(1), "launch": launch[0] - float(launch_edge.group(2)),
                              "capture": capture[0] - offset, "credit": float(credit.group(1)) if credit else 0.0,
                              "lane_pin": (entry[0][0], entry[0][1] - offset) if entry else None})
            else:
                paths.append({"from": start.group(1), "to": end.group(1), "launch": None, "gate": False})
        sections[key] = paths
    return sections


def skew(entry):
    return entry["capture"] - entry["launch"] + entry["credit"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-def", required=True, help="routed lane")
    parser.add_argument("--lane-floorplan-def", help="lane after the floorplan")
    parser.add_argument("--top-def", required=True, help="routed top")
    parser.add_argument("--lane-lef", required=True, help="the lane's abstract")
    parser.add_argument("--lane-liberty", action="append", default=[], help="the lane's timing views")
    parser.add_argument("--lane-report", help="sign-off report.json of the lane")
    parser.add_argument("--top-report", help="sign-off report.json of the top")
    parser.add_argument("--boundary", action="append", default=[], help="flat timing reports of the paths across the lane pins")
    arguments = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    abstracts = sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))) + [arguments.lane_lef]
    sizes, classes = read_lef_sizes(abstracts)
    macros = read_lef_pins(abstracts)
    failures, notes = [], []

    def result(ok, text):
        (notes if ok else failures).append(text)

    lane = read_def(arguments.lane_def)
    top = read_def(arguments.top_def)

    # lane utilization
    if arguments.lane_floorplan_def:
        share = utilization(read_def(arguments.lane_floorplan_def), sizes, classes)
        result(abs(share - LANE_UTILIZATION) <= FLOORPLAN_TOLERANCE,
               "lane utilization at the floorplan %.1f%% against %.0f%% +- %.1f" % (100 * share, 100 * LANE_UTILIZATION, 100 * FLOORPLAN_TOLERANCE))
    share = utilization(lane, sizes, classes)
    result(LANE_UTILIZATION - FLOORPLAN_TOLERANCE <= share <= ROUTED_UTILIZATION_MAX,
           "lane utilization routed %.1f%% against %.1f%% to %.0f%%" % (100 * share, 100 * (LANE_UTILIZATION - FLOORPLAN_TOLERANCE), 100 * ROUTED_UTILIZATION_MAX))

    # channels between the lanes, west to east
    width = sizes.get("sni_lane", (0, 0))[0]
    placed = sorted((top["components"][name]["location"][0], name) for name in LANES
                    if name in top["components"] and top["components"][name]["location"])
    if len(placed) != len(LANES):
        failures.append("the top places %d of the %d lanes" % (len(placed), len(LANES)))
    for (left, left_name), (right, right_name) in zip(placed, placed[1:]):
        channel = (right - left) / top["dbu"] - width
        if channel < 0:
            failures.append("%s and %s overlap by %.2f um" % (left_name, right_name, -channel))
        else:
            result(channel <= CHANNEL_MAX_UM, "channel %s to %s %.2f um against at most %.0f" % (left_name, right_name, channel, CHANNEL_MAX_UM))

    # SLVT share of each level's cells, and of the block with its four lanes
    lane_slvt, lane_cells = slvt_share(lane, classes)
    top_slvt, top_cells = slvt_share(top, classes)
    for level, slvt, cells in (("sni_lane", lane_slvt, lane_cells), ("panaro_sni own", top_slvt, top_cells),
                               ("block", top_slvt + 4 * lane_slvt, top_cells + 4 * lane_cells)):
        share = slvt / cells if cells else 1.0
        result(share <= SLVT_MAX, "SLVT %s %d of %d cells, %.1f%% against at most %.0f%%" % (level, slvt, cells, 100 * share, 100 * SLVT_MAX))

    # chains of both levels
    lane_chains = trace_chains(lane, "scan_in")
    top_chains = trace_chains(top, "scan_in", lane_chains)
    lengths = list(lane_chains.values()) + list(top_chains.values())
    if not lane_chains or not top_chains:
        failures.append("no chains traced (lane %d, top %d)" % (len(lane_chains), len(top_chains)))
    else:
        longest, shortest = max(lengths), min(lengths)
        result(longest <= CHAIN_MAX, "chains: lane %d of %d to %d flops, top %d of %d to %d, longest %d against at most %d"
               % (len(lane_chains), min(lane_chains.values()), max(lane_chains.values()),
                  len(top_chains), min(top_chains.values()), max(top_chains.values()), longest, CHAIN_MAX))
        spread = (longest - shortest) / longest if longest else 1.0
        result(spread <= CHAIN_BALANCE, "chain balance %d to %d flops, %.1f%% of the longest against at most %.0f%%"
               % (shortest, longest, 100 * spread, 100 * CHAIN_BALANCE))

    # scan wire against routed signal wire, the lane counted four times
    lane_chain, lane_enable, lane_functional, lane_wire, lane_problems = scan_wire(lane, macros)
    top_chain, top_enable, top_functional, top_wire, top_problems = scan_wire(top, macros)
    lane_scan = lane_chain + lane_enable
    top_scan = top_chain + top_enable
    for path, nets in ((arguments.lane_def, lane_functional), (arguments.top_def, top_functional)):
        if nets:
            notes.append("%s: the scan enable tree from net %s on feeds functional logic alone and is not counted" % (
                path, ", ".join(nets[:6]) + (", ..." if len(nets) > 6 else "")))
    for path, problems in ((arguments.lane_def, lane_problems), (arguments.top_def, top_problems)):
        if problems:
            failures.append("scan wire cannot be measured in %s (%d findings): %s" % (path, len(problems), "; ".join(problems[:6])
                                                                                     + ("; ..." if len(problems) > 6 else "")))
    if not lane_wire or not top_wire:
        failures.append("no routed signal wire in %s" % " and ".join(
            path for path, wire in ((arguments.lane_def, lane_wire), (arguments.top_def, top_wire)) if not wire))
    scan = top_scan + 4 * lane_scan
    wire = top_wire + 4 * lane_wire
    if wire:
        result(scan / wire <= SCAN_WIRE_MAX and not lane_problems + top_problems,
               "scan wire %.0f of %.0f um of signal wire, %.2f%% against under %.0f%%, chains %.0f and scan enable %.0f "
               "(lane %.1f of %.1f um, %.2f%%, chains %.1f and scan enable %.1f; top %.1f of %.1f um, %.2f%%, chains %.1f "
               "and scan enable %.1f)"
               % (scan, wire, 100 * scan / wire, 100 * SCAN_WIRE_MAX, top_chain + 4 * lane_chain, top_enable + 4 * lane_enable,
                  lane_scan, lane_wire, 100 * lane_scan / lane_wire if lane_wire else 0, lane_chain, lane_enable,
                  top_scan, top_wire, 100 * top_scan / top_wire if top_wire else 0, top_chain, top_enable))

    # IR drop of the two levels together
    lane_drop = report_figure(arguments.lane_report, "ir_drop_pct")
    top_drop = report_figure(arguments.top_report, "ir_drop_pct")
    if lane_drop is None or top_drop is None:
        failures.append("IR drop not in the sign-off reports (lane %s, top %s)" % (
            arguments.lane_report if lane_drop is None else lane_drop, arguments.top_report if top_drop is None else top_drop))
    else:
        result(lane_drop + top_drop <= IR_DROP_MAX_PCT, "IR drop %.2f%% in the lane and %.2f%% at the top, %.2f%% against at most %.0f%%"
               % (lane_drop, top_drop, lane_drop + top_drop, IR_DROP_MAX_PCT))

    # clock skew and insertion delay across the lane boundary
    views = {}
    for path in arguments.lane_liberty:
        if os.path.exists(path):
            views[os.path.basename(path)] = liberty_latency(path)
    reports = [path for pattern in arguments.boundary for path in sorted(glob.glob(pattern))]
    if not reports:
        failures.append("no flat timing report of the lane boundary")
    corners = {re.sub(r"^sni_lane_|\.lib$", "", os.path.basename(path)) for path in arguments.lane_liberty}
    for corner in sorted(corners - {os.path.basename(path).split(".")[1] for path in reports if os.path.basename(path).count(".") > 1}):
        failures.append("no flat timing report of the lane boundary at the %s corner" % corner)
    groups = lane_pin_groups(arguments.lane_lef) if os.path.exists(arguments.lane_lef) else set()
    if not groups:
        failures.append("no signal pins in the lane's abstract %s" % arguments.lane_lef)
    overall = []
    for path in reports:
        name = os.path.basename(path)
        corner = name.split(".")[1] if "." in name else ""
        sections = boundary_sections(path)
        if not sections:
            failures.append("%s holds no section of the lane pins" % path)
            continue

        # every signal pin group of every lane, for setup and hold, or as a clock
        missing, unparsable, untimed = [], [], set()
        for lane_name in LANES:
            for group in sorted(groups):
                if (lane_name, group, "clock") in sections:
                    continue
                for check in ("setup", "hold"):
                    key = (lane_name, group, check)
                    if key not in sections:
                        missing.append("%s/%s %s" % key)
                    elif sections[key] is None:
                        unparsable.append("%s/%s %s" % key)
                if all(sections.get((lane_name, group, check)) == [] for check in ("setup", "hold")):
                    untimed.add(group)
        if missing:
            failures.append("%s: no section for %d lane pin groups and checks: %s" % (name, len(missing), ", ".join(missing[:8])
                                                                                   + (", ..." if len(missing) > 8 else "")))
        if unparsable:
            failures.append("%s: %d sections cannot be read: %s" % (name, len(unparsable), ", ".join(unparsable[:8])))
        clocks = sorted({group for lane_name, group, check in sections if check == "clock"})
        if clocks:
            notes.append("%s: clock pins %s left out" % (name, ", ".join(clocks)))
        held = sorted(untimed & set(UNTIMED_GROUPS))
        if held:
            notes.append("%s: no path crosses %s, which the mode holds constant" % (name, ", ".join(held)))
        if untimed - set(UNTIMED_GROUPS):
            failures.append("%s: no path crosses %s" % (name, ", ".join(sorted(untimed - set(UNTIMED_GROUPS)))))

        # skew over every path with registers at both ends. A capture clock later than the launch clock
        # eats hold, and the bar was derived for that side from hold timing at the fast corner, so it is
        # taken on hold paths, which carry the early derate on the launch clock and the late derate on the
        # capture clock. Setup paths read the same clock pair with the late derate at launch and the early
        # one at capture, lower by about a tenth of the unshared clock path, and are printed beside it. A
        # capture clock earlier than launch eats setup, which flat setup slack judges, so that side is
        # printed for each group and not held to the bar.
        paths = []
        for (lane_name, group, check), found in sorted(sections.items()):
            for entry in found or []:
                if entry["launch"] is not None:
                    paths.append(dict(entry, lane=lane_name, group=group, check=check))
        hold_paths = [entry for entry in paths if entry["check"] == "hold"]
        if not hold_paths:
            failures.append("%s holds no hold path with propagated clocks at both ends" % path)
            continue
        def describe(entry):
            return "%.1f ps %s on %s, %s -> %s (launch %.1f, capture %.1f, common path %.1f)" % (
                skew(entry), entry["check"], entry["lane"], entry["from"], entry["to"], entry["launch"], entry["capture"], entry["credit"])
        for group in sorted({entry["group"] for entry in paths}):
            found = [entry for entry in paths if entry["group"] == group]
            hold = [entry for entry in found if entry["check"] == "hold"]
            setup = [entry for entry in found if entry["check"] == "setup"]
            later = ("capture later %s" % describe(max(hold, key=skew))) if hold else "capture later: no hold path with registers at both ends"
            reading = (", setup reading %.1f ps" % skew(max(setup, key=skew))) if setup else ""
            earliest = min(found, key=skew)
            earlier = ("capture earlier %s, setup side, judged by flat setup slack" % describe(earliest)) if skew(earliest) < 0 \
                else "no path captures earlier"
            notes.append("%s: pin group %-13s %s%s; %s" % (name, group, later, reading, earlier))
        setup = [entry for entry in paths if entry["check"] == "setup"]
        if setup:
            entry = max(setup, key=skew)
            notes.append("%s: capture later on setup paths, for information, in pin group %s, %s" % (name, entry["group"], describe(entry)))
        earliest = min(paths, key=skew)
        if skew(earliest) < 0:
            notes.append("%s: capture earlier in pin group %s, %s, setup side, judged by flat setup slack" % (
                name, earliest["group"], describe(earliest)))
        gates = sorted({entry["to"] for found in sections.values() for entry in found or [] if entry.get("gate")})
        if gates:
            notes.append("%s: %d clock gates' enables left out of the skew: %s" % (name, len(gates), ", ".join(gates)))
        without = sorted({key[1] for key, found in sections.items() for entry in found or []
                          if entry["launch"] is None and not entry["gate"]} - {entry["group"] for entry in paths})
        if without:
            notes.append("%s: pin groups whose reported paths start or end at a port, with no skew taken: %s" % (name, ", ".join(without)))
        worst = max(hold_paths, key=skew)
        overall.append((name, worst, earliest))
        result(skew(worst) <= BOUNDARY_SKEW_MAX_PS,
               "%s: boundary skew, capture later, %.1f ps over %d hold paths of %d pin groups, worst in pin group %s, %s: "
               "%s -> %s (launch %.1f ps, capture %.1f ps, common path %.1f ps) against at most %.1f"
               % (name, skew(worst), len(hold_paths), len({entry["group"] for entry in hold_paths}), worst["group"], worst["lane"],
                  worst["from"], worst["to"], worst["launch"], worst["capture"], worst["credit"], BOUNDARY_SKEW_MAX_PS))

        # the view gives the lane's registers a range of latency, from its earliest to its latest, and each
        # register in flat timing must fall inside it; the range matches the late arrivals that hold paths
        # capture with, and a setup path captures with the early derate, so only hold paths are held to it
        view = next((latency for view_name, latency in views.items() if corner and corner in view_name), None)
        inside = [entry for entry in paths if entry["check"] == "hold" and entry["lane_pin"] and "/" in entry["to"]
                  and entry["to"].startswith(entry["lane_pin"][0])]
        if view is None or "max" not in view or "min" not in view:
            failures.append("%s: no clock tree latency in a %s view of the lane" % (name, corner))
        elif inside:
            def outside(item):
                flat = item["capture"] - item["lane_pin"][1]
                return max(view["min"] - flat, flat - view["max"], 0.0), flat
            entry = max(inside, key=outside)
            error, flat = outside(entry)
            result(error <= VIEW_LATENCY_ERROR_MAX_PS,
                   "%s: insertion delay %.1f ps at %s (%s), %.1f ps of it inside the lane, where the view gives %.1f to %.1f "
                   "(%.1f outside against at most %.0f)"
                   % (name, entry["capture"], entry["to"], entry["group"], flat, view["min"], view["max"], error,
                      VIEW_LATENCY_ERROR_MAX_PS))
        else:
            failures.append("%s: no hold path that ends inside a lane shows the clock at the lane's core_clk pin" % name)
    if len(overall) > 1:
        name, worst, _ = max(overall, key=lambda item: skew(item[1]))
        notes.append("boundary skew over all lane pins and reports, capture later, %.1f ps on hold paths, in %s, pin group %s"
                     % (skew(worst), name, worst["group"]))
        name, _, earliest = min(overall, key=lambda item: skew(item[2]))
        notes.append("capture earlier over all reports %.1f ps, in %s, pin group %s, setup side, judged by flat setup slack"
                     % (skew(earliest), name, earliest["group"]))

    for note in notes:
        print("note: " + note)
    for failure in failures:
        print("FAIL: " + failure)
    print("targets check: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
