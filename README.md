# kittery-mtf

A barrel muon sector track finder for a level-1 trigger, on one LFE5U-85F-8 in
CABGA554. The board receives one 36-bit frame per 25 ns crossing on four
station links and two neighbor links, builds events by crossing label,
extrapolates between the five station pairs, assembles and cancels tracks,
fits φ and η, looks the rank up in two external NoBL SRAMs and sends the three
best candidates per crossing to the sorter. Variant B also drives a match link.
Both variants come from one Verilog source (`VARIANT` "A" or "B").

| Document | Content |
|---|---|
| `doc/specification.rst` | formats, event building, track finding, clocks, resets, latency, pins, verification |
| `doc/interface.rst` | ports, registers, and the outcome of requests that meet |
| `doc/design_review.rst` | the review table: failing cases, fixes, covering tests |
| `doc/simulation_models.rst` | the ECP5 cell and SRAM models used in simulation |
| `runs/` | records of the runs that decided something, with report excerpts |

## Status

Figures come from the commit named in each line; `runs/` holds the records.

| Item | State | Figure and source |
|---|---|---|
| Specification, interface, review table | written | `doc/` |
| Bit-exact model, both variants | done | `make -C model test`, 58 tests pass |
| Event builder model check (Murphi) | passes | 4 runs, 7 s at most, 17 planted faults caught (`runs/murphi.md`) |
| Short top-level tests against the model | pass, A and B | every sorter and match frame equal to the model in `make -C tb ci` at commit a60d319 |
| Pin-to-pin latency, A (limit 275 ns) | met | 270.834 ns = 10.83 crossings, identical on every frame and after resets, commit a60d319 |
| Pin-to-pin latency, B (limit 300 ns) | met | 295.834 ns = 11.83 crossings, commit a60d319 |
| Latency figures rest on assumed cell and SRAM delays | open | serializer 4 to 5 edge periods, deserializer 2.5 to 3.5, SRAM clock-to-output 3.0 ns |
| Crossing assignment efficiency (model) | measured | A 99.66 %, B 98.92 % in the true crossing with 10 % late segments (`runs/model-stats.md`) |
| Edge muon reported by exactly one board | not met | 0.83 to 0.89 % reported by two sectors, up to 1.14 % by none in edge-heavy traffic (`runs/model-stats.md`) |
| Place and route, A | routed, timing not met | core 73.9 MHz (80 needed), word left 75.1 MHz and word right 105.2 MHz (120 needed), ctrl 96.9 MHz met; 45.0 % of the LUT sites; commit a60d319 (`runs/pnr-A.md`) |
| Place and route, B | routed, timing not met | core 54.30 MHz (80 needed), word left 78.04 MHz and word right 109.78 MHz (120 needed), ctrl 83.42 MHz; 77.9 % of the LUT sites; commit 96996d8, seed 3, router1 13,539 s; 2 of 16 crossing pairs over their windows (`runs/pnr-B.md`) |
| Hold timing | no violation reported, A and B | `flow/hold_check.py` on the routed logs, A at commit a60d319, B at 96996d8 |
| Cross-clock paths bounded on the routed design | not met | A: 2 of 16 pairs over their windows (core to left word 6.9 ns against 3.17 ns), every pair listed, commit a60d319 (`runs/pnr-A.md`) |
| Line coverage of the full test set | 91.4 % (A), 92.0 % (B) | commit dec2adf with the SRAM deselect change described under known issues; most uncovered lines are in the spy buffer, the clock sequencer's time-outs and register reads |
| Four-state run (Icarus) | passes, but weak | A at commit 0d74cc0 and B at 96996d8: no unknown control output and no unknown SRAM address while selected; the run never brings the links up (see known issues) |
| Netlist smoke test | not met | 2 frames differ at commit dec2adf; the cause is the DP16KD simulation model, not synthesis (see known issues) |
| Full top-level set | A: 12 pass, 4 fail, 1 not applicable; B: 13 pass, 4 fail | commit dec2adf, and A also on the shell of 43a0b6a, with the same four failures (see known issues); latency identical on every frame |
| CI (`make -j4 test` on a clean clone, empty HOME) | passes | 22 minutes at commit 19e981c, on a machine busy with place-and-route runs; later commits change only the routed flow's options and the documents |
| Carry mapping and rewrite | proved | SAT equivalence of `flow/ccu2c_alu.v` plus `flow/carry_clean.py` with the source on adders and compares of 5 to 16 bits, and planted faults caught (`flow/test_carry.sh`, in CI) |
| Shell floorplan | written, off by default | edge regions hold every shell cell, but the left word clock falls to 34.4 MHz (`runs/floorplan.md`) |
| Shell placement locked between variants | not started | LUT names are not stable between netlists (`runs/floorplan.md`) |


