#!/usr/bin/env python3
"""Flat timing of the top with its lanes' netlists and both levels' parasitics, in every mode and corner."""

import argparse
import os
import re
import subprocess
import sys
import time

LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
LINE = re.compile(r"^FLAT (\S+) (\S+) setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+) missing_parasitics \{(.*)\}", re.M)


def parasitics(pattern, corner, database, work, router, environment, notes):
    """The level's SPEF for a corner, or the flow's own extraction of its final database in its place."""
    path = pattern.format(corner=corner)
    if os.path.exists(path):
        return path
    if not database or not os.path.exists(database):
        return path
    level = os.path.basename(os.path.dirname(database))
    extracted = os.path.join(work, "spef", level + ".spef")
    if not os.path.exists(extracted) or os.path.getmtime(extracted) < os.path.getmtime(database):
        os.makedirs(os.path.dirname(extracted), exist_ok=True)
        started = time.time()
        with open(extracted + ".log", "w") as log:
            result = subprocess.run(router.split() + [os.path.join(os.path.dirname(os.path.abspath(__file__)), "extract_spef.tcl")],
                                    env=dict(environment, SPEF_DATABASE=database, SPEF_OUT=extracted), stdout=log, stderr=subprocess.STDOUT)
        if result.returncode or not os.path.exists(extracted):
            return path
        notes.append("%s: extracted from %s in %.0f s, since %s is missing" % (level, database, time.time() - started, path))
    return extracted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-parasitics", required=True, help="SPEF of the top, {corner} standing for the corner")
    parser.add_argument("--lane-parasitics", required=True, help="SPEF of the lane, {corner} standing for the corner")
    parser.add_argument("--top-database", help="final database of the top, extracted where its SPEF is missing")
    parser.add_argument("--lane-database", help="final database of the lane, extracted where its SPEF is missing")
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--modes", default="func mbist shift")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--router", required=True, help="command that runs an OpenROAD script")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    environment = dict(os.environ)
    failures, notes, rows = [], [], []

    missing = [path for path in (arguments.top_netlist, arguments.lane_netlist) if not os.path.exists(path)]
    failures.extend("no netlist %s" % path for path in missing)
    for mode in [] if missing else arguments.modes.split():
        for corner in arguments.corners.split():
            top = parasitics(arguments.top_parasitics, corner, arguments.top_database, arguments.work, arguments.router, environment, notes)
            lane = parasitics(arguments.lane_parasitics, corner, arguments.lane_database, arguments.work, arguments.router, environment, notes)
            session = dict(environment, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_TOP_NETLIST=arguments.top_netlist,
                           FLAT_LANE_NETLIST=arguments.lane_netlist, FLAT_TOP_SPEF=top,
                           FLAT_LANE_SPEFS=" ".join("%s %s" % (instance, lane) for instance in LANES),
                           FLAT_SDC_DIR=arguments.sdc_dir, FLAT_REPORTS=arguments.work, FLOW_BUILD=arguments.work)
            started = time.time()
            log_path = os.path.join(arguments.work, "%s.%s.log" % (mode, corner))
            with open(log_path, "w") as log:
                subprocess.run(arguments.router.split() + [os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")],
                               env=session, stdout=log, stderr=subprocess.STDOUT)
            with open(log_path) as log:
                match = LINE.search(log.read())
            if not match:
                failures.append("%s %s: the timing session ended without its figures, see %s" % (mode, corner, log_path))
                continue
            setup_wns, setup_tns, hold_wns, hold_tns = (float(value) for value in match.group(3, 4, 5, 6))
            rows.append((mode, corner, setup_wns, setup_tns, hold_wns, hold_tns, time.time() - started))
            if match.group(7):
                failures.append("%s %s: no parasitics for %s" % (mode, corner, match.group(7)))
            if setup_wns < 0:
                failures.append("%s %s: setup WNS %.1f ps, TNS %.1f ps" % (mode, corner, setup_wns, setup_tns))
            if hold_wns < 0:
                failures.append("%s %s: hold WNS %.1f ps, TNS %.1f ps" % (mode, corner, hold_wns, hold_tns))

    if rows:
        print("%-6s %-5s %11s %13s %11s %13s %6s" % ("mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "time"))
        for row in rows:
            print("%-6s %-6s %10.1f %13.1f %11.1f %13.1f %5.0fs" % row)
    for note in notes:
        print("note: " + note)
    for failure in failures:
        print("FAIL: " + failure)
    print("flat timing: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
