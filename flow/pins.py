#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
FLOW = os.path.dirname(os.path.abspath(__file__))
TABLE = os.path.join(FLOW, "pin_table.csv")

# BANK PLAN
BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 3: "3.3", 4: "3.3", 6: "2.5", 7: "2.5"}
IO_TYPE_BANKS = {"LVDS": {2, 6, 7}, "LVCMOS33": {0, 1, 3, 4}}

# nextpnr aborts on IO_TYPE=LVDS25, so the 2.5 V LVDS standard is written LVDS.
STANDARD_IO_TYPE = {"LVDS25": "LVDS", "LVCMOS33": "LVCMOS33"}

SRAM_SIGNALS = [("clk", 1, "out"), ("ce_n", 1, "out"), ("we_n", 1, "out"),
                ("oe_n", 1, "out"), ("adv_ld_n", 1, "out"), ("cke_n", 1, "out"),
                ("bw_n", 2, "out"), ("addr", 22, "out"), ("dq", 18, "inout")]

# PORTS
# name, width, direction, standard, allowed banks
PORTS = [
    ("clk_machine_p", 1, "in", "LVDS25", {7}),
    ("clk_osc", 1, "in", "LVCMOS33", {0, 1}),
    ("board_reset_n", 1, "in", "LVCMOS33", {3}),
    ("station_rx_p", 12, "in", "LVDS25", {6}),
    ("neighbor_rx_p", 6, "in", "LVDS25", {2}),
    ("neighbor_tx_p", 6, "out", "LVDS25", {6}),
    ("sorter_tx_p", 6, "out", "LVDS25", {2}),
    ("match_tx_p", 4, "out", "LVDS25", {7}),
]
PORTS += [("sram_a_" + name, width, direction, "LVCMOS33", {0, 1})
          for name, width, direction in SRAM_SIGNALS]
PORTS += [("sram_b_" + name, width, direction, "LVCMOS33", {3, 4})
          for name, width, direction in SRAM_SIGNALS]
PORTS += [
    ("spi_sclk", 1, "in", "LVCMOS33", {3}),
    ("spi_cs_n", 1, "in", "LVCMOS33", {3}),
    ("spi_mosi", 1, "in", "LVCMOS33", {3}),
    ("spi_miso", 1, "out", "LVCMOS33", {3}),
]

# Input clocks and the pin functions that may carry them
CLOCK_PORTS = {
    "clk_machine_p": (40.0, re.compile(r"^(ULC_GPLL0T_IN|PCLKT7_[01])$")),
    "clk_osc": (25.0, re.compile(r"^PCLKT[01]_[01]$")),
}
CLOCK_FUNCTION = re.compile(r"PCLK|GPLL")

# nextpnr derives no clock through the fabric reference selector of mtf_clocks (instance clocks)
CLOCK_NETS = {"clocks.clk_reference": 40.0}

# RANK PATH
# The rank bits and the clock of each SRAM sit at the end of its bank nearest the sorter
# link, on the first pins of that bank in the order given, clock-function pins left out.
RANK_BITS = ["clk"] + ["dq[%d]" % index for index in range(7)]
RANK_ENDS = {
    "sram_a_": (1, "right end of bank 1", lambda p: (-p["col"], p["pio"])),
    "sram_b_": (3, "upper end of bank 3", lambda p: (p["row"], p["pio"])),
}
# Every rank data pin must lie this many tiles or fewer (rows plus columns) from every
# sorter pin, so that the rank path stays on one side of the device.
RANK_REACH_TILES = 55

# SWITCHED PINS
# The address and the chip and write enables change in every slot, so they stay in the
# rank bank next to the port. The static controls and the upper data bits, which only
# table writes use, take the far bank.
STATIC_CONTROLS = ["oe_n", "adv_ld_n", "cke_n", "bw_n[0]", "bw_n[1]"]
SWITCHED_BITS = ["ce_n", "we_n"] + ["addr[%d]" % index for index in range(22)]


def database_root():
    return os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")


