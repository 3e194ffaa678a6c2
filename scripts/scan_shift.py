#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a routed netlist and check each chain's length, order and inversions."""

import argparse
import gzip
import json
import os
import re
import subprocess
import sys
import time

PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINV|DLL|DHL)")
INVERTING = re.compile(r"^(INV|CKINV)")
# the top gates the lanes' scan inputs with scan_en
GATES = re.compile(r"^AND2x")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-Fx]+|[(){},.;:\[\]]|\d+")
RECORD = re.compile(r"chain (\d+) from (scan_in\[\d+\]): (\d+) flops")


def clean(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        for body in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule", text, re.S):
            module = Module(body.group(1))
            for statement in body.group(2).split(";")[1:]:
                words = statement.split()
                if not words:
                    continue
                if words[0] in ("input", "output", "inout"):
                    match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*$", statement)
                    name = clean(match.group(4))
                    module.ports[name] = match.group(1)
                    if match.group(2) is not None:
                        module.widths[name] = (int(match.group(2)), int(match.group(3)))
                elif words[0] == "assign":
                    left, right = statement.split("=", 1)
                    module.assigns.append((clean(left.split()[1]), clean(right.strip())))
                elif words[0] not in ("wire", "reg", "supply0", "supply1"):
                    module.instances.append(statement)
            modules[module.name] = module
    return modules


def expand(tokens, widths):
    bits = []
    for token in tokens:
        if token in (",", "{", "}"):
            continue
        range_match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", token)
        if range_match:
            high, low = int(range_match.group(2)), int(range_match.group(3))
            step = -1 if high >= low else 1
            bits += ["%s[%d]" % (range_match.group(1), index) for index in range(high, low + step, step)]
        elif token in widths:
            high, low = widths[token]
            bits += ["%s[%d]" % (token, index) for index in range(high, low - 1, -1)]
        else:
            bits.append(token)
    return bits


def parse_instance(statement, modules, owner):
    tokens = TOKEN.findall(statement)
    master, name = tokens[0], clean(tokens[1])
    pins = {}
    index = 3
    while index < len(tokens):
        if tokens[index] != ".":
            index += 1
            continue
        pin = tokens[index + 1]
        depth, start = 0, index + 2
        stop = start
        while stop < len(tokens):
            if tokens[stop] == "(":
                depth += 1
            elif tokens[stop] == ")":
                depth -= 1
                if depth == 0:
                    break
            stop += 1
        inner = [clean(token) for token in tokens[start + 1:stop]]
        child = modules.get(master)
        if child and pin in child.widths:
            high, low = child.widths[pin]
            nets = expand(inner, owner.widths)
            for offset, net in enumerate(nets):
                pins["%s[%d]" % (pin, high - offset)] = net
        elif inner:
            pins[pin] = inner[0]
        index = stop + 1
    return master, name, pins


class Graph:
    """Drivers and loads of the nets of one module."""

    def __init__(self, module, modules):
        self.module = module
        self.masters = {}
        self.pins = {}
        self.loads = {}
        self.driver = {}
        for statement in module.instances:
            master, name, pins = parse_instance(statement, modules, module)
            self.masters[name] = master
            self.pins[name] = pins
            child = modules.get(master)
            for pin, net in pins.items():
                if child:
                    direction = child.ports.get(pin.split("[")[0], "input")
                else:
                    direction = "output" if pin in OUTPUT_PINS else "input"
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("=", left))


def enabled_by_shift(graph, instance, pin):
    """An AND gate passes a scan bit when its other input is scan_en, which shift holds high."""
    other = graph.pins[instance].get("B" if pin == "A" else "A")
    inverted = False
    for _ in range(64):
        if other == "scan_en":
            return not inverted
        driver = graph.driver.get(other)
        if driver is None:
            return False
        master = graph.masters.get(driver[0], "")
        if not PASS_CELLS.match(master):
            return False
        inverted ^= bool(INVERTING.match(master))
        other = graph.pins[driver[0]].get("A")
    return False


