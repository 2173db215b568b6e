#!/usr/bin/env python3
import argparse
import json
import re
import sys

from pins import SRAM_SIGNALS, port_bits

IOLOGIC = ("IOLOGIC", "SIOLOGIC")
SRAM_CLOCK = "clk_word_right"
DATA = re.compile(r"^sram_[ab]_dq\[\d+\]$")


class CheckError(Exception):
    pass


def read_netlist(path):
    with open(path) as handle:
        netlist = json.load(handle)
    modules = netlist.get("modules", {})
    if len(modules) != 1:
        raise CheckError("%s holds %d modules, a packed netlist holds one" % (path, len(modules)))
    module = next(iter(modules.values()))
    for section in ("ports", "cells", "netnames"):
        if section not in module:
            raise CheckError("%s has no %s section" % (path, section))
    return module


def connections(module):
    drivers, users = {}, {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    drivers[bit] = (name, port)
                else:
                    users.setdefault(bit, []).append((name, port))
    return drivers, users


def net_names(module):
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            names.setdefault(bit, []).append(name)
    return names


def single(cell, port):
    bits = [bit for bit in cell["connections"].get(port, []) if isinstance(bit, int)]
    return bits[0] if bits else None


def check(module):
    cells = module["cells"]
    drivers, users = connections(module)
    names = net_names(module)

    pad_bit = {}
    for name, port in module["ports"].items():
        bits = port["bits"]
        for index, bit in enumerate(bits):
            pad_bit[bit] = name if len(bits) == 1 else "%s[%d]" % (name, index)

    io_cell = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_IO":
            bit = single(cell, "B")
            if bit in pad_bit:
                io_cell[pad_bit[bit]] = name

    faults, notes = [], []
    expected = ["sram_%s_%s" % (side, bit) for side in "ab"
                for name, width, _ in SRAM_SIGNALS for bit in port_bits(name, width)]

    def register_clock(iologic, pin):
        clock = single(cells[iologic], "CLK")
        if clock is None or not any(SRAM_CLOCK in name for name in names.get(clock, [])):
            faults.append("%s: I/O cell register not clocked by %s (net %s)"
                          % (pin, SRAM_CLOCK, "/".join(names.get(clock, ["none"]))))

    unused_inputs = 0
    for pin in expected:
        name = io_cell.get(pin)
        if name is None:
            faults.append("%s has no TRELLIS_IO cell" % pin)
            continue
        io = cells[name]

        # Output side: the pad takes IOLDO from its own I/O logic, never I from the fabric
        if single(io, "I") is not None:
            faults.append("%s: output driven from the fabric, not from its I/O cell register" % pin)
        out_bit = single(io, "IOLDO")
        driver = drivers.get(out_bit)
        if driver is None or cells[driver[0]]["type"] not in IOLOGIC:
            faults.append("%s: no I/O logic drives the pad" % pin)
        else:
            parameters = cells[driver[0]]["parameters"]
            clock_forward = pin.endswith("_clk") and parameters.get("MODE") == "IDDRX1_ODDRX1"
            if parameters.get("OUTREG.OUTREGMODE") != "FF" and not clock_forward:
                faults.append("%s: %s has no output register (mode %s)"
                              % (pin, driver[0], parameters.get("MODE", "none")))
            register_clock(driver[0], pin)

        # Input side: every load of the pad is a used input register in its I/O cell
        in_bit = single(io, "O")
        loads = users.get(in_bit, []) if in_bit is not None else []
        if loads and not DATA.match(pin):
            faults.append("%s: an output pad with loads on its input" % pin)
        for load, port in loads:
            if cells[load]["type"] not in IOLOGIC or port != "PADDI":
                faults.append("%s: read by %s (%s) in the fabric, not by its I/O cell register"
                              % (pin, load, cells[load]["type"]))
                continue
            parameters = cells[load]["parameters"]
            ddr = parameters.get("MODE") == "IDDRX1_ODDRX1" and single(cells[load], "RXDATA1") is not None
            if single(cells[load], "INDD") is not None:
                faults.append("%s: %s passes the pad to the fabric without its input register" % (pin, load))
            elif ddr:
                register_clock(load, pin)
            elif single(cells[load], "INFF") is None:
                unused_inputs += 1
            elif parameters.get("FF.INREGMODE") != "FF":
                faults.append("%s: %s passes the pad to the fabric without its input register" % (pin, load))
            else:
                register_clock(load, pin)
        if DATA.match(pin) and not loads:
            unused_inputs += 1

        # The DQ output enable is the one fabric signal at the pad, by design
        if single(io, "T") is not None and not DATA.match(pin):
            faults.append("%s: output enable from the fabric on a pin that is never read" % pin)

    notes.append("%d SRAM pins, %d read bits unused and without an input register"
                 % (len(expected), unused_inputs))
    return faults, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist written by nextpnr-ecp5 --pack-only or after placement")
    args = parser.parse_args()
    try:
        faults, notes = check(read_netlist(args.netlist))
    except (OSError, ValueError, KeyError, TypeError, CheckError) as error:
        print("iologic_check: cannot check %s: %s" % (args.netlist, error), file=sys.stderr)
        return 2
    for note in notes:
        print(note)
    for fault in faults:
        print("FAULT " + fault)
    print("%s: %d faults" % (args.netlist, len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
