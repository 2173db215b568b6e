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
| Specification, interface, review table | written | `doc/`; the review table has rows for the first review, the review of the revision after the first full-size runs (findings 11 to 15) and the review of the revised specification |
| Bit-exact model, both variants | done | `make -C model test`, 46 unit and 63 model tests pass at commit b1b5b82 |
| Event builder model check (Murphi) | passes, one planted fault off its mark | `make model`: 4 runs, no error, at commit 6b6a889 with one verifier thread; `make -C murphi planted`: 19 of 20 planted faults stop on their named failure, `stale_valid` stops on another invariant, so the target fails (`runs/murphi.md`, known issues) |
| Short top-level tests against the model | pass, A and B | every sorter and match frame equal to the model in `make -C tb ci` at commit b1b5b82 |
| Pin-to-pin latency, A (limit 275 ns) | met | 270.834 ns = 10.83 crossings, identical on every frame and after resets, commit b1b5b82 |
| Pin-to-pin latency, B (limit 300 ns) | met | 295.834 ns = 11.83 crossings, commit b1b5b82 |
| Unit tests outside CI | pass, with listed misses | `make -C rtl/core/tests test` passes at commit b1b5b82; at 0415a06 `make -C rtl/shell/tests/link all` gives 56 passed with no known miss and `make -C rtl/shell/tests/output test` passes with its known miss (SRAM turnaround); `rtl/shell/tests/ctrl/run.sh` passes all 29 cases at 29bc0bc and b9c173d |
| Fits, multipliers and block RAM | one fit per track ahead of the choice | A 8 fits, 80 MULT18X18D, 101 DP16KD; B 12 fits, 120 MULT18X18D, 128 DP16KD (synthesis at commit 396605e; the fits take 4 DP16KD each) |
| Core units out of context at 107.5 MHz | partly met | filters, selections, fit and A's builder meet it; every extrapolation unit (90.4 to 97.8 MHz, the falling-edge road lookup) and B's builder (100.3 to 106.2 MHz) miss; three seeds each, commit 396605e (`runs/core-units.md`) |
| Whole track finder out of context at 107.5 MHz | not met | A 91.2, 87.2 and 89.4 MHz (above 80); B did not route with router1 or router2; commit 396605e (`runs/core-units.md`) |
| Shell units out of context at 160 MHz | met but three | station receiver 192.2, 181.4 and 184.8 MHz and neighbor receiver 192.3, 197.0 and 198.8 MHz (seeds 1 to 3, e43f4e1, `runs/tap-scan.md`), forwarder 241.9 and 233.9 MHz (seeds 1 and 3, 16cabcc) and forward path (`runs/link-units.md`, `runs/frames-in-flight.md`), output units 12 of 12 runs at 3ea34e9 (`runs/frames-in-flight.md`), control units (`runs/ctrl-units.md`); the station path misses at 158.48 and 156.57 MHz (seeds 1 and 3, 52f01e1) and 156.18 and 148.99 MHz (16cabcc), the station edge path unit at 118.96 MHz (seed 1, RTL of 3f8bff0), and the receiver at its pins has no figure (known issues) |
| Shell size | near the estimates | station receiver 588 LUT4, 80 CCU2C and 447 flip-flops at e43f4e1 (589, 116 and 529 with the fixed-bit scan), neighbor receiver with transmitter 936 LUT sites at 845395e (estimate 950), forwarder 415 LUT4 in B, spy buffer 382 LUTs and 46 block RAMs (`runs/tap-scan.md`, `runs/link-units.md`, `runs/forwarder.md`, `runs/shell-units.md`) |
| Receiver relock | met | tap scan 0.16 to 0.56 ms in the link unit tests and at most about 1.7 ms, relock budget about 6.7 ms against 50 ms (specification, Clocks and resets; e43f4e1) |
| Place and route, A | routed, core met, word clocks not met | commit 29bc0bc, seed 1, router1 with `--timing-allow-fail` (`make -f flow/flow.mk pnr-diagnostic`): core 87.55 MHz (80), left word 117.26 MHz and right word 102.56 MHz (120), ctrl 104.71 MHz (50); 31,354 LUT4, 12,375 flip-flops (`runs/pnr-A.md`, `runs/placement-A-29bc0bc.png`) |
| Place and route, B | placed, not routed | commit 29bc0bc, seed 1: placement estimates core 57.7 MHz, left word 70.8, right word 78.4, ctrl 53.7; router1 with `--timing-allow-fail` still had about 160,000 overused arcs after 8,380 s of routing, when the run reached its 9,000 s limit and was stopped (`runs/pnr-B.md`). At 96eb677 the core was estimated at 48.5 MHz |
| Hold timing | A met, B not checked | no hold violation in the routed A at 29bc0bc (`flow/hold_check.py`); B has no routed design on the current core |
| Cross-clock paths bounded on the routed design | A met, B not checked | all 18 clock pairs of the routed A at 29bc0bc inside their windows (`flow/xclock_check.py`) |
| Edge muons reported by exactly one board | not met | model three-sector runs at commit 672698e, unchanged when rerun at 6b6a889 (`runs/model-stats.md`): with no segment held or dropped by a forwarder, A 3.27 % and B 1.65 % of edge muons are reported by no sector and none by two; with one held or dropped (about 95 % of edge muons), 0.62 % (A) and 1.10 % (B) by none, 0.40 % and 0.39 % by two |
| Shell locked between the variants | placed, not routed | one shell netlist for A and B (15,231 cells, `shell-compare`); 16,663 shell cells held, none moved or changed in the locked placements of A and B; neither locked route finished; RTL of 3f8bff0 (`runs/shell-lock.md`) |
| Line coverage of the full test set | not rerun | 91.4 % (A) and 92.0 % (B) at commit dec2adf, before the fits, the tap scan and the edge rule |
| Four-state run (Icarus) | not rerun | passed at 0d74cc0 (A) and 96996d8 (B), but weak (known issues) |
| Netlist smoke test | not met, not rerun | 2 frames differ at commit dec2adf (known issues) |
| Full top-level set | passes but for listed misses, one case not run | commit b9c173d: A 35 of 36 cases pass, B 37 of 38; `edge_three_sector` is a listed miss in A and B; `divider_random_parity` (over an hour) was not run (`runs/top-level-full-set.md`) |
| CI (`make -j4 test` on a clean clone, empty HOME) | passes, near its time aim | passed at commit 9313256 in 22 minutes on a host also routing B, and at d03446e in 19 minutes on a host also running two full top-level sets and two routes (17 minutes at c51c8c0); the planted faults 3, 6, 7 and 8 are caught, 1 is equivalent and 2, 4 and 5 removed; the later commits change only the README and run records |
| Release route (`make release`) | not met, not run | at commit 6803647 the release routes A and B on the locked shell on seed 1 and seeds 2 to 4 with no allow-fail option and fails on any clock or hold miss; it was not run, because neither variant routes on the current core (known issues) |
| Transmitters through link resets | met | whole flagged idle frames with a valid CRC while a link domain is held, and the first frame after the release at a frame boundary; `tx_link_resets` fails 26 of 74 checks at 494740e and passes at b25540b and 64a037f in A and B (`runs/transmitter-resets.md`, `runs/top-level-tx-link-resets.md`) |
| Frames in flight at a link reset or resync | met in simulation | the frame whose word 0 has left goes out whole on every output: the SRAM ports finish the reads already issued, the forwarder applies the reset at its next decision and the deserializers enter it two word cycles late. `tx_reset_in_flight` (six each of `RESET_LINK_RIGHT`, `RESYNC` and `RESET_LINK_LEFT` against the frame) fails 5 of 96 checks on 52f01e1 and passes 96 of 96 at 0415a06 in A and B; the unit tests `reset-phases` (in CI) find 96 of 144 sorter frames and 20 and 19 forwarded frames in flight wrong with a valid CRC on 52f01e1, and none at 0415a06 (`runs/frames-in-flight.md`, `runs/top-level-reset-in-flight.md`, `runs/transmitter-reset-phases.md`) |
| Domain resets taken at one edge | met in simulation | the link and core resets rise and fall at a fixed place in the crossing, and every unit takes its reset through a register of its own. `tx_reset_skew` (the resets of `tx_reset_in_flight` with each unit's reset input delayed by its own 0 to 5 ns, every frame in flight whole and labels counting on) fails at ddf3a9c and, with the corrected delay hook, at c38e087 (B, a forwarded frame in flight with a bad CRC-7), and passes 197 of 197 checks at 29bc0bc and b9c173d in A and B, also with skew seeds 2 and 4 (A, seed 2 with up to 7 ns) and 2 and 3 (B) at b9c173d; `tx_reset_in_flight` passes 96 of 96 there (`runs/domain-resets.md`, `runs/top-level-reset-skew.md`) |
| Counters | met | every count through `board_reset_n` and through core and left link resets, edge late filed under the core, Gray registers of the source domain ahead of the crossing, forwarder drops wrapping; `counters_board_reset`, `counters_core_link_reset` and `forwarder_drops_wrap` fail at 494740e and pass at b25540b and 64a037f in A and B (`runs/counters.md`, `runs/top-level-counters.md`) |
| Neighbor IDLE label and spy copies of the neighbor outputs | met | `idle_label_core_reset` and `spy_neighbor_outputs` fail at 494740e and pass at b25540b and 64a037f in A and B |
| Input phase window | met in simulation | `input_phase_window` (4.1 ns early to 13.0 ns late) and `input_phase_spread` (each pair on its own phase across the window) fail at 494740e and pass at b25540b and 64a037f in A and B, latency 274.934 ns (A) and 299.934 ns (B) at the early end (`runs/input-phase-window.md`, `runs/top-level-phase-spread.md`) |
| Station links busy in most crossings | met | the tap scan judges each setting by the frame's CRC-7 and format; `align_busy_resync` fails at b25540b and passes at 64a037f in A and B, the links aligned 0.27 ms after the resync (`runs/tap-scan.md`, `runs/top-level-busy-resync.md`) |
| CONFIG copies and `TABLE_DATA4` | met | every copy takes the control value however long its clock was stopped, and the core reads a copy of its own; `config_before_lock` and `table_data4_upper` pass in A and B at c42e655 and fail at eabb185 (`runs/config-copies.md`, `runs/top-level-config-spy-label.md`) |
| Carry mapping and rewrite | proved | SAT equivalence of `flow/ccu2c_alu.v` plus `flow/carry_clean.py` with the source, planted faults caught (`flow/test_carry.sh`, in CI) |


## Known issues

Each item gives its figure and what limits it.

* **Core clock.** A routes at 87.55 MHz against 80 MHz (29bc0bc, seed 1, one
  seed only). B has no routed core; placed at 29bc0bc (seed 1) its core is
  estimated at 57.7 MHz, and at 96eb677 at 48.5 MHz, with the ownership bit of
  the 2-3 pair through the kept set and the selection into `rank_p5` as the
  worst path (20.61 ns at 96eb677, a third of it the first net). Out of
  context the whole A finder reaches 87.2 to 91.2 MHz (396605e). The choice
  stays in one tick: no tick of the window-to-record stages was freed for it.
* **Builder P3 tick.** Out of context the track builder of B misses the
  9.3 ns aim in its P3 tick (9.42 to 9.97 ns on three seeds at 396605e, from
  a partner choice through the partner multiplexer into the P4 record fields,
  three quarters of it routing); A's builder meets it (8.69 to 8.92 ns).
* **Whole-finder timing out of context.** nextpnr-ecp5's router1 aborted
  (`it->second.pip != PipId()`) on the whole finder with its stage strobes on
  global lines out of context, so the whole-finder harness keeps the strobes on
  general routing (`MTF_FABRIC_STROBES`), which the full design does not.
* **Station edge path unit.** Out of context `timing_station_edges` reaches
  118.96 MHz against its 160 MHz aim (seed 1), and 112.74 MHz before the
  shell took the variant from the core.
* **Station path unit.** Out of context `timing_station_path` (the station
  receivers, forwarder and neighbor transmitters) misses its 160 MHz aim: 158.48
  and 156.57 MHz at 52f01e1, 156.18 and 148.99 MHz at 16cabcc (seeds 1 and
  3). The worst paths run from a receiver's hand-over verdict into its
  tap-scan load counter (6.40 ns) and from a rotation register into the
  forwarder's held word 0 (6.71 ns), against 6.25 ns; the word clock needs
  8.33 ns (`runs/frames-in-flight.md`).
* **Word clocks.** Routed at 29bc0bc (seed 1), A's left word clock reaches
  117.26 MHz and the right 102.56 MHz against 120 MHz. The right is limited by
  SRAM B's falling-edge record capture into its chip-enable pad register
  (4.88 ns against the 4.17 ns half cycle), the left by a station deserializer
  through the forwarder's eligibility compare into its send flag (8.53 ns
  against 8.33 ns). B, placed at 96eb677, was estimated at 65.3 and 64.6 MHz,
  with the match transmitter's late words into its serializers (10.34 ns) and
  a tap-scan phase flag into a far right-side receiver (15.31 ns) among its
  worst paths. The capture placement needs the shell regions, and in the
  locked placement of B the right word clock was estimated at only 41.9 MHz
  because the widened core leaves four columns for the right shell strip
  (`runs/shell-lock.md`).
