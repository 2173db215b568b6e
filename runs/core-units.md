# Unit timing and size of the track finder

Each unit of `rtl/core` was synthesized alone with `synth_ecp5 -nowidelut` for its cell counts. For timing, `rtl/core/tests/timing_harness.py` wraps the unit in a register on every input and output bit, because out of context nextpnr does not time paths from or to ports, and the wrapper was placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 80` on seeds 1, 2 and 3. The aim is 9 ns. Yosys 0.69 and nextpnr-ecp5 0.11.1 were used. The runs are repeated with:

```
cd rtl/core/tests
make timing                    # every unit, both variants, seeds 1 to 3, --freq 107.5
make timing-choice             # track_fit and track_selection A and B at --freq 107.5 (9.3 ns)
make timing-whole              # track_finder A and B
make timing-whole ROUTER=router2
```

Each run leaves `timing/<name>/seed<n>/summary.txt` in the build folder with the LUT4, CCU2C, flip-flop and DP16KD counts of the unit alone and the Fmax of the wrapped unit. One CCU2C occupies two LUT4 sites, so the LUT4 equivalent below is LUT4 + 2 x CCU2C.

## Every unit at 107.5 MHz, commit 396605e

`make timing` and `make timing-whole` at commit 396605e, `--freq 107.5`
(9.30 ns, a third faster than the 80 MHz core clock), seeds 1 to 3, with
`--timing-allow-fail` so that a unit that misses keeps its figure. The runs
shared a host with place-and-route jobs, which changes run time only.

| Unit | Shape | LUT4 | CCU2C | LUT4 equivalent | FF | EBR | Fmax, seeds 1/2/3 (MHz) | 107.5 MHz |
|---|---|---:|---:|---:|---:|---:|---|---|
| `extrapolation_unit` 1-2, 1-3, B | 18 x 6 | 1,609 | 1,356 | 4,321 | 1,126 | 9 | 94.46 / 94.63 / 93.28 | missed |
| `extrapolation_unit` 2-3, 2-4, 3-4, B | 6 x 18 | 1,581 | 1,236 | 4,053 | 736 | 3 | 94.89 / 94.95 / 97.33 | missed |
| `extrapolation_unit` 2-3 own, B | 12 x 6 | 1,184 | 912 | 3,008 | 703 | 6 | 90.43 / 94.59 / 94.79 | missed |
| `extrapolation_unit` 1-2, 1-3, A | 12 x 4 | 744 | 664 | 2,072 | 679 | 6 | 93.28 / 94.64 / 91.69 | missed |
| `extrapolation_unit` 2-3, 2-4, 3-4, A | 4 x 12 | 712 | 584 | 1,880 | 419 | 2 | 97.50 / 97.77 / 97.56 | missed |
| `extrapolation_unit` 2-3 own, A | 8 x 4 | 532 | 448 | 1,428 | 437 | 4 | 94.29 / 96.45 / 96.97 | missed |
| `track_builder` B | W = 3 | 9,691 | 276 | 10,243 | 3,506 | 0 | 104.06 / 100.26 / 106.17 | missed |
| `track_builder` A | W = 2 | 4,505 | 184 | 4,873 | 2,060 | 0 | 114.03 / 115.04 / 112.10 | met |
| `track_filter` B | W = 3 | 1,842 | 264 | 2,370 | 78 | 0 | 153.00 / 148.85 / 150.51 | met |
| `track_filter` A | W = 2 | 798 | 112 | 1,022 | 36 | 0 | 171.09 / 176.62 / 179.02 | met |
| `track_selection` B | 15 candidates | 6,166 | 324 | 6,814 | 1,109 | 0 | 118.95 / 114.06 / 118.22 | met |
| `track_selection` A | 8 candidates | 1,001 | 0 | 1,001 | 254 | 0 | 146.20 / 147.36 / 141.16 | met |
| `track_fit` | one track | 598 | 81 | 760 | 50 | 4 | 109.47 / 110.91 / 111.51 | met |
| `track_finder` A | whole | 12,275 | 4,048 | 20,371 | 5,332 | 54 | 91.18 / 87.24 / 89.35 | missed |
| `track_finder` B | whole | 28,341 | 8,532 | 45,405 | 9,746 | 81 | not routed | missed |

Worst paths:

| Unit | Worst path | Cause |
|---|---|---|
| every extrapolation unit | road RAM output (read at the falling edge) into the road register at the next rising edge, 4.26 ns of DP16KD clock to output and 0.9 to 1.4 ns of routing | the half tick of the falling-edge lookup; met at 80 MHz with about 0.9 ns to spare, out of reach at 107.5 MHz without a register inside the block RAM |
| `track_builder` B | partner choice register through the partner multiplexer and a magnitude into the P4 record fields (synchronous reset pin), 9.42 to 9.97 ns, three quarters of it routing | twelve lanes of partner multiplexers, the P3 tick |
| `track_fit` | product of a multiplier through the sum into `phi_fit` (P5 tick), or the constant RAM into a multiplier operand (P4 tick) | met |
| `track_selection` B | held-pick position or kept bit through the rank count and slot select into `rank_p5` | met |
| `track_finder` A | ownership bit through the kept set, rank count and slot select into `rank_p5` (seeds 1 and 3, 10.97 and 11.19 ns, 8.95 and 9.18 ns of it routing), or a fit's constant RAM into its multiplier operand (seed 2, 11.47 ns) | the P4 tick across the units; meets 80 MHz out of context |

The whole B finder did not route. router1 had routed 7,980 of 176,544 arcs
after 13 minutes (seed 1), and router2 (`ROUTER=router2`) still had 19,296 to
31,327 overused wires after five to ten iterations and about 75 minutes, when
the runs were stopped. Placed, the harness takes 52,123 LUT sites (62 %) and
120 of the 156 multipliers. The harness keeps the strobes on general routing
(`MTF_FABRIC_STROBES`), because router1 aborted out of context with them on
global lines.

## Stage plan

Cancellation and the choice of the three sent candidates share the P4 tick, so the rank addresses are registered at P5. Every track of a pass is fitted ahead of the choice, and the chosen candidates take their fitted values in the P6 tick.

| Stage | Registered at the start of the stage |
|---|---|
| P0 | candidate lists (window registers), held through P1 |
| P1 | road entries, read at the falling edge in the middle of the P0 tick; block relations of every pair |
| P2 | match matrices; ownership window loaded |
| P3 | partner choices, segment references, qualities, modes; ownership road entries |
| P4 | complete track records with rank fields and keys; dead bits, type-3 shadows, class-folded order matrices, held-pick positions; ownership bits; fit constant sets (block RAM read with the P3 mode) |
| P5 | kept set S(X); rank part of the core output and slot selects; products of every fit (DSP output registers); class-1 picks with key and rank fields, class-2 picks of variant B |
| P6 | fit results of every track |
| P7 | fitted values of the three sent candidates, held through P8 |

With the receiver handing over in tick 1, P0 is tick 12 of the A timeline and tick 14 of the B timeline, and P5 starts in tick 1 of a crossing. The SRAM port presents the slot-0 read in word phase 2 of that crossing and the transmitter starts the sorter frame in word phase 2 of the next one, so the core-to-word transfers keep 12.5 ns windows. The top-level testbench measures 270.8 ns in A (limit 275 ns) and 295.8 ns in B (limit 300 ns), against 304.2 ns and 329.2 ns before.

## Results

| Unit | Variant | Shape | LUT4 | CCU2C | LUT4 equivalent | FF | EBR | Fmax, seeds 1/2/3 (MHz) |
|---|---|---|---|---|---|---|---|---|
| `extrapolation_unit` 1-2, 1-3 | B | 18 x 6 | 1,615 | 1,356 | 4,327 | 883 | 9 | 94.6 / 93.3 / 96.2 |
| `extrapolation_unit` 2-3, 2-4, 3-4 | B | 6 x 18 | 1,581 | 1,236 | 4,053 | 655 | 3 | 97.4 / 96.9 / 97.9 |
| `extrapolation_unit` 2-3 own | B | 12 x 6 | 1,175 | 912 | 2,999 | 541 | 6 | 92.4 / 92.4 / 93.2 |
| `extrapolation_unit` 1-2, 1-3 | A | 12 x 4 | 741 | 664 | 2,069 | 517 | 6 | 94.3 / 94.6 / 94.5 |
| `extrapolation_unit` 2-3, 2-4, 3-4 | A | 4 x 12 | 746 | 584 | 1,914 | 365 | 2 | 97.9 / 97.6 / 97.5 |
| `extrapolation_unit` 2-3 own | A | 8 x 4 | 534 | 448 | 1,430 | 329 | 4 | 93.2 / 94.5 / 94.8 |
| `track_builder` | B | W = 3 | 9,726 | 276 | 10,278 | 3,506 | 0 | 104.1 / 103.9 / 101.8 |
| `track_builder` | A | W = 2 | 4,515 | 184 | 4,883 | 2,060 | 0 | 114.0 / 106.0 / 110.8 |
| `track_filter` | B | W = 3 | 1,842 | 264 | 2,370 | 78 | 0 | 153.0 / 148.9 / 150.5 |
| `track_filter` | A | W = 2 | 798 | 112 | 1,022 | 36 | 0 | 171.1 / 176.6 / 179.0 |
| `track_selection` | B | 15 candidates | 6,166 | 324 | 6,814 | 1,109 | 0 | 119.0 / 114.1 / 118.2 |
| `track_selection` | A | 8 candidates | 1,001 | 0 | 1,001 | 254 | 0 | 146.2 / 147.4 / 141.2 |
| `track_fit` | A, B | one track | 598 | 81 | 760 | 50 | 4 | 109.5 / 110.9 / 111.5 |

The selection and fit rows were routed at `--freq 107.5` (`make timing-choice`), the others at `--freq 80`. The fit also uses ten MULT18X18D, whose product registers are not among its flip-flops.

Every extrapolation unit is limited by the road lookup. The RAM is read at the falling edge and its output registered at the next rising edge, half a tick later, and nextpnr reports that path as the worst, 5.2 to 5.4 ns of its 6.25 ns:

```
Info: Critical path report for clock 'clk' (negedge -> posedge):
Info:   clk-to-q  4.26  4.26 Source unit.table_copy[0].entries.0.0.DOB0
Info:    routing  0.95  5.21 Net unit.road[...]
```

nextpnr prints only the worst path of a clock, scaled to a full period, so the compare paths of the P1 tick lie below it. The builder of B misses the aim by up to 0.9 ns in the P3 tick, through a partner multiplexer and a magnitude into the rank fields. The kept bits of the selection come from a register here, so the whole finder adds the two LUT levels of the cancellation (see below). Out of context the units see no constant origin bits, so their counts are higher than their share of the whole finder.

## Fits ahead of the choice

The choice of three carried a 102-bit pick multiplexer per slot in the P4 tick, and three fits worked on the picks from P5 to P7. Now one fit per track (8 in A, 12 in B) takes its inputs from the P4 records while the cancellation runs. Its constant set is read from four DP16KD at the end of the P3 tick with the builder's mode, its products are registered in the MULT18X18D at P5 and its results at P6. The choice moves only one-hot slot selects and 17 rank bits per slot, and the P5 slot selects take the fitted φ and η of the chosen tracks into the P7 registers in the P6 tick. In B the held picks keep key, rank fields and fitted values instead of a pick, and the best three of the six are merged from registers in the P4 tick, because their mutual order is known in the P3 tick. The crossing choice of B therefore ranks 15 candidates instead of 18.

Sizes, each unit synthesized alone (before: `c70217d`, after: this change):

| Unit | LUT4 | CCU2C | LUT4 equivalent | DPR16X4 | FF | EBR | MULT18X18D |
|---|---|---|---|---|---|---|---|
| `track_selection` B, before | 9,949 | 324 | 10,597 | 0 | 1,862 | 0 | 0 |
| `track_selection` B, after | 6,166 | 324 | 6,814 | 0 | 1,109 | 0 | 0 |
| `track_selection` A, before | 2,115 | 0 | 2,115 | 0 | 419 | 0 | 0 |
| `track_selection` A, after | 1,001 | 0 | 1,001 | 0 | 254 | 0 | 0 |
| `track_fit`, before | 602 | 81 | 764 | 36 | 53 | 0 | 10 |
| `track_fit`, after | 598 | 81 | 760 | 0 | 50 | 4 | 10 |
| `track_finder` B, before, and three fits | 24,340 | 8,175 | 40,690 | 108 | 9,852 | 33 | 30 |
| `track_finder` B, after, twelve fits | 27,864 | 8,652 | 45,168 | 0 | 9,709 | 81 | 120 |
| `track_finder` A, before, and three fits | 9,998 | 3,891 | 17,780 | 108 | 5,196 | 22 | 30 |
| `track_finder` A, after, eight fits | 11,965 | 4,128 | 20,221 | 0 | 5,305 | 54 | 80 |

The finder held no fits before, so its rows add three fits of the "before" row to its own counts (B 22,534 LUT4, 7,932 CCU2C, 9,693 FF; A 8,192 LUT4, 3,648 CCU2C, 5,037 FF). B grows by 4,478 LUT4 sites with nine more fits, while its selection shrinks by 3,783. The 36 DPR16X4 of a fit each took part of a slice's LUT sites, which the block RAM frees.

Worst path of each out-of-context run at 107.5 MHz:

| Unit | Seed | Period (ns) | Worst path |
|---|---|---|---|
| `track_fit` | 1 | 9.14 | P5 tick, product a1 through the carry-save tree and chain to `phi_fit` |
| `track_fit` | 2 | 9.02 | P5 tick, product b1 to `phi_fit` |
| `track_fit` | 3 | 8.97 | P4 tick, constant RAM (4.26 ns clock to output) to the A input of multiplier a3 (2.63 ns setup) |
| `track_selection` A | 1, 2, 3 | 6.84, 6.79, 7.08 | P4 tick, kept bit through the rank count and slot select into `rank_p5` |
| `track_selection` B | 1, 3 | 8.41, 8.46 | P4 tick, held-pick position through the merged order, the rank count and slot select into `rank_p5` |
| `track_selection` B | 2 | 8.77 | P4 tick, kept bit through the class-1 rank count into the held key and rank fields |

```
Info:   clk-to-q  4.26  4.26 Source unit.constants.0.0.DOB9
Info:    routing  2.07  6.33 Net unit.a_3[3] (69,46) -> (63,58)
Info:      setup  2.63  8.97 Source unit.multiplier_a_3.block.A3
Info: 6.90 ns logic, 2.07 ns routing
```

The first version of the selection took the keys of the class-1 picks through a twelve-way multiplexer from the previous pass's records in the P3 tick, ahead of the compares with the tracks of the pass. B then reached only 101.8, 94.8 and 94.2 MHz on that path. The keys and rank fields of the class-1 picks are now registered with their selects at the end of the P4 tick, which moved the worst path back into the P4 tick.

The fit set is written at the edge that ends the P4 tick of the last pass with the old set (`FIT_WRITE_DELAY` 3), between the constant reads of that pass and the next, so a write never meets a read. The testbench in `rtl/core/tests/fit` checks that every write falls in a P4 tick and that every pass around 78 commits takes the old or the new set as `commit_count` says, on the RTL and on the synthesized netlist (4064 passes). It fails with the write one tick early, one tick late and two ticks late. yosys's DP16KD is a black box in simulation, so the netlist run uses `dp16kd_pdp36.v`, a model of the 36-bit pseudo dual-port form that yosys maps the constants to.

## Whole finder

| Design | LUT4 | CCU2C | LUT4 equivalent | FF | EBR | Fmax, seed 1 (MHz) |
|---|---|---|---|---|---|---|
| `track_finder`, A, before | 6,422 | 4,974 | 16,370 | 6,657 | 22 | 110.1 |
| `track_finder`, A | 9,012 | 3,648 | 16,308 | 4,643 | 22 | 70.4 |
| `track_finder`, B, before | 20,422 | 10,981 | 42,384 | 13,842 | 33 | 80.0 |
| `track_finder`, B | 27,304 | 8,172 | 43,648 | 8,494 | 33 | not routed |
| `track_finder`, A, eight fits | 11,965 | 4,128 | 20,221 | 5,305 | 54 | router aborted |
| `track_finder`, B, twelve fits | 27,864 | 8,652 | 45,168 | 9,709 | 81 | not run |

The B counts are those of the run before the last two changes below (class-2 trims and the falling-edge lookup), which the whole design synthesis includes. The B route was stopped after 44 minutes with 93,518 wires still overused, so B has no whole-finder timing.

A fails 80 MHz in the P4 tick, from an ownership bit through the kept set, the rank count of a candidate and its slot select into the pick register:

```
Info:   clk-to-q  0.40  0.40 Source unit.pair23_own.any.column[0].matched_TRELLIS_FF_Q.Q
Info:    routing  3.36  3.76 Net ...
Info:    routing  3.19 10.54 Net ... (rank count to slot select)
Info:    routing  2.57 13.28 Net ... (slot select to the pick multiplexer)
Info:      setup  0.00 14.22 Source unit.selection.candidate[2].pick_p5_TRELLIS_FF_Q_64.DI
Info: 1.84 ns logic, 12.38 ns routing
ERROR: Max frequency for clock 'clk': 70.35 MHz (FAIL at 80.00 MHz)
```

The path has eight LUT levels and three long routes. Each slot select drives the 102 bits of the pick, and each kept bit drives the rank count of every candidate, so the tick is dominated by routing across the multiplexer.

With the fits ahead of the choice, the whole A finder was placed four times (`unit_timing.sh track_finder_A track_finder 'VARIANT="A"'` on seed 1, and `nextpnr-ecp5 --placer heap` on the same harness), and nextpnr-ecp5 aborted each time when router1 set up its queue:

```
Info: Setting up routing queue.
terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
  what():  Assertion failure: it->second.pip != PipId() (/.in/nextpnr/common/route/router1.cc:445)
