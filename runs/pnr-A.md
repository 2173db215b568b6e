# Variant A place and route

## Routed at 29bc0bc

`make -f flow/flow.mk pnr-diagnostic VARIANT=A` (static placer, seed 1, router1,
`--timing-allow-fail`) on the RTL of 29bc0bc, with the domain resets taken at
one edge and a register of its own at every unit, routed in 1,785 s of routing.
It uses 31,354 LUT4, 12,375 flip-flops, 101 DP16KD, 80 MULT18X18D and 137 I/O.
`flow/xclock_check.py` finds all 18 clock pairs inside their windows and
`flow/hold_check.py` no hold violation.

| Clock | Target | Routed |
|---|---:|---:|
| clk_core | 80 MHz | 87.55 MHz |
| clk_word_left | 120 MHz | 117.26 MHz |
| clk_word_right | 120 MHz | 102.56 MHz |
| clk_ctrl | 50 MHz | 104.71 MHz |

The worst paths:

```
clk_word_right (negedge -> posedge)
  Source sram_b.core_valid_TRELLIS_FF_Q.Q
  Net sram_b.core_valid_LUT4_B_Z[1] (115,27) -> (123,54)   2.04 ns
  Source sram_b_ce_n$tr_io$IOL.TXDATA0 setup                4.88 ns total, 4.17 ns allowed
clk_word_left (posedge -> posedge)
  Source station_rx_p[6]$tr_io$IOL.RXDATA0
  Net word_data[24] (17,66) -> (18,50)                       1.60 ns
  Source forwarder.side[0].sending_TRELLIS_FF_Q.DI           8.53 ns total, 8.33 ns allowed
```

The right word clock is limited by the falling-edge record capture of SRAM B
and its half-cycle path into the chip-enable pad register, the left by a
station deserializer through the forwarder's eligibility compare into its send
flag. The link reset nets, the worst right word paths of the placements at
96eb677 and b25540b, are no longer among the worst paths.
Two routings of earlier forms of the mend on the way, with the same flow and
seed, gave core 89.56, left 107.23 and right 78.58 MHz, and 86.97, 109.42 and
99.52 MHz; neither form was kept.

![routed placement of variant A at 29bc0bc, seed 1](placement-A-29bc0bc.png)

## Placed at 96eb677

The netlist of `make -f flow/flow.mk synth VARIANT=A` at 96eb677 (the frame-in-flight mend
on the RTL of 52f01e1) was placed with the static placer on seed 1 and `--no-route`; it was
not routed. The placement uses 31,229 (37 %) LUT sites and 12,332 flip-flops.

| Clock | Seed 1 |
|---|---:|
| clk_core, 80 MHz | 80.41 |
| clk_word_left, 120 MHz | 73.39 |
| clk_word_right, 120 MHz | 60.78 |
| clk_ctrl, 50 MHz | 90.38 |

Worst placed paths (`tools/placement_paths.py`):

| Clock | Path | Estimate |
|---|---|---:|
| clk_core | 2-3 ownership bit to a region field of the selection at P5 | 12.44 ns |
| clk_word_right, falling to rising | SRAM A falling-edge `core_valid` capture to the chip-enable pad register | 8.23 ns |
| clk_word_right | link reset register to SRAM A's chip-enable pad register | 12.45 ns |
| clk_word_right | SRAM A read data through the rank path into the sorter serializer | 11.48 ns |
| clk_word_left, falling to rising | match transmitter's falling-edge fit capture to its serializer | 6.81 ns |
| clk_word_left | station deserializer into the forwarder's send flag | 8.21 ns |

Two earlier placements on the way (seed 1, 79d57b4 and 8b0f45c) showed the write slot data
of SRAM A through the bypass into the sorter pins (13.42 ns) and the link reset through the OE
age logic into the OE pad register (13.82 ns) as the right word clock's worst paths; neither
is among the worst paths here (`runs/frames-in-flight.md`).

![placement of variant A at 96eb677, seed 1](placement-A-96eb677.png)

## Placed with the port mends, commit b25540b

The netlist of `make -f flow/flow.mk synth VARIANT=A` at b25540b (the
transmitter, counter, spy and deserializer reset mends on the core of
396605e) was placed with the static placer on seeds 1 and 2 and
`--no-route`; it was not routed. The placement uses 31,821 (38 %) LUT sites,
12,819 flip-flops, 101 DP16KD and 80 MULT18X18D.