## Known issues

Each item gives its figure and what limits it.

* **Variant B routing time and timing.** B, at 77.9 % of the LUT sites on the
  netlist of 96996d8, routed in 13,539 s of router1 (seed 3); its clocks fail
  (core 54.3 MHz, left word 78.0, right word 109.8) and two crossing pairs exceed
  their windows (core to left word 10.1 ns, the half-word launch 7.2 ns). The
  later netlist a60d319 (74.2 %) was not routed to the end: 21,662 of 232,269
  arcs were left after 7,189 s when its run was stopped. A router2 congestion map
  puts the overuse in the track finder's selection, builder, the builder's
  one-hot choice vectors to the filter and the track records (`runs/pnr-B.md`).
* **Core timing.** The cancellation and selection share one tick for the
  latency, and that tick sets the core clock: 13.5 ns in the routed A at a60d319
  (73.9 MHz), from an ownership bit through the kept set and slot select into
  the pick register, 11.5 ns of it routing. A hand-built late cone for this tick
  (unchanged latency, proved equivalent for the assembler) moved A's tick out of
  context only from 9.8 to 11.1 ns to 9.4 to 9.9 ns over three seeds, and B's
  whole finder with it reached 64.3 MHz out of context, for 575 more LUT4 in B;
  it is not in the repository, and it was made against the selection before the
  shared multiplexers. Moving the tick back to two stages puts the latency over
  the limit (279.2 ns in A, 304.2 ns in B).
* **Word clocks.** In the routed A at a60d319 the left word clock reaches
  75.1 MHz, limited by the SRAM A read data on its way to the sorter
  transmitter's output register (13.3 ns); the forwarder path that Yosys had put
  on a multiplier is gone now that inference is off. The right word clock
  reaches 105.2 MHz on the neighbor deserializer to the receiver's hand-over CRC
  register (9.5 ns), where the run at 559cf8c met 120 MHz with the same path.
  A later placement of A (seed 1) put SRAM A's falling-edge capture 9.41 ns
  from its chip-enable pad register and 7.43 ns from its address pad registers,
  on half-cycle paths with a 4.17 ns budget. They are placement distance, which
  the floorplan has to remove (`runs/shell-units.md`).
* **SRAM bus turnaround.** After every table write the DQ drivers of both
  SRAMs release 1.14 to 1.66 ns after the SRAM clock edge, from a fabric
  register through a LUT and an untimed route, while the SRAM drives the next
  read from 1.0 ns (assumed `T_LZ`). They overlap by up to 0.76 ns
  (specification, SRAM interface budget, line 6), and
  `make -C rtl/shell/tests/output sram` fails with 17 overlaps on each SRAM at
  commit 229309a.
* **Cross-clock windows.** In the routed A two pairs exceed their windows:
  core to left word 6.9 ns against 3.17 ns (the P5 strobe into SRAM port A's read
  pipeline) and the forwarder's half-word launch to the right side 6.2 ns
  against 3.17 ns. The control-to-left-word pair is inside its window at this
  placement (6.4 ns of 7.33 ns) but runs from a register-bus configuration
  register into a receiver's alignment compare with no synchronizer. The
  half-word launch crosses the device because the station pins are on the left
  and the neighbor transmit pins on the right.
* **Global lines are not timed.** nextpnr gives the global lines of the stage
  strobes, the filing tick and the core reset no delay, as it does the clock
  lines, so only the route from each source register to its DCCA is timed. The
  real insertion delays of the two kinds of line are alike, but their difference
  is not checked.
* **Floorplan.** The edge regions of `flow/floorplan.py` hold every shell cell,
  but the SRAM B input path to the sorter transmitter then crosses the device
  and the left word clock falls from 55.7 to 34.4 MHz, so the floorplan is off
  by default. The shell is not locked between the variants.
* **Neighbor timing.** The forwarded frame leaves 67.0 ns after the station
  frame's first bit, so the neighbor receives it in slot `r+3` rather than the
  plan's `r+2`. A station-2 segment that arrives at the last station slot of a
  pass misses the neighbor's ownership window, and 0.83 to 0.89 % of edge muons
  are reported by two boards in the model's three-sector runs. The limit is the
  deserializer and serializer latency of the cell models (about 33 ns of the
  67 ns).
