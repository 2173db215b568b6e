#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import os
import re
import sys

SPEED_GRADE = 8
TIMING_DB = os.path.join(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"),
                         "ECP5/timing/speed_%d/cells.json" % SPEED_GRADE)
ASYNC = "<async>"
SLICE_BEL = re.compile(r"^SLICE([A-D])\.(K|FF)([01])$")
BEL_NAME = re.compile(r"^X(\d+)/Y(\d+)/(.+)$")
LOG_FMAX = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock\s+'(.+)': ([0-9.]+) MHz "
                      r"\((?:PASS|FAIL) at ([0-9.]+) MHz\)")
LOG_DERIVED = re.compile(r"^Info:\s+Derived frequency constraint of ([0-9.]+) MHz for net (\S+)")
LOG_CONSTRAINED = re.compile(r"^Info: constraining clock net '(.+)' to ([0-9.]+) MHz")
LPF_FREQUENCY = re.compile(r"^\s*FREQUENCY\s+(NET|PORT)\s+\"([^\"]+)\"\s+([0-9.]+)\s*MHZ\s*;", re.IGNORECASE)

# Figures that nextpnr-ecp5 states in its own source rather than reading from the database
IOLOGIC_CLOCK_TO_OUT = 500
IOLOGIC_SETUP = 100
DCU_CLOCK_TO_OUT = 700
DCU_SETUP = 1000
DQSBUF_CLOCK_TO_OUT = 200
DQSBUF_SETUP = 500

IGNORED_TYPES = {"EHXPLLL", "ALU54B", "OSCG", "TRELLIS_ECLKBUF", "EXTREFB", "PCSCLKDIV"}
BOUNDARY_TYPES = {"DTR", "USRMCLK", "SEDGA", "GSR", "JTAGG"}


class PathError(Exception):
    pass


# TIMING DATABASE
class TimingTables:
    def __init__(self, path):
        try:
            with open(path) as handle:
                raw = json.load(handle)
        except (OSError, ValueError) as error:
            raise PathError("cannot read the Trellis timing database %s: %s" % (path, error))
        self.delays = {}
        self.setups = {}
        for cell, entries in raw.items():
            delays = self.delays.setdefault(cell, {})
            setups = self.setups.setdefault(cell, {})
            for entry in entries:
                if entry["type"] == "IOPath":
                    source = entry["from_pin"][1] if isinstance(entry["from_pin"], list) else entry["from_pin"]
                    # nextpnr takes the smaller of the rising and falling maxima as its max delay
                    delays.setdefault((source, entry["to_pin"]), min(entry["rising"][2], entry["falling"][2]))
                elif entry["type"] == "SetupHold" and not isinstance(entry["pin"], list):
                    setups.setdefault((entry["clock"][1], entry["pin"]), entry["setup"][2])
        try:
            self.split_slice()
        except KeyError as error:
            raise PathError("the Trellis timing database %s has no SLICE entry %s" % (path, error))

    # The packed netlist has one cell per LUT, so the grouped SLICE figures are split
    # the way nextpnr's chip database importer does it.
    def split_slice(self):
        logic = self.delays["SLOGICB"]
        carry = self.delays["SCCU2C"]
        comb = {}
        for pin in "ABCD":
            comb[(pin, "F")] = logic[(pin + "0", "F0")]
            comb[(pin, "OFX")] = logic[(pin + "0", "OFX0")]
        comb[("M", "OFX")] = logic[("M0", "OFX0")]
        comb[("F1", "OFX")] = logic[("A1", "OFX0")] - logic[("A1", "F1")]
        comb[("FXA", "OFX")] = logic[("FXA", "OFX1")]
        comb[("FXB", "OFX")] = logic[("FXB", "OFX1")]
        self.delays["TRELLIS_COMB"] = comb

        for half in "01":
            table = {}
            for pin in "ABCD":
                table[(pin, "F")] = carry[(pin + half, "F" + half)]
                table[(pin, "FCO")] = carry[(pin + half, "FCO")]
            if half == "0":
                table[("FCI", "F")] = carry[("FCI", "F0")]
                table[("FCI", "FCO")] = carry[("FCI", "FCO")]
            else:
                table[("FCI", "F")] = carry[("FCI", "F1")] - carry[("FCI", "FCO")]
                table[("FCI", "FCO")] = 0
            self.delays["TRELLIS_COMB_CARRY" + half] = table

    def delay(self, cell, source, target):
        return self.delays.get(cell, {}).get((source, target))

    def setup(self, cell, clock, pin):
        return self.setups.get(cell, {}).get((clock, pin))