* **Routing.** A routes with router1 in 1,785 s at 29bc0bc (seed 1); at
  396605e router1 and router2 had stopped unconverged on four seeds; which of
  the changes since then made the difference was not isolated.
  B does not route: at 29bc0bc router1 still had about 160,000 overused arcs
  after 8,380 s and was stopped. At 396605e router2 on A bottomed out at 4,634
  overused wires, most of the late overuse in the track builder (39 %) and the
  fits (17 %). The builder's P3 partner multiplexers and the fits' operand
  buses into the DSP rows are what must shrink or be registered next to the
  multipliers for B.
* **Block RAM for the fits.** Each fit keeps its constant sets in four
  DP16KD, so B's twelve fits take 48 against the plan's estimate of about 24.
  B uses 128 of the 208 block RAMs.
* **SRAM bus turnaround.** After every table write the DQ drivers of both
  SRAMs release 1.14 to 1.66 ns after the SRAM clock edge, from a fabric
  register through a LUT and an untimed route, while the SRAM drives the next
  read from 1.0 ns (assumed `T_LZ`). They overlap by up to 0.76 ns
  (specification, SRAM interface budget, line 6), and
  `make -C rtl/shell/tests/output sram` fails with 17 overlaps on each SRAM at
  commit 229309a. Read setup at the falling-edge capture holds only for traces
  up to about 0.67 ns, and the Trellis database gives the IDDRX1F setup and
  hold against the rising edge, which the budget assumes for the falling edge.
