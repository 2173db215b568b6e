# Write data is on the pad since the rising edge, and the drivers turn on after that edge,
# the register's clock-to-output and the LUT. The SRAM needs T_SU = 1.5 ns (assumed in
# sim/sram/nobl_sram.v) before its clock rises at the falling word edge, which leaves
# 4.17 - 1.5 - 0.40 - 0.18 ns for routing at 120 MHz.
ROUTING_LIMIT = 2.0

problems = []
lines = []

cells = {}
for name, cell in ctx.cells:
    cells[name] = cell


def params(cell):
    result = {}
    for key, value in cell.params:
        result[key] = str(value).strip()
    return result


def port_net(cell, port):
    for name, info in cell.ports:
        if name == port:
            return info.net
    return None


def route_delay(net, cell, port):
    for user in net.users:
        if user.cell.name == cell.name and user.port == port:
            return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
    return None


def tile(bel):
    x, y = str(bel).split("/")[:2]
    return int(x[1:]), int(y[1:])


# CHIP AND WRITE ENABLES
for pin in ("sram_a_we_n", "sram_a_ce_n"):
    logic = cells.get(pin + "$tr_io$IOL")
    if logic is None:
        problems.append(f"{pin}: no I/O logic cell, the pad register is not in the I/O cell")
        continue
    setting = params(logic)
    found = f"OUTREG.REGSET {setting.get('OUTREG.REGSET')}, GSR {setting.get('GSR')}"
    lines.append(f"{pin}: {logic.bel}, {found}")
    if setting.get("OUTREG.REGSET") != "SET" or setting.get("GSR") != "ENABLED":
        problems.append(f"{pin}: output register {found}, wanted SET and GSR ENABLED")

# DATA PINS
lines.append("")
lines.append("pin  pad            release LUT       rise FF           fall FF           to T   rise   fall   tiles")
worst = 0.0
for index in range(18):
    pad = cells.get(f"pads.data_pin[{index}].pad")
    if pad is None:
        problems.append(f"dq[{index}]: no pad cell")
        continue
    logic = cells.get(f"pads.data_pin[{index}].pad$IOL")
    setting = params(logic) if logic is not None else {}
    if setting.get("MODE") != "IDDRX1_ODDRX1" or setting.get("OUTREG.OUTREGMODE") != "FF" \
            or port_net(logic, "RXDATA1") is None:
        problems.append(f"dq[{index}]: the DDR input register and the output register are not both in the I/O cell")
    elif "TSREG.OUTREGMODE" in setting:
        problems.append(f"dq[{index}]: the I/O cell's tristate register is in use")

    tristate = port_net(pad, "T")
    driver = tristate.driver.cell if tristate is not None else None
    if driver is None or driver.type != "TRELLIS_COMB":
        problems.append(f"dq[{index}]: T is not driven by a fabric LUT")
        continue
    to_pad = route_delay(tristate, pad, "T")

    registers = {}
    for port in ("A", "B", "C", "D"):
        net = port_net(driver, port)
        if net is None or net.driver.cell is None or net.driver.cell.type != "TRELLIS_FF":
            continue
        register = net.driver.cell
        edge = "fall" if params(register).get("CLKMUX") == "INV" else "rise"
        registers[edge] = (register, route_delay(net, driver, port), params(register).get("REGSET"))
    if set(registers) != {"rise", "fall"}:
        problems.append(f"dq[{index}]: the T LUT is not fed by one rising-edge and one falling-edge register")
        continue
    for edge, (register, _, regset) in registers.items():
        if regset != "SET":
            problems.append(f"dq[{index}]: {edge} register {register.name} does not power up set")

    pad_x, pad_y = tile(pad.bel)
    lut_x, lut_y = tile(driver.bel)
    distance = abs(pad_x - lut_x) + abs(pad_y - lut_y)
    worst = max(worst, to_pad + max(registers["rise"][1], registers["fall"][1]))
    lines.append(f"{index:<4} {str(pad.bel):<14} {str(driver.bel):<17} {str(registers['rise'][0].bel):<17} "
                 f"{str(registers['fall'][0].bel):<17} {to_pad:5.2f}  {registers['rise'][1]:5.2f}  "
                 f"{registers['fall'][1]:5.2f}  {distance}")

lines.append("")
lines.append(f"worst routing from a release register to T: {worst:.2f} ns, limit {ROUTING_LIMIT:.2f} ns")
if worst > ROUTING_LIMIT:
    problems.append(f"routing from a release register to T reaches {worst:.2f} ns")
lines.append("")
lines += [f"FAIL {problem}" for problem in problems]
lines.append("PASS pads placement" if not problems else f"FAIL pads placement: {len(problems)} problems")

with open("pads_placement.txt", "w") as report:
    report.write("\n".join(lines) + "\n")
