#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import sys

TARGETS = {
    "sni_lane": {
        "utilization": 0.53,
        "placed_utilization": (0.49, 0.62),
        "height_um": (247.0, 251.0),
        "top_layer": "M6",
        "supply_layer": "M6",
        "sides": [
            ("disp_*", "south"),
            ("scan_*", "south"),
            ("core_clk", "south"),
            ("res_*", "north"),
            ("slot_free*", "north"),
            ("lreg_*", "west"),
            ("bist_*", "west"),
            ("core_rst_n", "west"),
        ],
        "keepouts": [],
        "chain_ports": "scan_in",
    },
    "panaro_sni": {
        "utilization": None,
        "placed_utilization": None,
        # the strips and edge clearance above and below the lane row, as the floorplan derives them from
        # the macros (Top outline): 2.16 + 111.24 + 75.60 + 2.16 um
        "height_over_block_um": (189.0, 194.0),
        "aspect": (1.5, 1.7),
        "top_layer": "M7",
        "supply_layer": "M9",
        "sides": [
            ("seg_*", "south"),
            ("core_clk", "south"),
            ("core_rst_n", "south"),
            ("name_*", "north"),
            ("h*", "west"),
            ("scan_*", "west"),
            ("test_mode", "west"),
        ],
        # the fuse bank's square at the northeast corner: no cells, no signal wires on M1 to M7
        "keepouts": [("northeast", 40.0, ["M1", "M2", "M3", "M4", "M5", "M6", "M7"])],
        "chain_ports": "scan_in",
        "blocks": "sni_lane",
        "channel_um": 12.0,
    },
}
MACRO_ORIENTATIONS = {"N", "FN"}
CHAIN_MAX = 400
CHAIN_BALANCE = 0.05
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
# the chain passes buffers, inverters, lockup latches and the gates that scan_en opens at the ports
CHAIN_PASS = re.compile(r"^(BUF|HB|INV|DLL|AND2)")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


