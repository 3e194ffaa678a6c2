#!/usr/bin/env python3
"""Plant a fault in each SRAM macro in turn and check the memory BIST fail bits that the top-level bench reports."""

import argparse
import concurrent.futures
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time

MACROS = 43
CYCLE_LIMIT = 12000
TOP = "panaro_sni_tb.dut"

# macro types: words and bits
SHAPES = {"256x256": (256, 256), "64x256": (64, 256), "128x64": (128, 64), "64x64": (64, 64)}


def macro_table():
    """Fail bit, instance and type of every macro (Panaro-SNI interface, Memory BIST, fail bits)."""
    table = [(0, f"{TOP}.u_bank0.u_macro", "256x256"),
             (1, f"{TOP}.u_bank1.u_macro", "256x256"),
             (2, f"{TOP}.u_names.u_macro", "64x256")]
    for lane in range(4):
        for macro in range(10):
            bit = 3 + 10 * lane + macro
            if macro < 8:
                bank = macro // 4
                path = f"{TOP}.u_lane{lane}.g_bank{bank}[{macro % 4}].u_bank{bank}_data.u_macro"
                table.append((bit, path, "128x64"))
            else:
                table.append((bit, f"{TOP}.u_lane{lane}.u_vmap{macro - 8}.u_macro", "64x64"))
    return table


def default_cases():
    """A clean run, one fault in every macro, and faults at the first and last address and data bit of
    each macro type with both stuck values."""
    table = macro_table()
    cases = [("clean", None, ["+seed=1"])]
    for bit, path, shape in table:
        words, bits = SHAPES[shape]
        fault_bit = (bit * 37) % bits
        cases.append((f"macro{bit:02d}", bit, ["+seed=2", f"+sram_fault={path}", f"+sram_fault_bit={fault_bit}",
                                               f"+sram_fault_val={bit % 2}"]))
    for shape, (words, bits) in SHAPES.items():
        instances = [entry for entry in table if entry[2] == shape]
        number = 0
        for address in (0, words - 1):
            for data_bit in (0, bits - 1):
                for value in (0, 1):
                    bit, path, _ = instances[(7 * number) % len(instances)]
                    number += 1
                    name = f"edge_{shape}_a{address}_b{data_bit}_v{value}"
                    cases.append((name, bit, ["+seed=2", f"+sram_fault={path}", f"+sram_fault_addr={address}",
                                              f"+sram_fault_bit={data_bit}", f"+sram_fault_val={value}"]))
    return cases


def read_cases(path):
    """Lines of NAME EXPECTED_BIT PLUSARGS..., EXPECTED_BIT 'none' for a clean run; # starts a comment."""
    cases = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) < 2 or not (words[1] == "none" or words[1].isdigit()):
                raise ValueError(f"{path}:{number}: expected NAME EXPECTED_BIT PLUSARGS...")
            expected = None if words[1] == "none" else int(words[1])
            cases.append((words[0], expected, words[2:]))
    if not cases:
        raise ValueError(f"{path} holds no cases")
    return cases


def bench_sources(design_file):
    design = json.load(open(design_file))
    models = sorted(glob.glob("tb/models/*.sv"))
    sources = design["files"] + models + design["bench"]["files"]
    missing = [source for source in sources if not os.path.isfile(source)]
    if missing:
        raise ValueError(f"sources missing: {' '.join(missing)}")
    period = design["clocks"][0]["period_ns"]
    return sources, period


PLANTED = re.compile(r"^(\S+): bit (\d+) of every read( of address (\d+))? stuck at (\d+)$")
REPORT = re.compile(r"^bist macro\s+(\d+)\s+(\S+)\s+(pass|fail)$")
CYCLES = re.compile(r"^FIGURE bist_cycles (\d+)$")


