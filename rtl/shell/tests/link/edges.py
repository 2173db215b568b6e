# nextpnr pre-place script: the I/O stand-ins of timing_station_edges go beside the pins that
# flow/mtf.lpf gives their links, station receivers on the left edge and neighbor transmitters on
# the right, so that the routes between the edges and the forwarder are timed as on the device.
STATION_ROWS = (47, 50, 53, 56, 71, 74, 77, 80, 83, 86, 89, 92)     # station_rx_p[3k+p]
TRANSMIT_ROWS = (11, 14, 17, 20, 35, 38)                            # neighbor_tx_p[3s+p]
LEFT_COLUMN = 1
RIGHT_COLUMN = 124

places = {}
for k in range(4):
    for p in range(3):
        places["station[%d].receiver.pair[%d].receiver." % (k, p)] = (LEFT_COLUMN, STATION_ROWS[3 * k + p])
for s, side in enumerate(("transmit_left", "transmit_right")):
    for p in range(3):
        places["%s.pair[%d].transmitter." % (side, p)] = (RIGHT_COLUMN, TRANSMIT_ROWS[3 * s + p])

pinned = {prefix: 0 for prefix in places}
for name, cell in ctx.cells:
    for prefix, (column, row) in places.items():
        if prefix in name:
            region = "pin_%d_%d" % (column, row)
            if pinned[prefix] == 0:
                ctx.createRectangularRegion(region, column, row - 1, column + 1, row + 1)
            ctx.constrainCellToRegion(name, region)
            pinned[prefix] += 1

for prefix, count in pinned.items():
    if count == 0:
        raise RuntimeError("no cell of %s found to pin" % prefix)
print("PINNED %d cells in %d stand-ins" % (sum(pinned.values()), len(pinned)))
