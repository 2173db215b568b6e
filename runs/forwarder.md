# Boundary forwarder without a queue

The forwarder kept, per side, a queue of three entries and four held frames,
ordered by class and then by age with a 7 by 7 order matrix, and sent frames up
to age `W`, or `W+1` for station 2. A forwarded frame reaches the neighbor in
slot `r+3` (specification, Edge deadline), so a frame of stations 1, 3 or 4
reaches the neighbor's main window only when it leaves at age `W-1` or younger:
in variant A only in its first send slot, in B also one slot later if it was a
`SEG1` of its own slot. Everything the queue held beyond that arrived late and
was dropped by the neighbor. Station 2 already went first and at most one
station-2 frame arrives per slot, so it never waited.

The forwarder now keeps per side only the arrivals of the slot before and, in
B, the frames of the slot before that which were not sent and carry their own
slot's label. The order is fixed by link (station 2, station 3, then 1 and 4,
held frames ahead of arrivals of their class), so the decision is a priority
pick over seven request bits. The held frames' label check and their first one
are registered in word phase 0, a word ahead of the decision, and their words 1
and 2 are taken from the receivers' frames of their slot, which hold until the
compaction. A frame is copied only when its station field is its link's, and
variant A copies no `SEG2` of stations 1, 3 and 4. The timing of the output
(word 0 registered with the decision, launched on the falling edge) is
unchanged, so the lag is unchanged.

## Size and timing

Out of context with `yosys synth_ecp5 -nowidelut` and, for the placed figures
and the clock, `BUILD=... SEED=n UNITS=boundary_forwarder sh
rtl/shell/tests/link/timing.sh` (nextpnr-ecp5 `--out-of-context --placer
static`, clock constrained at 181.8 MHz), W = 3 unless noted. The routed B of
96996d8 gave the forwarder 4,091 LUT sites. B has not been routed with the new
forwarder.

| Figure | Before (main at c70217d) | After |
|---|---|---|
| LUT4, W = 3 | 2,862 | 415 |
| LUT4, W = 2 | 2,816 | 137 |
| CCU2C, W = 3 | 104 | 68 |
| flip-flops, W = 3 | 1,032 | 282 |
| placed LUT sites (TRELLIS_COMB), W = 3 | 3,158 (earlier version, `runs/link-units.md`) | 602 |
| clk_word alone, seeds 1 / 2 / 3 | 158.4 / 159.4 MHz, seeds 1 and 2 (`runs/link-units.md`) | 299.3 / 298.2 / 299.3 MHz |
| station path (four receivers, forwarder, transmitters), clk_word_left, seeds 1 / 2 / 3 | 130.4 / 135.0 MHz, seeds 1 and 2 (`runs/link-units.md`) | 170.3 / 163.0 / 163.1 MHz |

```
boundary_forwarder seed 1: Info: Max frequency for clock 'clk_word': 299.31 MHz (PASS at 181.82 MHz)
boundary_forwarder seed 2: Info: Max frequency for clock 'clk_word': 298.15 MHz (PASS at 181.82 MHz)
boundary_forwarder seed 3: Info: Max frequency for clock 'clk_word': 299.31 MHz (PASS at 181.82 MHz)
```

Alone, the worst path in all three seeds is the drop counter's 16-bit
saturating sum (`new_delayed` through the carry chain into `delayed`), about
3.3 ns. nextpnr does not time the unit's input ports out of context, so the
paths from the receivers' unregistered words are timed with the receivers in
`timing_station_path` (`UNITS=timing_station_path`). There the worst path of
seeds 1 and 2 runs from a receiver's nibble register through its word rotation
into the held frames' label check and the first held word register (5.87 and
6.14 ns, 4.40 and 4.66 ns of it routing). In seed 3 it is the decision's
arrival test into the register of the frames dropped (6.13 ns, 4.66 ns
routing). The decision (type and station decode, an 8-bit compare against the
edge register and a priority pick of at most seven bits) was thirteen LUT
levels in the routed B.

