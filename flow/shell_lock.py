import argparse
import collections
import hashlib
import json
import os
import sys

CORE_PREFIX = "core."
LOCK_ATTRIBUTE = "SHELL_LOCK"

# Cells that the packer places from the pin constraints, and cells that the packer or
# the global router makes and places on its own.
PIN_TYPES = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC")
PIN_ORIGINS = ("TRELLIS_IO", "IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F", "DELAYF", "DELAYG",
               "IDDRX71A", "ODDRX71A", "OSHX2A", "TSHX2DQA")
ROUTER_TYPES = ("DCCA", "TRELLIS_ECLKBUF")
GENERATED_LOGIC = ("$PACKER_GND", "$PACKER_VCC")

# nextpnr binds a cell with a BEL attribute before placement, but it copies the
# attribute of a CCU2C or DPR16X4 onto every cell that the packer splits it into, and
# the placer then stops on the second binding. Those cells carry their sites in
# SHELL_LOCK instead, and the pre-place step of this script binds them.
BEL_TYPES = ("LUT4", "TRELLIS_FF", "DP16KD", "MULT18X18D", "ALU54B", "EHXPLLL", "CLKDIVF",
             "ECLKSYNCB", "ECLKBRIDGECS", "DCSC", "DCCA", "DTR", "USRMCLK", "GSR", "OSCG")


class LockError(Exception):
    pass


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise LockError("cannot read %s (%s)" % (path, error))


