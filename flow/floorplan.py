import argparse
import collections
import csv
import json
import os
import re
import sys

LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B")
TIED_INPUTS = ("FCI", "DI", "F1", "FXA", "FXB", "WAD0", "WAD1", "WAD2", "WAD3", "WD")
CONSTANT_DRIVERS = ("$PACKER_GND", "$PACKER_VCC")
CORE = "core"
BEL = re.compile(r"^X(\d+)/Y(\d+)/")


class FloorplanError(Exception):
    pass


# REGION TABLE
# A region is the union of the rectangles on its rows, in nextpnr grid coordinates.
def read_table(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        raise FloorplanError("cannot read %s (%s)" % (path, error.strerror))

    regions = collections.OrderedDict()
    owners = {}
    for number, row in enumerate(rows, start=2):
        name = (row.get("region") or "").strip()
        try:
            x0, y0, x1, y1 = (int(row.get(key) or "") for key in ("x0", "y0", "x1", "y1"))
        except ValueError:
            raise FloorplanError("%s: row %d needs whole-number x0, y0, x1 and y1" % (path, number))
        if not name:
            raise FloorplanError("%s: row %d has no region name" % (path, number))
        if x0 > x1 or y0 > y1 or min(x0, y0) < 0:
            raise FloorplanError("%s: region %s has corners (%d, %d) and (%d, %d)" % (path, name, x0, y0, x1, y1))
        rectangles, prefixes = regions.setdefault(name, ([], []))
        rectangles.append((x0, y0, x1, y1))
        for prefix in (row.get("groups") or "").split():
            if prefix in owners:
                raise FloorplanError("%s: group %s is in regions %s and %s" % (path, prefix, owners[prefix], name))
            owners[prefix] = name
            prefixes.append(prefix)
    if not regions:
        raise FloorplanError("%s holds no regions" % path)
    for name, (rectangles, prefixes) in regions.items():
        if not prefixes:
            raise FloorplanError("%s: region %s has no group" % (path, name))

    # A shell region that overlaps the core would let core cells displace shell cells.
    placed = []
    for name, (rectangles, prefixes) in regions.items():
        for rectangle in rectangles:
            for other, box in placed:
                if rectangle[0] <= box[2] and box[0] <= rectangle[2] and rectangle[1] <= box[3] and box[1] <= rectangle[3]:
                    raise FloorplanError("%s: regions %s and %s overlap" % (path, other, name))
            placed.append((name, rectangle))
    return [(name, rectangles, prefixes) for name, (rectangles, prefixes) in regions.items()]


def inside(region, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in region[1])


def extent(region):
    return " + ".join("X %d-%d Y %d-%d" % (x0, x1, y0, y1) for x0, y0, x1, y1 in region[1])


# CELL ASSIGNMENT
# Named cells take the region of their longest matching group prefix. nextpnr places a
# carry chain, a LUT with the flip-flop on its F output and a distributed RAM as one
# cluster, so each cluster goes to one region. A cluster split between the core and a
# shell region goes with its registers, whose names follow the RTL, while yosys names a
# LUT after any net it touches. A cluster split between two shell regions goes where
# most of its outside connections are. A cluster of cells that only the tools named
# ($nextpnr_CCU2C_... carry ends) takes the region of the cells it drives, then that of
# its drivers.
def find(parent, name):
    while parent[name] != name:
        parent[name] = parent[parent[name]]
        name = parent[name]
    return name


def assign(cells, nets, regions, held=()):
    rules = sorted(((prefix, region[0]) for region in regions for prefix in region[2]),
                   key=lambda rule: len(rule[0]), reverse=True)
    # The group "*" takes every named cell that no other group matches.
    rest = dict(rules).pop("*", None)
    rules = [rule for rule in rules if rule[0] != "*"]
    hits = collections.Counter()
    named = {}
    unmatched = []
    for name in cells:
        for prefix, region in rules:
            if name.startswith(prefix):
                named[name] = region
                hits[prefix] += 1
                break
        else:
            if name.startswith("$"):
                continue
            if rest is not None:
                named[name] = rest
                hits["*"] += 1
            else:
                unmatched.append(name)

    # A group whose cells are all held at fixed sites matches none of the free cells.
    for name in held:
        for prefix, region in rules:
            if name.startswith(prefix):
                hits[prefix] += 1
                break
        else:
            hits["*"] += 1
    empty = [prefix for prefix, region in rules if hits[prefix] == 0]
    if rest is not None and hits["*"] == 0:
        empty.append("*")
    if empty:
        raise FloorplanError("group %s matches no cell" % ", ".join(sorted(empty)))
    if unmatched:
        raise FloorplanError("%d cells match no group, for example %s"
                             % (len(unmatched), ", ".join(sorted(unmatched)[:5])))

    # Clusters and neighbours
    parent = {name: name for name in cells}
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for driver, users in nets:
        if driver not in cells:
            continue
        for user, port in users:
            if user not in cells:
                continue
            if port in TIED_INPUTS:
                parent[find(parent, user)] = find(parent, driver)
            loads[driver].append(user)
            drivers[user].append(driver)
    clusters = collections.defaultdict(list)
    for name in cells:
        clusters[find(parent, name)].append(name)

    assignment = {}
    pending = []
    for members in clusters.values():
        votes = collections.Counter(named[name] for name in members if name in named)
        registers = collections.Counter(named[name] for name in members
                                        if name in named and cells[name] == "TRELLIS_FF")
        if len(votes) > 1 and CORE in votes and len(registers) == 1:
            votes = registers
        elif len(votes) > 1:
            inner = set(members)
            votes = collections.Counter(named[other] for name in members for other in loads[name] + drivers[name]
                                        if other in named and other not in inner)
        if votes:
            region = votes.most_common(1)[0][0]
            for name in members:
                assignment[name] = region
        else:
            pending.append(members)

    for links in (loads, drivers):
        progress = True
        while pending and progress:
            progress = False
            waiting = []
            for members in pending:
                votes = collections.Counter(assignment[other] for name in members
                                            for other in links[name] if other in assignment)
                if votes:
                    region = votes.most_common(1)[0][0]
                    for name in members:
                        assignment[name] = region
                    progress = True
                else:
                    waiting.append(members)
            pending = waiting
    if pending:
        raise FloorplanError("%d clusters of generated cells connect to no assigned cell, for example %s"
                             % (len(pending), sorted(pending[0])[0]))

    moved = sorted(name for name, region in named.items() if assignment[name] != region)
    return assignment, moved


# NEXTPNR PRE-PLACE
def nextpnr_nets(context):
    nets = []
    for name, net in context.nets:
        if net.driver.cell is None:
            continue
        # The user list has holes after packing, and its iterator only supports next().
        users = []
        iterator = iter(net.users)
        while True:
            try:
                user = next(iterator)
            except StopIteration:
                break
            if user.cell is not None:
                users.append((user.cell.name, str(user.port)))
        nets.append((net.driver.cell.name, users))
    return nets


def constrain(context, table_path, held=frozenset()):
    regions = read_table(table_path)

    width = height = 0
    capacity = {region[0]: collections.Counter() for region in regions}
    extra_bels = collections.defaultdict(list)
    for bel in context.getBels():
        location = context.getBelLocation(bel)
        width = max(width, location.x + 1)
        height = max(height, location.y + 1)
        bel_type = str(context.getBelType(bel))
        for region in regions:
            if not inside(region, location.x, location.y):
                continue
            if bel_type in LOGIC_TYPES:
                capacity[region[0]][bel_type] += 1
            x0, y0, x1, y1 = region[1][0]
            if not (x0 <= location.x <= x1 and y0 <= location.y <= y1):
                extra_bels[region[0]].append(bel)
    for name, rectangles, prefixes in regions:
        for x0, y0, x1, y1 in rectangles:
            if x1 >= width or y1 >= height:
                raise FloorplanError("region %s reaches (%d, %d), outside the %d x %d grid"
                                     % (name, x1, y1, width, height))

    cells = {}
    for name, cell in context.cells:
        cell_type = str(cell.type)
        if cell_type not in LOGIC_TYPES or name in CONSTANT_DRIVERS or name in held:
            continue
        if cell.bel is not None:
            raise FloorplanError("cell %s is already placed, so its region cannot be applied" % name)
        cells[name] = cell_type
    assignment, moved = assign(cells, nextpnr_nets(context), regions, held)

    demand = {region[0]: collections.Counter() for region in regions}
    for name, region in assignment.items():
        demand[region][cells[name]] += 1
    full = []
    for region in regions:
        name = region[0]
        usage = []
        for cell_type in LOGIC_TYPES:
            if demand[name][cell_type]:
                usage.append("%s %d/%d" % (cell_type, demand[name][cell_type], capacity[name][cell_type]))
                if demand[name][cell_type] > capacity[name][cell_type]:
                    full.append("%s %s" % (name, cell_type))
        print("floorplan: %s, %s: %s" % (name, extent(region), ", ".join(usage)))
    if full:
        raise FloorplanError("regions over capacity: %s" % ", ".join(full))

    for name, rectangles, prefixes in regions:
        context.createRectangularRegion(name, *rectangles[0])
        for bel in extra_bels[name]:
            context.addBelToRegion(name, bel)
    for name, region in assignment.items():
        context.constrainCellToRegion(name, region)
    print("floorplan: %d cells constrained, %d of them in the region of their cluster rather than their group, "
          "%d held at fixed sites" % (len(assignment), len(moved), len(held)))
    for name in moved[:10]:
        print("floorplan: %s placed with its cluster in %s" % (name, assignment[name]))


# PLACED NETLIST CHECK
def read_placed(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise FloorplanError("cannot read %s (%s)" % (path, error))
    modules = list(design.get("modules", {}).values()) if isinstance(design, dict) else []
    if len(modules) != 1:
        raise FloorplanError("%s holds %d modules, not one placed top" % (path, len(modules)))
    return modules[0].get("cells", {})


def json_nets(placed):
    drivers = {}
    users = collections.defaultdict(list)
    for name, cell in placed.items():
        for port, bits in cell.get("connections", {}).items():
            output = cell.get("port_directions", {}).get(port) == "output"
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if output:
                    drivers[bit] = name
                else:
                    users[bit].append((name, port))
    return [(driver, users[bit]) for bit, driver in drivers.items()]


def check(placed_path, table_path):
    regions = read_table(table_path)
    by_name = {region[0]: region for region in regions}
    placed = read_placed(placed_path)
    cells = {name: cell["type"] for name, cell in placed.items()
             if cell.get("type") in LOGIC_TYPES and name not in CONSTANT_DRIVERS}
    assignment, moved = assign(cells, json_nets(placed), regions)

    counts = collections.defaultdict(collections.Counter)
    outside = []
    for name, region in sorted(assignment.items()):
        bel = placed[name].get("attributes", {}).get("NEXTPNR_BEL", "")
        match = BEL.match(bel)
        if not match:
            raise FloorplanError("cell %s has no placed bel (%r)" % (name, bel))
        counts[region]["cells"] += 1
        if not inside(by_name[region], int(match.group(1)), int(match.group(2))):
            counts[region]["outside"] += 1
            outside.append("%s at %s, region %s" % (name, bel, region))

    print("%-8s %8s %8s" % ("region", "cells", "outside"))
    for region in regions:
        print("%-8s %8d %8d" % (region[0], counts[region[0]]["cells"], counts[region[0]]["outside"]))
    for line in outside[:10]:
        print("outside: %s" % line)
    print("%d cells outside their region, %d placed with their cluster" % (len(outside), len(moved)))
    return 1 if outside else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="placed JSON written by nextpnr-ecp5 --write")
    parser.add_argument("--table", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                       "floorplan_regions.csv"))
    args = parser.parse_args()
    try:
        return check(args.placed, args.table)
    except FloorplanError as error:
        print("floorplan: %s" % error, file=sys.stderr)
        return 2


# nextpnr runs this file with its context in ctx; the table can be swapped through
# FLOORPLAN_TABLE for tests.
if "ctx" in globals():
    constrain(ctx, os.environ.get("FLOORPLAN_TABLE",
                                  os.path.join(os.path.dirname(__file__), "floorplan_regions.csv")))
elif __name__ == "__main__":
    sys.exit(main())