```

It aborted with the stage strobes on global lines driving the clock enables of the fits' DP16KD and MULT18X18D, again after the fits took their strobes from fabric registers, and again with six global strobes instead of seven. The finder of `c70217d`, without the fits, aborts in the same way with the same harness and `--placer heap`, so the abort does not come from this change. router2 on the last netlist ends with `Failed to route arc 4.0 of net 'unit.strobe[5]', from X0/Y0/G_CLKO_TDCC2 to X26/Y25/A5_SLICE`, a LUT input fed from a global line. Out of context the DCCA sit in the edge DCC sites, and the global strobes of both the old and the new finder feed some LUT inputs (60 to 70 on the P2 strobe, 20 on the P5 strobe), because yosys folds a strobe into logic where an enable meets a reset.

## Whole design

`make -f flow/flow.mk synth VARIANT=B` gives:

| Cell | Before | After |
|---|---|---|
| LUT4 | 43,406 | 41,280 |
| CCU2C | 13,763 | 10,523 |
| LUT4 sites, LUT4 + 2 x CCU2C | 70,932 | 62,326 |
| DP16KD | 69 | 69 |
| MULT18X18D | 97 | 31 |
| TRELLIS_DPR16X4 | 546 | 330 |
| TRELLIS_FF | 23,916 | 20,013 |

The "before" column is the integrated design of the previous landing, with nine fits and the partner choice by quality. The LUT4 sites fall from 85% to 75% of the device.

## Changes and their effect

| Change | Where | Before | After |
|---|---|---|---|
| Road compare split at bit 9: two block relations per pair in the P0 tick, the road ends added per inner candidate after the lookup, two 9-bit compares per pair | extrapolation 18 x 6, B | 1,699 LUT4 + 1,836 CCU2C, 1,189 FF | 1,615 LUT4 + 1,356 CCU2C, 883 FF |
| Road read at the falling edge and registered at P1 | extrapolation 18 x 6, B | 101.4 MHz, RAM output in the compare tick | compare tick from flip-flops |
| Ownership pair ORs over its inner candidates before the P4 register | extrapolation 12 x 6, B | 72 match bits at P4 | 6 ownership bits at P4 |
| Partner data read out per track in the P3 tick instead of lanes shared over two ticks | builder B | 83.9 MHz, false path from the P2 choice into the P4 records | 104.0 MHz, 7,983 to 10,644 LUT4 |
| Cancellation and selection in one tick, three fits instead of nine | whole B | picks at P6, selection at P7, nine fits | rank addresses and fit inputs at P5 |
| Absent candidate counted as three, slot selects from the last adder of the count | selection B | 85.1 MHz | 93.6 MHz with the next row |
| Class-2 trims skip tracks anchored at label offset 1, which never reach class 2 | selection B | 14,572 LUT4 | 12,408 LUT4 |

The compare was first written with both ends added after the lookup and the RAM output in the compare tick. The first whole run of A then failed at 87.6 MHz on that path, the RAM's 4.26 ns clock-to-output, the end addition and the pair compare in one tick. Reading the RAM at the falling edge moved the lookup into the P0 tick, which had room, and the later A run failed only in the P4 tick.

The lane sharing of the previous builder served a type-2 track in the P2 tick straight from the choice being made and a second track in the P3 tick. The P4 records of the second track then hung behind the P2 choice logic through the lane multiplexer, a false path that nextpnr times as a single tick (11.9 ns out of context), so the lanes were split, for about 2,700 LUT4.

## Not met and not checked

- The whole finder has no routed timing out of context, with or without this change: nextpnr aborts in router1, and router2 fails on a LUT input fed from a global strobe (see Whole finder). Whether the full flow, where the DCCA sit in the central DCC sites, meets the same abort was not checked. The P4 tick of the choice is therefore timed only out of context, where the kept bits come from a register, so the two LUT levels of the cancellation are not in it.
- The last whole A run (14.2 ns in the P4 tick) predates this change, and B has no whole-finder timing.
- The event builders and the shell were not rerouted with the new core, and the whole design was not synthesized with it.

## Segment codes between builder and filter

The builder used to hand the filter a one-hot choice of 6W bits per station and track (864 bits in B, 384 in A) next to the 5-bit segment references, and the filter kept the cross-pass history on them. A router2 congestion map of the routed B put 8.1 % of the overuse in that bus (`runs/pnr-B.md`). The builder and filter rows of the results above are those of dde3d4e.

What changed:

- Each station of a track is named by a 5-bit code `{origin, label offset, slot}`, with a code of its own track for a missing station, and the filter compares codes only. A segment of the previous pass is then the code plus two.
- The cross-pass history moved into the builder, which registers the one-hot partner choices for its data fetch anyway. The builder takes the kept set back and sends one history bit per track, so 24 wires (B) replace the one-hot bus. Decoding the codes in the filter instead cost about 700 LUT4 more in B (filter B 3,338 LUT4 against 2,643), so that form was dropped.
- Partner flags are registered in the P2 tick instead of OR-reduced from the choices, and the label offsets come from the codes.
- The rank differences take their operands ahead of the subtraction, two magnitudes per track instead of four, and a two-station track zeroes the delta23 operands. The limit is then the only step after the subtraction, and synthesis puts it on the synchronous set of the record register.
- Fetching each partner in the P2 tick straight from the priority choice was tried first. ABC duplicates the priority logic into every field bit (17 LUT4 per bit against 13 from a registered one-hot choice), and builder B grew to 10,534 LUT4, so the fetch stays in the P3 tick.

Out of context, before at c70217d and after at dde3d4e, both with `rtl/core/tests/unit_timing.sh` (`SEED=n ./unit_timing.sh builder_B track_builder W=3` and so on). The script places at 80 MHz, and the Fmax it reports is held against the aim of 9.3 ns:

| Unit | Variant | LUT4 | CCU2C | LUT4 equivalent | FF | Fmax, seeds 1/2/3 (MHz) |
|---|---|---|---|---|---|---|
| `track_builder`, before | B | 8,850 | 396 | 9,642 | 3,084 | 102.6 / 99.5 / 103.6 |
| `track_builder`, after | B | 9,726 | 276 | 10,278 | 3,506 | 104.1 / 103.9 / 101.8 |
| `track_filter`, before | B | 2,643 | 264 | 3,171 | 690 | 125.6 / 123.7 / 122.4 |
| `track_filter`, after | B | 1,842 | 264 | 2,370 | 78 | 153.0 / 148.9 / 150.5 |
| both, before | B | 11,493 | 660 | 12,813 | 3,774 | |
| both, after | B | 11,568 | 540 | 12,648 | 3,584 | |
| `track_builder`, before | A | 4,118 | 264 | 4,646 | 1,908 | 116.8 / 111.9 / 115.2 |
| `track_builder`, after | A | 4,515 | 184 | 4,883 | 2,060 | 114.0 / 106.0 / 110.8 |
| `track_filter`, before | A | 1,086 | 112 | 1,310 | 236 | 144.8 / 150.6 / 149.4 |
| `track_filter`, after | A | 798 | 112 | 1,022 | 36 | 171.1 / 176.6 / 179.0 |
| both, before | A | 5,204 | 376 | 5,956 | 2,144 | |
| both, after | A | 5,313 | 296 | 5,905 | 2,096 | |

The whole track finder, `yosys -p "read_verilog -Irtl/core <the six track finder files>; chparam -set VARIANT \"B\" track_finder; synth_ecp5 -nowidelut -top track_finder; stat"` (the cell counts of `make timing-whole`):

| Design | LUT4 | CCU2C | LUT4 equivalent | FF | EBR |
|---|---|---|---|---|---|
| `track_finder` B, c70217d | 22,534 | 7,932 | 38,398 | 9,693 | 33 |
| `track_finder` B, dde3d4e | 22,956 | 7,812 | 38,580 | 9,723 | 33 |
| `track_finder` A, c70217d | 8,192 | 3,648 | 15,488 | 5,037 | 22 |
| `track_finder` A, dde3d4e | 8,493 | 3,568 | 15,629 | 5,061 | 22 |

In the whole finder the change is close to neutral in LUT sites. The anchor codes and the anchor bits of the one-hot choices are constants there, which probably leaves the filter less to gain than out of context, and out of context the operand multiplexers of the rank differences cost 324 LUT4 in B against the 120 CCU2C they save. What the change buys is in the wiring, which no run here measures: the 864-bit bus between the two units is gone, and the history sits beside the choice registers it reads. The partner fetch itself (30 partners of 15 bits in B, each bit an 18-way one-hot multiplexer of about 13 LUT4, so about 5,900 LUT4) is what keeps the builder far above the requirements' estimate, and this change does not reduce it.

Worst paths after the change:

| Unit | Variant | Seed 1 / 2 / 3 (ns) | Path |
|---|---|---|---|
| `track_builder` | B | 9.60 / 9.62 / 9.82 | partner choice register, 18-way fetch (4 LUT levels), operand multiplexer, delta12 subtraction, limit into the set input of the record register |
| `track_builder` | A | 8.77 / 9.43 / 9.02 | the same tick, the 12-way fetch and the two-level operand multiplexer of a type-2 delta12 |
| `track_filter` | B | 6.54 / 6.72 / 6.64 | code compare, share and order into the dead register |
| `track_filter` | A | 5.84 / 5.66 / 5.59 | code compare into a type-3 shadow register |

```
Info:   clk-to-q  0.40  0.40 Source unit.built[1].choice1_TRELLIS_FF_Q_13.Q
Info:    routing  2.56  2.96 Net unit.choice_p3[3][13] (22,42) -> (38,57)
Info:    routing  1.23  6.47 Net unit.partner_data[3][13] (41,56) -> (55,52)
Info:      setup  0.29  9.60 Source unit.record[1].fields_p4_TRELLIS_FF_Q_91.LSR
Info: 2.41 ns logic, 7.20 ns routing
```

Before the change the builder's worst path was the same tick with three LUT levels after the subtraction (9.75 ns in B, seed 1), and the filter's ran from the registered kept set through the history into the dead register (7.96 ns in B, seed 1).

`make test` in `rtl/core/tests` (24 seeds of 500 passes per variant against the model, the directed cases and the four-state run) passes at dde3d4e, as do `make -C tb ci` for A and B and `make lint`. The track finder testbench was also built once with each of two faults planted in the new logic, and failed on both: with the history bit forced to zero (9 mismatches in the history case) and with one absent code for every track (506 mismatches in random seed 1, B, `--seeds 4 --passes 200`).

Not met and not checked:

- The builder misses the 9.3 ns aim in B on all three seeds (9.60 to 9.82 ns) and in A on seed 2 (9.43 ns), in the P3 tick. Before the change B missed it on all three seeds as well (9.65 to 10.05 ns). About 7.2 ns of the 9.6 ns are routing, from a choice register to its fetch and from the fetch to the subtraction. The fetch takes four LUT levels in the builder, although the same 18-way one-hot multiplexer synthesized alone maps to three (`ltp -noff` after `synth_ecp5 -nowidelut`). A separate copy of the choice registers for the history, tried to let the fetch copy sit beside its multiplexers, gave 100.7 MHz on seed 1 and was dropped.
- A track's key is summed in the builder after the P3 register and compared in the filter in the same tick. Each unit times only its own half of that path, and the whole finder was not placed and routed for this change.
- B was not placed and routed as a whole design with this change, so its effect on the congestion is not measured.

