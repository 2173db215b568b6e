# Shell lock

The shell is now synthesized on its own, placed once with the core of variant
B, and held at those sites when either variant is built. This record shows the
flow on the current design: B placed with the shell in the ring around the core
rectangle, the lock written back, and A placed and routed on the locked shell.

## Commands

Yosys 0.69 and nextpnr-ecp5 0.11.1, static placer, seed 1. B was synthesized
and placed with the flow of commit a21b725, the record and the locked builds
were made with the flow of commit 11461b1, and the checks below are those of
commit 89cc27b, all on the RTL of c70217d.

```
make -f flow/flow.mk shell-place                      # B: shell and core synthesis, join, placement, record
make -f flow/flow.mk place-locked VARIANT=A           # A on the locked shell, placed
make -f flow/flow.mk pnr-locked VARIANT=A             # the same, routed (not finished)
make -f flow/flow.mk place-locked VARIANT=B           # B on the locked shell, placed
make -f flow/flow.mk shell-lock-check VARIANT=A LOCK_STAGE=placed
make -f flow/flow.mk shell-lock-check VARIANT=B LOCK_STAGE=placed
python3 tools/placement_png.py build/lock/A/locked_placed.json -o runs/placement-A-locked.png
```

The B placement was made before the carry feed binding was added to
`flow/shell_lock_place.py`. That change only acts when a lock record is given,
so the B placement's key was rewritten rather than the placement repeated.

## Synthesis and join

The shell netlist is `mtf_top` with `mtf_core` as a black box. Each shell unit
is mapped on its own and then flattened (`synth_ecp5 -noflatten`, then
`flatten`), because a flat mapping renamed cells far from any change:

| Shell synthesis | A cells | A cells whose name B lacks | Where |
|---|---:|---:|---|
| flat | 23,759 | 6,549 (27.6 %) | every unit, receivers included |
| one unit at a time | 24,683 | 2,405 (9.7 %) | register bus, forwarder, output transmitter |

The three units that remain take `VARIANT` as a parameter (the register bus
for its identification code, the forwarder for its window `W`, the output
transmitter for the match link), so their netlists really differ.

Mapping unit by unit and joining the core as a separate netlist loses the
optimization across the boundaries. For A, against the flat synthesis of the
same commit:

| A | flat (`make -f flow/flow.mk synth`) | shell + core joined | change |
|---|---:|---:|---:|
| LUT4 | 24,081 | 24,782 | +701 |
| CCU2C | 5,813 | 5,822 | +9 |
| TRELLIS_FF | 15,947 | 16,311 | +364 |
| LUT sites (LUT4 + 2 per CCU2C + 4 per DPR16X4) | 36,771 | 37,490 | +2.0 % |
| DP16KD, MULT18X18D, DCCA | 58, 30, 8 | 58, 30, 8 | 0 |

`flow/join_netlists.py` joins the netlists, because both carry their own
copies of the cell library's black boxes and yosys will not read them into one
design. On the B netlists before the carry clean-up (which yosys cannot read
back) the join was compared with a yosys `flatten` of the same two parts: all
189,100 nets hold the same cell pins.

## B placement

`flow/lock_regions.csv` holds the core rectangle of the plan (X 10-116,
Y 6-79) and one shell region made of the four strips around it. The shell of
the current RTL is larger than the plan's strips were sized for, so it is one
region rather than one per side.

| Region | LUT sites used | FF sites used | DP16KD | MULT18X18D |
|---|---:|---:|---:|---:|
| core | 45,365 of 58,208 (77.9 %) | 11,402 | 33 of 141 | 30 of 138 |
| shell | 17,006 of 25,432 (66.9 %) | 9,735 | 36 of 67 | |

Placement took 1,442 s of annealing. Its estimates (no routing):

```
Info: Max frequency for clock      '$glbnet$clk_word_right': 99.45 MHz (FAIL at 120.02 MHz)
Info: Max frequency for clock       '$glbnet$clk_word_left': 46.15 MHz (FAIL at 120.02 MHz)
Info: Max frequency for clock            '$glbnet$clk_core': 45.39 MHz (FAIL at 80.00 MHz)
Info: Max frequency for clock            '$glbnet$clk_ctrl': 52.88 MHz (PASS at 50.00 MHz)
```

## Lock record

`flow/shell_lock.py record` keeps the site of every placed shell cell, 27,063
in all, and how it is held. The two constant drivers that nextpnr makes are
shared with the core and left free.

| Placed cells | Count | Held by |
|---|---:|---|
| TRELLIS_COMB from LUT4 | 12,795 | `BEL` attribute |
| TRELLIS_FF | 9,735 | `BEL` attribute |
| DP16KD | 36 | `BEL` attribute |
| EHXPLLL, CLKDIVF, ECLKSYNCB, ECLKBRIDGECS | 2, 2, 2, 1 | `BEL` attribute |
| TRELLIS_COMB from CCU2C and DPR16X4, 274 carry feeds | 4,210 | `SHELL_LOCK` attribute or the record, bound by `flow/shell_lock_place.py` |
| TRELLIS_RAMW | 6 | as above |
| TRELLIS_IO, IOLOGIC, SIOLOGIC | 137, 68, 62 | the LPF |
| DCCA, TRELLIS_ECLKBUF | 4, 3 | not held, compared only |

Another 162 netlist cells (IDDRX2F, ODDRX2F, ODDRX1F, DELAYF and 108 I/O
register flip-flops) are merged into the I/O logic by the packer and are held
by the pins.

How nextpnr treats the attribute, as found on the stand-in top and here:

* A `BEL` attribute on a LUT4, TRELLIS_FF, DP16KD or clock cell is bound by
  the static placer before placement (strength USER), and the cell does not
  move unless it is the child of a cluster whose root is free.