* **SRAM hold across corners.** The SRAM budget and the output unit test use
  one set of nominal pad and board delays; hold at the SRAM pins is not checked
  at a fast corner, and the release registers are not held next to their pads
  in the full flow.
* **Neighbor cable.** A forwarded frame reaches the neighbor in slot `r+3`
  through up to 16.2 ns of cable less the phase between the boards
  (specification, Edge deadline). With a longer cable it lands in `r+4`, and
  both boards can report an edge track (`b_edge_lag1` in `runs/model-stats.md`:
  0.55 % of edge muons by two sectors). The limit rests on the receiver
  keeping its slot up to 13.0 ns late, which `input_phase_window` shows on
  the whole board at 64a037f, with the slot change at about 14.2 ns in the
  link unit tests.
* **Edge muons.** The exact edge rule removed the double reports of edge muons
  whose segments all reached the neighbor in time, but in edge-heavy traffic
  (half the muons at an edge) a forwarder holds or drops a segment of about
  95 % of edge muons, because one link takes one segment per slot, and of these
  0.62 % (A) and 1.10 % (B) are reported by no sector and 0.40 % and 0.39 % by
  two. In A, 3.27 % of the edge muons with no held or dropped segment are
  reported by no sector; `edge_three_sector` is a known miss of the
  top-level set for this, in A (11 of 46 edge muons) and in B (1 of 23), the
  latter also at 494740e. Forwarder drops are 35 to 52 %
  of forwarded frames in that traffic.