def read_iodb(root):
    path = os.path.join(root, "ECP5", DEVICE, "iodb.json")
    with open(path) as handle:
        iodb = json.load(handle)
    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    balls = iodb["packages"][PACKAGE]
    max_row = max(site["row"] for site in balls.values())
    max_col = max(site["col"] for site in balls.values())
    sites = {(site["row"], site["col"], site["pio"]): ball for ball, site in balls.items()}
    pins = []
    for ball, site in balls.items():
        row, col, pio = site["row"], site["col"], site["pio"]
        meta = metadata[(row, col, pio)]
        if col == 0:
            side, index = "L", row
        elif col == max_col:
            side, index = "R", row
        elif row == 0:
            side, index = "T", col
        elif row == max_row:
            side, index = "B", col
        else:
            raise SystemExit("pins.py: ball %s is not on an edge" % ball)
        partner_pio = {"A": "B", "B": "A", "C": "D", "D": "C"}[pio]
        left_right = side in "LR"
        pins.append({
            "ball": ball,
            "pad": "P%s%d%s" % (side, index, pio),
            "bank": meta["bank"],
            "side": side,
            "row": row,
            "col": col,
            "pio": pio,
            "pair_ball": sites.get((row, col, partner_pio), ""),
            "pair_role": "true" if pio in "AC" else "complement",
            "function": meta.get("function", ""),
            "dqs": meta.get("dqs", ""),
            "lvds_input": "yes" if left_right and pio in "AC" else "no",
            "lvds_output": "yes" if left_right and pio == "A" and meta["bank"] in (2, 3, 6, 7) else "no",
        })
    pins.sort(key=lambda p: (p["bank"], p["side"], p["row"], p["col"], p["pio"]))
    return pins


COLUMNS = ["ball", "pad", "bank", "side", "row", "col", "pio", "pair_ball", "pair_role",
           "function", "dqs", "lvds_input", "lvds_output"]


def write_table(pins, path):
    with open(path, "w", newline="") as handle:
        handle.write("# Generated by flow/pins.py from the Trellis iodb.json of %s %s.\n"
                     % (DEVICE, PACKAGE))
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        for pin in pins:
            writer.writerow(pin)


