# Variant B place and route

## Not routed at 29bc0bc

`make -f flow/flow.mk pnr-diagnostic VARIANT=B` (static placer, seed 1,
router1, `--timing-allow-fail`) on the RTL of 29bc0bc placed 58,352 LUT sites
(69 %), 17,498 flip-flops, 128 DP16KD and 120 MULT18X18D. The placement
estimates:

| Clock | Seed 1 |
|---|---:|
| clk_core, 80 MHz | 57.73 |
| clk_word_left, 120 MHz | 70.81 |
| clk_word_right, 120 MHz | 78.38 |
| clk_ctrl, 50 MHz | 53.69 |

Router1 did not converge. After 8,380 s of routing it still had about 160,000
overused arcs, against 186,000 after 1,860 s, when the run reached its 9,000 s
limit and was stopped. No routed netlist and so no picture exists; the last
picture of B is that of 96eb677.

```
Info:     207000 |    63761     143238 |  311   689 |    186501|      10.23    1858.98|
Info:     450000 |   141069     308930 |  253   747 |    159945|      53.79    8382.54|
```

## Placed at 96eb677

The netlist of `make -f flow/flow.mk synth VARIANT=B` at 96eb677 (the frame-in-flight mend
on the RTL of 52f01e1) was placed with the static placer on seed 1 and `--no-route`; it was
not routed. The placement uses 58,413 (69 %) LUT sites and 17,455 flip-flops. The same
placement of 79d57b4, two commits earlier, gave core 44.51 MHz with a worst path of the same
kind (22.47 ns into `rank_p5`), which shows how far seed 1 moves between netlists that differ
by a few dozen shell cells.

| Clock | Seed 1 |
|---|---:|
| clk_core, 80 MHz | 48.52 |
| clk_word_left, 120 MHz | 64.57 |
| clk_word_right, 120 MHz | 65.33 |
| clk_ctrl, 50 MHz | 71.40 |

Worst placed paths (`tools/placement_paths.py`):

| Clock | Path | Estimate |
|---|---|---:|
| clk_core | 2-3 ownership bit, far corner, into a held pick of the selection | 20.61 ns |
| clk_word_right | right word phase flag into a far receiver's rotation enable | 15.31 ns |
| clk_word_right, falling to rising | SRAM A falling-edge address capture to an address pad register | 7.25 ns |
| clk_word_left | match transmitter's late words into its serializer | 10.34 ns |
| clk_word_left, falling to rising | match transmitter's falling-edge fit capture to its serializer | 7.74 ns |

![placement of variant B at 96eb677, seed 1](placement-B-96eb677.png)

## Placed with the port mends, commit b25540b

The netlist of `make -f flow/flow.mk synth VARIANT=B` at b25540b (the
transmitter, counter, spy and deserializer reset mends on the core of
396605e) was placed with the static placer on seeds 1 and 2 and
`--no-route`; it was not routed. The placement uses 58,821 (70 %) LUT sites,
17,942 flip-flops, 128 DP16KD and 120 MULT18X18D.

| Clock | Seed 1 | Seed 2 |
|---|---:|---:|
| clk_core, 80 MHz | 49.58 | 49.11 |
| clk_word_left, 120 MHz | 66.55 | 78.38 |
| clk_word_right, 120 MHz | 68.41 | 61.90 |
| clk_ctrl, 50 MHz | 58.18 | 70.47 |

Worst placed paths of seed 1 (`tools/placement_paths.py`):

| Clock | Path | Estimate |
|---|---|---:|
| clk_core | ownership bit of the 2-3 ownership pair through the kept set and the selection into `rank_p5` | 20.17 ns |
| clk_word_right | neighbor deserializer to the far receiver's hand-over CRC register | 12.48 ns |
| clk_word_right, rising to falling | link reset register into a neighbor deserializer gearing reset register (LSR) | 6.76 ns |
| clk_word_left | spy trigger to its counter enable | 11.75 ns |
| clk_word_left, rising to falling | match transmitter frame flag to a falling-edge capture | 7.51 ns |

![placement of variant B at b25540b, seed 1](placement-B-b25540b.png)

At 07893b4 each receive pair copies the link reset beside itself before its
falling-edge gearing reset. Seed 1 placed again:

