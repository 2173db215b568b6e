#!/usr/bin/env python3
"""Overuse per design unit from a router2 congestion map.

nextpnr-ecp5 --router router2 --router2-heatmap PREFIX writes, per router
iteration, PREFIX_congestion_by_net_N.csv with one row per net: name and the
overuse it took part in. This sums the rows over the first DEPTH parts of the
hierarchical net name, with array indices dropped, and prints the units that
carry the most.

usage: congestion_units.py CSV [--depth N] [--top N]
"""
import argparse
import collections
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()

    units = collections.Counter()
    rows = 0
    try:
        handle = open(args.csv, newline="")
    except OSError as error:
        sys.exit("congestion_units: cannot read %s (%s)" % (args.csv, error.strerror))
    with handle:
        for number, row in enumerate(csv.reader(handle), start=1):
            if not row:
                continue
            if len(row) != 2 or not row[1].strip().isdigit():
                sys.exit("congestion_units: %s line %d is not 'net,overuse': %r" % (args.csv, number, row))
            name = re.sub(r"\[\d+\]", "", row[0].lstrip("\\"))
            units[".".join(name.split(".")[:args.depth])] += int(row[1])
            rows += 1
    if rows == 0:
        sys.exit("congestion_units: %s holds no nets" % args.csv)

    total = sum(units.values())
    print("%d nets, overuse %d" % (rows, total))
    for unit, overuse in units.most_common(args.top):
        print("%7d %5.1f %%  %s" % (overuse, 100.0 * overuse / total, unit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