def read_table(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    pins = []
    for row in csv.DictReader(lines):
        for key in ("bank", "row", "col"):
            row[key] = int(row[key])
        pins.append(row)
    return pins


def port_bits(name, width):
    if width == 1:
        return [name]
    return ["%s[%d]" % (name, index) for index in range(width)]


# PIN ASSIGNMENT

def assign(pins):
    by_ball = {p["ball"]: p for p in pins}

    def group_rows(bank):
        return sorted({p["row"] for p in pins if p["bank"] == bank})

    def site(bank, row, pio):
        for p in pins:
            if p["bank"] == bank and p["row"] == row and p["pio"] == pio:
                return p["ball"]
        raise SystemExit("pins.py: no pin %s at row %d of bank %d" % (pio, row, bank))

    def plain(bank, key):
        chosen = [p for p in pins if p["bank"] == bank and not CLOCK_FUNCTION.search(p["function"])]
        return [p["ball"] for p in sorted(chosen, key=key)]

    def function_ball(name):
        return next(p["ball"] for p in pins if p["function"] == name)

    plan = {}

    # Clocks
    plan["clk_machine_p"] = function_ball("ULC_GPLL0T_IN")
    plan["clk_osc"] = function_ball("PCLKT0_0")

    # Station links and neighbor outputs, bank 6
    rows = group_rows(6)
    for index in range(12):
        plan["station_rx_p[%d]" % index] = site(6, rows[index], "C")
    for index in range(6):
        plan["neighbor_tx_p[%d]" % index] = site(6, rows[4 + index], "A")

    # Sorter link and neighbor inputs, bank 2
    rows = group_rows(2)
    for index in range(6):
        plan["sorter_tx_p[%d]" % index] = site(2, rows[index], "A")
        plan["neighbor_rx_p[%d]" % index] = site(2, rows[index], "C")

    # Match link, bank 7
    rows = group_rows(7)
    for index in range(4):
        plan["match_tx_p[%d]" % index] = site(7, rows[1 + index], "A")

    sram_bits = [bit for name, width, _ in SRAM_SIGNALS for bit in port_bits(name, width)]
    data_bits = [bit for bit in sram_bits if bit not in RANK_BITS + SWITCHED_BITS + STATIC_CONTROLS]
    order = RANK_BITS + SWITCHED_BITS + data_bits + STATIC_CONTROLS
    assert sorted(order) == sorted(sram_bits)

    # SRAM A, rank bits and clock at the right end of bank 1, then leftwards into bank 0
    top = plain(1, RANK_ENDS["sram_a_"][2]) + plain(0, lambda p: -p["col"])
    for bit, ball in zip(order, top):
        plan["sram_a_" + bit] = ball

    # SRAM B, rank bits and clock at the upper end of bank 3, then down bank 3 and into
    # bank 4, which it fills. SPI and reset take the lower end of bank 3.
    right = plain(3, RANK_ENDS["sram_b_"][2])
    bottom = plain(4, lambda p: (p["col"], p["pio"]))
    in_bank3 = len(sram_bits) - len(bottom)
    for bit, ball in zip(order, right[:in_bank3] + bottom):
        plan["sram_b_" + bit] = ball
    rest = right[in_bank3:]
    for name, ball in zip(["spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "board_reset_n"], rest):
        plan[name] = ball

    for bit, ball in plan.items():
        assert ball in by_ball, bit
    return plan


SECTIONS = [
    ("CLOCKS", ["clk_machine_p", "clk_osc"]),
    ("STATION LINKS", ["station_rx_p"]),
    ("SORTER LINK", ["sorter_tx_p"]),
    ("NEIGHBOR LINKS", ["neighbor_rx_p", "neighbor_tx_p"]),
    ("MATCH LINK", ["match_tx_p"]),
    ("SRAM A", ["sram_a_" + name for name, _, _ in SRAM_SIGNALS]),
    ("SRAM B", ["sram_b_" + name for name, _, _ in SRAM_SIGNALS]),
    ("REGISTER BUS AND RESET", ["spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "board_reset_n"]),
]


def write_lpf(pins, plan, path):
    ports = {name: (width, direction, standard) for name, width, direction, standard, _ in PORTS}
    lines = ["# Generated by flow/pins.py from flow/pin_table.csv and the bank plan.", ""]
    for title, names in SECTIONS:
        lines.append("# " + title)
        if title == "CLOCKS":
            for name, (frequency, _) in CLOCK_PORTS.items():
                lines.append('FREQUENCY PORT "%s" %g MHZ;' % (name, frequency))
            for name, frequency in CLOCK_NETS.items():
                lines.append('FREQUENCY NET "%s" %g MHZ;' % (name, frequency))
        for name in names:
            width, direction, standard = ports[name]
            io_type = STANDARD_IO_TYPE[standard]
            extra = ""
            if io_type == "LVDS" and direction == "in":
                extra = " DIFFRESISTOR=100"
            elif io_type == "LVCMOS33" and direction != "in":
                extra = " DRIVE=8 SLEWRATE=FAST"
            for bit in port_bits(name, width):
                lines.append('LOCATE COMP "%s" SITE "%s";' % (bit, plan[bit]))
                lines.append('IOBUF PORT "%s" IO_TYPE=%s%s;' % (bit, io_type, extra))
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# CHECK

STATEMENT = re.compile(r'^(LOCATE|IOBUF|FREQUENCY)\s+(COMP|PORT|NET)\s+"([^"]+)"\s+(.*)$')


def parse_lpf(path, faults):
    locate, iobuf, frequency, net_frequency = {}, {}, {}, {}
    with open(path) as handle:
        text = handle.read()
    body = "\n".join(line.split("#", 1)[0] for line in text.splitlines())
    statements = [s.strip() for s in body.split(";")]
    if statements and statements[-1]:
        faults.append("unterminated statement at end of file: %r" % statements[-1])
    for statement in statements[:-1]:
        statement = " ".join(statement.split())
        match = STATEMENT.match(statement)
        if not match:
            faults.append("unparsed statement: %r" % statement)
            continue
        verb, kind, name, rest = match.groups()
        if verb == "LOCATE":
            site = re.fullmatch(r'SITE\s+"([A-Z]+[0-9]+)"', rest)
            if kind != "COMP" or not site:
                faults.append("unparsed LOCATE: %r" % statement)
            elif name in locate:
                faults.append("%s located twice" % name)
            else:
                locate[name] = site.group(1)
        elif verb == "IOBUF":
            settings = {}
            for word in rest.split():
                if "=" not in word or kind != "PORT":
                    faults.append("unparsed IOBUF: %r" % statement)
                    break
                key, value = word.split("=", 1)
                settings[key] = value
            if name in iobuf:
                faults.append("%s has two IOBUF statements" % name)
            iobuf[name] = settings
        else:
            value = re.fullmatch(r"([0-9.]+)\s+MHZ", rest, re.IGNORECASE)
            if kind not in ("PORT", "NET") or not value:
                faults.append("unparsed FREQUENCY: %r" % statement)
            else:
                (frequency if kind == "PORT" else net_frequency)[name] = float(value.group(1))
    return locate, iobuf, frequency, net_frequency


def check(pins, path):
    faults = []
    by_ball = {p["ball"]: p for p in pins}
    locate, iobuf, frequency, net_frequency = parse_lpf(path, faults)
    expected = {}
    for name, width, direction, standard, banks in PORTS:
        for bit in port_bits(name, width):
            expected[bit] = (name, direction, standard, banks)

    for bit in sorted(set(locate) | set(iobuf)):
        if bit not in expected:
            faults.append("%s is not a top-level port" % bit)

    owner = {}
    for bit, (name, direction, standard, banks) in sorted(expected.items()):
        ball = locate.get(bit)
        if ball is None:
            faults.append("%s has no LOCATE" % bit)
            continue
        pin = by_ball.get(ball)
        if pin is None:
            faults.append("%s: ball %s is not a user pin of %s %s" % (bit, ball, DEVICE, PACKAGE))
            continue
        io_type = iobuf.get(bit, {}).get("IO_TYPE")
        if io_type is None:
            faults.append("%s has no IO_TYPE" % bit)
        elif io_type != STANDARD_IO_TYPE[standard]:
            faults.append("%s: IO_TYPE %s, the port needs %s" % (bit, io_type, STANDARD_IO_TYPE[standard]))
        elif pin["bank"] not in IO_TYPE_BANKS[io_type]:
            faults.append("%s: IO_TYPE %s in bank %d at VCCIO %s V"
                          % (bit, io_type, pin["bank"], BANK_VCCIO.get(pin["bank"], "none")))
        if pin["bank"] not in banks:
            faults.append("%s: ball %s is in bank %d, the plan allows bank %s"
                          % (bit, ball, pin["bank"], "/".join(str(b) for b in sorted(banks))))
        used = [ball]
        if io_type == "LVDS":
            if direction == "out" and pin["lvds_output"] != "yes":
                faults.append("%s: ball %s (%s) has no true LVDS output, an A pin of banks 2, 3, 6 or 7 is needed"
                              % (bit, ball, pin["pad"]))
            if direction == "in" and pin["lvds_input"] != "yes":
                faults.append("%s: ball %s (%s) is not the true pin of a left or right pair"
                              % (bit, ball, pin["pad"]))
            if pin["pair_ball"]:
                used.append(pin["pair_ball"])
        for taken in used:
            if taken in owner:
                faults.append("ball %s used by %s and %s" % (taken, owner[taken], bit))
            else:
                owner[taken] = bit

    for name, (required, functions) in CLOCK_PORTS.items():
        ball = locate.get(name)
        if ball in by_ball and not functions.match(by_ball[ball]["function"]):
            faults.append("%s: ball %s (%s) is not a permitted clock input pin"
                          % (name, ball, by_ball[ball]["function"] or "no clock function"))
        if name not in frequency:
            faults.append("%s has no FREQUENCY constraint" % name)
        elif abs(frequency[name] - required) > 1e-6:
            faults.append("%s: FREQUENCY %g MHz, the clock plan gives %g MHz" % (name, frequency[name], required))

    for name, required in CLOCK_NETS.items():
        if net_frequency.get(name) != required:
            faults.append("net %s needs FREQUENCY %g MHz" % (name, required))
    for name in net_frequency:
        if name not in CLOCK_NETS:
            faults.append("FREQUENCY on unknown net %s" % name)

    # LVDS data inputs leave the A/B pairs to the outputs
    for name, width, direction, standard, _ in PORTS:
        if standard != "LVDS25" or direction != "in" or name in CLOCK_PORTS:
            continue
        for bit in port_bits(name, width):
            ball = locate.get(bit)
            if ball in by_ball and by_ball[ball]["pio"] != "C":
                faults.append("%s: ball %s (%s) is not the C pin of a C/D pair" % (bit, ball, by_ball[ball]["pad"]))

    # Rank bits and clock at the end of their bank
    for prefix, (bank, where, key) in RANK_ENDS.items():
        chosen = [p for p in pins if p["bank"] == bank and not CLOCK_FUNCTION.search(p["function"])]
        end = {p["ball"] for p in sorted(chosen, key=key)[:len(RANK_BITS)]}
        for bit in RANK_BITS:
            ball = locate.get(prefix + bit)
            if ball in by_ball and ball not in end:
                faults.append("%s%s: ball %s (%s) is not among the %d pins at the %s"
                              % (prefix, bit, ball, by_ball[ball]["pad"], len(RANK_BITS), where))

    # Address, chip and write enables in the rank bank
    for prefix, (bank, _, _) in RANK_ENDS.items():
        for bit in SWITCHED_BITS:
            ball = locate.get(prefix + bit)
            if ball in by_ball and by_ball[ball]["bank"] != bank:
                faults.append("%s%s: ball %s is in bank %d, away from the rank bank %d"
                              % (prefix, bit, ball, by_ball[ball]["bank"], bank))

    # Rank path within reach of the sorter pins
    sorter = [by_ball[locate[bit]] for bit in port_bits("sorter_tx_p", 6) if locate.get(bit) in by_ball]
    for prefix in RANK_ENDS:
        for bit in RANK_BITS[1:]:
            ball = locate.get(prefix + bit)
            if ball not in by_ball:
                continue
            pin = by_ball[ball]
            for target in sorter:
                tiles = abs(pin["row"] - target["row"]) + abs(pin["col"] - target["col"])
                if tiles > RANK_REACH_TILES:
                    faults.append("%s%s: ball %s is %d tiles from sorter pin %s, more than %d"
                                  % (prefix, bit, ball, tiles, target["ball"], RANK_REACH_TILES))

    # SRAM B fills bank 4 before it may use bank 3
    bank4_free = [p["ball"] for p in pins if p["bank"] == 4 and p["ball"] not in owner]
    sram_b_bank3 = [bit for bit, ball in locate.items()
                    if bit.startswith("sram_b_") and ball in by_ball and by_ball[ball]["bank"] == 3]
    if bank4_free and sram_b_bank3:
        faults.append("SRAM B uses bank 3 while bank 4 has %d free pins" % len(bank4_free))
    return faults, owner


def bank_report(pins, owner):
    lines = ["| Bank | Side | VCCIO | Pins | Used | Free |", "|---|---|---|---|---|---|"]
    for bank in sorted({p["bank"] for p in pins}):
        in_bank = [p for p in pins if p["bank"] == bank]
        used = sum(1 for p in in_bank if p["ball"] in owner)
        sides = "".join(sorted({p["side"] for p in in_bank}))
        lines.append("| %d | %s | %s | %d | %d | %d |" % (bank, sides, BANK_VCCIO.get(bank, "-"),
                                                       len(in_bank), used, len(in_bank) - used))
    lines.append("| all | | | %d | %d | %d |" % (len(pins), len(owner), len(pins) - len(owner)))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", metavar="LPF", help="check an LPF against the pin table and the bank plan")
    parser.add_argument("--table", default=TABLE, help="pin table to check against")
    parser.add_argument("--report", action="store_true", help="print pins used per bank")
    parser.add_argument("--output", default=FLOW, help="folder for the generated pin table and LPF")
    args = parser.parse_args()

    if args.check:
        try:
            pins = read_table(args.table)
            faults, owner = check(pins, args.check)
        except (OSError, ValueError, KeyError) as error:
            print("pins.py: cannot check %s: %s" % (args.check, error), file=sys.stderr)
            return 2
        if args.report:
            print(bank_report(pins, owner))
        for fault in faults:
            print("FAULT " + fault)
        bits = sum(width for _, width, _, _, _ in PORTS)
        print("%s: %d port bits, %d balls, %d faults" % (args.check, bits, len(owner), len(faults)))
        return 1 if faults else 0

    os.makedirs(args.output, exist_ok=True)
    table = os.path.join(args.output, "pin_table.csv")
    lpf = os.path.join(args.output, "mtf.lpf")
    pins = read_iodb(database_root())
    write_table(pins, table)
    write_lpf(pins, assign(pins), lpf)
    faults, owner = check(read_table(table), lpf)
    print(bank_report(pins, owner))
    for fault in faults:
        print("FAULT " + fault)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
