#!/usr/bin/env python3
"""Join a shell netlist and a core netlist into one flat netlist for nextpnr.

The shell's top module holds the core as one black-box cell. Its cells and nets keep
their names, and the core's take the instance name as a prefix (core.NAME), as a
flatten in yosys would name them. Both netlists carry their own copies of the cell
library's black boxes, so yosys cannot read them into one design.

usage: join_netlists.py SHELL.json CORE.json OUT.json [--top mtf_top] [--core mtf_core]
"""
import argparse
import json
import sys

CONSTANTS = ("0", "1", "x", "z")


def fail(message):
    print("join_netlists: %s" % message, file=sys.stderr)
    sys.exit(2)


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail("cannot read %s (%s)" % (path, error))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("shell")
    parser.add_argument("core")
    parser.add_argument("output")
    parser.add_argument("--top", default="mtf_top")
    parser.add_argument("--core-module", default="mtf_core")
    args = parser.parse_args()

    shell = load(args.shell)
    core = load(args.core)
    # The core's top keeps its name, or carries its parameters in it when yosys derived it.
    top = shell.get("modules", {}).get(args.top)
    tops = [name for name, module in core.get("modules", {}).items()
            if name == args.core_module or (name.startswith("$paramod\\%s\\" % args.core_module)
                                            and not module.get("attributes", {}).get("blackbox"))]
    if top is None or len(tops) != 1:
        fail("%s needs module %s and %s one module %s" % (args.shell, args.top, args.core, args.core_module))
    core_name = tops[0]
    inner = core["modules"][core_name]
    instances = [name for name, cell in top["cells"].items() if cell["type"] == args.core_module]
    if len(instances) != 1:
        fail("%s holds %d %s cells, not one" % (args.shell, len(instances), args.core_module))
    instance = instances[0]
    connections = top["cells"].pop(instance)["connections"]
    prefix = instance + "."

    # SIGNAL MERGE
    # A core port bit stands for the shell bit on the instance pin. Two pins on one core
    # net, or a pin tied to a constant inside the core, merge shell bits.
    parent = {}

    def find(signal):
        while parent.get(signal, signal) != signal:
            signal = parent[signal]
        return signal

    def merge(first, second):
        first, second = find(first), find(second)
        if first == second:
            return
        if isinstance(first, str) and first in CONSTANTS and isinstance(second, str) and second in CONSTANTS:
            fail("core port ties constants %s and %s together" % (first, second))
        # Constants win, then shell bits, so shell names keep their nets.
        rank = lambda signal: 0 if signal in CONSTANTS else (1 if isinstance(signal, int) else 2)
        if rank(second) < rank(first):
            first, second = second, first
        parent[second] = first

    def core_signal(bit):
        return bit if bit in CONSTANTS else ("core", bit)

    for port, definition in inner["ports"].items():
        outside = connections.get(port)
        if outside is None:
            fail("instance %s leaves core port %s unconnected" % (instance, port))
        if len(outside) != len(definition["bits"]):
            fail("core port %s has %d bits, the instance connects %d"
                 % (port, len(definition["bits"]), len(outside)))
        for inside_bit, outside_bit in zip(definition["bits"], outside):
            merge(core_signal(inside_bit), outside_bit)
    for port in connections:
        if port not in inner["ports"]:
            fail("instance %s connects %s, which the core does not have" % (instance, port))

    # BIT NUMBERING
    used = [0]
    for item in list(top.get("ports", {}).values()) + list(top.get("netnames", {}).values()):
        used.extend(bit for bit in item["bits"] if isinstance(bit, int))
    for cell in top["cells"].values():
        for bits in cell["connections"].values():
            used.extend(bit for bit in bits if isinstance(bit, int))
    next_bit = [max(used) + 1]
    numbers = {}

    def resolve(signal):
        signal = find(signal)
        if isinstance(signal, tuple):
            if signal not in numbers:
                numbers[signal] = next_bit[0]
                next_bit[0] += 1
            return numbers[signal]
        return signal

    def shell_bits(bits):
        return [resolve(bit) for bit in bits]

    def inner_bits(bits):
        return [resolve(core_signal(bit)) for bit in bits]

    for port in top.get("ports", {}).values():
        bits = shell_bits(port["bits"])
        if any(isinstance(before, int) and not isinstance(after, int)
               for before, after in zip(port["bits"], bits)):
            fail("a top-level port bit is tied to a constant inside the core")
        port["bits"] = bits
    for cell in top["cells"].values():
        cell["connections"] = {port: shell_bits(bits) for port, bits in cell["connections"].items()}
    for net in top.get("netnames", {}).values():
        net["bits"] = shell_bits(net["bits"])

    # CORE CELLS AND NETS
    for name, cell in inner["cells"].items():
        cell = dict(cell)
        cell["connections"] = {port: inner_bits(bits) for port, bits in cell["connections"].items()}
        if prefix + name in top["cells"]:
            fail("cell name %s%s is taken in the shell" % (prefix, name))
        top["cells"][prefix + name] = cell
    for name, net in inner.get("netnames", {}).items():
        net = dict(net)
        net["bits"] = inner_bits(net["bits"])
        top["netnames"][prefix + name] = net

    # LIBRARY
    modules = {args.top: top}
    for design in (shell, core):
        for name, module in design["modules"].items():
            if name in (args.top, args.core_module, core_name):
                continue
            if not module.get("attributes", {}).get("blackbox"):
                fail("module %s is not a black box, so it would be lost in the join" % name)
            modules.setdefault(name, module)

    with open(args.output, "w") as handle:
        json.dump({"creator": shell.get("creator", ""), "modules": modules}, handle)
    print("join_netlists: %d shell cells and %d core cells, %d shell bits merged through the core"
          % (len(top["cells"]) - len(inner["cells"]), len(inner["cells"]),
             sum(1 for signal in parent if isinstance(signal, int))))


if __name__ == "__main__":
    main()
