# Variant A place and route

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

![placement of variant A](placement-A.png)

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