| Clock | Seed 1 | Seed 2 |
|---|---:|---:|
| clk_core, 80 MHz | 78.39 | 72.46 |
| clk_word_left, 120 MHz | 90.73 | 79.94 |
| clk_word_right, 120 MHz | 61.66 | 61.66 |
| clk_ctrl, 50 MHz | 98.07 | 94.62 |

Worst placed paths of seed 1 (`tools/placement_paths.py`):

| Clock | Path | Estimate |
|---|---|---:|
| clk_core | builder record at P4 to the operand of a fit multiplier | 12.76 ns |
| clk_word_right | link reset register to a DQ release register of SRAM A | 11.98 ns |
| clk_word_right, falling to rising | SRAM A falling-edge `core_valid` capture to the chip-enable pad register | 8.11 ns |
| clk_word_left | station deserializer through the receiver into the forwarder selects | 9.39 ns |
| clk_word_left, rising to falling | forwarder link reset into a deserializer gearing reset register (LSR) | 4.71 ns |

![placement of variant A at b25540b, seed 1](placement-A-b25540b.png)

At 07893b4 each receive pair copies the link reset beside itself before its
falling-edge gearing reset. Seed 1 placed again:

| Clock | Seed 1 |
|---|---:|
| clk_core, 80 MHz | 76.23 |
| clk_word_left, 120 MHz | 78.38 |
| clk_word_right, 120 MHz | 63.11 |
| clk_ctrl, 50 MHz | 102.36 |

No gearing reset path is left among the worst placed paths, and the worst rising-to-falling path of the right word clock is now the sorter transmitter's core capture strobe into the enable of a falling-edge capture (6.53 ns).

## Current core, commit 396605e

The netlist of `make -f flow/flow.mk synth VARIANT=A` at 396605e carries one
fit per track ahead of the choice (8 fits, 80 MULT18X18D), the segment codes
to the filter, the sequential tap scan, the forwarder without a queue, the
regrouped pins and the SRAM pads with the inverted forwarded clock. Synthesis
gives 20,413 LUT4, 4,983 CCU2C, 158 DPR16X4, 12,473 flip-flops, 101 DP16KD,
80 MULT18X18D and 8 DCCA.

| Resource | Placed | Device | Use | a60d319 |
|---|---:|---:|---:|---:|
| TRELLIS_COMB (LUT sites incl. carry and RAM) | 31,659 | 83,640 | 37.9 % | 45.0 % |
| TRELLIS_FF | 12,379 | 83,640 | 14.8 % | 18.9 % |
| DP16KD | 101 | 208 | 48.6 % | 27.9 % |
| MULT18X18D | 80 | 156 | 51.3 % | 19.2 % |
| DCCA | 12 | 56 | 21.4 % | 21.4 % |

`make -f flow/flow.mk bit xclock-check hold-check VARIANT=A SEED=n` was
started on seeds 1 to 4 side by side, on a host running about 28 jobs on 15
cores. Placement estimates (the last before routing):

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|
| clk_core, 80 MHz | 79.57 | 78.11 | 70.59 | 73.15 |
| clk_word_left, 120 MHz | 75.95 | 84.73 | 89.72 | 89.72 |
| clk_word_right, 120 MHz | 48.50 | 42.83 | 44.24 | 50.63 |
| clk_ctrl, 50 MHz | 94.06 | 86.96 | 90.93 | 91.28 |

Router1 ripped up about 40 % of the arcs it routed from the first iteration
on. After 100 minutes seeds 2 to 4 still had 89,650 to 96,632 of 124,560 arcs
left, and they were stopped; seed 1 was stopped with 52,829 left after 10,655 s. The
earlier A (a60d319, three fits) routed 147,360 arcs in 1,292 s. Seeds 1 and
2 were placed again and routed with router2 (`PNR_EXTRA="--router router2"`,
seed 1 with `--router2-heatmap`), which settles congestion by negotiation.
`tools/congestion_units.py` on the heatmap of seed 1 puts the overuse in the
fits and the builder:

| Router2 iteration | Overuse | fits | track builder | extrapolation pairs among the 15 largest |
|---|---:|---:|---:|---:|
| 1 | 156,142 | 29.9 % | 14.4 % | 14.1 % |
| 16 | 9,378 | 17.4 % | 39.0 % | 13.7 % |

Router2 did not converge either. Seed 1 reached its lowest overuse, 4,634
wires, at iteration 16, and seed 2 5,570 at iteration 14; both then rose again
(5,824 and 6,460 at iterations 23 and 21), and the runs were stopped after
about 90 minutes of routing. A therefore has no routed figures on the current
core, and no cross-clock or hold verdict. The next steps are to shrink the
builder's P3 partner multiplexers, which carry most of the late overuse, and
to give the fits' operand registers a place next to the DSP rows.

