#!/usr/bin/env python3
import argparse
import csv
import json
import sys

FLOW = sys.path[0]


class CheckError(Exception):
    pass


def read_clocks(path):
    clocks = {}
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    for number, row in enumerate(csv.DictReader(rows), start=2):
        try:
            registers = row["registers"].strip()
            if registers not in ("yes", "no"):
                raise ValueError(registers)
            clocks[row["clock"].strip()] = (float(row["mhz"]), registers == "yes")
        except (KeyError, TypeError, ValueError, AttributeError):
            raise CheckError("%s: unparsed row %d: %r" % (path, number, row))
    if not clocks:
        raise CheckError("%s lists no clocks" % path)
    return clocks


def read_fmax(path):
    with open(path) as handle:
        report = json.load(handle)
    if "fmax" not in report:
        raise CheckError("%s has no fmax section" % path)
    results = {}
    for name, entry in report["fmax"].items():
        try:
            achieved = float(entry["achieved"])
            constraint = float(entry["constraint"])
        except (KeyError, TypeError, ValueError):
            raise CheckError("%s: unparsed fmax entry %r: %r" % (path, name, entry))
        if name.startswith("$glbnet$"):
            name = name[len("$glbnet$"):]
        results[name] = (achieved, constraint)
    if not results:
        raise CheckError("%s reports no clock" % path)
    return results


def check(report, clocks, only):
    faults = []
    rows = []
    for name in sorted(set(report) | set(clocks)):
        if only and name not in only:
            continue
        if name not in report:
            if clocks[name][1]:
                faults.append("clock %s clocks registers but is not in the report" % name)
            else:
                print("%-32s no path of its own" % name)
            continue
        achieved, constraint = report[name]
        if name not in clocks:
            faults.append("clock %s is not in the clock table" % name)
        elif abs(constraint - clocks[name][0]) > 0.01:
            faults.append("clock %s is constrained to %.2f MHz, the clock table gives %.2f MHz"
                          % (name, constraint, clocks[name][0]))
        met = achieved >= constraint
        rows.append((name, achieved, constraint, met))
        if not met:
            faults.append("clock %s reaches %.2f MHz against %.2f MHz" % (name, achieved, constraint))
    return rows, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr report.json of a routed run")
    parser.add_argument("--clocks", default=FLOW + "/clocks.csv")
    parser.add_argument("--only", action="append", default=[],
                        help="check this clock alone (for designs that lack some clocks)")
    args = parser.parse_args()
    try:
        report = read_fmax(args.report)
        clocks = read_clocks(args.clocks)
        rows, faults = check(report, clocks, set(args.only))
    except (OSError, ValueError, CheckError) as error:
        print("timing_check: cannot check: %s" % error, file=sys.stderr)
        return 2
    for name, achieved, constraint, met in rows:
        print("%-32s %8.2f MHz  %8.2f MHz  %s" % (name, achieved, constraint, "met" if met else "MISSED"))
    for fault in faults:
        print("FAULT %s" % fault)
    print("%s: %d faults" % (args.report, len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