* **Murphi planted fault `stale_valid`.** The fault (a label expired one
  tick late) breaks two invariants, and which one the verifier reports first
  depended on its thread timing. The verifiers now run on one thread
  (`--threads 1`), so the order is fixed, and they then stop this fault on
  "slot 1 valid without slot 0" instead of its named "slot ownership differs
  from the filing". `make -C murphi planted` therefore fails on it, with the
  other 19 faults stopping on their named failure. The fault is caught either
  way.
* **Neighbor age table in the Murphi models.** The builders drop neighbor
  frames of ages 0 to 2 in the RTL and the C++ model, but `builder_messages`
  still accepts them.
* **A muon with second segments in two stations** can be reported twice
  (0.02 to 0.3 % of generated muons). No rule on shared segments separates it
  from a genuine second muon.
* **Crossing strobe capture.** The core samples a toggle register of
  `clk_cross` (specification, Clocks and resets); the hold of the capture on
  the coincident edge is not bounded by any check.
* **Spy post-trigger count** crosses from the control domain without a
  synchronizer.
* **Global lines are not timed.** nextpnr gives the global lines of the stage
  strobes, the filing tick and the core reset no delay, as it does the clock
  lines, so only the route from each source register to its DCCA is timed.
* **Full top-level set.** `divider_random_parity` takes more than an hour of
  simulation with the sequential tap scan and was not run at b25540b. The
  other cases run only in the full set, 3 to 12 minutes each, except
  `tx_reset_in_flight` and `tx_reset_skew`, whose 18 relocks take about 15
  minutes per variant.