def trace(graph, block_chains, port_count):
    """Chains from each scan_in bit: a list of (flop path, parity at its QN) and the parity at scan_out."""
    chains, faults = {}, []
    for bit in range(port_count):
        start = "scan_in[%d]" % bit
        net, parity, elements, visited = start, 0, [], set()
        end = None
        while net is not None:
            frontier, found, seen = [(net, parity)], [], {net}
            while frontier and not found:
                following = []
                for current, current_parity in frontier:
                    if current.startswith("scan_out["):
                        found.append(("port", current, current_parity))
                    for instance, pin in graph.loads.get(current, []):
                        if instance == "=":
                            if pin.startswith("scan_out["):
                                found.append(("port", pin, current_parity))
                            continue
                        master = graph.masters[instance]
                        if pin == "SI" and master.startswith("SDF"):
                            found.append(("flop", instance, current_parity))
                        elif pin.startswith("scan_in[") and master in block_chains:
                            found.append(("block", (instance, pin), current_parity))
                        elif GATES.match(master) and pin in ("A", "B") and enabled_by_shift(graph, instance, pin):
                            output = graph.pins[instance].get("Y")
                            if output and output not in seen:
                                seen.add(output)
                                following.append((output, current_parity))
                        elif PASS_CELLS.match(master) and pin in ("A", "D"):
                            output = graph.pins[instance].get("Y") or graph.pins[instance].get("Q")
                            if output and output not in seen:
                                seen.add(output)
                                following.append((output, current_parity ^ bool(INVERTING.match(master))))
                frontier = following
            if not found:
                faults.append("chain from %s stops after %d flops at net %s" % (start, len(elements), net))
                break
            if len(found) > 1:
                faults.append("chain from %s forks after %d flops at net %s" % (start, len(elements), net))
                break
            kind, where, parity = found[0]
            if kind == "port":
                end = (where, parity)
                break
            if where in visited:
                faults.append("chain from %s loops back to %s" % (start, where))
                break
            visited.add(where)
            if kind == "flop":
                parity ^= 1
                elements.append((where, graph.pins[where].get("QN"), parity))
                net = graph.pins[where].get("QN")
            else:
                instance, pin = where
                inner = block_chains[graph.masters[instance]].get(pin)
                if inner is None or inner["end"] is None:
                    faults.append("chain from %s enters %s.%s, whose chain is broken" % (start, instance, pin))
                    break
                for flop, qn, inner_parity in inner["flops"]:
                    elements.append((instance + "/" + flop, (instance, qn), parity ^ inner_parity))
                parity ^= inner["end"][1]
                net = graph.pins[instance].get("scan_out" + pin[len("scan_in"):])
        if end and end[0] != "scan_out[%d]" % bit:
            faults.append("chain from %s ends at %s" % (start, end[0]))
        chains[start] = {"flops": elements, "end": end}
    return chains, faults


def read_record(path):
    lengths = {}
    if path and os.path.exists(path):
        with open(path) as handle:
            for match in RECORD.finditer(handle.read()):
                lengths[match.group(2)] = int(match.group(3))
    return lengths


def escaped(name):
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return name
    if re.fullmatch(r"[A-Za-z_]\w*\[\d+\]", name):
        return name
    return "\\" + name + " "


def write_cells(platform, folder):
    """Cell models from the kit's Liberty, plus the clock gates, which Liberty leaves without a function,
    and empty SRAMs beside them."""
    os.makedirs(folder, exist_ok=True)
    target = os.path.join(folder, "cells.v")
    macros = os.path.join(folder, "macros.v")
    if os.path.exists(target) and os.path.exists(macros):
        return target, macros
    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        for pattern in ("SEQ_%s_TT_nldm_220123.lib", "INVBUF_%s_TT_nldm_220122.lib.gz", "SIMPLE_%s_TT_nldm_211120.lib.gz",
                        "AO_%s_TT_nldm_211120.lib.gz", "OA_%s_TT_nldm_211120.lib.gz"):
            path = os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_" + pattern % vt)
            plain = os.path.join(folder, os.path.basename(path).replace(".gz", ""))
            if path.endswith(".gz"):
                with gzip.open(path, "rt") as source, open(plain, "w") as copy:
                    copy.write(source.read())
            else:
                plain = path
            libraries.append(plain)
    script = "".join("read_liberty -ignore_miss_func %s; " % path for path in libraries)
    subprocess.run(["yosys", "-q", "-p", script + "write_verilog -noattr %s.cells" % target], check=True)
    script = "".join("read_liberty -lib %s; " % os.path.join(platform, "lib", "NLDM", macro + ".lib")
                     for macro in ("fakeram7_256x256", "fakeram7_64x256", "fakeregfile_128x64", "fakeregfile_64x64"))
    subprocess.run(["yosys", "-q", "-p", script + "write_verilog -noattr -blackboxes %s" % macros], check=True)
    with open(target + ".cells") as handle:
        text = handle.read()
    gates = set()
    for path in libraries:
        with open(path) as handle:
            gates.update(re.findall(r"cell\s*\(\s*\"?(ICGx\w+?)\"?\s*\)", handle.read()))

    # ICG: a latch open while CLK is low holds the enable, and the gated clock is CLK and that latch
    for gate in sorted(gates):
        text += ("module %s(CLK, ENA, SE, GCLK);\n  input CLK, ENA, SE;\n  output GCLK;\n  reg open;\n"
                 "  always @* if (!CLK) open = ENA | SE;\n  assign GCLK = CLK & open;\nendmodule\n" % gate)
    with open(target, "w") as handle:
        handle.write(text)
    return target, macros