def read_lef_sizes(paths):
    sizes, classes, site = {}, {}, None
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "CLASS" and macro:
                    classes[macro] = words[1]
                elif words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                    if macro:
                        sizes[macro] = size
                    elif site:
                        sizes["site:" + site] = size
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "special_layers": set()}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) for value in die.groups()]

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+)", text, re.M):
        design["rows"].append((row.group(1), int(row.group(4)) * int(row.group(5))))
    for words in statements(section("COMPONENTS")):
        if words[0] != "-":
            continue
        entry = {"master": words[2], "location": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["location"] = (int(words[index + 2]), int(words[index + 3]))
                entry["orient"] = words[index + 5]
        design["components"][words[1].replace("\\", "")] = entry
    for words in statements(section("PINS")):
        if words[0] != "-":
            continue
        entry = {"layers": [], "location": None, "supply": "POWER" in words or "GROUND" in words}
        for index, word in enumerate(words):
            if word == "LAYER":
                entry["layers"].append(words[index + 1])
            if word in ("PLACED", "FIXED", "COVER"):
                entry["location"] = (int(words[index + 2]), int(words[index + 3]))
        design["pins"][words[1].replace("\\", "")] = entry
    for words in statements(section("NETS")):
        if words[0] != "-":
            continue
        connections, layers = [], set()
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
            index += 4
        for position, word in enumerate(words[index:], index):
            if word in ("ROUTED", "NEW") and position + 1 < len(words):
                layers.add(words[position + 1])
        design["nets"][words[1].replace("\\", "")] = {"connections": connections, "layers": layers}
    for words in statements(section("SPECIALNETS")):
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW") and position + 1 < len(words):
                design["special_layers"].add(words[position + 1])
    for words in statements(section("BLOCKAGES")):
        kind = "placement" if "PLACEMENT" in words else "layer"
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        for index, word in enumerate(words):
            if word == "RECT":
                box = [int(words[index + 2]), int(words[index + 3]), int(words[index + 6]), int(words[index + 7])]
                design["blockages"].append((kind, layer, box))
    return design


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def side_of(location, die, tolerance):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    side = min(distances, key=distances.get)
    return side if distances[side] <= tolerance else "inside"


def trace_chains(design, prefix, block_chains=None):
    loads = {}
    driven = {}
    for name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            if instance == "PIN":
                continue
            loads.setdefault(name, []).append((instance, pin))
            driven[(instance, pin)] = name
    pin_nets = {}
    for name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            if instance == "PIN":
                pin_nets[pin] = name
    block_chains = block_chains or {}

    # the next scan element behind a net: a scan flop, or a block's chain entered at its scan input
    def next_flop(net):
        frontier, visited = [net], {net}
        while frontier:
            following = []
            for current in frontier:
                for instance, pin in loads.get(current, []):
                    master = design["components"].get(instance, {}).get("master", "")
                    if pin == "SI" and master.startswith("SDF"):
                        return instance, 1, driven.get((instance, "QN"))
                    if pin.startswith(prefix + "[") and pin in block_chains:
                        exit_pin = "scan_out" + pin[len(prefix):]
                        return (instance, pin), block_chains[pin], driven.get((instance, exit_pin))
                for instance, pin in loads.get(current, []):
                    master = design["components"].get(instance, {}).get("master", "")
                    if CHAIN_PASS.match(master):
                        for output in ("Y", "Z", "Q"):
                            step = driven.get((instance, output))
                            if step and step not in visited:
                                visited.add(step)
                                following.append(step)
            frontier = following
        return None

    chains = {}
    for port in sorted(pin for pin in design["pins"] if pin.startswith(prefix + "[")):
        net = pin_nets.get(port)
        length, seen = 0, set()
        while net:
            found = next_flop(net)
            if found is None or found[0] in seen:
                break
            element, count, net = found
            seen.add(element)
            length += count
        chains[port] = length
    return chains


def check(level, def_path, settings_path, lef_paths, other_chains, block_chains):
    target = TARGETS[level]
    failures, notes = [], []
    design = read_def(def_path)
    settings = read_settings(settings_path)
    sizes, classes = read_lef_sizes(lef_paths)
    dbu = design["dbu"]
    die = design["die"]
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    notes.append("outline %.2f x %.2f um" % (width, height))

    if "height_um" in target:
        low, high = target["height_um"]
        if not low <= height <= high:
            failures.append("height %.2f um outside %.0f to %.0f" % (height, low, high))
    if "height_over_block_um" in target:
        low, high = target["height_over_block_um"]
        block = sizes.get(target["blocks"])
        if block is None:
            failures.append("no abstract of %s to hold the height to" % target["blocks"])
        elif not low <= height - block[1] <= high:
            failures.append("height %.2f um is %.2f um over the %s row, outside %.0f to %.0f"
                            % (height, height - block[1], target["blocks"], low, high))
    if "aspect" in target:
        aspect = width / height
        if not target["aspect"][0] <= aspect <= target["aspect"][1]:
            failures.append("aspect ratio %.2f outside %.2f to %.2f" % ((aspect,) + target["aspect"]))

    if settings.get("top_layer") != target["top_layer"]:
        failures.append("flow setting top_layer is %s, the target is %s" % (settings.get("top_layer"), target["top_layer"]))
    top = layer_number(target["top_layer"])
    for name, net in design["nets"].items():
        above = [layer for layer in net["layers"] if layer_number(layer) > top]
        if above:
            failures.append("net %s is routed on %s, above %s" % (name, ",".join(sorted(above)), target["top_layer"]))
    for name, pin in design["pins"].items():
        for layer in pin["layers"]:
            if layer_number(layer) > top and not pin["supply"]:
                failures.append("pin %s is on %s, above %s" % (name, layer, target["top_layer"]))
    supply_top = max((layer_number(layer) for layer in design["special_layers"]), default=0)
    if supply_top and supply_top != layer_number(target["supply_layer"]):
        failures.append("supply wires reach M%d, the supply pins belong on %s" % (supply_top, target["supply_layer"]))

    if target["utilization"] is not None:
        setting = float(settings.get("utilization", "0"))
        if abs(setting - target["utilization"]) > 1e-6:
            failures.append("flow setting utilization is %s, the target is %.2f" % (setting, target["utilization"]))
        site_area = {}
        for key, size in sizes.items():
            if key.startswith("site:"):
                site_area[key[5:]] = size[0] * size[1]
        rows = sum(site_area.get(site, 0.0) * count for site, count in design["rows"])
        cells = 0.0
        for component in design["components"].values():
            master = component["master"]
            if classes.get(master) == "CORE" and not master.startswith(PHYSICAL_ONLY) and master in sizes:
                cells += sizes[master][0] * sizes[master][1]
        utilization = cells / rows if rows else 0.0
        notes.append("standard-cell utilization %.1f%% of %.0f um2 of rows" % (100 * utilization, rows))
        low, high = target["placed_utilization"]
        if not low <= utilization <= high:
            failures.append("standard-cell utilization %.1f%% outside %.0f%% to %.0f%%" % (100 * utilization, 100 * low, 100 * high))

    unplaced = [name for name, component in design["components"].items() if component["location"] is None]
    if unplaced:
        failures.append("%d instances are not placed, such as %s" % (len(unplaced), unplaced[0]))
    for name, component in design["components"].items():
        if classes.get(component["master"]) == "BLOCK" and component["master"] != target.get("blocks"):
            if component["orient"] not in MACRO_ORIENTATIONS:
                failures.append("macro %s stands in %s; only R0 (N) and MY (FN) are allowed" % (name, component["orient"]))

    tolerance = 2 * dbu
    for name, pin in sorted(design["pins"].items()):
        if pin["supply"]:
            continue
        if pin["location"] is None:
            failures.append("pin %s is not placed" % name)
            continue
        for pattern, side in target["sides"]:
            if fnmatch.fnmatchcase(name, pattern):
                found = side_of(pin["location"], die, tolerance)
                if found != side:
                    failures.append("pin %s is on the %s edge, it belongs on the %s edge" % (name, found, side))
                break

    for corner, size, layers in target["keepouts"]:
        edge = int(size * dbu)
        square = [die[2] - edge, die[3] - edge, die[2], die[3]]
        for name, component in design["components"].items():
            if component["location"] is None or component["master"] not in sizes:
                continue
            x, y = component["location"]
            if component["orient"] in ("N", "S", "FN", "FS"):
                w, h = sizes[component["master"]]
            else:
                h, w = sizes[component["master"]]
            box = [x, y, x + int(w * dbu), y + int(h * dbu)]
            if box[0] < square[2] and box[2] > square[0] and box[1] < square[3] and box[3] > square[1]:
                failures.append("instance %s lies in the %s keep-out" % (name, corner))
                break
        covered_placement = any(kind == "placement" and box[0] <= square[0] and box[1] <= square[1]
                                and box[2] >= square[2] and box[3] >= square[3] for kind, _, box in design["blockages"])
        if not covered_placement:
            failures.append("no placement blockage covers the %s keep-out" % corner)
        for layer in layers:
            covered = any(kind == "layer" and blocked == layer and box[0] <= square[0] and box[1] <= square[1]
                          and box[2] >= square[2] and box[3] >= square[3] for kind, blocked, box in design["blockages"])
            if not covered:
                failures.append("no %s routing blockage covers the %s keep-out" % (layer, corner))

    if "blocks" in target:
        blocks = sorted((component["location"][0], name) for name, component in design["components"].items()
                        if component["master"] == target["blocks"] and component["location"])
        block_width = sizes.get(target["blocks"], (0, 0))[0]
        for (left, left_name), (right, right_name) in zip(blocks, blocks[1:]):
            channel = (right - left) / dbu - block_width
            notes.append("channel %s to %s %.2f um" % (left_name, right_name, channel))
            if channel > target["channel_um"]:
                failures.append("channel between %s and %s is %.2f um, more than %.0f" % (left_name, right_name, channel, target["channel_um"]))

    chains = trace_chains(design, target["chain_ports"], block_chains)
    lengths = [length for length in chains.values()] + other_chains
    if not chains:
        failures.append("the design has no %s ports" % target["chain_ports"])
    else:
        notes.append("chains %d, %d to %d flops" % (len(chains), min(chains.values()), max(chains.values())))
        for port, length in sorted(chains.items()):
            if length == 0:
                failures.append("chain at %s reaches no scan flop" % port)
            if length > CHAIN_MAX:
                failures.append("chain at %s holds %d flops, more than %d" % (port, length, CHAIN_MAX))
        if max(lengths) and (max(lengths) - min(lengths)) > CHAIN_BALANCE * max(lengths):
            failures.append("chains range from %d to %d flops, beyond %.0f%% of the longest" % (min(lengths), max(lengths), 100 * CHAIN_BALANCE))
    return failures, notes, chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_path", help="placed layout (default build/LEVEL/place.def)")
    parser.add_argument("--settings", help="flow settings (default flow/LEVEL/setup.tcl)")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files, such as a block's abstract")
    parser.add_argument("--chains-of", action="append", default=[], help="placed layout of another level whose chains must balance with these")
    arguments = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    lef_paths = sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))) + arguments.lef
    def_path = arguments.def_path or os.path.join("build", arguments.level, "place.def")
    settings_path = arguments.settings or os.path.join("flow", arguments.level, "setup.tcl")

    # a block's chains count inside the top's chains that pass through it, and join the balance
    other_chains, block_chains = [], {}
    for other in arguments.chains_of:
        block_chains.update(trace_chains(read_def(other), "scan_in"))
        other_chains += list(block_chains.values())
    failures, notes, _ = check(arguments.level, def_path, settings_path, lef_paths, other_chains, block_chains)
    for note in notes:
        print("note: " + note)
    for failure in failures:
        print("FAIL: " + failure)
    print("%s floorplan check: %s" % (arguments.level, "FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