# PARAMETER HELPERS
def text_param(params, name, default):
    value = params.get(name, default)
    return value.rstrip(" ") if isinstance(value, str) else str(value)


def int_param(params, name, default):
    value = params.get(name)
    if value is None:
        return default
    if isinstance(value, int):
        return value
    value = value.rstrip(" ")
    if value and set(value) <= {"0", "1"}:
        return int(value, 2)
    try:
        return int(value)
    except ValueError:
        return default


# CELLS AND NETS
class Cell:
    __slots__ = ("name", "type", "params", "x", "y", "lc", "half", "ports", "directions")

    def __init__(self, name, data):
        self.name = name
        self.type = data["type"]
        self.params = data.get("parameters", {})
        bel = data.get("attributes", {}).get("NEXTPNR_BEL")
        match = BEL_NAME.match(bel) if bel else None
        if not match:
            raise ValueError(bel)
        self.x = int(match.group(1))
        self.y = int(match.group(2))
        slot = SLICE_BEL.match(match.group(3))
        self.lc = None
        self.half = None
        if slot:
            self.half = int(slot.group(3))
            self.lc = 2 * "ABCD".index(slot.group(1)) + self.half
        elif match.group(3).endswith(".RAMW"):
            self.lc = 2 * "ABCD".index(match.group(3)[5])
        self.directions = data.get("port_directions", {})
        self.ports = {}
        for port, bits in data.get("connections", {}).items():
            if len(bits) == 1 and isinstance(bits[0], int):
                self.ports[port] = bits[0]