* **Edge muons reported by none.** In edge-heavy generated traffic 0.79 % (A)
  and 1.14 % (B) of edge muons are reported by no sector, mostly because a
  neighbor builder keeps two segments per label and 18 % of received neighbor
  segments then overflow.
* **A muon with second segments in two stations** can be reported twice
  (0.02 to 0.3 % of generated muons). No rule on shared segments separates it
  from a genuine second muon.
* **Full top-level set.** Four tests fail in both variants.
  clock_loss_stopped_low and clock_loss_stopped_high: while the station links
  are unaligned the neighbor idle label is frozen, every flagged IDLE frame is
  the same, and for labels 0, 2, 4 and 6 that frame also shows a valid CRC-7
  seven bits further on, so the testbench monitor, which delineates on the CRC
  alone, locks only 63 to 65 us after relock, after the 60 us stop. The fix
  belongs in the neighbor transmitter (its own running label) or in the monitor
  (alignment on the fixed payload). resync_edge_traffic is a testbench fault:
  the board sends the expected frame in the first pause crossing, but the
  comparison drops frames that start in a crossing without a case slot and
  takes the idle frame before slot 400 as slot 399. forwarder_lag measures
  1.833 crossings (70.8 ns pin to pin) against 1.05 to 1.55; the specification's
  67.0 ns assumes 16.7 ns in the serializer where the cell model takes 20.8 ns.
* **Four-state run.** It passes for A and B now that a read slot without a
  valid rank record leaves the SRAM deselected, but it is weak:
  `tb/tb_xcheck.sv` spends 26 ns per 25 ns crossing, so the links never align;
  with that corrected, the candidate valid bits and rank addresses stay unknown
  for about 16 crossings after the crossing label is learned. The event
  builders' registered read labels have no reset, which adds unknowns of the
  same kind until the crossing counter is taught.
* **Netlist smoke test.** The road tables keep their initial value 0x00001 in
  the synthesized netlist. The Yosys DP16KD simulation model declares only
  ports and parameters, so every block RAM reads 0 in the netlist run, and a
  road of 0 to 0 matches an exactly zero difference in φ. A DP16KD model in
  `sim/ecp5` that honours the initial values gave 231 of 233 equal frames in a
  B run; it is not in the repository yet.
* **Documents behind the RTL.** The specification's SRAM slot table (slot s is
  presented in word phase (s+2) mod 3, slots 1 and 2 in the next crossing), the
  "word slot 2" of the table commit (word phase 1) in the specification, the
  interface document and review row 7, and the 21.0 ticks of the latency
  figures (21.67 in the RTL) disagree with the RTL. The sorter frame's word
  phases are not stated, and `doc/verification.rst` gives a 500 us return
  bound where `tb/run_test.py` checks 50,000 us.
* **Coverage and netlist runs on a fresh build folder.** `make -C tb
  netlist-smoke` and `make -C tb coverage` fail when their `BUILD` folder does
  not exist yet, because the model target does not create it.
* **Assumed delays.** The latency figures depend on the serializer,
  deserializer and SRAM delays of the simulation models, which are assumptions
  (`doc/simulation_models.rst`). The margin is 4.2 ns in both variants.
* **Drift.** The receiver does not track a drifting input phase; a drift of
  more than about 0.8 ns gives CRC errors and, after four, a realignment.
* **Selector.** nextpnr cannot route a DCSC into the link PLL reference, so the
  reference selector is a fabric multiplexer switched with the PLL held in
  reset (`runs/flow-bringup.md`).
* **LVDS inputs on C pins.** 35 pairs do not fit the 28 A/B pairs of banks 2, 6
  and 7, so the inputs use C/D pairs; outputs are on A pins.
* **Pins.** The design uses 172 pins against the requirement's "about 185"; the
  difference is in the SRAM ports (specification, Pins and banks).
* **Event builder timing aim.** Out of context the builders now meet 9 ns in
  all eight runs (worst 7.50 ns, `runs/event-builder.md`); in the full design
  the learned label fans out to six builders, which no routed B has timed yet.
  The majority vote that teaches `LC` puts five LUT levels before the learn
  strobe where the first-link rule had two (`runs/receive-window.md`).