```
timing_station_path seed 1: ERROR: Max frequency for clock 'clk_word_left': 170.30 MHz (FAIL at 181.82 MHz)
timing_station_path seed 2: ERROR: Max frequency for clock 'clk_word_left': 162.97 MHz (FAIL at 181.82 MHz)
timing_station_path seed 3: ERROR: Max frequency for clock 'clk_word_left': 163.05 MHz (FAIL at 181.82 MHz)
```

The FAIL is against the 5.5 ns aim of these out-of-context runs; the word clock
needs 8.33 ns.

## Lag

`forwarder_lag` measured 45,834 ps from the crossing after the station frame's
arrival, 70.8 ns pin to pin, against the plan's 1.05 to 1.55 crossings and the
specification's 67.0 ns. The specification took 16.7 ns (4 edge-clock periods)
for the serializer. The ODDRX2F loads on every second edge-clock edge, so its
delay is 4 or 5 periods by the parity at which its reset ends, and the
simulation model gives 5 (20.8 ns) for the neighbor transmitters of the top
level. The link chain test (`rtl/shell/tests/link`, `forwarder_lag`) releases
the reset on the other parity and measures 66,967 ps. The cause was the
specification's arithmetic, not the design, so the specification now states
70.8 ns and derives the edge deadline from it (latest first bit at the neighbor
86.8 ns with 15.0 ns of cable and 1.0 ns of board phase, against 88.0 ns), and
the test checks 1.81 to 1.85 crossings:

```
PASS forwarder lag constant: 45834 to 45834 ps
PASS forwarder lag as specified: 1.833 to 1.833 crossings, allowed 1.81 to 1.85
TEST forwarder_lag_B_seed1 PASS
```

## Unit tests

The reference model of `rtl/shell/tests/link/tb_forwarder.sv` and its directed
cases follow the new rules, and its random traffic now sends mostly frames of
each link's own station, since others are no longer copied. Run by hand with
the binaries of `make -C rtl/shell/tests/link` (Verilator at `-j 3`):

| Run | Result |
|---|---|
| forwarder_directed_a, forwarder_directed_b | pass |
| forwarder_random_a, forwarder_random_b, forwarder_busy_a, forwarder_busy_b | pass (busy B: left 314 held frames sent, 333 dropped) |
| forwarder_long_cable, forwarder_lag (chain, 66,967 ps against 67,000) | pass |
| `make xcheck` (reference against the C++ model, 60 streams) | 62 comparisons and planted faults as expected |
| planted faults model, label, drops, directed, serial, delta, serial_lag, chain plant_lag, chain max_lag 66,000 | all 9 caught |

The receiver tests of the same folder were not run again.

## Not checked

- B and A were not routed with the new forwarder, so the left word clock in
  the full design is not known. The half-word launch into the transmitters
  (`timing_station_edges`) was not run again.
- Which parity the ODDRX2F takes on the device is assumed from the simulation
  model.

# SEG2 arrivals after every SEG1

The order by link sent a `SEG2` arrival of station 3 ahead of `SEG1` frames
of stations 1 and 4. In slot 10 a station-3 `SEG2` labelled 8 (age 2) and a
station-1 `SEG1` labelled 10 arrive, both near the left edge. The `SEG2` was
sent in slot 11, reached the neighbor in slot 13 at age 5 (`W+2`) and was
dropped there as late. The station-1 frame was held, and a station-3 frame of
slot 11 took slot 12 from it, so it was dropped too. A `SEG2` carries an older
label, so it reaches the neighbor's main window only when it is sent at once
with age 1, while a `SEG1` still reaches it one slot late.

In variant B the `SEG2` arrivals of stations 1, 3 and 4 now rank after every
`SEG1` candidate, held frames included, in the order station 3, 1, 4. The
frame type is in word 0, which the decision already decodes, so the decision
takes no new input. `prompt` (the `SEG1` arrivals and station 2) replaces the
eligible bits in the existing order, and the three `SEG2` requests come after
it. Variant A copies no such `SEG2` and is unchanged. The model's `rank`, the
testbench reference and the order table of the specification follow.

