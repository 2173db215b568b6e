# nextpnr pre-place script: the deserializer stand-ins of one receiver go beside the pins that
# flow/mtf.lpf gives the left neighbor link (neighbor_rx_p[0..2], right edge), so that the path
# from the deserializer to the hand-over registers is timed over the distance it has on the device.
ROWS = (11, 14, 17)
COLUMN = 124

pinned = [0, 0, 0]
for name, cell in ctx.cells:
    for p, row in enumerate(ROWS):
        if name.startswith("pair[%d].receiver." % p):
            region = "pin_%d" % p
            if pinned[p] == 0:
                ctx.createRectangularRegion(region, COLUMN, row - 1, COLUMN + 1, row + 1)
            ctx.constrainCellToRegion(name, region)
            pinned[p] += 1

if 0 in pinned:
    raise RuntimeError("a deserializer stand-in was not found to pin: %s" % pinned)
print("PINNED %d cells in 3 stand-ins" % sum(pinned))