![placement of variant A at 396605e, seed 1](placement-A.png)

Worst placed paths of seed 1, read with `tools/placement_paths.py` from a
`--no-route` placement of the same seed:

| Clock | Path | Estimate |
|---|---|---:|
| clk_core | builder record at P4 over 61 tiles to the operand of a fit multiplier, four LUT levels | 12.57 ns |
| clk_core | ownership bit of the 2-3 ownership pair over 37 tiles into the kept set, the rank count and a slot select, nine LUT levels | 10.48 ns |
| clk_word_right, falling to rising | SRAM A's falling-edge `core_valid` capture, placed beside the core, over 62 tiles to the chip-enable pad register | 9.41 ns |
| clk_word_right, rising to falling | `link_reset_right` into the DQ release term and a falling-edge release register of SRAM A | 10.31 ns |
| clk_word_right | word phase decode shared by the sorter transmitter and a right neighbor receiver placed 78 tiles away | 12.96 ns |
| clk_word_left, rising to falling | word phase through the forwarder's `compact` decode into the enable of the match transmitter's falling-edge capture | 6.58 ns |
| clk_word_left | station deserializer through the receiver's word and the forwarder's eligibility into `sending`, 14 logic levels | 8.76 ns |

The causes are those of B (`runs/pnr-B.md`): the falling-edge captures of
the core records sit between the core and the pads, so their half-cycle path
to the pad registers crosses the device; merged phase decodes tie units on
opposite sides together; and the fits' multipliers sit in the DSP rows far
from the builder records that feed them.

## Run at commit a60d319

Synthesized and routed with
`make -f flow/flow.mk synth pnr VARIANT=A BUILD=build/r4A` (static placer,
seed 1, router1, `--timing-allow-fail`), after the carry-chain mapping, the
global lines for the core strobes and reset, the registered read labels of the
event builders, the ten-bit partner φ and the shared selection multiplexers.
Routing took 1,292 s for 147,360 arcs.

| Resource | Synthesis | Placed | Device | Use |
|---|---:|---:|---:|---:|
| LUT4 | 24,081 + 5,813 CCU2C | | | |
| TRELLIS_COMB (LUT sites incl. carry and RAM) | | 37,643 | 83,640 | 45.0 % |
| FF | 15,947 | 15,839 | 83,640 | 18.9 % |
| DP16KD | 58 | 58 | 208 | 27.9 % |
| MULT18X18D | 30 | 30 | 156 | 19.2 % |
| DCCA | 8 (plus 4 for the clocks) | 12 | 56 | 21.4 % |
| package pins | | 172 | 259 | 66.4 % |

```
Warning: Max frequency for clock      '$glbnet$clk_word_right': 105.22 MHz (FAIL at 120.02 MHz)
Warning: Max frequency for clock       '$glbnet$clk_word_left': 75.08 MHz (FAIL at 120.02 MHz)
Warning: Max frequency for clock            '$glbnet$clk_core': 73.91 MHz (FAIL at 80.00 MHz)
Info: Max frequency for clock            '$glbnet$clk_ctrl': 96.92 MHz (PASS at 50.00 MHz)
```

| Clock | Worst path | Delay |
|---|---|---:|
| clk_core | ownership bit of the 2-3 ownership pair to the slot-2 pick register, the cancellation and selection tick | 13.53 ns |
| clk_word_left | SRAM A read data to the sorter transmitter's output register | 13.32 ns |
| clk_word_right | neighbor deserializer to the receiver's hand-over CRC register | 9.50 ns |
| clk_ctrl | sequencer state to its retry counter | 10.32 ns |

The right word clock lost the margin it had at 559cf8c (123.0 MHz) on the
same path, so placement noise decides it. The left word clock no longer runs
through the forwarder's multiplier, which synthesis no longer infers; its
worst path is now the rank data on its way to the sorter pins.

`python3 flow/hold_check.py build/r4A/pnr.log`: 0 hold violations.
`python3 flow/xclock_check.py build/r4A/report.json --log build/r4A/pnr.log`:
2 of 16 pairs over their windows.

```
FAIL clk_core         -> clk_word_left      6.883 ns of   3.170 ns
FAIL clk_word_left (negedge) -> clk_word_right     6.196 ns of   3.170 ns
```

The core-to-left-word path now starts at the P5 strobe register, whose global
line is modelled with no delay, and ends in SRAM port A's read pipeline; the
control-to-left-word pair is inside its window at this placement (6.4 ns of
7.33 ns) but still has no synchronizer.