* **Domain reset test limits.** `tx_reset_skew` delays each unit's reset
  input by at most 5 ns, and a reset write still leaves only on `clk_ctrl`
  edges, 5 ns apart against the crossing. The register copies of the units are
  kept apart in synthesis with `(* keep *)` on their processes, which was
  checked on a small netlist, not counted in the full one. The asynchronous set
  of the domain reset registers (control reset, lost machine clock, link PLL
  reset, divider hold) meets running clocks only when the link restarts, and is
  bounded only by the `clk_ctrl` rows of `flow/xclock_windows.csv`.
* **Case probe.** `tb/case_probe.cpp` reads the model's internal state to find
  the slots of a directed case, so a change of the model's internals can move
  a case without failing it.
* **Four-state run.** It passes for A and B but is weak: `tb/tb_xcheck.sv`
  spends 26 ns per 25 ns crossing, so the links never align; with that
  corrected, the candidate valid bits and rank addresses stay unknown for
  about 16 crossings after the crossing label is learned.
* **Netlist smoke test.** The Yosys DP16KD simulation model declares only
  ports and parameters, so every block RAM reads 0 in the netlist run; 2 frames
  differed at dec2adf. The fit's netlist test uses its own model of the 36-bit
  pseudo dual-port form (`rtl/core/tests/fit/dp16kd_pdp36.v`), but the
  top-level netlist run has none.
* **Coverage** was last measured at dec2adf (91.4 % A, 92.0 % B).
* **CI time.** `make -j4 test` took 17 minutes at d496d20, 32 minutes at
  24c7cf3 and 19 to 22 minutes at d03446e and 9313256 on loaded hosts, against
  the aim of 20, so the aim holds only on a host that is not loaded.