def write_bench(path, top, chains, clock, inside_blocks):
    longest = max(len(chain["flops"]) for chain in chains.values())
    lines = ["module scan_tb;", "  integer errors = 0;", "  integer cycle;"]
    ports = top.ports
    connections = []
    for name, direction in ports.items():
        width = top.widths.get(name)
        declaration = "[%d:%d] " % width if width else ""
        if direction == "input":
            lines.append("  logic %s%s;" % (declaration, name))
        else:
            lines.append("  wire %s%s;" % (declaration, name))
        connections.append(".%s(%s)" % (name, name))
    lines.append("  %s dut (%s);" % (top.name, ", ".join(connections)))
    lines += [
        "  function automatic logic pattern(input integer chain, input integer step);",
        "    logic [31:0] hash;",
        "    hash = (step * 32'h9e3779b1) ^ (chain * 32'h85ebca6b) ^ 32'h5bd1e995;",
        "    hash = hash ^ (hash >> 15);",
        "    hash = hash * 32'h2c1b3c6d;",
        "    hash = hash ^ (hash >> 12);",
        "    return hash[3];",
        "  endfunction",
        "  task automatic shift(input integer step);",
    ]
    for index in range(len(chains)):
        lines.append("    scan_in[%d] = pattern(%d, step);" % (index, index))
    lines += ["    #5 %s = 1;" % clock, "    #5 %s = 0;" % clock, "  endtask"]

    # after LONGEST shifts, flop k of a chain holds the bit shifted in at step LONGEST - 1 - k
    for index, (port, chain) in enumerate(sorted(chains.items(), key=lambda item: int(item[0][8:-1]))):
        lines.append("  task automatic check_order_%d;" % index)
        for position, (flop, qn, parity) in enumerate(chain["flops"]):
            if isinstance(qn, tuple) and not inside_blocks:
                continue
            if isinstance(qn, tuple):
                reference = "dut.%s.%s" % (escaped(qn[0]), escaped(qn[1]))
            else:
                reference = "dut.%s" % escaped(qn)
            lines.append("    if (%s !== (pattern(%d, %d) ^ 1'b%d)) begin errors++; if (errors < 20) "
                         "$display(\"MISMATCH chain %d position %d %s\"); end"
                         % (reference, index, longest - 1 - position, parity, index, position, flop.replace("\\", "")))
        lines.append("  endtask")

    lines += ["  initial begin"]
    for name, direction in ports.items():
        if direction != "input" or name == "scan_in":
            continue
        value = "'1" if name in ("scan_en", "test_mode") or name.endswith("rst_n") or name == "hresetn" else "'0"
        lines.append("    %s = %s;" % (name, value))
    lines.append("    #10;")
    lines.append("    for (cycle = 0; cycle < %d; cycle++) shift(cycle);" % longest)
    for index in range(len(chains)):
        lines.append("    check_order_%d;" % index)
    lines.append("    $display(\"ORDER errors %0d\", errors);")
    # scan_out shows the bit shifted in LENGTH - 1 steps before, through the chain's parity
    lines.append("    for (cycle = %d; cycle < %d; cycle++) begin" % (longest, 2 * longest + 8))
    lines.append("      shift(cycle);")
    for index, (port, chain) in enumerate(sorted(chains.items(), key=lambda item: int(item[0][8:-1]))):
        length = len(chain["flops"])
        parity = chain["end"][1]
        lines.append("      if (scan_out[%d] !== (pattern(%d, cycle - %d) ^ 1'b%d)) begin errors++; "
                     "if (errors < 40) $display(\"SHIFT chain %d cycle %%0d\", cycle); end" % (index, index, length - 1, parity, index))
    lines += ["    end",
              "    $display(\"SCAN errors %0d cycles %0d\", errors, cycle);",
              "    $finish;",
              "  end",
              "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(line for line in lines if line) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", default=[], help="gate netlist; the top's first")
    parser.add_argument("--top")
    parser.add_argument("--clock", help="port that carries the shift clock")
    parser.add_argument("--record", action="append", default=[], metavar="MODULE=LOG",
                        help="stage log in which the flow recorded the chains of MODULE")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--trace-only", action="store_true")
    parser.add_argument("--simulator", help="simulator command, to which the sources are appended")
    parser.add_argument("--inside-blocks", action="store_true",
                        help="check the order of the flops inside blocks too, which their own run already does")
    parser.add_argument("--cells-only", action="store_true", help="write the cell models into the scratch folder and stop")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    if arguments.cells_only:
        print("cell models: %s" % " ".join(write_cells(platform, arguments.work)))
        return 0
    if not (arguments.netlist and arguments.top and arguments.clock and (arguments.simulator or arguments.trace_only)):
        parser.error("--netlist, --top, --clock and --simulator are needed")
    started = time.time()
    failures, notes, broken = [], [], []

    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        print("FAIL: no module %s in %s" % (arguments.top, " ".join(arguments.netlist)))
        return 1
    records = dict(entry.split("=", 1) for entry in arguments.record)

    # blocks first, so that the top's chains can pass through them
    block_chains = {}
    order = [name for name in modules if name != arguments.top] + [arguments.top]
    all_chains = {}
    for name in order:
        module = modules[name]
        if "scan_in" not in module.widths:
            continue
        high, low = module.widths["scan_in"]
        graph = Graph(module, modules)
        chains, faults = trace(graph, block_chains, high - low + 1)
        block_chains[name] = chains
        all_chains[name] = chains
        broken += ["%s: %s" % (name, fault) for fault in faults]
        own = {port: sum(1 for flop in chain["flops"] if "/" not in flop[0]) for port, chain in chains.items()}
        lengths = [len(chain["flops"]) for chain in chains.values()]
        notes.append("%s: %d chains traced, %d to %d flops, %d flops in all"
                     % (name, len(chains), min(lengths), max(lengths), sum(lengths)))
        record = read_record(records.get(name))
        if name in records and not record:
            failures.append("%s: no chain record in %s" % (name, records[name]))
        for port, length in record.items():
            if own.get(port) != length:
                failures.append("%s: the flow recorded %d flops from %s, the netlist has %s of its own"
                                % (name, length, port, own.get(port)))
        unrecorded = [port for port in own if own[port] and port not in record]
        if record and unrecorded:
            failures.append("%s: the flow recorded no chain from %s" % (name, ", ".join(unrecorded)))
        if record:
            notes.append("%s: %d recorded chain lengths compared" % (name, len(record)))

    with open(os.path.join(arguments.work, "chains.json"), "w") as handle:
        json.dump({name: {port: {"length": len(chain["flops"]), "flops": [flop[0] for flop in chain["flops"]],
                                 "parity": chain["end"][1] if chain["end"] else None}
                          for port, chain in chains.items()} for name, chains in all_chains.items()}, handle)
    top_chains = all_chains.get(arguments.top)
    if not top_chains:
        failures.append("%s has no scan_in port" % arguments.top)

    failures = broken + failures

    # the simulation runs on any chains that the trace could follow end to end
    if not arguments.trace_only and top_chains and not broken:
        cells = write_cells(platform, os.path.join(arguments.work, "cells"))
        bench = os.path.join(arguments.work, "scan_tb.sv")
        write_bench(bench, modules[arguments.top], top_chains, arguments.clock, arguments.inside_blocks)
        notes.append("trace and bench written in %.0f s" % (time.time() - started))
        command = arguments.simulator.split() + list(cells) + arguments.netlist + [bench]
        run_start = time.time()
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        with open(os.path.join(arguments.work, "run.log"), "w") as log:
            log.write(" ".join(command) + "\n" + output)
        notes.append("simulation, build included, %.0f s" % (time.time() - run_start))
        for line in output.splitlines():
            if line.startswith(("MISMATCH", "SHIFT")):
                failures.append(line)
        summary = re.search(r"SCAN errors (\d+) cycles (\d+)", output)
        if result.returncode or not summary:
            failures.append("the simulation failed or ended without its summary, see %s" % os.path.join(arguments.work, "run.log"))
        elif int(summary.group(1)):
            failures.append("%s bits differ in order or at scan_out" % summary.group(1))
        else:
            notes.append("every flop held its bit after %d shifts and every scan_out matched for %s cycles"
                         % (max(len(chain["flops"]) for chain in top_chains.values()), summary.group(2)))
    notes.append("total %.0f s" % (time.time() - started))
    for note in notes:
        print("note: " + note)
    for failure in failures:
        print("FAIL: " + failure)
    print("%s scan shift: %s" % (arguments.top, "FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
