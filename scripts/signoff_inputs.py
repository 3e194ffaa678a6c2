#!/usr/bin/env python3
"""Lists the files that a level's whole sign-off run reads, and tells whether its report still stands."""
import argparse
import glob
import hashlib
import json
import os
import sys
import tomllib

# configuration keys that hold paths, by table
PATH_KEYS = {
    "mode": ("sdc",),
    "macro": ("lef", "gds", "lib", "model", "netlist", "report"),
    "extra_bench": ("files", "inc"),
    "rebuilt": ("committed", "built"),
    "fault": ("patch", "needs"),
}
PENDING = ("signoff/pending", "tb/pending")
DONE = ("PASS", "OPEN")


def strings(value):
    if isinstance(value, str):
        return [value]
    if isinstance(value, list):
        return [item for entry in value for item in strings(entry)]
    if isinstance(value, dict):
        return [item for entry in value.values() for item in strings(entry)]
    return []


def tables(value):
    return value if isinstance(value, list) else [value]


def read_configs(path):
    configs = []
    pending = [path]
    while pending:
        name = pending.pop(0)
        with open(name, "rb") as handle:
            config = tomllib.load(handle)
        configs.append((name, config))
        pending += strings(config.get("include", []))
    return configs


def expand(path, variables):
    for key, value in variables.items():
        path = path.replace("$" + key, str(value))
    path = os.path.expandvars(path)
    if "$" in path:
        sys.exit(f"signoff_inputs: {path} names a variable that is not set")
    if any(mark in path for mark in "*?["):
        return sorted(glob.glob(path)) or [path]
    return [path]


def files_under(path):
    if not os.path.isdir(path):
        return [path]
    return sorted(os.path.join(root, name) for root, _, names in os.walk(path) for name in names)


def level_inputs(level):
    configs = read_configs(f"signoff/{level}.toml")
    variables = {}
    for _, config in configs:
        variables.update(config.get("vars", {}))
    paths = [name for name, _ in configs]
    paths += [name for name in PENDING if os.path.exists(name)]

    # built files, constraints, macro views and fault patches
    design = None
    for _, config in configs:
        design = config.get("design", design)
        paths += strings(config.get("files", {}))
        for table, keys in PATH_KEYS.items():
            for entry in tables(config.get(table, [])):
                for key in keys:
                    paths += strings(entry.get(key, []))
        for fault in tables(config.get("fault", [])):
            for key in ("build", "command"):
                paths += [word for word in str(fault.get(key, "")).split() if word.startswith("tests/")]

        # a hardened block's whole run, which the levels check needs
        for macro in tables(config.get("macro", [])):
            own = f"signoff/{macro.get('name')}.toml"
            if "report" not in macro and os.path.exists(own):
                with open(own, "rb") as handle:
                    name = tomllib.load(handle).get("name", macro["name"])
                paths.append(f"build/signoff/{name}/report.json")

    # every constraint beside the modes' own
    for _, config in configs:
        for mode in tables(config.get("mode", [])):
            for sdc in strings(mode.get("sdc", [])):
                paths += files_under(os.path.dirname(sdc))

    # the design file and the sources, testbench and model that it names
    if design:
        paths.append(design)
        with open(design) as handle:
            description = json.load(handle)
        bench = description.get("bench", {})
        paths += strings(description.get("files", [])) + strings(description.get("inc", []))
        paths += strings(bench.get("files", [])) + strings(bench.get("inc", [])) + strings(bench.get("data", []))
        paths += strings(description.get("model", []))

    found = set()
    for path in paths:
        for name in expand(path, variables):
            found.update(files_under(os.path.normpath(name)))
    return sorted(found)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# faults of a report that keep it from counting as the level's whole run on what is there now
def report_faults(level, report_path, inputs):
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return [f"no readable report: {error}"]
    faults = []
    if report.get("name") != level:
        faults.append(f"the report is of {report.get('name')}, not {level}")
    if report.get("verdict") not in DONE:
        faults.append(f"verdict {report.get('verdict')}, not a whole run that passed or is open")
    if not report.get("inputs"):
        faults.append("the report lists no inputs")
    for path, digest in sorted(report.get("inputs", {}).items()):
        if not os.path.isabs(path) and os.path.normpath(path) not in inputs:
            faults.append(f"not among the level's inputs: {path}")
        if not os.path.isfile(path):
            faults.append(f"gone since the run: {path}")
        elif sha256(path) != digest:
            faults.append(f"changed since the run: {path}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--check", metavar="REPORT", help="exit 1, naming each fault, unless REPORT still stands")
    parser.add_argument("--due", action="store_true", help="with --check: print FORCE in place of failing, and nothing for a missing report")
    args = parser.parse_args()
    inputs = level_inputs(args.level)
    if not args.check:
        print(" ".join(inputs))
        return
    if args.due and not os.path.exists(args.check):
        return
    faults = report_faults(args.level, args.check, set(inputs))
    for fault in faults:
        print(f"{args.check}: {fault}", file=sys.stderr)
    if args.due:
        if faults:
            print("FORCE")
        return
    if faults:
        sys.exit(1)
    print(f"{args.check}: a whole run on the current inputs")


if __name__ == "__main__":
    main()
