#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys

FLOW = sys.path[0]

# Paths from or to a port are bounded by the interface budgets, not by this table.
PORT = "<async>"
ENDPOINT = re.compile(r"^(posedge|negedge) (\S+)$")
LOG_LINE = re.compile(r"^Info: Max delay (.+?)\s+->\s+(.+?)\s*:\s+([0-9.]+) ns$")


class CheckError(Exception):
    pass


def clock_name(endpoint):
    if endpoint == PORT:
        return PORT
    match = ENDPOINT.match(endpoint)
    if not match:
        raise CheckError("unparsed clock endpoint %r" % endpoint)
    name = match.group(2)
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    if match.group(1) == "negedge":
        name += " (negedge)"
    return name


def read_windows(path):
    windows = {}
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    for number, row in enumerate(csv.DictReader(rows), start=2):
        try:
            key = (row["from_clock"].strip(), row["to_clock"].strip())
            window = float(row["window_ns"])
            reason = row["reason"].strip()
        except (KeyError, TypeError, ValueError, AttributeError):
            raise CheckError("%s: unparsed row %d: %r" % (path, number, row))
        if not reason:
            raise CheckError("%s: row %d gives no reason" % (path, number))
        if key in windows:
            raise CheckError("%s: pair %s -> %s listed twice" % (path, key[0], key[1]))
        windows[key] = window
    if not windows:
        raise CheckError("%s holds no windows" % path)
    return windows


def read_clocks(path):
    clocks = {}
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    for number, row in enumerate(csv.DictReader(rows), start=2):
        try:
            clocks[row["clock"].strip()] = float(row["mhz"])
        except (KeyError, TypeError, ValueError, AttributeError):
            raise CheckError("%s: unparsed row %d: %r" % (path, number, row))
    return clocks


def base_clock(name):
    return name[:-len(" (negedge)")] if name.endswith(" (negedge)") else name


def read_report(path):
    with open(path) as handle:
        report = json.load(handle)
    for section in ("fmax", "critical_paths"):
        if section not in report:
            raise CheckError("%s has no %s section" % (path, section))
    paths = {}
    for entry in report["critical_paths"]:
        try:
            source = clock_name(entry["from"])
            target = clock_name(entry["to"])
            delay = sum(float(step["delay"]) for step in entry["path"])
        except (KeyError, TypeError, ValueError) as error:
            raise CheckError("%s: unparsed critical path %r (%s)" % (path, entry.get("from"), error))
        paths[(source, target)] = delay
    fmax = {}
    for name, entry in report["fmax"].items():
        try:
            fmax[clock_name("posedge " + name)] = float(entry["constraint"])
        except (KeyError, TypeError, ValueError):
            raise CheckError("%s: unparsed fmax entry %r" % (path, name))
    return paths, fmax


def read_log(path):
    # The last block of cross-domain lines is the one after routing.
    blocks, current = [], []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("Info: Max delay"):
                match = LOG_LINE.match(line)
                if not match:
                    raise CheckError("%s: unparsed line %r" % (path, line))
                current.append(match.groups())
            elif current:
                blocks.append(current)
                current = []
    if current:
        blocks.append(current)
    if not blocks:
        raise CheckError("%s has no cross-domain delay lines" % path)
    return {(clock_name(a.strip()), clock_name(b.strip())): float(d) for a, b, d in blocks[-1]}


def check(report_path, log_path, windows_path, clocks_path):
    faults = []
    windows = read_windows(windows_path)
    paths, fmax = read_report(report_path)

    if clocks_path:
        clocks = read_clocks(clocks_path)
        for name, constraint in sorted(fmax.items()):
            if name not in clocks:
                faults.append("clock %s (constrained to %.2f MHz) is not in %s" % (name, constraint, clocks_path))
            elif abs(constraint - clocks[name]) > 0.05:
                faults.append("clock %s is constrained to %.2f MHz, the clock plan gives %.2f MHz"
                              % (name, constraint, clocks[name]))

    if log_path:
        logged = read_log(log_path)
        crossing = {key: delay for key, delay in paths.items() if base_clock(key[0]) != base_clock(key[1])}
        for key in sorted(set(logged) | set(crossing)):
            if key not in logged or key not in crossing:
                faults.append("pair %s -> %s is in only one of the report and the log" % key)
            elif abs(logged[key] - crossing[key]) > 0.01:
                faults.append("pair %s -> %s: report %.3f ns, log %.2f ns" % (key + (crossing[key], logged[key])))

    lines = []
    for (source, target), delay in sorted(paths.items()):
        # Paths between the two edges of one clock are timed by that clock's own constraint.
        if base_clock(source) == base_clock(target) or PORT in (source, target):
            continue
        window = windows.get((source, target))
        if window is None:
            faults.append("unknown clock pair %s -> %s (%.3f ns)" % (source, target, delay))
            continue
        verdict = "ok" if delay <= window else "FAIL"
        lines.append("%-4s %-16s -> %-16s %7.3f ns of %7.3f ns" % (verdict, source, target, delay, window))
        if delay > window:
            faults.append("pair %s -> %s: %.3f ns exceeds its window of %.3f ns" % (source, target, delay, window))
    return lines, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr JSON report of a routed run")
    parser.add_argument("--log", help="nextpnr log of the same run, cross-checked against the report")
    parser.add_argument("--windows", default=FLOW + "/xclock_windows.csv")
    parser.add_argument("--clocks", default=FLOW + "/clocks.csv",
                        help="nominal clock frequencies; empty to skip the constraint check")
    args = parser.parse_args()
    try:
        lines, faults = check(args.report, args.log, args.windows, args.clocks)
    except (OSError, ValueError, CheckError) as error:
        print("xclock_check: cannot check: %s" % error, file=sys.stderr)
        return 2
    for line in lines:
        print(line)
    for fault in faults:
        print("FAULT " + fault)
    print("%s: %d crossing pairs, %d faults" % (args.report, len(lines), len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
