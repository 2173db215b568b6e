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


def read_captures(path):
    captures = []
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    for number, row in enumerate(csv.DictReader(rows), start=2):
        try:
            pattern = re.compile(row["register"].strip())
            sources = row["from_clocks"].split()
            target = row["to_clock"].strip()
            reason = row["reason"].strip()
        except (KeyError, TypeError, AttributeError, re.error):
            raise CheckError("%s: unparsed row %d: %r" % (path, number, row))
        if not sources or not target or not reason:
            raise CheckError("%s: row %d lacks a clock or a reason" % (path, number))
        captures.append((pattern, set(sources), target))
    if not captures:
        raise CheckError("%s holds no captures" % path)
    return captures


# LUT4 masks that pass one input through unchanged; nextpnr may route a register input
# through such a LUT.
FEED_THROUGH = {0xAAAA: "A", 0xCCCC: "B", 0xF0F0: "C", 0xFF00: "D"}


def lut_mask(value):
    if isinstance(value, str):
        return int(value, 2) if set(value) <= {"0", "1"} else int(value, 0)
    return int(value)


def check_captures(netlist_path, captures):
    """Each capture register must take its data straight from a register of a source clock."""
    with open(netlist_path) as handle:
        netlist = json.load(handle)
    modules = netlist.get("modules", {})
    if len(modules) != 1:
        raise CheckError("%s: expected one flattened module, found %d" % (netlist_path, len(modules)))
    module = next(iter(modules.values()))
    cells = module.get("cells")
    netnames = module.get("netnames")
    if not cells or not netnames:
        raise CheckError("%s has no cells or net names" % netlist_path)

    net_of = {}
    for name, entry in netnames.items():
        for bit in entry["bits"]:
            if not isinstance(bit, str) and (bit not in net_of or name.startswith("$glbnet$")):
                net_of[bit] = name
    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    driver[bit] = (name, port)

    def clock_of(cell):
        bits = cell["connections"].get("CLK", [])
        return clock_name("posedge " + net_of[bits[0]]) if bits and bits[0] in net_of else None

    faults = []
    for pattern, sources, target in captures:
        matched = 0
        for name, cell in sorted(cells.items()):
            if cell["type"] != "TRELLIS_FF" or not pattern.search(name):
                continue
            matched += 1
            if clock_of(cell) != target:
                faults.append("capture %s runs on %s, not %s" % (name, clock_of(cell), target))
                continue
            data = [cell["connections"].get(port) for port in ("M", "DI") if cell["connections"].get(port)]
            if len(data) != 1:
                faults.append("capture %s has %d data inputs" % (name, len(data)))
                continue
            bit = data[0][0]
            through = []
            while not isinstance(bit, str) and bit in driver:
                source, port = driver[bit]
                source_cell = cells[source]
                parameters = source_cell.get("parameters", {})
                if source_cell["type"] not in ("LUT4", "TRELLIS_COMB") or parameters.get("MODE", "LOGIC") != "LOGIC":
                    break
                pin = FEED_THROUGH.get(lut_mask(parameters.get("INIT", parameters.get("INITVAL", "0"))))
                if pin is None or not source_cell["connections"].get(pin):
                    break
                through.append(source)
                bit = source_cell["connections"][pin][0]
            if isinstance(bit, str):
                continue                # a constant crosses nothing
            if bit not in driver:
                faults.append("capture %s: data net %s has no driver" % (name, net_of.get(bit, bit)))
                continue
            source, port = driver[bit]
            source_cell = cells[source]
            if source_cell["type"] != "TRELLIS_FF" or port != "Q":
                faults.append("capture %s takes its data from %s cell %s, not from a register of %s"
                              % (name, source_cell["type"], source, " or ".join(sorted(sources))))
            elif clock_of(source_cell) not in sources:
                faults.append("capture %s takes its data from register %s of %s, not of %s"
                              % (name, source, clock_of(source_cell), " or ".join(sorted(sources))))
        if matched == 0:
            faults.append("no register matches capture pattern %r" % pattern.pattern)
    return faults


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
    parser.add_argument("--netlist", help="routed netlist of the same run, whose capture registers are checked")
    parser.add_argument("--captures", default=FLOW + "/xclock_captures.csv")
    parser.add_argument("--windows", default=FLOW + "/xclock_windows.csv")
    parser.add_argument("--clocks", default=FLOW + "/clocks.csv",
                        help="nominal clock frequencies; empty to skip the constraint check")
    args = parser.parse_args()
    try:
        lines, faults = check(args.report, args.log, args.windows, args.clocks)
        if args.netlist:
            faults += check_captures(args.netlist, read_captures(args.captures))
    except (OSError, ValueError, KeyError, CheckError) as error:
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