def judge(case, log_text, status):
    """Problems found in one run's log, and its cycle count."""
    name, expected, plusargs = case
    problems = []
    lines = [line.rstrip() for line in log_text.splitlines()]
    target = next((word.split("=", 1)[1] for word in plusargs if word.startswith("+sram_fault=")), None)

    planted = [match for match in map(PLANTED.match, lines) if match]
    if target is None and planted:
        problems.append(f"a fault was planted in {planted[0].group(1)} with none asked for")
    if target is not None:
        if not planted:
            problems.append(f"no fault was planted ({target} matches no macro)")
        elif len(planted) > 1:
            problems.append(f"{len(planted)} macros took the fault for {target}")
        elif planted[0].group(1) != target:
            problems.append(f"the fault landed in {planted[0].group(1)}, not {target}")

    reports = [match for match in map(REPORT.match, lines) if match]
    indices = sorted(int(match.group(1)) for match in reports)
    failing = sorted(int(match.group(1)) for match in reports if match.group(3) == "fail")
    if indices != list(range(MACROS)):
        problems.append(f"{len(reports)} macro report lines, not one for each of the {MACROS} macros")
    wanted = [] if expected is None else [expected]
    if failing != wanted:
        shown = " ".join(map(str, failing)) or "none"
        problems.append(f"fail bits {shown}, expected {' '.join(map(str, wanted)) or 'none'}")

    cycles = [int(match.group(1)) for match in map(CYCLES.match, lines) if match]
    if len(cycles) != 1:
        problems.append("no bist_cycles figure")
        cycles = [None]
    elif cycles[0] > CYCLE_LIMIT:
        problems.append(f"BIST took {cycles[0]} cycles, over {CYCLE_LIMIT}")

    last = next((line for line in reversed(lines) if line.strip()), "")
    if status != 0 or last != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
        failure = next((line for line in lines if line.startswith("BENCH FAIL")), f"last line: {last}")
        problems.append(f"the bench did not pass (exit {status}, {failure})")
    return problems, cycles[0], failing


def run_case(case, command, sources, period, work, timeout):
    name, expected, plusargs = case
    log = os.path.join(work, f"{name}.log")
    words = shlex.split(command) + sources + ["+test=bist"] + plusargs
    if expected is not None:
        words.append(f"+expect_fail={expected}")
    words.append(f"+period_ns={period}")
    with open(os.path.join(work, f"{name}.cmd"), "w") as handle:
        handle.write(shlex.join(words) + "\n")
    try:
        with open(log, "w") as handle:
            status = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return case, [f"did not finish within {timeout} s"], None, []
    except OSError as error:
        return case, [f"could not start the simulator: {error}"], None, []
    return (case,) + judge(case, open(log, errors="replace").read(), status)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="simulator command, to which sources and plusargs are added")
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="designs/panaro_sni.json")
    parser.add_argument("--cases", help="case list instead of the built-in sweep")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    args = parser.parse_args()

    try:
        sources, period = bench_sources(args.design)
        cases = read_cases(args.cases) if args.cases else default_cases()
    except (OSError, ValueError, KeyError) as error:
        print(f"bist sweep: {error}")
        print("BIST SWEEP FAIL")
        return 1
    os.makedirs(args.work, exist_ok=True)

    # the first run builds the bench, and the others reuse the build
    started = time.time()
    results = [run_case(cases[0], args.simulator, sources, period, args.work, args.timeout)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results += pool.map(lambda case: run_case(case, args.simulator, sources, period, args.work, args.timeout),
                            cases[1:])
    seconds = time.time() - started

    wrong = 0
    macros_alone = set()
    cycles_seen = []
    lines = [f"{'case':34s} {'expected':>8s} {'fail bits':>10s} {'cycles':>7s}  verdict"]
    for (name, expected, plusargs), problems, cycles, failing in results:
        if cycles is not None:
            cycles_seen.append(cycles)
        if problems:
            wrong += 1
        elif expected is not None and name.startswith("macro"):
            macros_alone.add(expected)
        shown = " ".join(map(str, failing)) or "none"
        verdict = "as expected" if not problems else "; ".join(problems)
        lines.append(f"{name:34s} {str(expected) if expected is not None else 'none':>8s} {shown:>10s} "
                     f"{str(cycles) if cycles is not None else '-':>7s}  {verdict}")
    for line in lines:
        print(line)
    for (name, _, _), problems, _, _ in results:
        for problem in problems:
            print(f"{name}: {problem}")

    summary = f"bist sweep: {len(results)} cases, {len(results) - wrong} as expected"
    if not args.cases:
        summary += f", {len(macros_alone)} of {MACROS} macros set their own fail bit alone"
    if cycles_seen:
        summary += f", bist_cycles {min(cycles_seen)} to {max(cycles_seen)}"
    summary += f", {seconds:.0f} s"
    print(summary)
    with open(os.path.join(args.work, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines + [summary]) + "\n")
    if wrong or (not args.cases and len(macros_alone) != MACROS):
        print("BIST SWEEP FAIL")
        return 1
    print("BIST SWEEP PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
