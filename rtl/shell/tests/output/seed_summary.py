#!/usr/bin/env python3
import os
import re
import sys

FMAX = re.compile(r"^(?:Info|ERROR|Warning): Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
REPORT = re.compile(r"^Info: Critical path report for clock '([^']+)' \((\w+) -> (\w+)\):")
STEP = re.compile(r"^Info:\s+(clk-to-q|logic|routing|setup)\s+([0-9.]+)\s+([0-9.]+)\s+(Source|Net)\s+(\S+)")
SINK = re.compile(r"^Info:\s+Sink\s+(\S+)")


def summary(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    clocks, paths, current = {}, {}, None
    for line in lines:
        match = FMAX.match(line)
        if match:
            clocks[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
            continue
        match = REPORT.match(line)
        if match:
            current = {"edges": "%s -> %s" % match.group(2, 3), "source": None, "sink": None,
                       "delay": 0.0, "levels": 0}
            paths[match.group(1)] = current
            continue
        if current is None:
            continue
        match = STEP.match(line)
        if match:
            if current["source"] is None:
                current["source"] = match.group(5)
            current["delay"] = float(match.group(3))
            current["levels"] += match.group(1) == "logic"
            continue
        match = SINK.match(line)
        if match:
            current["sink"] = match.group(1)
        elif not line.startswith("Info:  "):
            current = None
    return clocks, paths


def main():
    target = float(sys.argv[1])
    failed = 0
    print("| Unit | Seed | Fmax (MHz) | Worst path | Delay (ns) | Logic levels |")
    print("|---|---|---|---|---|---|")
    for path in sys.argv[2:]:
        unit, seed = re.match(r"(.+)_s(\d+)\.log$", os.path.basename(path)).groups()
        clocks, paths = summary(path)
        if "clk_word" not in clocks or "clk_word" not in paths:
            print("| %s | %s | no clk_word figure | | | |" % (unit, seed))
            failed += 1
            continue
        fmax, verdict, _ = clocks["clk_word"]
        worst = paths["clk_word"]
        if verdict != "PASS" or fmax < target:
            failed += 1
        print("| %s | %s | %.1f%s | %s to %s (%s) | %.2f | %d |" % (
            unit, seed, fmax, "" if verdict == "PASS" else " FAIL", worst["source"], worst["sink"],
            worst["edges"], worst["delay"], worst["levels"]))
    print("%d runs, %d below %.0f MHz or without a figure" % (len(sys.argv) - 2, failed, target))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