* **Assumed delays.** The latency figures depend on the serializer,
  deserializer and SRAM delays of the simulation models, which are assumptions
  (`doc/simulation_models.rst`). The margin is 4.2 ns in both variants.
* **Drift.** The receiver does not track a drifting input phase; a drift of
  more than about 0.8 ns gives CRC errors and, after four, a realignment.
* **Selector.** nextpnr cannot route a DCSC into the link PLL reference, so the
  reference selector is a fabric multiplexer switched with the PLL held in
  reset (`runs/flow-bringup.md`).
* **Release route.** `make release` has no allow-fail option and needs every
  clock and hold met on seed 1 and one other seed of each variant. It is not
  met and was not run: A misses both word clocks and B does not route
  (Routing and Word clocks, above).
* **SRAM B on the right side.** The requirements put both SRAMs on the top and
  bottom sides. A 4M x 18 SRAM port needs 48 pins, and the package's bottom
  side has only bank 4's 14 pins outside the configuration bank, so SRAM B
  takes those 14 and 34 pins of bank 3 on the right side (`flow/mtf.lpf`,
  specification, Pins and banks).
* **Counter crossings.** Each count crosses to `clk_ctrl` from a Gray code
  register of its own domain. `flow/xclock_check.py` checks in the routed
  netlist that every bit of the register bus's first counter stage comes
  straight from a register of a word or core clock. It was run on the routed
  stand-in top and on the synthesized full A netlist, not on a routed full
  design (`runs/counters.md`).
* **Transmitters at a reset.** The outputs send flagged idle frames from
  about 130 ns after each divider start, during the divider check too, so a
  downstream receiver can align on a divider that is then found on the wrong
  parity and restarted; this was not checked against the relock budget. After
  `LC` is learned the neighbor send label follows it a crossing later than
  before, and for that crossing the forwarder checks held frames against the
  previous label, inside the slots that the model leaves out after a reset.
* **New registers without a unit timing.** The Gray registers of the core
  counts and the spy collection of the neighbor outputs in `rtl/mtf_top.v`
  are timed by no out-of-context unit. The forwarder-drop unit test of the
  register bus uses a copy of the top level's drop follower, not the
  instance. The shell netlist changed, so the locked shell placement
  (`runs/shell-lock.md`) must be made again.
* **Floorplan test.** `flow/test_floorplan.sh` misses 5 of its 10 expectations
  at 494740e and at b25540b, because two stand-in registers match no group,
  and `flow/floorplan_regions.csv` has no group for the sorter and match
  transmitter cells. It is not part of CI.
* **Testbench limits.** The top-level testbench clocks the register bus at
  10 MHz with 50 ns high and low times, above the interface's 6.25 MHz and
  80 ns. A reset held through `CONTROL` lasts at least one register write
  (5.8 us), so the 2 us holds of the counter and transmitter cases are 5.9 to
  7.8 us. In `tx_link_resets` the reset write of a register-bus disturbance
  lands 959 crossings after the pause starts, not the 16 that
  `doc/verification.rst` gives. The register-bus claim has no fairness, so a
  polling loop must yield between reads. The generator keeps second segments
  up to 11 slots by default, past the sender's limit of `L+8`, and only
  `--hold-limit 8` keeps busy traffic legal. `align_busy_resync` takes the
  alignment times from the receivers' aligned outputs, not from `LINK_ALIGN`
  reads. `STATUS` shows the output running while a link is unaligned, as the
  specification allows, so the output flag alone does not show a missing
  link.
* **LVDS inputs on C pins.** 35 pairs do not fit the 28 A/B pairs of banks 2, 6
  and 7, so the inputs use C/D pairs; outputs are on A pins.
* **Pins.** The design uses 172 pins against the requirement's "about 185"; the
  difference is in the SRAM ports (specification, Pins and banks).