| Clock | Seed 1 |
|---|---:|
| clk_core, 80 MHz | 49.55 |
| clk_word_left, 120 MHz | 62.09 |
| clk_word_right, 120 MHz | 71.44 |
| clk_ctrl, 50 MHz | 84.58 |

No gearing reset path is left among the worst placed paths, and the worst rising-to-falling paths are now the capture strobes of the match transmitter and SRAM A into the enables of their falling-edge captures (5.23 and 5.85 ns).

## Placed on the current core, commit 396605e

The netlist of `make -f flow/flow.mk synth VARIANT=B` at 396605e carries one
fit per track ahead of the choice (12 fits, 120 MULT18X18D), the segment codes
to the filter, the sequential tap scan, the forwarder without a queue and the
regrouped pins. Synthesis gives 37,694 LUT4, 9,552 CCU2C, 234 DPR16X4,
17,596 flip-flops, 128 DP16KD, 120 MULT18X18D and 8 DCCA, against 39,293 LUT4,
10,081 CCU2C and 20,931 flip-flops at a60d319.

`make -f flow/flow.mk bit VARIANT=B SEED=n` was started on seeds 1 to 4
side by side, on a host running about 28 jobs on 15 cores. After 36 to 42 minutes
of router1 the four runs still had 197,223 to 200,817 of 221,497 arcs
to route, so they were stopped, since a route at that rate would have taken
many hours. B was then placed alone (`nextpnr-ecp5 ... --placer static --seed 1
--no-route --write placed.json`) and its paths were read with
`tools/placement_paths.py`, which uses nextpnr's own delay estimate.

| Resource | Placed | Device | Use | a60d319 |
|---|---:|---:|---:|---:|
| TRELLIS_COMB (LUT sites incl. carry and RAM) | 58,788 | 83,640 | 70.3 % | 74.2 % |
| TRELLIS_FF | 17,502 | 83,640 | 20.9 % | |
| DP16KD | 128 | 208 | 61.5 % | |
| MULT18X18D | 120 | 156 | 76.9 % | 30 |
| DCCA | 12 | 56 | 21.4 % | |

Placement estimates of the four seeds (last estimate before routing):

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|
| clk_core, 80 MHz | 47.80 | 46.43 | 46.97 | 47.80 |
| clk_word_left, 120 MHz | 57.94 | 46.30 | 59.66 | 53.34 |
| clk_word_right, 120 MHz | 37.12 | 41.73 | 41.30 | 37.64 |
| clk_ctrl, 50 MHz | 87.68 | 85.39 | 92.98 | 79.87 |

Worst placed paths of seed 1:

| Clock | Path | Estimate |
|---|---|---:|
| clk_core | ownership bit of the 2-3 ownership pair, placed at X21/Y21, over 135 tiles (9.36 ns) into the kept set and a slot select into `rank_p5`, ten LUT levels | 20.92 ns |
| clk_word_right, rising to falling | `link_reset_right` over 106 tiles into the DQ release term of SRAM A, then 70 tiles to a falling-edge release register | 13.47 ns |
| clk_word_right | word phase decode shared with the sorter transmitter (`word_1`, 108 tiles) into the tap scan counters of a right neighbor receiver placed at the far corner | 15.01 ns |
| clk_word_left, rising to falling | word phase through the forwarder's `compact` decode into the enable of the match transmitter's falling-edge capture | 8.63 ns |

The core is limited by placement rather than logic depth: the ownership unit
sits in the upper left, far from the builder and selection it feeds, and the
static placer has no region to hold it. In the word clocks yosys merges equal
phase decodes of different units, so a falling-edge capture or a receiver's
counters take their enables through logic of units across the device. Local
registered phase flags per unit and the shell regions of the locked flow are
the next steps.

![placement of variant B at 396605e, seed 1](placement-B.png)

## Routed, commit 96996d8

Placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--lpf flow/mtf.lpf --placer static --seed 3  --timing-allow-fail`
on the netlist of `make -f flow/flow.mk synth VARIANT=B` at 96996d8
(`make -f flow/flow.mk pnr VARIANT=B SEED=3 PNR_EXTRA=` runs the
same). Router1 took 13,539 s for 245,349 arcs.

| Resource | Used | Device | Use | Estimate (requirements) |
|---|---:|---:|---:|---:|
| TRELLIS_COMB (LUT sites incl. carry and RAM) | 65,141 | 83,640 | 77.9 % | 51,200 LUTs |
| FF | 21,111 | 83,640 | 25.2 % | |
| DP16KD | 69 | 208 | 33.2 % | 126 |
| MULT18X18D | 30 | 156 | 19.2 % | 90 |
| DCCA | 12 | 56 | 21.4 % | |
| package pins | 172 | 259 | 66.4 % | about 185 |

```
Warning: Max frequency for clock      '$glbnet$clk_word_right': 109.78 MHz (FAIL at 120.02 MHz)
Warning: Max frequency for clock       '$glbnet$clk_word_left': 78.04 MHz (FAIL at 120.02 MHz)
Warning: Max frequency for clock            '$glbnet$clk_core': 54.30 MHz (FAIL at 80.00 MHz)
Info: Max frequency for clock            '$glbnet$clk_ctrl': 83.42 MHz (PASS at 50.00 MHz)
```

`python3 flow/hold_check.py build/r2B_s3/pnr.log`: 0 hold violations.
`python3 flow/xclock_check.py build/r2B_s3/report.json --log build/r2B_s3/pnr.log`:
16 crossing pairs, 2 faults.

```
FAIL clk_core         -> clk_word_left     10.086 ns of   3.170 ns
FAIL clk_word_left (negedge) -> clk_word_right     7.158 ns of   3.170 ns
```

The reference selector stays in the fabric: its LUT sits at X21/Y6 and the
routed net `clocks.clk_reference` runs over fabric wires to the link PLL
(X1/Y4/EHXPLL_UL); nextpnr does not route a DCSC into the PLL reference
(`runs/flow-bringup.md`).


## Fourth attempt, smaller netlists

B was reduced in four steps this time, each synthesized with
`make -f flow/flow.mk synth VARIANT=B` and packed with `nextpnr-ecp5
--pack-only`:

| Commit | Change | LUT4 | CCU2C | LUT sites after packing |
|---|---|---:|---:|---:|
| 4becc74 | third attempt | 41,234 | 10,523 | 73,174 (87.5 %) |
| 6c33b70 | carry chains without feed cells (`flow/ccu2c_alu.v`, `flow/carry_clean.py`) | 42,104 | 10,185 | 65,046 (77.8 %) |
| 96996d8 | stage strobes, filing tick and core reset on eight global lines; no multiplier inference | 42,237 | 10,165 | 65,141 (77.9 %) |
| fe9b28c | ten bits of a partner's φ in the records and the fit | 40,457 | 10,081 | 63,193 (75.6 %) |
| a60d319 | one track multiplexer per selection slot for the P4 and P5 picks | 39,293 | 10,081 | 62,029 (74.2 %) |

Of the 8,128 sites that the carry change saved, 8,912 had been CCU2C cells
that nextpnr adds in front of every chain with a net on its carry input and
behind every chain with a net on its carry output, read or not; 590 such cells
remain, on chains whose carry in or out is a real signal. At a60d319 B has
39,293 LUT4, 10,081 CCU2C, 330 DPR16X4, 20,931 flip-flops, 69 DP16KD, 30
MULT18X18D and 8 DCCA in synthesis.

One router1 run of this attempt finished (96996d8, seed 3, the first section);
every other was stopped unfinished (static placer, all runs side by side
on one machine):

| Netlist | Seed | Arcs | Left after 600 s | Left when stopped |
|---|---:|---:|---:|---:|
| 6c33b70 | 1 | 253,007 | 213,287 | 144,317 after 7,580 s |
| 6c33b70 | 2 | 252,995 | 214,091 | 164,245 after 5,265 s |
| 6c33b70, `--no-tmdriv` | 4 | 252,456 | 209,437 | 169,167 after 2,326 s |
| 6c33b70, spy RAMs and one fit held to other rows | 1 | 252,581 | 230,188 | 230,188 after 604 s |
| 96996d8 | 3 | 245,349 | 198,145 | routed after 13,539 s (first section) |
| fe9b28c | 1 | 237,646 | 202,082 | 185,398 after 1,226 s |
| a60d319 | 5 | 232,531 | 199,866 | 162,913 after 2,149 s |
| a60d319, `--no-tmdriv` | 2 | 232,269 | 179,209 | 21,662 after 7,189 s |
| a60d319, `--no-tmdriv` | 4 | 232,243 | 181,470 | 114,306 after 2,849 s |

The timing-driven runs clear about 11 to 14 arcs a second after the first
hour, about the same for every netlist. Placed without timing weights (`--no-tmdriv`, which
`make -f flow/flow.mk pnr VARIANT=B PNR_EXTRA=--no-tmdriv` passes on), the
same netlist starts 20,000 arcs ahead after ten minutes and then clears 40
arcs a second at first and 15 after two hours; the timing report of such a run still uses the clock
constraints of `flow/mtf.lpf`. Router2 with four threads stalled as before: 34,191 overused wires
at its seventh iteration on 6c33b70 and 34,670 at its eighth, 34,437 at the
fifth on 96996d8.

Holding the spy buffer's 35 block RAMs to the top block-RAM row and one fit's
multipliers to the lower multiplier row (a pre-place script, not kept) evened
out the estimated wire demand per row, the peak falling from 27,600 to 19,200
in a RUDY sum over the placement, but router1 then ran slower, so the rows
were not the limit.

A router2 congestion map of 96996d8 after its first iteration
(`nextpnr-ecp5 --router router2 --router2-heatmap`, summed per unit by
`tools/congestion_units.py`) puts the overuse in the track finder's selection
(13.6 %), track builder (13.1 %), the builder's choice vectors to the filter
(8.1 %) and the track records (6.7 %), followed by the link receivers and the
fits (4.4 % each) and the extrapolation pairs; it covers the lower half of the
core nearly uniformly. The selection change of a60d319 came from this map.
What remains is the builder's partner gathers and the choice vectors to the
filter, which would need a reference code instead of a one-hot choice per
station.

The placement of a60d319, seed 5, gives these estimates before routing:

```
Info: Max frequency for clock      '$glbnet$clk_word_right': 86.49 MHz (FAIL at 120.02 MHz)
Info: Max frequency for clock       '$glbnet$clk_word_left': 55.73 MHz (FAIL at 120.02 MHz)
Info: Max frequency for clock            '$glbnet$clk_core': 48.67 MHz (FAIL at 80.00 MHz)
Info: Max frequency for clock            '$glbnet$clk_ctrl': 56.81 MHz (PASS at 50.00 MHz)
```

`tools/placement_paths.py` on this placement: the core's worst path is the
same tick as in A, from an ownership bit of the 2-3 ownership pair (a 44-tile
net) through the kept set into the held picks and the slot registers, 20.6 ns
with 18.4 ns of it routing; the left word clock's is SRAM A data through the
sorter transmitter's word logic, 17.9 ns over two nets of 84 and 65 tiles.

(The placement picture of this section was replaced by that of the routed run.)

## Third attempt, current core

Synthesized from commit 4becc74 (the road-table write registers and the
free-running road RAM read included) with
`make -f flow/flow.mk synth pnr VARIANT=B BUILD=build/runB1`, static placer,
seed 1. It places at the same density as before: 41,234 LUT4, 10,523 CCU2C,
330 DPR16X4, 20,878 flip-flops, 69 DP16KD and 31 MULT18X18D in synthesis;
73,174 of 83,640 TRELLIS_COMB sites (87.5 %) after packing. Placement took
909 s of annealing. Its estimates:

```
Info: Max frequency for clock      '$glbnet$clk_word_right': 73.24 MHz (FAIL at 120.02 MHz)
Info: Max frequency for clock       '$glbnet$clk_word_left': 57.54 MHz (FAIL at 120.02 MHz)
Info: Max frequency for clock            '$glbnet$clk_core': 39.86 MHz (FAIL at 80.00 MHz)
Info: Max frequency for clock            '$glbnet$clk_ctrl': 57.00 MHz (PASS at 50.00 MHz)
```

Router1 started on 261,975 arcs and had 167,832 left after 3,476 s, the rate
falling from about 10,000 arcs per 100 s at the start to about 1,700. It was
stopped when the session ended, so B is still not routed. Two other routes of
this session ended the same way:

| Placement | Router | Arcs left | After |
|---|---|---:|---:|
| commit 3d66461 netlist, static placer (`finalB`) | router1 | 170,141 of 261,218 | 4,431 s |
| netlist of 413c5fc, static placer | router2, 6 threads | 50,000 overused wires at iteration 5 | about 40 min |
| netlist of 413c5fc, heap placer, density 0.75 | router1 | 225,741 of 261,975 | 1,755 s |

## What the placement shows

`tools/placement_paths.py` rebuilds nextpnr's post-placement estimate path
by path (its Fmax per clock equals nextpnr's figure on every B and A
placement it was run on). On the B placements it found:

* The estimate of 33.6 MHz came from half-tick paths into the falling-edge
  road RAMs: a single commit register drove the write enable, address and
  data of all 33 RAM copies (up to 119 tiles), and the pass strobe drove their
  clock enables (101 and 59 tiles). Both were removed (commits 413c5fc and
  559cf8c).
* The worst full-tick core paths are the cancellation and selection tick
  (22 to 23 ns, a 132-tile net from an ownership bit) and the
  crossing-counter learning path through all six builders' label stores
  (21.7 ns).
* The left word clock is set by the forwarder's decision path from the station
  deserializers (18.6 ns, 13 LUT levels), the right one by a neighbor
  deserializer into the receiver's hand-over CRC register (10.1 ns).

By wire length the track builder carries 23 % of the placed design's
half-perimeter, a quarter of it on the track records that feed the pick
multiplexers, followed by the receivers (9 %) and the selection (8 %).
Routing B needs a smaller design: the receivers' tap-scan hit counters (about
6,000 LUT sites for the six links), the selection's multiplexers and the
builder's record fan-out are the candidates.


## Second attempt, smaller back end

Synthesized from commit 3d66461 with `make -f flow/flow.mk synth VARIANT=B`
and placed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer
static --seed 1 --no-route` (679 s of simulated annealing after
legalisation). The first attempt (`runs/pnr-first.md`) did not place at
101 % of the slices; this one places.