## Unit tests

`rtl/shell/tests/link/tb_forwarder.sv` has a directed case at slot 3500 with
the frames above. Built with Verilator at `-j 3`:

| Run | RTL of main at 15e1e48 | This change |
|---|---|---|
| forwarder_directed_b | FAIL (slot 3501 sends the `SEG2`, the case wants the station-1 `SEG1`) | pass |
| forwarder_directed_a, random and busy A and B, long cable, forwarder_lag | not run | pass |
| planted model, label, drops, directed, serial, delta, serial_lag, chain plant_lag, chain max_lag 66,000 | not run | all 9 caught |
| `make xcheck` (reference against the C++ model, 60 streams and 2 plants) | not run | 62 as expected |

```
ERROR slot 3501 side 0: directed case wants 405318c7d, sent 1 a05418a79
FAIL directed: 2 errors
```

The model's unit test `forwarder_second_segment_after_every_first` runs the
same frames and fails with the earlier `rank`. The receiver tests were not
run again.

## Timing

The type of a station-3 arrival now enters the test of whether a held frame
is sent. In the first version of the change that test fed the drop vector
registered with the decision, and the station path lost a LUT level on its
worst path (receiver word 0, edge test, held frame sent, drops):

```
timing_station_path seed 1: ERROR: Max frequency for clock 'clk_word_left': 150.42 MHz (FAIL at 160.00 MHz)
Info: 1.65 ns logic, 4.99 ns routing
```

The drops of a decision are now counted in the cycle after it from the
registered selects (`pending & ~select_held`, and in A the arrivals not
selected), and a delayed frame from `select_entry`. The counters change on
the same edges as before, which `forwarder_directed`, the random runs and the
`delta` and `drops` plants check, and the decision ends at the select
registers. `BUILD=... SEED=n UNITS="boundary_forwarder timing_station_path"
sh rtl/shell/tests/link/timing.sh`, word clocks at 160 MHz, final figures of
each run:

| Unit | main at 15e1e48, seeds 1 / 2 / 3 | This change, seeds 1 / 2 / 3 |
|---|---|---|
| boundary_forwarder, clk_word | 299.3 MHz, seed 1 | 240.2 / 243.8 MHz, seeds 1 and 2 |
| timing_station_path, clk_word_left | 169.7 / 184.4 / 172.9 MHz | 163.2 / 163.3 / 165.5 MHz |

All runs meet the 160 MHz aim, and the word clock needs 120 MHz. The station
path loses 4 to 21 MHz against main. The forwarder alone, now limited by the
saturating counters, was run with two seeds only.

## Rates

`make -C model model-stats`, seven runs of 200,000 crossings. Only the B runs
change, and none of the A runs. Generated cases: one neighbor frame each of
`tests/cases/commit_b.frames` (slot 908) and `tests/cases/edge_b_s2.frames`
(slot 1238) changes from a station-3 `SEG2` to a `SEG1`, regenerated with
`make -C model cases`.

| Run b_edge, per side left / right | Before | After |
|---|---|---|
| forwarded frames sent at once | 15,956 / 15,992 | 15,845 / 15,905 |
| held, sent one slot late | 8,004 / 7,928 | 8,108 / 8,007 |
| dropped | 12,698 / 12,480 | 12,705 / 12,488 |
| neighbor segments dropped late at the receiving board | 160 / 145 | 151 / 140 |
| muons in their true crossing | 98.39 % | 98.40 % |
| edge muons with a held or dropped segment, reported by none | 46 (1.12 %) | 45 (1.10 %) |
| all edge muons reported by none | 49 (1.14 %) | 48 (1.12 %) |

The gain is small because a station-3 `SEG2` near an edge together with a
`SEG1` of station 1 or 4 in the same slot is rare in the generated traffic.
