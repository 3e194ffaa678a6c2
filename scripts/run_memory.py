#!/usr/bin/env python3
"""Wall time and peak memory of each check of a whole sign-off run.

Reads the run's folder (build/signoff/LEVEL) and a process log sampled during the run, with one block a
sample: a line '=== HH:MM:SS USED_MB', then a line a process, 'PID RSS_KB ELAPSED_S CWD :: ARGS' or, from
an older sampler, 'PID RSS_KB ELAPSED_S ARGS'. A check's
span runs from its folder's first file to its last; its memory is the sum, at one sample, of the processes
working in its folder, and the command's own process is listed on its own.
"""
import argparse
import collections
import datetime
import os
import re
import sys


def spans(folder):
    """{check: (first mtime, last mtime, files)} over the run folder's first level of folders."""
    result = {}
    for check in sorted(os.listdir(folder)):
        path = os.path.join(folder, check)
        if not os.path.isdir(path):
            continue
        times = []
        for root, _, files in os.walk(path):
            for name in files:
                try:
                    times.append(os.stat(os.path.join(root, name)).st_mtime)
                except OSError:
                    pass
        if times:
            result[check] = (min(times), max(times), len(times))
    return result


def samples(log, folder):
    """[(time, used MB, {check or 'command': rss MB})] from the process log."""
    found = []
    marker = re.compile(r"^=== (\d\d:\d\d:\d\d) (\d+)$")
    process = re.compile(r"^\s*(\d+)\s+(\d+)\s+(\d+)\s+(?:(\S*) :: )?(.*)$")
    folder = os.path.realpath(folder)
    current = None
    for number, line in enumerate(open(log), 1):
        line = line.rstrip("\n")
        head = marker.match(line)
        if head:
            current = (head.group(1), int(head.group(2)), collections.Counter())
            found.append(current)
            continue
        item = process.match(line)
        if not item or current is None:
            sys.exit("%s:%d: line not understood: %s" % (log, number, line[:80]))
        rss_mb = int(item.group(2)) / 1024
        where, args = item.group(4) or "", item.group(5)
        if "signoff.cli import main" in args:
            # its forked workers share its pages, so the largest one stands for it
            current[2]["command"] = max(current[2]["command"], rss_mb)
            continue
        place = where if where.startswith(folder + "/") else next(
            (word for word in args.split() if word.startswith(folder + "/")), "")
        if place:
            current[2][place[len(folder) + 1:].split("/")[0]] += rss_mb
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="the run's folder, build/signoff/LEVEL")
    parser.add_argument("process_log", help="the process log sampled during the run")
    arguments = parser.parse_args()
    if not os.path.isdir(arguments.folder):
        sys.exit("no run folder %s" % arguments.folder)
    checks = spans(arguments.folder)
    found = samples(arguments.process_log, arguments.folder)
    if not found:
        sys.exit("no samples in %s" % arguments.process_log)
    peak = collections.defaultdict(float)
    for _, _, usage in found:
        for name, value in usage.items():
            peak[name] = max(peak[name], value)
    machine = max(found, key=lambda sample: sample[1])
    print("%-14s %8s %8s %8s %10s" % ("check", "start", "end", "minutes", "peak GB"))
    start = min(first for first, _, _ in checks.values())
    for name, (first, last, _) in sorted(checks.items(), key=lambda item: item[1][0]):
        clock = lambda when: datetime.datetime.fromtimestamp(when).strftime("%H:%M")
        print("%-14s %8s %8s %8.0f %10s" % (name, clock(first), clock(last), (last - first) / 60,
                                          "%.1f" % (peak[name] / 1024) if name in peak else "-"))
    print("%-14s %8s %8s %8s %10.1f" % ("command", "", "", "", peak["command"] / 1024))
    print("machine peak %.1f GB at %s; %d samples; run folder span %.0f minutes"
          % (machine[1] / 1024, machine[0], len(found), (max(last for _, last, _ in checks.values()) - start) / 60))


if __name__ == "__main__":
    main()