* **Hold check.** nextpnr 0.11.1 reports hold violations only when it finds
  some, and `flow/hold_check.py` also requires its post-route analysis. The
  check was seen to fire only on planted logs, not on a real netlist.
* **Output unit tests** run only by hand, not in CI, apart from
  `reset-phases`; the SRAM port test with the project's models is their known
  miss (bus turnaround, above). `reset-phases` therefore runs on the strict
  SRAM model.
* **Link unit test.** Its forwarder and chain testbenches release their
  resets in the time step of the word edge, where the board releases them from
  a register, and scan without pair skew (`SKEWED_PAIRS=0`), which the board
  does not use. In `reset_phases` the station receivers are emulated and stay
  aligned through a left link reset, where the board's realign, so just after
  a release a flagged `IDLE` frame is taken in place of a forwarded one.
* **Link resets during play.** A link reset leaves the core running with `LC`
  learned, so the board files segments labelled before the pause slot that
  arrive after it, which the model, restarted at the pause, drops.
  `tx_reset_in_flight` keeps the first six slots of each pause quiet for this;
  the other cases with link resets are not changed and could meet it.
* **Tap scan.** The acquisition spends 1,736 to 1,752 crossings at every tap
  setting at which some pair samples a bit edge, so the scan time follows the
  input phases: 6,300 to 22,400 crossings in the link unit tests, about 67,000
  at worst (specification, Link receiver). It needs three tap settings in a
  row, stepped together for the three pairs, at which every pair is inside its
  eye. With 250 ps of jitter the eyes overlap at any pair skew, but with much
  more jitter and skewed pairs they may not, and the link then never aligns.
  A setting holds through one bad frame among those it checks, so a link with
  one bad CRC in nine frames aligns, but denser CRC errors can still keep a
  link from aligning. The 1,800 crossings per setting in the scan bound are an
  allowance above the unit tests' figures, not a proof. A dark link searches
  for about 55,000 crossings before its scan restarts. In `lc_single_link` a
  single station link could have taught `LC` in 24,048 crossings, against the
  1,000 the case needs (`runs/tap-scan.md`).
* **Receiver at its pins.** Out of context, `receiver_at_pins` stays in the
  static placer's strict legalisation for over 40 minutes with the
  frame-check receiver of e43f4e1 and of d848b92, and was stopped, so
  `make -C rtl/shell/tests/link timing` fails on it. The station and neighbor
  receivers route at 181 MHz and above (`runs/tap-scan.md`). The station edge
  path unit, also placed on pre-placed cells, stayed there for over an hour at
  b25540b and was stopped.
* **Input phase window.** Every station pair must deliver its first bit
  between 4.1 ns early and 13.0 ns late (specification, Input phase window).
  Outside the window a frame keeps its own slot down to 10.8 ns early, at up
  to 281.6 ns in A and 306.6 ns in B, and moves to the next slot from 14.2 ns
  late. The eye positions come from the DELAYF and IDDRX2F simulation models,
  and the slot change was located with the unit testbench's uniform jitter of
  250 ps only. `input_phase_window` (every pair at one phase) and
  `input_phase_spread` (each pair at its own phase across the window) pass in A
  and B at b25540b and 64a037f (`runs/input-phase-window.md`). Both rest on the IDDRX2F
  leaving reset on the falling word edge and loading between word edges, with
  a latency of 2.5 edge periods. The edge at which the device's I/O logic
  leaves reset is not documented. A cell that loaded on the word edges would
  take 3.5 periods and move the slot change to about 10.2 ns late, inside the
  window. Each pair copies the link reset on the rising word edge before its
  falling-edge reset register, so the half-cycle path stays inside the pair
  (at b25540b the path from the shared link reset was placed at 4.71 ns in A
  and 6.76 ns in B against 4.17 ns; at 07893b4 it is no longer among the worst
  paths). The route from the pair's register to the I/O cell's reset is not
  timed.