| Resource | Used | Device | Use | Estimate (requirements) |
|---|---:|---:|---:|---:|
| LUT4 | 64,306 | 83,640 | 76.9 % | 51,200 |
| TRELLIS_COMB (slices' LUT sites incl. RAM and carry) | 73,220 | 83,640 | 87.5 % | |
| DP16KD | 69 | 208 | 33.2 % | 126 |
| MULT18X18D | 31 | 156 | 19.9 % | 90 |
| package pins | 172 | 259 | 66.4 % | about 185 |

The multiplier count is ten per fit for three fits plus one that yosys maps
for an index product, and the EBR count is lower than the estimate because
the event builders and the fit constants use distributed RAM.

Placement estimates of the clocks, before routing:

```
Info: Max frequency for clock      '$glbnet$clk_word_right': 76.03 MHz (FAIL at 120.02 MHz)
Info: Max frequency for clock       '$glbnet$clk_word_left': 55.69 MHz (FAIL at 120.02 MHz)
Info: Max frequency for clock            '$glbnet$clk_core': 33.64 MHz (FAIL at 80.00 MHz)
Info: Max frequency for clock            '$glbnet$clk_ctrl': 76.19 MHz (PASS at 50.00 MHz)
```

An earlier snapshot of the same back end (after the partner and compare
changes, before the selection stage was finished) placed at 78 % LUT4 and
89 % of the slices, with estimates of 46.8 MHz for the core, and was being
routed by router1 when the session ended: 184,000 of 265,692 arcs were still
unrouted after 2,789 s, so the routing of B did not complete. Variant A's
routing took 5,394 s for 192,799 arcs.

## What limits B and what follows

* The core estimate fell from 46.8 to 33.6 MHz when cancellation and the
  choice of three moved into one stage, which the latency needed. That stage
  must be split again or its inputs pre-reduced, and the latency then found
  elsewhere (the word-to-core and core-to-word windows are already at
  4.17 ns).
* The word clocks carry the same paths as in A: the forwarder's early
  decision on the left and the tap-scan control on the right.
* At 87.5 % of the slices the static placer leaves little room; the
  extrapolation (about 20,000 LUT4 in B) is the largest unit.
* Routing B needs a run of several hours with router1 at this density, or a
  design that router2 can converge on.

(The placement picture of this attempt was replaced by that of a60d319.)
