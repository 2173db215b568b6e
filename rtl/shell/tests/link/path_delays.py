# nextpnr post-route script: latest arrival at the data input of chosen registers.
# nextpnr prints only the worst path per clock, so chosen paths are summed here from the routed net
# delays, 0.18 ns per LUT and 0.40 ns clock to output, without setup. PATH_GROUPS names the
# registers, by default the receiver's CRC and hand-over registers.
import os

LUT_NS = 0.18
CLOCK_TO_OUTPUT_NS = 0.40
WATCHED = tuple(os.environ.get("PATH_GROUPS", "handover_crc_ok word0_crc handover_frame handover_present").split())

arrivals = {}


def output_arrival(cell, port):
    key = (cell.name, port)
    if key not in arrivals:
        if cell.type == "TRELLIS_COMB":
            inputs = [input_arrival(cell, name) for name in ("A", "B", "C", "D")
                      if name in cell.ports and cell.ports[name].net is not None]
            arrivals[key] = max(inputs, default=0.0) + LUT_NS
        else:
            arrivals[key] = CLOCK_TO_OUTPUT_NS
    return arrivals[key]


def input_arrival(cell, port):
    net = cell.ports[port].net
    if net.driver is None or net.driver.cell is None:
        return 0.0
    for user in net.users:
        if user.cell.name == cell.name and user.port == port:
            route = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
            return output_arrival(net.driver.cell, net.driver.port) + route
    return 0.0


worst = {}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    for group in WATCHED:
        if name.startswith(group + "_TRELLIS_FF"):
            for port in ("DI", "M"):
                if port in cell.ports and cell.ports[port].net is not None:
                    worst[group] = max(worst.get(group, 0.0), input_arrival(cell, port))

for group in WATCHED:
    if group not in worst:
        raise RuntimeError("no register of %s found" % group)
    print("PATH %-40s %.2f ns" % (group, worst[group]))