def top_cells(design, path):
    modules = design.get("modules", {}) if isinstance(design, dict) else {}
    tops = [module for module in modules.values()
            if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(tops) != 1:
        tops = [module for name, module in modules.items() if name == "mtf_top"] or tops
    if len(tops) != 1:
        raise LockError("%s holds no single top module" % path)
    return tops[0].get("cells", {})


def shell_cells(path):
    cells = top_cells(load(path), path)
    shell = {name: cell["type"] for name, cell in cells.items()
             if cell["type"] not in ("$scopeinfo", "mtf_core")}
    if not any(cell["type"] == "mtf_core" for cell in cells.values()):
        raise LockError("%s has no mtf_core black box, so it is no shell netlist" % path)
    return cells, shell


# PACKED CELL ORIGINS
# The packer keeps a cell's name or adds a suffix after a "$" (name$CCU2_COMB0), so the
# origin of a placed cell is the longest netlist name that it starts with up to a "$".
def origin(name, netlist):
    if name in netlist:
        return name
    position = len(name)
    while True:
        position = name.rfind("$", 0, position)
        if position <= 0:
            return None
        if name[:position] in netlist:
            return name[:position]


def is_core(name):
    if name.startswith("$gbuf$"):
        name = name[len("$gbuf$"):]
    return name.startswith(CORE_PREFIX)


# Carry feed cells ($nextpnr_CCU2C_7) are numbered over the whole design, so they go
# with the side of the chain or the few cells that they connect to.
def core_cells(placed):
    users = collections.defaultdict(set)
    for name, cell in placed.items():
        for bits in cell.get("connections", {}).values():
            for bit in bits:
                if isinstance(bit, int):
                    users[bit].add(name)
    core = set(name for name in placed if is_core(name))
    groups = collections.defaultdict(list)
    for name in placed:
        if name.startswith("$nextpnr_"):
            groups[name.split("$")[1]].append(name)
    for members in groups.values():
        sides = collections.Counter()
        for name in members:
            for port, bits in placed[name].get("connections", {}).items():
                for bit in bits:
                    if isinstance(bit, int) and (port in ("FCI", "FCO") or len(users[bit]) <= 8):
                        sides.update("core" if other in core else "shell"
                                     for other in users[bit] if not other.startswith("$"))
        if sides["core"] > sides["shell"]:
            core.update(members)
    return core


# A carry feed cell is keyed by the chain cell that it feeds or follows, because its
# number changes with the core ($feed$NEIGHBOUR$FCI$CCU2_COMB1).
FEED = "$nextpnr_CCU2C_"


def feed_key(group, neighbours):
    outside = sorted(neighbours)
    if len(outside) != 1:
        raise LockError("carry feed %s has %d carry neighbours, not one" % (group, len(outside)))
    return "$feed$%s$%s$" % outside[0]


def stable_names(placed):
    carry = collections.defaultdict(list)
    for name, cell in placed.items():
        for port in ("FCI", "FCO"):
            for bit in cell.get("connections", {}).get(port, []):
                if isinstance(bit, int):
                    carry[bit].append((name, port))
    groups = collections.defaultdict(list)
    for name in placed:
        if name.startswith(FEED):
            groups[name.split("$")[1]].append(name)
    keys = {name: name for name in placed}
    for group, members in groups.items():
        neighbours = set()
        for name in members:
            for port in ("FCI", "FCO"):
                for bit in placed[name]["connections"].get(port, []):
                    if isinstance(bit, int):
                        neighbours.update((other, other_port) for other, other_port in carry[bit]
                                          if other.split("$")[1:2] != [group])
        key = feed_key(group, neighbours)
        for name in members:
            keys[name] = key + name.rsplit("$", 1)[1]
    return keys


def bel_of(cell, name):
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
    if not bel:
        raise LockError("cell %s has no placed site" % name)
    return bel


# CELL SIGNATURES
# A cell is the recorded one only if its type, its parameters and the cells that drive
# its inputs are unchanged. The units that take the variant keep many names while their
# logic changes, and a flip-flop held at a recorded site with other control nets could
# share a slice illegally.
def signatures(module):
    drivers = {}
    for port, item in module.get("ports", {}).items():
        if item.get("direction") != "output":
            for index, bit in enumerate(item["bits"]):
                drivers[bit] = "port %s[%d]" % (port, index)
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for index, bit in enumerate(bits):
                    drivers[bit] = "%s %s[%d]" % (name, port, index)
    result = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        pins = sorted((port, [drivers.get(bit, "?") if isinstance(bit, int) else bit for bit in bits])
                      for port, bits in cell["connections"].items() if directions.get(port) != "output")
        text = json.dumps([cell["type"], sorted(cell.get("parameters", {}).items()), pins])
        result[name] = hashlib.sha1(text.encode()).hexdigest()
    return result


def shell_module(design, path):
    module = design.get("modules", {}).get("mtf_top")
    if module is None:
        raise LockError("%s has no mtf_top module" % path)
    return module


# RECORD
def record(placed_path, shell_path, output):
    placed = top_cells(load(placed_path), placed_path)
    netlist, shell = shell_cells(shell_path)
    signature = signatures(shell_module(load(shell_path), shell_path))

    entries = {}
    pieces = collections.defaultdict(list)
    core = core_cells(placed)
    keys = stable_names(placed)
    shared = 0
    for name, cell in sorted(placed.items()):
        if name in core:
            continue
        if name in GENERATED_LOGIC:
            shared += 1
            continue
        source = origin(name, shell)
        kind = cell["type"]
        if keys[name] != name:
            name = keys[name]
        if kind in PIN_TYPES:
            hold = "pins"
        elif source is None:
            hold = "script" if name.startswith("$feed$") else "none"
        elif shell[source] in PIN_ORIGINS:
            hold = "pins"
        elif shell[source] not in BEL_TYPES:
            hold = "script"
        else:
            hold = "bel"
        entries[name] = {"type": kind, "bel": bel_of(cell, name), "origin": source,
                         "origin_type": shell[source] if source else None, "hold": hold}
        if kind == "TRELLIS_FF":
            entries[name]["input"] = "DI" if "DI" in cell["connections"] else "M"
        if source is not None:
            entries[name]["signature"] = signature[source]
            pieces[source].append(name)

    # A cell that became one of several placed cells is held by the script.
    for source, names in pieces.items():
        if len(names) > 1:
            for name in names:
                if entries[name]["hold"] == "bel":
                    entries[name]["hold"] = "script"

    absorbed = collections.Counter(kind for name, kind in shell.items() if name not in pieces)
    if not entries:
        raise LockError("%s holds no shell cell" % placed_path)

    with open(output, "w") as handle:
        json.dump({"placed": os.path.basename(placed_path), "shell": os.path.basename(shell_path),
                   "cells": entries}, handle, indent=0, sort_keys=True)

    table = collections.Counter((entry["type"], entry["hold"]) for entry in entries.values())
    print("%-16s %-7s %7s" % ("placed type", "held by", "cells"))
    for (kind, hold), count in sorted(table.items()):
        print("%-16s %-7s %7d" % (kind, hold, count))
    print("%d shell cells recorded, %d constant drivers shared with the core left out" % (len(entries), shared))
    for kind, count in sorted(absorbed.items()):
        print("netlist %s: %d not placed as cells of their own (merged by the packer)" % (kind, count))
    return 0


def read_lock(path):
    lock = load(path)
    if not isinstance(lock, dict) or not lock.get("cells"):
        raise LockError("%s holds no lock record" % path)
    return lock["cells"]


# WRITE-BACK
def apply(lock_path, shell_path, output):
    entries = read_lock(lock_path)
    design = load(shell_path)
    cells = top_cells(design, shell_path)
    if not any(cell["type"] == "mtf_core" for cell in cells.values()):
        raise LockError("%s has no mtf_core black box, so it is no shell netlist" % shell_path)

    by_origin = collections.defaultdict(list)
    for name, entry in entries.items():
        if entry["origin"] is not None:
            by_origin[entry["origin"]].append(name)

    counts = collections.Counter()
    lockable, unlocked = lockable_cells(entries, by_origin, design, shell_path)

    for source, names in sorted(lockable.items()):
        cell = cells[source]
        holds = set(entries[name]["hold"] for name in names)
        attributes = cell.setdefault("attributes", {})
        attributes.pop("BEL", None)
        attributes.pop(LOCK_ATTRIBUTE, None)
        if holds == {"bel"}:
            attributes["BEL"] = entries[names[0]]["bel"]
            counts["BEL attribute"] += 1
        elif holds == {"script"}:
            attributes[LOCK_ATTRIBUTE] = " ".join("%s=%s" % (name[len(source):], entries[name]["bel"])
                                                  for name in sorted(names))
            counts[LOCK_ATTRIBUTE + " attribute"] += 1
        else:
            counts["held by the pin constraints"] += 1

    with open(output, "w") as handle:
        json.dump(design, handle)
    for how, count in sorted(counts.items()):
        print("lock: %d netlist cells, %s" % (count, how))
    for (kind, reason), count in sorted(unlocked.items()):
        print("lock: %d netlist cells left free, %s, %s" % (count, kind, reason))
    missing = sum(len(names) for names in by_origin.values())
    print("lock: %d recorded cells from %d netlist cells that this netlist lacks" % (missing, len(by_origin)))
    return 0


# The netlist cells that get their recorded sites back, each with its placed cells.
def lockable_cells(entries, by_origin, design, shell_path):
    cells = top_cells(design, shell_path)
    signature = signatures(shell_module(design, shell_path))
    unlocked = collections.Counter()
    lockable = {}
    for source, cell in sorted(cells.items()):
        if cell["type"] in ("$scopeinfo", "mtf_core"):
            continue
        names = by_origin.pop(source, [])
        if not names and (cell["type"] in PIN_ORIGINS or "ioff_dir" in cell.get("attributes", {})):
            unlocked[(cell["type"], "merged into the I/O logic")] += 1
        elif not names:
            unlocked[(cell["type"], "not in the record")] += 1
        elif any(entries[name].get("signature") != signature[source] for name in names):
            unlocked[(cell["type"], "connections differ from the record")] += 1
        else:
            lockable[source] = names

    # A carry chain is placed as one piece, so it is held whole or not at all.
    for chain in carry_chains(cells):
        if not all(name in lockable for name in chain):
            for name in chain:
                if lockable.pop(name, None) is not None:
                    unlocked[("CCU2C", "in a carry chain that differs from the record")] += 1
    return lockable, unlocked


# FLIP-FLOP INPUTS
# The packer pairs a LUT with the first of its flip-flops on DI that it meets, and that
# order depends on the whole design. A flip-flop keeps DI only where the record has it
# on DI and its driver is recorded at the LUT site beside it. Every other flip-flop
# next to a locked cell takes its data through general routing (M), so no locked LUT
# can pair with a flip-flop that does not stand beside it, in the shell or in the core.
# This runs on the joined netlist, since a shell LUT can feed a core flip-flop. I/O
# register flip-flops go into the I/O cells and keep DI.
def partner_site(bel):
    tile, _, site = bel.rpartition("/")
    slice_name, _, position = site.partition(".")
    return "%s/%s.K%s" % (tile, slice_name, position[-1])


def carry_chains(cells):
    parent = {}

    def find(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    carry_in = {}
    for name, cell in cells.items():
        if cell["type"] == "CCU2C":
            parent[name] = name
            bit = cell["connections"].get("CIN", ["x"])[0]
            if isinstance(bit, int):
                carry_in[bit] = name
    for name, cell in cells.items():
        if cell["type"] == "CCU2C":
            bit = cell["connections"].get("COUT", ["x"])[0]
            if bit in carry_in:
                parent[find(carry_in[bit])] = find(name)
    chains = collections.defaultdict(list)
    for name in parent:
        chains[find(name)].append(name)
    return list(chains.values())


def pair(lock_path, joined_path, output):
    entries = read_lock(lock_path)
    design = load(joined_path)
    cells = top_cells(design, joined_path)
    locked = set(name for name, cell in cells.items()
                 if "BEL" in cell.get("attributes", {}) or LOCK_ATTRIBUTE in cell.get("attributes", {}))
    counts = pair_flip_flops(cells, entries, locked)
    with open(output, "w") as handle:
        json.dump(design, handle)
    print("lock: %d flip-flops moved from DI to M" % counts["flip-flops moved from DI to M"])
    return 0


def pair_flip_flops(cells, entries, locked):
    drivers = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = (name, cell["type"], port)
    packed = {("LUT4", "Z"): "", ("CCU2C", "S0"): "$CCU2_COMB0", ("CCU2C", "S1"): "$CCU2_COMB1"}

    counts = collections.Counter()
    for name, cell in sorted(cells.items()):
        if cell["type"] != "TRELLIS_FF" or "DI" not in cell["connections"]:
            continue
        if "ioff_dir" in cell.get("attributes", {}):
            continue
        bit = cell["connections"]["DI"][0]
        driver = drivers.get(bit)
        if driver is None and name in locked and bit in ("0", "1"):
            # A constant on DI would make the flip-flop a child of nextpnr's free
            # constant driver.
            driver = ("", "", "")
        elif driver is None:
            continue
        if name not in locked and driver[0] not in locked:
            continue
        suffix = packed.get((driver[1], driver[2]))
        driver_entry = entries.get(driver[0] + suffix) if suffix is not None else None
        entry = entries.get(name)
        if (name in locked and driver[0] in locked and driver_entry is not None and entry.get("input") == "DI"
                and driver_entry["bel"] == partner_site(entry["bel"])):
            continue
        if cell["connections"].get("M", ["x"]) not in (["x"], ["0"], ["1"]):
            raise LockError("flip-flop %s uses both DI and M" % name)
        cell["connections"]["M"] = cell["connections"].pop("DI")
        cell.setdefault("port_directions", {}).pop("DI", None)
        cell["port_directions"]["M"] = "input"
        counts["flip-flops moved from DI to M"] += 1
    return counts


# CHECK
# With the variant's shell netlist, a recorded cell whose logic differs in this variant
# is counted as changed, since the write-back leaves it free.
def changed_cells(entries, shell_path):
    design = load(shell_path)
    by_origin = collections.defaultdict(list)
    for name, entry in entries.items():
        if entry["origin"] is not None:
            by_origin[entry["origin"]].append(name)
    present = set(top_cells(design, shell_path))
    lockable, unlocked = lockable_cells(entries, dict(by_origin), design, shell_path)
    changed = set()
    for name, entry in entries.items():
        source = entry["origin"]
        if source is None and name.startswith("$feed$"):
            source = entries.get(name[len("$feed$"):].rsplit("$", 2)[0], {}).get("origin")
        if source is not None and source in present and source not in lockable:
            changed.add(name)
    return changed


def check(lock_path, placed_path, shell_path=None):
    entries = read_lock(lock_path)
    cells = top_cells(load(placed_path), placed_path)
    keys = stable_names(cells)
    placed = dict((keys[name], cell) for name, cell in cells.items())
    changed = changed_cells(entries, shell_path) if shell_path else set()

    table = collections.defaultdict(collections.Counter)
    moved = []
    inputs = 0
    for name, entry in sorted(entries.items()):
        kind = entry["type"]
        table[kind]["recorded"] += 1
        cell = placed.get(name)
        if cell is None:
            table[kind]["absent"] += 1
            continue
        if name in changed:
            table[kind]["changed"] += 1
            continue
        if cell["type"] != kind:
            raise LockError("cell %s is a %s, recorded as a %s" % (name, cell["type"], kind))
        bel = bel_of(cell, name)
        if "input" in entry and entry["input"] not in cell["connections"]:
            inputs += 1
        if bel == entry["bel"]:
            table[kind]["held"] += 1
        else:
            table[kind]["moved"] += 1
            moved.append("%s (%s, %s) at %s, locked at %s" % (name, kind, entry["hold"], bel, entry["bel"]))
    core = set(keys[name] for name in core_cells(cells))
    unlocked = []
    for name, cell in placed.items():
        if name not in entries and name not in core and name not in GENERATED_LOGIC:
            table[cell["type"]]["unlocked"] += 1
            unlocked.append("%s (%s)" % (name, cell["type"]))

    columns = ("recorded", "held", "moved", "changed", "absent", "unlocked")
    print("%-16s" % "type" + "".join("%10s" % column for column in columns))
    for kind in sorted(table):
        print("%-16s" % kind + "".join("%10d" % table[kind][column] for column in columns))
    for line in moved[:20]:
        print("moved: %s" % line)
    for line in sorted(unlocked)[:10]:
        print("not in the record: %s" % line)
    if inputs:
        print("%d recorded flip-flops take their data on the other input (DI or M)" % inputs)
    held = sum(counts["held"] for counts in table.values())
    print("%d shell cells moved, %d held, %d recorded cells absent, %d shell cells not in the record"
          % (len(moved), held, sum(counts["absent"] for counts in table.values()),
             sum(counts["unlocked"] for counts in table.values())))
    if shell_path:
        print("%d recorded cells changed in this variant and were placed free"
              % sum(counts["changed"] for counts in table.values()))
    if held == 0:
        raise LockError("no recorded cell is in %s" % placed_path)
    return 1 if moved else 0


# SHELL EQUALITY
# Both variants are built on one shell, so their shell netlists must hold the same cells
# with the same types, parameters and connections. A connection is compared as the set of
# cell pins and top-level port bits on its net, so the bit numbers themselves may differ.
def netlist_view(path):
    module = shell_module(load(path), path)
    pins = collections.defaultdict(list)
    for name, item in module.get("ports", {}).items():
        for index, bit in enumerate(item["bits"]):
            pins[bit].append(("port", name, index))
    cells = {name: cell for name, cell in module["cells"].items() if cell["type"] != "$scopeinfo"}
    if not any(cell["type"] == "mtf_core" for cell in cells.values()):
        raise LockError("%s has no mtf_core black box, so it is no shell netlist" % path)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            for index, bit in enumerate(bits):
                pins[bit].append((name, port, index))
    nets = {}
    for bit, members in pins.items():
        net = bit if not isinstance(bit, int) else min(members)
        for member in members:
            nets[member] = net
    view = {}
    for name, cell in cells.items():
        connections = {port: [nets[(name, port, index)] for index in range(len(bits))]
                       for port, bits in cell["connections"].items()}
        view[name] = (cell["type"], sorted(cell.get("parameters", {}).items()), sorted(connections.items()))
    ports = {name: (item.get("direction"), [nets[("port", name, index)] for index in range(len(item["bits"]))])
             for name, item in module.get("ports", {}).items()}
    return view, ports, len(set(nets.values()))


def compare(first_path, second_path):
    first, first_ports, nets = netlist_view(first_path)
    second, second_ports, _ = netlist_view(second_path)
    differences = []
    for name in sorted(set(first) - set(second)):
        differences.append("only in %s: %s (%s)" % (first_path, name, first[name][0]))
    for name in sorted(set(second) - set(first)):
        differences.append("only in %s: %s (%s)" % (second_path, name, second[name][0]))
    for name in sorted(set(first) & set(second)):
        for field, left, right in zip(("type", "parameters", "connections"), first[name], second[name]):
            if left != right:
                differences.append("%s of %s differ" % (field, name))
    for name in sorted(set(first_ports) | set(second_ports)):
        if first_ports.get(name) != second_ports.get(name):
            differences.append("top-level port %s differs" % name)
    for line in differences[:20]:
        print("differ: %s" % line)
    if differences:
        print("shell netlists differ: %d differences in %d and %d cells" % (len(differences), len(first), len(second)))
        return 1
    print("shell netlists equal: %d cells, %d nets, %d top-level ports" % (len(first), nets, len(first_ports)))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("record", help="write the lock record of a placed shell")
    command.add_argument("placed")
    command.add_argument("shell")
    command.add_argument("--output", required=True)
    command = commands.add_parser("apply", help="write the record back into a shell netlist")
    command.add_argument("lock")
    command.add_argument("shell")
    command.add_argument("--output", required=True)
    command = commands.add_parser("pair", help="move flip-flops next to locked cells of a joined netlist to M")
    command.add_argument("lock")
    command.add_argument("joined")
    command.add_argument("--output", required=True)
    command = commands.add_parser("check", help="compare a placed or routed design with the record")
    command.add_argument("lock")
    command.add_argument("placed")
    command.add_argument("--shell", help="the variant's shell netlist, to tell changed cells from moved ones")
    command = commands.add_parser("compare", help="compare the shell netlists of two variants")
    command.add_argument("first")
    command.add_argument("second")
    args = parser.parse_args()
    try:
        if args.command == "record":
            return record(args.placed, args.shell, args.output)
        if args.command == "apply":
            return apply(args.lock, args.shell, args.output)
        if args.command == "pair":
            return pair(args.lock, args.joined, args.output)
        if args.command == "compare":
            return compare(args.first, args.second)
        return check(args.lock, args.placed, args.shell)
    except (LockError, KeyError) as error:
        print("shell lock: %s" % error, file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
