import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan

LOCK_ATTRIBUTE = "SHELL_LOCK"


# LOCKED SITES
# Cells with a BEL attribute are bound by the placer itself. The packer copies
# SHELL_LOCK onto some pieces of a split cell only (not onto the write port of a
# distributed RAM), so every piece is bound here from the list of sites, and so are
# the constant drivers that the packer makes.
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

    lock_path = os.environ.get("SHELL_LOCK")
    if lock_path:
        with open(lock_path) as handle:
            entries = json.load(handle)["cells"]
        for name, entry in entries.items():
            if entry["origin"] is None and entry["hold"] == "script":
                targets[name] = entry["bel"]

    cells = {}
    for name, cell in context.cells:
        cells[name] = cell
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