* **Hold.** nextpnr 0.11.1 reports hold violations only when it finds some,
  and `flow/hold_check.py` also requires its post-route analysis. A 64-stage
  shift register with its clock on fabric routing gave no violation, so the
  check was not seen to fire on a real netlist, only on planted logs.
* **Output unit tests.** `rtl/shell/tests/output` passes except the SRAM port
  test with the project's models, which fails on the bus turnaround (above)
  and is a known miss of its `make test`, and its planted faults fail. It runs
  only by hand, not in CI.
* **Link unit test.** `receiver_any_station_busy` stays a known miss of
  `rtl/shell/tests/link`. The six `forwarder_directed`, `forwarder_random`
  and `forwarder_busy` runs fail with a serial lag of 3 crossings against 4,
  on main at 396605e as well, after the neighbor transmitter lost its
  falling-edge launch (`runs/receive-window.md`).
* **Input phase window.** Every station pair must deliver its first bit
  between 4.1 ns early and 13.0 ns late (specification, Input phase window).
  Outside the window a frame keeps its own slot down to 10.6 ns early, at up
  to 281.4 ns in A and 306.4 ns in B, and moves to the next slot beyond 14.2 ns
  late. The eye positions come from the DELAYF and IDDRX2F simulation models,
  and the slot change was located with the unit testbench's uniform jitter of
  250 ps only. On the whole board the slot changes much earlier: with every
  pair at one phase, a first bit 10.0 ns late keeps its own slot and one
  10.5 ns late is handed over a slot late. `input_phase_window` therefore
  fails at the window's late end of 13.0 ns in A and B, where every output
  leaves a crossing late (latency 282.8 ns in A, 307.8 ns in B). The 4.1 ns early end
  passes at 274.9 ns and 299.9 ns. The cause is not yet found
  (`runs/top-level-phase-window.md`).
* **Crossing label at top level.** `lc_late_link` (station link 1 one slot
  late while `LC` is taught after a core reset) and `lc_single_link` (link 1
  aligned alone for about 25,000 crossings after a resync) pass in A and B.
  The Murphi builder model still teaches `LC` from a single link.
* **Configuration changes** (`CONFIG`) are not aligned to a crossing, so the
  model defines frames only while they are unchanged.
* **Planted faults.** One of the drawn faults is equivalent (the default of a
  parameter every instance sets) and one was removed because its line no longer
  exists; both stay listed in `tests/faults.csv`, and a fifth was drawn on the
  reworked event builder.
* **DCCA model.** The DCCA simulation model starts enabled; how the cell
  starts after configuration is assumed, not taken from a data sheet.

## Building and testing

The test command, run by `.ci/run` on a clean checkout:

```
make -j4 test
```

It lints both variants, runs the model's unit tests and format checks, the
pin, cross-clock and hold checks with their planted faults, the placement-path
and PLL checks, the proof of the carry mapping, the short top-level
testbench of both variants against the model, synthesizes and packs both
variants for the device, and runs the planted-fault table
`tests/faults.csv`. The build folder is `build/`.

Runs outside CI:

| Command | Runs |
|---|---|
| `make model` | the Murphi models of the event builder (rumur) |
| `make -C murphi planted` | the Murphi models with planted faults, each must fail |
| `make -C model model-stats` | the efficiency statistics in `runs/model-stats.md` |
| `make -C tb full VARIANT=A` (and B) | every top-level test |
| `make -C tb coverage` | line coverage of the full test set |
| `make -C tb netlist-smoke`, `make -C tb x-check` | the synthesized-netlist smoke test, the four-state run |
| `make sim-models` | the unit tests of the simulation models |
| `make pnr VARIANT=B` | synthesis, place and route, bitstream, the cross-clock and hold checks |
| `make pnr VARIANT=B FLOORPLAN=flow/floorplan.py` | the same with the shell held in its edge regions |
| `python3 tools/placement_paths.py placed.json --log place.log` | critical paths of a placement that `nextpnr-ecp5 --no-route --write placed.json` left, from nextpnr's own delay estimate |
| `python3 tools/congestion_units.py PREFIX_congestion_by_net_1.csv` | overuse per design unit from a `nextpnr-ecp5 --router router2 --router2-heatmap PREFIX` run |
| `make release` | the full flow of both variants from a clean checkout |

Tools: Yosys 0.69 with its built-in Slang front end, nextpnr-ecp5 0.11.1,
ecppack and the Trellis database, Verilator 5.046, Icarus Verilog 13, rumur,
g++ 12 and Python 3.
