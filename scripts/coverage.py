#!/usr/bin/env python3

import argparse
import fnmatch
import json
import re
import sys
import tomllib
from pathlib import Path

FIELD = re.compile("\x01([^\x02]+)\x02([^\x01]*)")


def read_points(path):
    points = {}
    for line in path.read_text().splitlines():
        if not line.startswith("C '"):
            continue
        end = line.rindex("'")
        fields = dict(FIELD.findall(line[2:end]))
        count = int(line[end + 1:])
        comment = fields.get("o", "") + "\x01" + fields.get("S", "")
        key = (fields.get("f", ""), int(fields.get("l", 0)), int(fields.get("n", 0)), fields.get("t", ""), comment,
               fields.get("page", ""))
        points[key] = points.get(key, 0) + count
    return points


def span_lines(spans):
    numbers = []
    for part in spans.split(","):
        if "-" in part:
            first, last = part.split("-", 1)
            numbers.extend(range(int(first), int(last) + 1))
        elif part.isdigit():
            numbers.append(int(part))
    return numbers


def kinds(point_type, comment):
    # lines are Verilator's blocks; branches are the arms of if and ?:, and every case item
    found = []
    if point_type == "line":
        found.append("line")
        if comment.startswith("case"):
            found.append("branch")
    elif point_type == "branch":
        found.append("branch")
    return found


def percent(hit, total):
    return 100.0 if total == 0 else 100.0 * hit / total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data", type=Path, help="merged coverage data")
    parser.add_argument("--design", type=Path, required=True, help="design file whose RTL is counted")
    parser.add_argument("--level", action="append", default=[], help="NAME=DESIGN of a level to total as well")
    parser.add_argument("--exclude", type=Path, required=True)
    parser.add_argument("--minimum", type=float, default=90.0)
    parser.add_argument("--uncovered", type=Path, required=True)
    parser.add_argument("--summary", type=Path, required=True)
    args = parser.parse_args()

    if not args.data.is_file():
        sys.exit(f"coverage: no data at {args.data}")
    design = json.loads(args.design.read_text())
    rtl = [name for name in design["files"] if name.startswith("rtl/")]
    exclusions = tomllib.loads(args.exclude.read_text()).get("coverage", {}).get("exclude", [])
    for entry in exclusions:
        if not entry.get("reason", "").strip():
            sys.exit(f"coverage: exclusion of {entry.get('module')} has no reason")

    sources = {name: Path(name).read_text().splitlines() for name in rtl}
    points = read_points(args.data)

    # one entry a source line or branch arm of each module, over all its instances and parameter sets
    table = {}
    for (file, line, column, point_type, comment, page), count in points.items():
        if file not in sources:
            continue
        module = Path(file).stem
        label, _, spans = comment.partition("\x01")
        for kind in kinds(point_type, label):
            if kind == "line":
                places = [(number, 0) for number in span_lines(spans) or [line]]
            else:
                places = [(line, column)]
            for number, place in places:
                text = sources[file][number - 1].strip() if 0 < number <= len(sources[file]) else ""
                name = label if kind == "branch" else ""
                entry = table.setdefault((module, file, number, place, kind, name), {"count": 0, "text": text})
                entry["count"] += count
    if not table:
        sys.exit(f"coverage: {args.data} holds no point of the RTL in {args.design}")

    # exclusions match a module and part of a point's source line, and each must match something
    used = [0] * len(exclusions)
    for key, entry in table.items():
        module = key[0]
        entry["excluded"] = None
        for index, rule in enumerate(exclusions):
            if not fnmatch.fnmatchcase(module, rule["module"]):
                continue
            texts = rule.get("text", [])
            if texts and not any(part in entry["text"] for part in texts):
                continue
            if entry["count"] == 0:
                used[index] += 1
                entry["excluded"] = index
                break
    unmatched = [exclusions[i] for i, n in enumerate(used) if n == 0]

    modules = {}
    for key, entry in table.items():
        module, kind = key[0], key[4]
        if entry["excluded"] is not None:
            continue
        figures = modules.setdefault(module, {"line": [0, 0], "branch": [0, 0]})
        figures[kind][1] += 1
        if entry["count"] > 0:
            figures[kind][0] += 1

    def total(names):
        result = {"line": [0, 0], "branch": [0, 0]}
        for name in names:
            for kind in result:
                result[kind][0] += modules.get(name, {}).get(kind, [0, 0])[0]
                result[kind][1] += modules.get(name, {}).get(kind, [0, 0])[1]
        return result

    rows = []
    for module in sorted(modules):
        figures = modules[module]
        rows.append((module, figures["line"], figures["branch"]))
    levels = [("all", total(modules))]
    for level in args.level:
        name, path = level.split("=", 1)
        units = {Path(f).stem for f in json.loads(Path(path).read_text())["files"]}
        levels.append((name, total([m for m in modules if m in units])))

    lines = [f"{'unit':<24} {'lines':>15} {'%':>6} {'branches':>15} {'%':>6}"]
    for module, line_figures, branch_figures in rows:
        lines.append(f"{module:<24} {line_figures[0]:>7} of {line_figures[1]:<5} {percent(*line_figures):6.1f} "
                     f"{branch_figures[0]:>7} of {branch_figures[1]:<5} {percent(*branch_figures):6.1f}")
    for name, figures in levels:
        lines.append(f"{'total ' + name:<24} {figures['line'][0]:>7} of {figures['line'][1]:<5} "
                     f"{percent(*figures['line']):6.1f} {figures['branch'][0]:>7} of {figures['branch'][1]:<5} "
                     f"{percent(*figures['branch']):6.1f}")
    excluded = sum(used)
    lines.append(f"excluded points: {excluded}, by {len(exclusions) - len(unmatched)} of {len(exclusions)} exclusions")
    args.summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    with args.uncovered.open("w") as out:
        for key in sorted(table, key=lambda k: (k[1], k[2], k[3], k[4])):
            entry = table[key]
            if entry["count"] == 0 and entry["excluded"] is None:
                out.write(f"{key[0]} {key[1]}:{key[2]} {key[4]} {key[5]}: {entry['text']}\n".replace(" :", ":"))

    failed = False
    for rule in unmatched:
        print(f"coverage: exclusion of {rule['module']} {rule.get('text', [])} matches no uncovered point")
        failed = True
    for name, figures in levels:
        for kind in ("line", "branch"):
            value = percent(*figures[kind])
            if value < args.minimum:
                print(f"coverage: {kind} coverage of {name} is {value:.1f}%, below {args.minimum:.0f}%")
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