* **Crossing label.** `lc_late_link` (station link 1 one slot late while `LC`
  is taught after a core reset) and `lc_single_link` (link 1 aligned alone for
  about 25,000 crossings after a resync) pass in A and B; they run in the full
  set only, 5 to 13 minutes each. The majority vote (`label_vote`) puts five
  LUT levels before the learn strobe, which feeds the six event builders, and
  has not been timed on its own. The Murphi builder model still teaches `LC`
  from a single link.
* **Configuration changes** (`CONFIG`) are not aligned to a crossing, so the
  model defines frames only while they are unchanged.
* **Planted faults.** One of the drawn faults is equivalent (the default of a
  parameter every instance sets) and three were removed because their lines no
  longer exist; all stay listed in `tests/faults.csv`.
* **DCCA model.** The DCCA simulation model starts enabled; how the cell
  starts after configuration is assumed, not taken from a data sheet.

## Building and testing

The test command, run by `.ci/run` on a clean checkout:

```
make -j4 test
```

It lints both variants, runs the model's unit tests and format checks, the
pin, cross-clock and hold checks with their planted faults, the placement-path
and PLL checks, the proof of the carry mapping, the unit tests of the
transmitters at link resets (`reset-phases` in `rtl/shell/tests/output` and
`rtl/shell/tests/link`), the short top-level testbench of both variants
against the model, synthesizes and packs both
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
| `make -C rtl/core/tests test` | unit tests of the track finder against the model, the extrapolation units, the label vote; `builder` and `fit` below it have their own `test` targets |
| `make -C rtl/shell/tests/link test`, `make -C rtl/shell/tests/output test` | unit tests of the receivers, forwarder and transmitters, and of the sorter transmitter and SRAM ports, with their planted faults (`planted`, `reset-phases-bad`, `test-bad`); the output set includes `reset-phases-full`, 600 link resets per variant |
| `make -C rtl/core/tests timing` | every core unit out of context, seeds 1 to 3 at 107.5 MHz (`FREQ`), `timing-whole` the whole track finder of A and B (`ROUTER=router2` for B) |
| `make -C rtl/shell/tests/output seeds`, `make -C rtl/shell/tests/link timing` | the shell units out of context at 160 MHz |
| `make pnr VARIANT=B` | synthesis, place and route without the shell lock on seed 1, bitstream, the clock, cross-clock and hold checks; it fails on any clock below its constraint |
| `make -f flow/flow.mk pnr-diagnostic VARIANT=B` | a diagnostic route that keeps a result missing its clocks (`--timing-allow-fail`) in `build/diagnostic/B`; never part of a release |
| `make pnr VARIANT=B FLOORPLAN=flow/floorplan.py` | the same with the shell held in its edge regions |
| `make -f flow/flow.mk shell-place`, `shell-compare`, `place-locked VARIANT=A`, `pnr-locked VARIANT=A SEED=1`, `shell-lock-check VARIANT=A SEED=1` | split synthesis, B placed in the lock regions and its shell recorded, the A and B shell netlists compared, a variant placed and routed on the locked shell, and the check that no shell cell moved (`runs/shell-lock.md`) |
| `python3 tools/placement_paths.py placed.json --log place.log` | critical paths of a placement that `nextpnr-ecp5 --no-route --write placed.json` left, from nextpnr's own delay estimate |
| `python3 tools/congestion_units.py PREFIX_congestion_by_net_1.csv` | overuse per design unit from a `nextpnr-ecp5 --router router2 --router2-heatmap PREFIX` run |
| `make release` | the release route (`flow/release.sh`): both variants on the locked shell, seed 1 and seeds 2 to 4 side by side, each with the clock, hold, cross-clock and lock checks and a bitstream; it passes only when every clock and hold is met on seed 1 and on at least one other seed of each variant, and reports all eight in `build/release/summary.txt` |

Tools: Yosys 0.69 with its built-in Slang front end, nextpnr-ecp5 0.11.1,
ecppack and the Trellis database, Verilator 5.046, Icarus Verilog 13, rumur,
g++ 12 and Python 3.