class Design:
    def __init__(self, path):
        try:
            with open(path) as handle:
                raw = json.load(handle)
        except (OSError, ValueError) as error:
            raise PathError("cannot read %s: %s" % (path, error))
        modules = raw.get("modules", {})
        tops = [module for module in modules.values() if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise PathError("%s has %d top modules, expected one" % (path, len(tops)))
        top = tops[0]
        self.settings = top.get("settings", {})

        unplaced = [name for name, data in top.get("cells", {}).items()
                    if "NEXTPNR_BEL" not in data.get("attributes", {})]
        if unplaced or not top.get("cells"):
            raise PathError("%s is not placed: %d of %d cells have no NEXTPNR_BEL, for example %s"
                            % (path, len(unplaced), len(top.get("cells", {})), ", ".join(unplaced[:3])))
        self.cells = []
        for name, data in top["cells"].items():
            try:
                self.cells.append(Cell(name, data))
            except ValueError as error:
                raise PathError("cell %s has an unreadable NEXTPNR_BEL %s" % (name, error))

        self.net_name = {}
        self.global_nets = set()
        self.routed_nets = 0
        for name, data in top.get("netnames", {}).items():
            attributes = data.get("attributes", {})
            for bit in data.get("bits", []):
                if not isinstance(bit, int):
                    continue
                if bit not in self.net_name or data.get("hide_name", 0) == 0:
                    self.net_name[bit] = name
                if int_param(attributes, "ECP5_IS_GLOBAL", 0):
                    self.global_nets.add(bit)
                elif attributes.get("ROUTING", "").strip():
                    self.routed_nets += 1

        self.drivers = {}
        self.users = collections.defaultdict(list)
        for index, cell in enumerate(self.cells):
            for port, bit in cell.ports.items():
                direction = cell.directions.get(port)
                if direction == "output":
                    self.drivers[bit] = (index, port)
                elif direction == "input":
                    self.users[bit].append((index, port))

    def name_of(self, bit):
        return self.net_name.get(bit, "$bit%d" % bit)


# NET DELAY
# Same form as Arch::predictDelay in nextpnr-ecp5 (ecp5/arch.cc), which the timing analysis
# uses for every unrouted arc: a fixed cost plus two units per tile for the first five tiles
# in each axis and one unit per tile beyond. Placed register pairs in nextpnr-ecp5 0.11.1
# measure 62 ps per unit and six units of fixed cost, while older published source has
# 120 - 22 * speed ps and three units, so the measured figures are used.
UNIT_DELAY = 62
FIXED_UNITS = 6


def net_delay(driver, driver_port, sink, sink_port):
    if (driver_port == "FCO" and sink_port == "FCI") or sink_port in ("FXA", "FXB") \
            or (driver_port == "F" and sink_port == "DI"):
        return 0
    if driver.x == sink.x and driver.y == sink.y and sink_port in ("A", "B", "C", "D"):
        if driver_port == "Q" and driver.lc is not None and driver.lc == sink.lc:
            return 0
        if driver_port == "F" and driver.lc is not None and driver.lc not in (1, 6):
            return 0
    dx = abs(driver.x - sink.x)
    dy = abs(driver.y - sink.y)
    return UNIT_DELAY * (FIXED_UNITS + max(dx - 5, 0) + max(dy - 5, 0) + 2 * (min(dx, 5) + min(dy, 5)))


# PORT TIMING CLASSES
class CellTiming:
    __slots__ = ("starts", "ends", "arcs")

    def __init__(self):
        self.starts = {}   # output port: (clock port or None, edge, clock-to-out)
        self.ends = {}     # input port: (clock port or None, edge, setup)
        self.arcs = []     # (input port, output port, delay)


class Classifier:
    def __init__(self, tables):
        self.tables = tables
        self.assumed = collections.Counter()

    def setup(self, table, clock, pin):
        value = self.tables.setup(table, clock, pin)
        if value is None:
            self.assumed["setup %s %s->%s taken as 0 ps" % (table, clock, pin)] += 1
            return 0
        return value

    def clock_to_out(self, table, clock, pin):
        value = self.tables.delay(table, clock, pin)
        if value is None:
            self.assumed["clock-to-out %s %s->%s taken as 0 ps" % (table, clock, pin)] += 1
            return 0
        return value

    def classify(self, cell):
        timing = CellTiming()
        ports = cell.ports
        handler = getattr(self, "cell_" + cell.type, None)
        if handler is not None:
            handler(cell, ports, timing)
        elif cell.type in BOUNDARY_TYPES:
            for port in ports:
                if cell.directions.get(port) == "output":
                    timing.starts[port] = (None, "posedge", 0)
                else:
                    timing.ends[port] = (None, "posedge", 0)
        elif cell.type not in IGNORED_TYPES:
            return None
        return timing

    def cell_TRELLIS_COMB(self, cell, ports, timing):
        mode = text_param(cell.params, "MODE", "LOGIC")
        if mode == "CCU2":
            table = "TRELLIS_COMB_CARRY%d" % (cell.half or 0)
        else:
            table = "TRELLIS_COMB"
        for source in ("A", "B", "C", "D", "M", "F1", "FXA", "FXB", "FCI"):
            if source not in ports:
                continue
            for target in ("F", "FCO", "OFX"):
                if target in ports:
                    delay = self.tables.delay(table, source, target)
                    if delay is not None:
                        timing.arcs.append((source, target, delay))
        if "WCK" in ports:
            edge = "negedge" if text_param(cell.params, "WCKMUX", "WCK") == "INV" else "posedge"
            for port in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"):
                if port in ports:
                    pin = "WD0" if port == "WD" else port
                    timing.ends[port] = ("WCK", edge, self.setup("SDPRAME", "WCK", pin))

    def cell_TRELLIS_FF(self, cell, ports, timing):
        if "CLK" not in ports:
            return
        edge = "negedge" if text_param(cell.params, "CLKMUX", "CLK") in ("INV", "0") else "posedge"
        for port, pin in (("DI", "DI0"), ("M", "M0"), ("CE", "CE"), ("LSR", "LSR")):
            if port in ports:
                timing.ends[port] = ("CLK", edge, self.setup("SLOGICB", "CLK", pin))
        if "Q" in ports:
            timing.starts["Q"] = ("CLK", edge, self.clock_to_out("SLOGICB", "CLK", "Q0"))

    def cell_TRELLIS_RAMW(self, cell, ports, timing):
        for source, target in (("A0", "WADO3"), ("A1", "WDO1"), ("B0", "WADO1"), ("B1", "WDO3"),
                               ("C0", "WADO2"), ("C1", "WDO0"), ("D0", "WADO0"), ("D1", "WDO2")):
            if source in ports and target in ports:
                timing.arcs.append((source, target, 0))

    def cell_TRELLIS_IO(self, cell, ports, timing):
        if "O" in ports:
            timing.starts["O"] = (None, "posedge", 0)
        for port in ("I", "T"):
            if port in ports:
                timing.ends[port] = (None, "posedge", 0)

    def cell_DCCA(self, cell, ports, timing):
        if "CLKI" in ports and "CLKO" in ports:
            timing.arcs.append(("CLKI", "CLKO", 0))

    def cell_DCSC(self, cell, ports, timing):
        for source in ("CLK0", "CLK1"):
            if source in ports and "DCSOUT" in ports:
                timing.arcs.append((source, "DCSOUT", 0))

    def cell_DP16KD(self, cell, ports, timing):
        registered = {half: text_param(cell.params, "REGMODE_" + half, "NOREG") == "OUTREG" for half in "AB"}
        table = "DP16KD:REGMODE_A=%s,REGMODE_B=%s" % (
            "OUTREG" if registered["A"] else "NOREG", "OUTREG" if registered["B"] else "NOREG")
        pseudo_dual = int_param(cell.params, "DATA_WIDTH_A", 0) == 36
        for port in ports:
            if port in ("CLKA", "CLKB"):
                continue
            half = port.rstrip("0123456789")[-1:]
            if half not in ("A", "B"):
                raise PathError("DP16KD %s has a port %s of no half" % (cell.name, port))
            output = cell.directions.get(port) == "output"
            clock = "CLK" + half
            # A 36-bit pseudo dual-port RAM reads on CLKB and writes on CLKA.
            if pseudo_dual:
                read_side = output or port in ("OCEB", "CEB") or re.match(r"^ADB([5-9]|1[0-3])$", port)
                clock = "CLKB" if read_side else "CLKA"
            if clock not in ports:
                continue
            edge = "negedge" if text_param(cell.params, clock + "MUX", "CLK") == "INV" else "posedge"
            if output:
                timing.starts[port] = (clock, edge, self.clock_to_out(table, "CLK" + half, port))
            else:
                timing.ends[port] = (clock, edge, self.setup(table, "CLK" + half, port))

    def cell_MULT18X18D(self, cell, ports, timing):
        clocks = {name: text_param(cell.params, name, "NONE") for name in
                  ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_OUTPUT_CLK")}
        inputs = [clocks["REG_INPUTA_CLK"] != "NONE", clocks["REG_INPUTB_CLK"] != "NONE"]
        output = clocks["REG_OUTPUT_CLK"] != "NONE"
        # One registered input alone is timed as if neither were, as nextpnr does.
        both = all(inputs)
        table = "MULT18X18D:REGS=" + {(False, False): "NONE", (True, False): "INPUT",
                                      (False, True): "OUTPUT", (True, True): "ALL"}[(both, output)]
        clocked = table != "MULT18X18D:REGS=NONE"

        def group(port):
            for prefix, name in (("SIGNED", None), ("CE", "CE0"), ("RST", "RST0"), ("A", "A"), ("B", "B"), ("P", "P")):
                if port.startswith(prefix):
                    return name or port
            return None

        data_in = [port for port in ports if re.match(r"^[AB]\d", port)]
        data_out = [port for port in ports if re.match(r"^P\d", port)]
        control = [port for port in ports if re.match(r"^(CE|RST)[0-3]$|^SIGNED[AB]$", port)]
        if not clocked:
            delay = {half: self.tables.delay(table, half, "P") for half in "AB"}
            for source in data_in:
                for target in data_out:
                    timing.arcs.append((source, target, delay[source[0]]))
            return
        if "CLK0" not in ports:
            return
        for port in data_in + control:
            timing.ends[port] = ("CLK0", "posedge", self.setup(table, "CLK0", group(port)))
        for port in data_out:
            timing.starts[port] = ("CLK0", "posedge", self.clock_to_out(table, "CLK0", "P"))

    def cell_IOLOGIC(self, cell, ports, timing):
        if "CLK" not in ports:
            return
        for port in ports:
            if port in ("CLK", "ECLK", "IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI", "DQSR90", "DQSW", "DQSW270"):
                continue
            if cell.directions.get(port) == "output":
                timing.starts[port] = ("CLK", "posedge", IOLOGIC_CLOCK_TO_OUT)
            else:
                timing.ends[port] = ("CLK", "posedge", IOLOGIC_SETUP)

    cell_SIOLOGIC = cell_IOLOGIC

    def cell_CLKDIVF(self, cell, ports, timing):
        for port in ("RST", "ALIGNWD"):
            if port in ports:
                timing.ends[port] = (None, "posedge", 0)

    def cell_ECLKSYNCB(self, cell, ports, timing):
        if "STOP" in ports:
            timing.ends["STOP"] = (None, "posedge", 0)

    def cell_ECLKBRIDGECS(self, cell, ports, timing):
        if "SEL" in ports:
            timing.ends["SEL"] = (None, "posedge", 0)

    def cell_DQSBUFM(self, cell, ports, timing):
        for port in ports:
            output = cell.directions.get(port) == "output"
            if port in ("READ0", "READ1"):
                if "SCLK" in ports:
                    timing.ends[port] = ("SCLK", "posedge", DQSBUF_SETUP)
            elif port == "DATAVALID":
                if "SCLK" in ports:
                    timing.starts[port] = ("SCLK", "posedge", DQSBUF_CLOCK_TO_OUT)
            elif port in ("SCLK", "ECLK", "DQSI", "DQSR90", "DQSW", "DQSW270"):
                continue
            elif output:
                timing.starts[port] = (None, "posedge", 0)
            else:
                timing.ends[port] = (None, "posedge", 0)

    def cell_DDRDLL(self, cell, ports, timing):
        for port in ports:
            if port == "CLK":
                continue
            if cell.directions.get(port) == "output":
                timing.starts[port] = (None, "posedge", 0)
            else:
                timing.ends[port] = (None, "posedge", 0)

    def cell_DCUA(self, cell, ports, timing):
        for port in ports:
            prefix = port[:9]
            if prefix not in ("CH0_FF_TX", "CH0_FF_RX", "CH1_FF_TX", "CH1_FF_RX") or port.endswith("I_CLK"):
                continue
            clock = prefix + "I_CLK"
            if clock not in ports:
                continue
            if cell.directions.get(port) == "output":
                timing.starts[port] = (clock, "posedge", DCU_CLOCK_TO_OUT)
            else:
                timing.ends[port] = (clock, "posedge", DCU_SETUP)


# TIMING GRAPH
class Graph:
    def __init__(self, design, classifier):
        self.design = design
        unknown = collections.Counter()
        timings = []
        for cell in design.cells:
            timing = classifier.classify(cell)
            if timing is None:
                unknown[cell.type] += 1
            timings.append(timing)
        if unknown:
            raise PathError("cannot classify cell types: " +
                            ", ".join("%s (%d cells)" % item for item in sorted(unknown.items())))

        self.node_index = {}
        self.nodes = []
        self.edges = []

        def node(cell_index, port):
            key = (cell_index, port)
            number = self.node_index.get(key)
            if number is None:
                number = len(self.nodes)
                self.node_index[key] = number
                self.nodes.append(key)
                self.edges.append([])
            return number

        # Net arcs go to sinks that carry on (through a cell or into a register)
        # only, so clock pins and unused pins stay out of the graph.
        active_inputs = set()
        for index, timing in enumerate(timings):
            for source, _, _ in timing.arcs:
                active_inputs.add((index, source))
            for port in timing.ends:
                active_inputs.add((index, port))

        for bit, (driver_index, driver_port) in design.drivers.items():
            driver = design.cells[driver_index]
            is_global = bit in design.global_nets
            for sink_index, sink_port in design.users.get(bit, ()):
                if (sink_index, sink_port) not in active_inputs:
                    continue
                delay = 0 if is_global else net_delay(driver, driver_port, design.cells[sink_index], sink_port)
                self.edges[node(driver_index, driver_port)].append((node(sink_index, sink_port), delay, bit))

        for index, timing in enumerate(timings):
            for source, target, delay in timing.arcs:
                self.edges[node(index, source)].append((node(index, target), delay, None))

        self.starts = []
        self.ends = []
        self.local_clocks = set()
        for index, timing in enumerate(timings):
            cell = design.cells[index]
            for port, (clock, edge, delay) in timing.starts.items():
                self.starts.append((node(index, port), self.domain(cell, clock, edge), delay))
            for port, (clock, edge, delay) in timing.ends.items():
                key = (index, port)
                if key in self.node_index:
                    self.ends.append((self.node_index[key], self.domain(cell, clock, edge), delay))

    def domain(self, cell, clock, edge):
        if clock is None:
            return (ASYNC, "")
        bit = cell.ports[clock]
        name = self.design.name_of(bit)
        if bit not in self.design.global_nets:
            self.local_clocks.add(name)
        return (name, edge)

    def order(self):
        incoming = [0] * len(self.nodes)
        for edges in self.edges:
            for target, _, _ in edges:
                incoming[target] += 1
        ready = [number for number, count in enumerate(incoming) if count == 0]
        ordered = []
        while ready:
            number = ready.pop()
            ordered.append(number)
            for target, _, _ in self.edges[number]:
                incoming[target] -= 1
                if incoming[target] == 0:
                    ready.append(target)
        if len(ordered) != len(self.nodes):
            left = {number for number, count in enumerate(incoming) if count > 0}
            raise PathError("combinational loop %s (%d pins cannot be ordered)" % (self.describe_loop(left), len(left)))
        return ordered

    # Every unsorted pin has an unsorted driver, so walking drivers back must close a loop.
    def describe_loop(self, left):
        drivers = {}
        for number in left:
            for target, _, _ in self.edges[number]:
                if target in left:
                    drivers.setdefault(target, number)
        seen = {}
        path = []
        number = min(left)
        while number not in seen:
            seen[number] = len(path)
            path.append(number)
            number = drivers[number]
        loop = path[seen[number]:] + [number]
        return " -> ".join(self.pin_name(item) for item in reversed(loop))

    def pin_name(self, number):
        cell_index, port = self.nodes[number]
        return "%s.%s" % (self.design.cells[cell_index].name, port)

    # Arrival times per launch domain, with the predecessor of each for the path walk.
    def arrivals(self):
        ordered = self.order()
        arrival = [None] * len(self.nodes)
        for number, domain, delay in self.starts:
            times = arrival[number]
            if times is None:
                times = arrival[number] = {}
            if domain not in times or delay > times[domain][0]:
                times[domain] = (delay, -1)
        for number in ordered:
            times = arrival[number]
            if times is None:
                continue
            for target, delay, _ in self.edges[number]:
                target_times = arrival[target]
                if target_times is None:
                    target_times = arrival[target] = {}
                for domain, (time, _) in times.items():
                    reached = time + delay
                    if domain not in target_times or reached > target_times[domain][0]:
                        target_times[domain] = (reached, number)
        return arrival


# PATHS
class Step:
    __slots__ = ("kind", "delay", "total", "text", "sink", "distance")

    def __init__(self, kind, delay, total, text, sink="", distance=None):
        self.kind = kind
        self.delay = delay
        self.total = total
        self.text = text
        self.sink = sink
        self.distance = distance


def walk(graph, arrival, number, launch, setup):
    chain = [number]
    while True:
        previous = arrival[chain[-1]][launch][1]
        if previous < 0:
            break
        chain.append(previous)
    chain.reverse()

    design = graph.design
    steps = []
    first_cell, first_port = graph.nodes[chain[0]]
    start_delay = arrival[chain[0]][launch][0]
    kind = "source" if launch[0] == ASYNC else "clk-to-q"
    cell = design.cells[first_cell]
    steps.append(Step(kind, start_delay, start_delay, "Source %s.%s (%d,%d)" % (cell.name, first_port, cell.x, cell.y)))
    for before, after in zip(chain, chain[1:]):
        delay, bit = next((delay, bit) for target, delay, bit in graph.edges[before] if target == after)
        total = arrival[after][launch][0]
        source_cell, source_port = graph.nodes[before]
        sink_cell, sink_port = graph.nodes[after]
        source = design.cells[source_cell]
        sink = design.cells[sink_cell]
        if bit is None:
            steps.append(Step("logic", delay, total, "Source %s.%s" % (sink.name, sink_port)))
        else:
            distance = abs(source.x - sink.x) + abs(source.y - sink.y)
            steps.append(Step("routing", delay, total,
                              "Net %s (%d,%d) -> (%d,%d)" % (design.name_of(bit), source.x, source.y, sink.x, sink.y),
                              "Sink %s.%s" % (sink.name, sink_port), distance))
    total = steps[-1].total + setup
    end_cell, end_port = graph.nodes[chain[-1]]
    cell = design.cells[end_cell]
    steps.append(Step("setup", setup, total, "Sink %s.%s (%d,%d)" % (cell.name, end_port, cell.x, cell.y)))
    return steps


def ns(delay):
    return "%.2f" % (delay / 1000)


def domain_text(domain):
    return ASYNC if domain[0] == ASYNC else "%s %s" % (domain[1], domain[0])


# CLOCK PERIODS
def clock_periods(args, design, clock_nets):
    found = {}

    def offer(name, mhz, source):
        for net in clock_nets:
            if net in found:
                continue
            if net == name or net == "$glbnet$" + name or net == name + "$TRELLIS_IO_IN":
                found[net] = (float(mhz), source)

    if args.freq_file:
        with open(args.freq_file) as handle:
            for row in csv.DictReader(handle):
                if not row.get("clock") or not row.get("mhz"):
                    raise PathError("%s needs the columns clock and mhz" % args.freq_file)
                offer(row["clock"], row["mhz"], "frequency file")
    if args.log:
        with open(args.log) as handle:
            lines = handle.read().splitlines()
        if not any(LOG_FMAX.match(line) or LOG_DERIVED.match(line) or LOG_CONSTRAINED.match(line)
                   for line in lines):
            raise PathError("%s has no clock constraint or timing analysis" % args.log)
        for line in lines:
            match = LOG_FMAX.match(line)
            if match:
                offer(match.group(1), match.group(3), "nextpnr log")
        for line in lines:
            match = LOG_DERIVED.match(line)
            if match:
                offer(match.group(2), match.group(1), "nextpnr log")
            match = LOG_CONSTRAINED.match(line)
            if match:
                offer(match.group(1), match.group(2), "nextpnr log")
    if args.lpf:
        with open(args.lpf) as handle:
            for line in handle:
                match = LPF_FREQUENCY.match(line)
                if match:
                    offer(match.group(2), match.group(3), "LPF")
    default = float(design.settings.get("target_freq", "12000000").strip()) / 1e6
    for net in clock_nets:
        found.setdefault(net, (default, "default target"))
    return found


def log_estimates(path):
    estimates = {}
    if not path:
        return estimates
    with open(path) as handle:
        for line in handle:
            match = LOG_FMAX.match(line)
            if match and match.group(1) not in estimates:
                estimates[match.group(1)] = float(match.group(2))
    return estimates


# REPORT
def print_path(number, pair, delay, budget, steps, brief):
    launch, capture = pair
    slack = "" if budget is None else ", budget %s ns, slack %s ns" % (ns(budget), ns(budget - delay))
    print("Path %d: %s -> %s, %s ns%s" % (number, domain_text(launch), domain_text(capture), ns(delay), slack))
    routes = [step for step in steps if step.kind == "routing"]
    if brief:
        print("  start %s" % steps[0].text[len("Source "):])
        print("  end   %s" % steps[-1].text[len("Sink "):])
        print("  %d logic levels, %s ns in %d nets" % (
            sum(1 for step in steps if step.kind == "logic"), ns(sum(step.delay for step in routes)), len(routes)))
        for step in sorted(routes, key=lambda item: -item.delay)[:3]:
            print("  net %s ns, %d tiles: %s" % (ns(step.delay), step.distance, step.text[len("Net "):]))
        return
    print("      type  curr  total  name")
    for step in steps:
        print("  %8s %5s %6s  %s" % (step.kind, ns(step.delay), ns(step.total), step.text))
        if step.sink:
            print("  %21s  %s, %d tiles" % ("", step.sink, step.distance))
    logic = sum(step.delay for step in steps if step.kind != "routing")
    print("  %s ns logic, %s ns routing" % (ns(logic), ns(sum(step.delay for step in routes))))


def report(args):
    tables = TimingTables(args.timing_db)
    design = Design(args.placed)
    classifier = Classifier(tables)
    graph = Graph(design, classifier)
    arrival = graph.arrivals()

    # Worst arrival plus setup at each endpoint, per launch and capture domain
    candidates = collections.defaultdict(list)
    for number, capture, setup in graph.ends:
        times = arrival[number]
        if not times:
            continue
        for launch, (time, _) in times.items():
            candidates[(launch, capture)].append((time + setup, number, setup))

    clock_nets = {domain[0] for pair in candidates for domain in pair if domain[0] != ASYNC}
    periods = clock_periods(args, design, clock_nets)
    estimates = log_estimates(args.log)

    def budget(pair):
        launch, capture = pair
        if launch[0] != capture[0] or launch[0] == ASYNC:
            return None
        period = int(round(1e6 / periods[launch[0]][0]))
        return period if launch[1] == capture[1] else period // 2

    same_clock = sorted(pair for pair in candidates if pair[0][0] == pair[1][0] and pair[0][0] != ASYNC)
    cross = sorted(pair for pair in candidates if pair not in same_clock)
    if args.clock:
        wanted = {args.clock, "$glbnet$" + args.clock, args.clock + "$TRELLIS_IO_IN"}
        same_clock = [pair for pair in same_clock if pair[0][0] in wanted]
        cross = [pair for pair in cross if pair[0][0] in wanted or pair[1][0] in wanted]
        if not same_clock and not cross:
            raise PathError("no paths on clock %s; clocks are %s" % (args.clock, ", ".join(sorted(clock_nets))))

    # HEADER
    print("Placement paths of %s" % args.placed)
    print("  %d cells, %d timing pins, %d net and cell arcs" % (
        len(design.cells), len(graph.nodes), sum(len(edges) for edges in graph.edges)))
    print("  Net delay: form of nextpnr-ecp5 Arch::predictDelay, speed grade %d, %d ps per unit, %d units fixed,"
          " global nets 0 ps" % (SPEED_GRADE, UNIT_DELAY, FIXED_UNITS))
    print("  Cell delays: %s" % args.timing_db)
    print("  Stated constants: IOLOGIC clock-to-out %d ps and setup %d ps, DCU %d/%d ps, DQSBUF %d/%d ps"
          % (IOLOGIC_CLOCK_TO_OUT, IOLOGIC_SETUP, DCU_CLOCK_TO_OUT, DCU_SETUP, DQSBUF_CLOCK_TO_OUT, DQSBUF_SETUP))
    for text, count in sorted(classifier.assumed.items()):
        print("  Assumed: %s (%d pins)" % (text, count))
    if graph.local_clocks:
        print("  Note: clock nets %s are not global; nextpnr adds their estimated delays to the clock pins"
              " as skew, which this report leaves out" % ", ".join(sorted(graph.local_clocks)))
    if design.routed_nets:
        print("  Note: %d nets carry routing, their delays are still estimated from placement" % design.routed_nets)
    print("  Clock periods: " + ", ".join("%s %.3f MHz (%s)" % (net, mhz, source)
                                          for net, (mhz, source) in sorted(periods.items())))
    print()

    # SUMMARY
    per_clock = {}
    for pair in same_clock:
        delay = max(item[0] for item in candidates[pair])
        fmax = (1e6 if pair[0][1] == pair[1][1] else 5e5) / delay if delay > 0 else float("inf")
        if pair[0][0] not in per_clock or fmax < per_clock[pair[0][0]][0]:
            per_clock[pair[0][0]] = (fmax, delay, pair)
    print("Clock summary (the log column is the first timing analysis in the nextpnr log)")
    print("  %-34s %10s %10s %10s %6s %10s" % ("clock", "worst ns", "fmax MHz", "target", "", "log MHz"))
    for net, (fmax, delay, pair) in sorted(per_clock.items()):
        target = periods[net][0]
        estimate = estimates.get(net)
        print("  %-34s %10s %10.2f %10.2f %6s %10s" % (
            net, ns(delay), fmax, target, "PASS" if fmax >= target else "FAIL",
            "%.2f" % estimate if estimate is not None else "-"))
    print()
    print("Same-clock edge pairs")
    for pair in same_clock:
        delay = max(item[0] for item in candidates[pair])
        print("  %-42s -> %-42s %8s ns, budget %s ns, slack %s ns" % (
            domain_text(pair[0]), domain_text(pair[1]), ns(delay), ns(budget(pair)), ns(budget(pair) - delay)))
    print()
    print("Cross-domain summary")
    for pair in cross:
        delay = max(item[0] for item in candidates[pair])
        print("  Max delay %-40s -> %-40s %8s ns" % (domain_text(pair[0]), domain_text(pair[1]), ns(delay)))
    print()

    # PATHS
    for pair in same_clock + cross:
        count = args.paths if pair in same_clock else 1
        ranked = sorted(candidates[pair], key=lambda item: -item[0])
        shown = set()
        printed = 0
        print("=== %s -> %s ===" % (domain_text(pair[0]), domain_text(pair[1])))
        for delay, number, setup in ranked:
            cell_index = graph.nodes[number][0]
            if cell_index in shown:
                continue
            shown.add(cell_index)
            printed += 1
            steps = walk(graph, arrival, number, pair[0], setup)
            print_path(printed, pair, delay, budget(pair), steps, args.brief)
            print()
            if printed == count:
                break
    return 0


def main():
    parser = argparse.ArgumentParser(description="Worst register-to-register paths of a placed, unrouted design")
    parser.add_argument("placed", help="JSON written by nextpnr-ecp5 --no-route --write")
    parser.add_argument("--clock", help="report only this clock net and its crossings")
    parser.add_argument("--paths", type=int, default=5, help="paths per clock, each to a different endpoint cell")
    parser.add_argument("--log", help="nextpnr log for clock periods and its own Fmax estimates")
    parser.add_argument("--freq-file", help="CSV of clock net name and MHz")
    parser.add_argument("--lpf", help="LPF whose FREQUENCY lines give clock periods")
    parser.add_argument("--brief", action="store_true", help="start, end, delay and longest nets only")
    parser.add_argument("--timing-db", default=TIMING_DB, help="Trellis cells.json of the speed grade")
    args = parser.parse_args()
    if args.paths < 1:
        parser.error("--paths must be at least 1")
    for path in (args.log, args.freq_file, args.lpf):
        if path and not os.path.isfile(path):
            print("placement_paths: error: %s does not exist" % path, file=sys.stderr)
            return 2
    try:
        return report(args)
    except PathError as error:
        print("placement_paths: error: %s" % error, file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
