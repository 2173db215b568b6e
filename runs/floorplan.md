# Shell floorplan

`flow/floorplan.py` is a nextpnr `--pre-place` script. It reads the regions of
`flow/floorplan_regions.csv` (rectangles in nextpnr's X/Y grid, each with the
name prefixes of the cells it holds) and constrains every cell of the shell to
the region of its side and the core to the centre. Carry ends that nextpnr
generates take the region of their chain, and a packer cluster that is split
between regions follows its register. The same script, run on a placed JSON,
counts the cells outside their region. `flow/test_floorplan.sh` plants a cell
outside its region, a group that matches no cell, a region off the grid, a
cell that matches no group, overlapping regions, a region over capacity, a
missing file and an unplaced netlist, and every case fails as it should.

| Region | X | Y | Holds | Slice use |
|---|---|---|---|---|
| left | 2-26 | 2-93 | station receivers, forwarder, sorter and neighbor transmitters, spy buffer, sequencer, strobes, clocks, register bus | 86.5 % |
| right | 111-124 | 2-45 | neighbor receivers | 74 % |
| sram_b | 121-124 | 56-93 | SRAM B port | 9 % |
| top | 60-95 | 2-3 | SRAM A port | 31 % |
| core | the rest | | core | 90.9 % |

## Result

The variant-B netlist of `runs/pnr-B.md` (commit 3d66461) was placed with
`--placer static` and the floorplan on seeds 1 to 3. The static placer kept
every one of 93,553 constrained cells in its region, but the placement
estimates are worse than without the floorplan:

| Run | core | word left | word right | ctrl | core to word left |
|---|---:|---:|---:|---:|---:|
| no floorplan, seed 1 | 33.6 MHz | 55.7 MHz | 76.0 MHz | 76.2 MHz | 12.6 ns |
| floorplan, seeds 1 / 2 / 3 | 39.6 / 31.1 / 33.6 MHz | 34.4 MHz | 71.5-72.8 MHz | 78.4-89.9 MHz | 25.2-26.3 ns |

The left word clock is set by the SRAM B input register at X126 feeding the
sorter transmitter's logic at the left edge, about 120 tiles away. The pin
plan puts the SRAM data on the top and right sides and the sorter pairs on the
left, so with the shell held at the edges this one-cycle path crosses the
device, where the free placement put the transmitter in the middle. The heap
placer could not legalize the same floorplan.

The floorplan is therefore applied only on request
(`make pnr VARIANT=B FLOORPLAN=flow/floorplan.py`). It is not a lock either:
the regions bound the shell, but each run still moves shell cells inside them.
Between two B netlists that differ only in the core, 99.9 % of the shell's
flip-flop names stayed the same but only 42 % of its LUT names, so a lock by
name could pin flip-flops, block RAMs and multipliers but not LUTs.

![floorplanned placement of variant B, seed 1](placement-B-floorplan.png)

## Regions of the shell lock

The shell lock (`runs/shell-lock.md`) uses its own table,
`flow/lock_regions.csv`: the core rectangle of the plan (X 10-116, Y 6-79)
and one shell region made of the four strips around it. `flow/floorplan.py`
now takes the group `*` for every named cell that no other group matches, so
the shell region needs no list of unit prefixes, and it leaves out the cells
that the lock already holds at fixed sites. The table above stays for
`FLOORPLAN=flow/floorplan.py`.