Synthesized and routed from commit 559cf8c (the RTL of the current core with
the road-table write and clock-enable changes) with
`make -f flow/flow.mk synth pnr VARIANT=A BUILD=build/runA1`: Yosys 0.69
`synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1 `--placer static --seed 1`,
router1. Placement took about 15 minutes and routing 1,621 s for 160,446
arcs, against 5,394 s for 192,799 arcs in the first A run
(`runs/pnr-first.md`). nextpnr stops with an error because two clocks fail,
so the flow leaves `routed.json` unwritten; the crossing and hold checks
below were run by hand on the report and the log.

| Resource | Synthesis | Placed | Device | Use | Estimate (requirements) |
|---|---:|---:|---:|---:|---:|
| LUT4 | 23,948 + 6,255 CCU2C | | | | 46,080 LUTs |
| TRELLIS_COMB (LUT sites incl. carry and RAM) | | 43,428 | 83,640 | 51.9 % | |
| FF | 15,788 | 15,680 | 83,640 | 18.7 % | |
| DP16KD | 58 | 58 | 208 | 27.9 % | 113 |
| MULT18X18D | 31 | 31 | 156 | 19.9 % | 81 |
| package pins | | 172 | 259 | 66.4 % | about 185 |

## Clocks

```
Info: Max frequency for clock      '$glbnet$clk_word_right': 123.02 MHz (PASS at 120.02 MHz)
ERROR: Max frequency for clock       '$glbnet$clk_word_left': 76.03 MHz (FAIL at 120.02 MHz)
ERROR: Max frequency for clock            '$glbnet$clk_core': 75.67 MHz (FAIL at 80.00 MHz)
Info: Max frequency for clock            '$glbnet$clk_ctrl': 93.56 MHz (PASS at 50.00 MHz)
```

| Clock | Before (`runs/pnr-first.md`) | This run | Worst path |
|---|---:|---:|---|
| clk_core, 80 MHz | 86.0 MHz | 75.7 MHz | ownership bit through the kept set and slot select into `pick_p5`, 13.22 ns, 11.0 ns of it routing |
| clk_word_left, 120 MHz | 73.0 MHz | 76.0 MHz | word phase strobe through the forwarder's `chosen`/`halves` logic, which Yosys partly mapped onto a MULT18X18D, into `neighbor_tx_collect`, 13.15 ns |
| clk_word_right, 120 MHz | 110.8 MHz | 123.0 MHz | neighbor deserializer into `handover_crc_ok`, 8.13 ns |
| clk_ctrl, 50 MHz | 97.0 MHz | 93.6 MHz | `force_local_bit` into the sequencer's retry counter |

The core lost its margin because the selection now shares one tick with the
cancellation (the latency needed it). The first run had no merged stage.

## Hold, crossings and the reference selector

`python3 flow/hold_check.py build/runA1/pnr.log` finds no hold violation in
nextpnr's post-route analysis (`pnr.log: 0 hold violations`).

`python3 flow/xclock_check.py build/runA1/report.json --log build/runA1/pnr.log`
fails on three of its 16 pairs:

```
FAIL clk_core         -> clk_word_left      7.711 ns of   3.170 ns
FAIL clk_ctrl         -> clk_word_left      8.461 ns of   7.330 ns
FAIL clk_word_left (negedge) -> clk_word_right     6.385 ns of   3.170 ns
report.json: 16 crossing pairs, 3 faults
```

The core-to-left-word pair improved from 18.2 ns to 7.7 ns, and every pair
now has a row in `flow/xclock_windows.csv`. The reference selector is the
fabric multiplexer of `runs/flow-bringup.md`: its LUT sits at X35/Y7 and the
routed net `clocks.clk_reference` runs over fabric wires to the link PLL at
X1/Y4 (`EHXPLL_UL`).

## What follows

* Core: the cancellation and selection tick is being restructured so that
  only the ownership bits remain late (`runs/core-units.md`).
* Left word clock: the forwarder's decision logic, including the multiplier
  that Yosys inferred, and its half-word launch to the right side.
* The control-to-left-word crossing (8.5 ns against 7.3 ns) runs from a
  register-bus configuration register (`registers.edge_right_value`) through
  a receiver's alignment compare into the forwarder's decision register, with
  no synchronizer. The value is static in operation, but the path needs a
  synchronized copy in the word domain, or a rule that the value changes only
  while the link is held in reset, with a testbench assertion of that rule.

(The placement picture of this run was replaced by that of a60d319.)
