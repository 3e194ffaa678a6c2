#!/usr/bin/env python3
"""Writes runs/signoff_checks.csv from the sign-off reports of each level (generated file)."""
import csv
import json
import subprocess
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: signoff_table.py OUT.csv REPORT.json [REPORT.json ...]")
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True).stdout.strip()
    source = commit + ("+changes" if dirty else "")
    rows = []
    for path in sys.argv[2:]:
        with open(path) as handle:
            report = json.load(handle)
        level = report["name"]
        rows.append([level, source, "verdict", report["verdict"], "", ""])
        for name, check in report["checks"].items():
            items = check.get("items", [])
            failing = [item["name"] for item in items if item.get("status") not in ("pass", "n/a", "na")]
            rows.append([level, source, name, check["status"], f"{check.get('seconds', 0):.0f}",
                         " ".join(failing)[:300]])
        for name in report.get("not_run", []):
            rows.append([level, source, name, "not run", "", ""])
        for name, value in sorted(report.get("figures", {}).items()):
            rows.append([level, source, "figure:" + name, value, "", ""])
    with open(sys.argv[1], "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "source", "check", "status", "seconds", "items not passing"])
        writer.writerows(rows)


if __name__ == "__main__":
    main()