* A `BEL` attribute on a CCU2C stops the placer on an assertion
  (`checkBelAvail`), because the packer copies the attribute onto both
  TRELLIS_COMB halves. The same holds for the pieces of a DPR16X4, and the
  packer does not copy it onto the RAMW pieces at all. These cells carry one
  site per piece in `SHELL_LOCK`.
* When the root of a cluster is bound and a child is not, the static placer
  never places the child. nextpnr then stops at the global routing
  (`bel != BelId()`), which the first locked A run did.
* The packer pairs a LUT with the first of its flip-flops on `DI` that it
  meets, and that order changes with the core. A locked flip-flop paired with
  another LUT than the one beside it cannot be routed (seen on the stand-in
  top: "Failed to find a route for arc 11"). On the joined netlist, every
  flip-flop next to a held cell therefore takes the `M` input unless the
  record has it paired with the LUT beside it (3,981 flip-flops in A).
* nextpnr numbers its carry feed cells over the whole design
  (`$nextpnr_CCU2C_7`), so the record keys the 274 shell feed cells by the
  chain cell that they feed, and they are bound only with their chain.
* A cell is written back only where its type, its parameters and the cells
  driving its inputs match the record, and a carry chain only as a whole.
  Comparing net names instead left receiver flip-flops free, because a net
  alias chosen from a consumer unit changed.

## B on the locked shell

`make -f flow/flow.mk place-locked VARIANT=B` (452.9 s of annealing) and the
check:

```
0 shell cells moved, 27063 held, 0 recorded cells absent, 0 shell cells not in the record
0 recorded cells changed in this variant and were placed free
2 recorded flip-flops take their data on the other input (DI or M)
```

Every recorded cell of every kind stayed on its site, the global buffers
(DCCA) and edge clock buffers included, which nextpnr places itself.

## A on the locked shell

The write-back into A's shell netlist (24,682 cells) gave 15,382 cells a `BEL`
attribute and 1,749 a `SHELL_LOCK` attribute. The rest of A's shell is placed
free in the shell region:

| A shell cells left free | LUT4 | TRELLIS_FF | CCU2C | other |
|---|---:|---:|---:|---|
| not in the record (new names) | 2,282 | 4 | 119 | |
| in the record, but driven by other cells in A | 2,047 | 2,746 | 58 | 1 DP16KD, 6 DPR16X4 |
| in a carry chain that differs from the record | | | 17 | |

Nearly all of them are in the three units that take the variant: the register
bus, the forwarder and the output transmitter. On the joined netlist 3,981
flip-flops were moved from `DI` to `M`.

The check on A's placement (`make -f flow/flow.mk shell-lock-check VARIANT=A
LOCK_STAGE=placed`, exit 0):

| Placed type | recorded | held | moved | changed | absent | not in the record |
|---|---:|---:|---:|---:|---:|---:|
| TRELLIS_COMB | 17,005 | 12,103 | 0 | 2,251 | 2,651 | 2,552 |
| TRELLIS_FF | 9,735 | 6,957 | 0 | 2,746 | 32 | 4 |
| DP16KD | 36 | 35 | 0 | 1 | 0 | 0 |
| TRELLIS_RAMW | 6 | 0 | 0 | 6 | 0 | 0 |
| TRELLIS_IO, IOLOGIC, SIOLOGIC | 267 | 267 | 0 | 0 | 0 | 0 |
| EHXPLLL, CLKDIVF, ECLKSYNCB, ECLKBRIDGECS | 7 | 7 | 0 | 0 | 0 | 0 |
| DCCA | 4 | 4 | 0 | 0 | 0 | 0 |
| TRELLIS_ECLKBUF | 3 | 3 | 0 | 0 | 0 | 0 |

```
0 shell cells moved, 19376 held, 2683 recorded cells absent, 2556 shell cells not in the record
5004 recorded cells changed in this variant and were placed free
149 recorded flip-flops take their data on the other input (DI or M)
```

Every cell that the write-back held stayed on its site, the global and edge
clock buffers included. The first version of the check compared the cells of
the 17 released carry chains as well and reported 44 moves; it now counts
every cell that the write-back leaves free as changed. Without `--shell` the
check compares every recorded cell and fails on A, as it should, since the
three units differ.

A's placement (149.9 s of annealing) uses 38,356 of 83,640 LUT sites (45.9 %),
16,203 flip-flops, 58 DP16KD and 30 MULT18X18D. Its estimates:

```
Info: Max frequency for clock      '$glbnet$clk_word_right': 99.45 MHz (FAIL at 120.02 MHz)
Info: Max frequency for clock       '$glbnet$clk_word_left': 44.98 MHz (FAIL at 120.02 MHz)
Info: Max frequency for clock            '$glbnet$clk_core': 57.71 MHz (FAIL at 80.00 MHz)
Info: Max frequency for clock            '$glbnet$clk_ctrl': 55.05 MHz (PASS at 50.00 MHz)
```

The route (`make -f flow/flow.mk pnr-locked VARIANT=A`, router1, same
placement) was stopped with 14,676 of 150,025 arcs left after 2,356 s, clearing
fewer than ten arcs a second, so there are no routed figures and the check was
run on the placement. The global routing, where the first locked run stopped
on an unplaced cell, passed.

![A placed on the locked shell](placement-A-locked.png)

## What was not done

* A's route did not finish in the time of this run (see above).
* B was placed on the locked shell but not routed. Routing B takes about four
  hours with router1.
* The timing of these placements is not a result: the current shell is spread
  around the whole ring, and the left word clock is set by paths that cross
  the device. The pin regrouping and the smaller receivers are expected to
  change this, and the lock is to be made again on that design.
* The lock record and the locked netlists are build products and are not
  committed.
