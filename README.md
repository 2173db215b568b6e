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
| Short top-level tests against the model | pass, A and B | every sorter and match frame equal to the model in `make -C tb ci` at commit 43a0b6a |
| Pin-to-pin latency, A (limit 275 ns) | met | 270.834 ns = 10.83 crossings, identical on every frame and after resets, commit 43a0b6a |
| Pin-to-pin latency, B (limit 300 ns) | met | 295.834 ns = 11.83 crossings, commit 43a0b6a |
| Latency figures rest on assumed cell and SRAM delays | open | serializer 4 to 5 edge periods, deserializer 2.5 to 3.5, SRAM clock-to-output 3.0 ns |
| Crossing assignment efficiency (model) | measured | A 99.66 %, B 98.92 % in the true crossing with 10 % late segments (`runs/model-stats.md`) |
| Edge muon reported by exactly one board | not met | 0.83 to 0.89 % reported by two sectors, up to 1.14 % by none in edge-heavy traffic (`runs/model-stats.md`) |
| Place and route, A | routed, timing not met | core 75.7 MHz (80 needed), word left 76.0 MHz (120 needed), word right 123.0 MHz and ctrl 93.6 MHz met, commit 559cf8c (`runs/pnr-A.md`) |
| Place and route, B | placed, not routed, timing not met | 87.5 % of the slices; placement estimates at commit 4becc74 core 39.9 MHz, word left 57.5, word right 73.2 MHz; router1 had 167,832 of 261,975 arcs left after 3,476 s when it was stopped (`runs/pnr-B.md`) |
| Hold timing | no violation reported, A | `flow/hold_check.py` on the routed A log, commit 559cf8c; B not routed |
| Cross-clock paths bounded on the routed design | not met | A: 3 of 16 pairs over their windows (core to left word 7.7 ns against 3.17 ns), every pair listed (`runs/pnr-A.md`) |
| Line coverage of the full test set | 91.4 % (A), 92.0 % (B) | commit dec2adf with the SRAM deselect change described under known issues; most uncovered lines are in the spy buffer, the clock sequencer's time-outs and register reads |
| Four-state run (Icarus) | not met | commit dec2adf: SRAM address unknown while selected; the run also never brings the links up (see known issues) |
| Netlist smoke test | not met | 2 frames differ at commit dec2adf; the cause is the DP16KD simulation model, not synthesis (see known issues) |
| Full top-level set | A: 12 pass, 4 fail, 1 not applicable; B: 13 pass, 4 fail | commit dec2adf, and A also on the shell of 43a0b6a, with the same four failures (see known issues); latency identical on every frame |
| CI (`make -j4 test` on a clean clone, empty HOME) | passes | 19 minutes at commit 5cca64a |
| Shell floorplan | written, off by default | edge regions hold every shell cell, but the left word clock falls to 34.4 MHz (`runs/floorplan.md`) |
| Shell placement locked between variants | not started | LUT names are not stable between netlists (`runs/floorplan.md`) |


## Known issues

Each item gives its figure and what limits it.

* **Variant B not routed.** B fills 87.5 % of the slices. Router1 on three B
  placements (static placer, and the heap placer at density 0.75) left 168,000
  to 225,000 of about 261,000 arcs after 20 to 75 minutes and slowed as it
  went, and router2 still had 50,000 overused wires after five iterations
  (`runs/pnr-B.md`). Variant A, at 51.9 % of the slices, routes in 27 minutes.
  B has to shrink: the six link receivers take 8,600 LUT sites (their
  tap-scan hit counters most of it) against about 950 per receiver and
  transmitter in the plan, the track builder 10,300 and the selection 10,900.
  The track records feeding the pick multiplexers carry a quarter of the
  builder's wire length.
* **Core timing.** The cancellation and selection share one tick for the
  latency, and that tick sets the core clock: 13.2 ns in the routed A
  (75.7 MHz), from an ownership bit through the kept set and slot select into
  the pick register, 11.0 ns of it routing. In B's placement the worst paths
  are the same tick (22 to 23 ns estimated, a 132-tile ownership net) and the
  crossing-counter learning path through all six builders' label stores
  (21.7 ns estimated, `tools/placement_paths.py`). Moving the tick back to two
  stages puts the latency over the limit (279.2 ns in A, 304.2 ns in B).
* **Left word clock.** 76.0 MHz in the routed A: the forwarder's decision
  logic, part of which Yosys mapped onto a multiplier. The second pass on the
  forwarder (`runs/link-units.md`) raised the station path out of context from
  118 to 130 MHz; it has not been routed in the full design.
* **Cross-clock windows.** In the routed A three pairs exceed their windows:
  core to left word 7.7 ns against 3.17 ns, the forwarder's half-word launch
  to the right side 6.4 ns against 3.17 ns, and control to left word 8.5 ns
  against 7.33 ns. The last runs from a register-bus configuration register
  into a receiver's alignment compare with no synchronizer. The half-word
  launch crosses the device because the station pins are on the left and the
  neighbor transmit pins on the right.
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
* **Four-state run.** The SRAM ports select the SRAMs in every slot, and the
  rank addresses have no reset, so the address is unknown while the SRAM is
  selected after reset. Leaving the SRAM deselected in a slot whose record is
  not valid removes this in both variants, but it is not in the repository yet.
  The run itself is weak: `tb/tb_xcheck.sv` spends 26 ns per 25 ns crossing,
  so the links never align; with that corrected, the candidate valid bits and
  rank addresses stay unknown for about 16 crossings after the crossing label
  is learned, from the event builders.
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
* **Event builder timing aim.** The crossing-counter learning logic in front
  of the builders gives 9.1 to 9.7 ns alone against the 9 ns aim.
* **Hold.** nextpnr 0.11.1 reports hold violations only when it finds some,
  and `flow/hold_check.py` also requires its post-route analysis. A 64-stage
  shift register with its clock on fabric routing gave no violation, so the
  check was not seen to fire on a real netlist, only on planted logs.
* **Output unit tests.** `rtl/shell/tests/output` still expects the sorter
  frame's earlier word phases and reports 1,761 mismatches; the top-level
  tests, which check the frames at the pins, pass.
* **Link unit test.** `receiver_any_station_busy` stays a known miss of
  `rtl/shell/tests/link`.
* **Configuration changes** (`CONFIG`) are not aligned to a crossing, so the
  model defines frames only while they are unchanged.
* **Planted faults.** One of the drawn faults is equivalent (the default of a
  parameter every instance sets) and stays listed in `tests/faults.csv`.


## Building and testing

The test command, run by `.ci/run` on a clean checkout:

```
make -j4 test
```

It lints both variants, runs the model's unit tests and format checks, the
pin and cross-clock checks with their planted faults, the short top-level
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
| `make release` | the full flow of both variants from a clean checkout |

Tools: Yosys 0.69 with its built-in Slang front end, nextpnr-ecp5 0.11.1,
ecppack and the Trellis database, Verilator 5.046, Icarus Verilog 13, rumur,
g++ 12 and Python 3.
