import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan

LOCK_ATTRIBUTE = "SHELL_LOCK"


# CARRY FEEDS
# The packer numbers its carry feed cells ($nextpnr_CCU2C_7) over the whole design, so
# the record keys them by the chain cell that they feed or follow.
def users(net):
    result = []
    iterator = iter(net.users)
    while True:
        try:
            user = next(iterator)
        except StopIteration:
            return result
        if user.cell is not None:
            result.append((user.cell.name, str(user.port)))


def feed_keys(cells):
    groups = {}
    for name in cells:
        if name.startswith("$nextpnr_CCU2C_"):
            groups.setdefault(name.split("$")[1], []).append(name)
    keys = {}
    for group, members in groups.items():
        neighbours = set()
        for name in members:
            for port in ("FCI", "FCO"):
                try:
                    net = cells[name].ports[port].net
                except (KeyError, IndexError):
                    net = None
                if net is None:
                    continue
                if port == "FCO":
                    ends = users(net)
                else:
                    ends = [(net.driver.cell.name, str(net.driver.port))]
                neighbours.update(end for end in ends if end[0].split("$")[1:2] != [group])
        if len(neighbours) != 1:
            raise RuntimeError("carry feed %s has %d carry neighbours, not one" % (group, len(neighbours)))
        neighbour, port = sorted(neighbours)[0]
        for name in members:
            keys[name] = ("$feed$%s$%s$%s" % (neighbour, port, name.rsplit("$", 1)[1]), neighbour)
    return keys


# LOCKED SITES
# Cells with a BEL attribute are bound by the placer itself. The packer copies
# SHELL_LOCK onto some pieces of a split cell only (not onto the write port of a
# distributed RAM), so every piece is bound here from the list of sites, and so are
# the carry feeds of the bound chains.
def lock_sites(context):
    targets = {}
    held = set()
    for name, cell in context.cells:
        if LOCK_ATTRIBUTE in cell.attrs:
            sites = dict(item.split("=", 1) for item in str(cell.attrs[LOCK_ATTRIBUTE]).split())
            suffix = next((key for key in sites if key and name.endswith(key)), "")
            if suffix not in sites:
                raise RuntimeError("cell %s matches none of its locked sites %s" % (name, sorted(sites)))
            source = name[:len(name) - len(suffix)]
            for key, bel in sites.items():
                targets[source + key] = bel
        elif "BEL" in cell.attrs:
            held.add(name)

    cells = {}
    for name, cell in context.cells:
        cells[name] = cell

    lock_path = os.environ.get("SHELL_LOCK")
    if lock_path:
        with open(lock_path) as handle:
            entries = json.load(handle)["cells"]

        # A carry feed is bound only with the chain that it belongs to.
        for name, (key, neighbour) in feed_keys(cells).items():
            if key in entries and neighbour in targets:
                targets[name] = entries[key]["bel"]
    for name, bel in sorted(targets.items()):
        cell = cells.get(name)
        if cell is None:
            continue
        if cell.bel is not None:
            context.unbindBel(cell.bel)
        context.bindBel(bel, cell, STRENGTH_USER)
        held.add(name)
    print("shell lock: %d cells bound here, %d held in all" % (len(held & set(targets)), len(held)))
    return held


held = lock_sites(ctx)

# REGIONS OF THE FREE CELLS
table = os.environ.get("FLOORPLAN_TABLE")
if table:
    floorplan.constrain(ctx, table, frozenset(held))
