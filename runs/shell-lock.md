# Shell lock

The shell is synthesized as its own netlist (`mtf_top` with `mtf_core` as a
black box), placed once with the core of variant B, and held at those sites
when either variant is built. No shell unit takes the variant as a parameter
any more. The core drives a constant output `variant_b`, and the shell netlist
of A is the shell netlist of B, cell for cell. This record shows the flow on
the merged design: B placed, the lock written back, and A and B placed and
routed on the locked shell side by side.

## Commands

Yosys 0.69, nextpnr-ecp5 0.11.1, static placer, router1, seed 1. The RTL is
that of commit 3f8bff0, the flow that of cd0845c. The build folder was given
as `LOCK_BUILD`.

```
make -f flow/flow.mk shell-place                       # B split synthesis, placement, lock record
make -f flow/flow.mk shell-compare                     # A's shell synthesis, then both compared
make -f flow/flow.mk pnr-locked VARIANT=A              # A and B routed on the lock, side by side
make -f flow/flow.mk pnr-locked VARIANT=B
make -f flow/flow.mk place-locked VARIANT=A            # the same placements, written without routing
make -f flow/flow.mk place-locked VARIANT=B
make -f flow/flow.mk shell-lock-check VARIANT=A LOCK_STAGE=placed
make -f flow/flow.mk shell-lock-check VARIANT=B LOCK_STAGE=placed
python3 tools/placement_png.py build/lock/A/locked_placed.json -o runs/placement-A-locked.png
python3 tools/placement_png.py build/lock/B/locked_placed.json -o runs/placement-B-locked.png
```

## One shell netlist

Three shell units took the variant as a parameter. Each now takes it from the
core's `variant_b` output:

| Unit | What depends on the variant | Input |
|---|---|---|
| `register_bus` | identification code, 0x0A or 0x0B | `variant_b` |
| `boundary_forwarder` | held frames and late SEG2 arrivals (window 3 only) | `hold` |
| `output_transmitter` | match link data, idle frames in A | `match_data` |

The logic of B is now kept in A's shell as well, where the core ties it off
through the constant. Against the shells of main (cb9c0d7), synthesized with
the same script:

| Shell netlist | LUT4 | TRELLIS_FF | CCU2C | DP16KD |
|---|---:|---:|---:|---:|
| A, main | 7,126 | 6,291 | 1,052 | 47 |
| B, main | 7,498 | 6,496 | 1,057 | 47 |
| A and B, this design | 7,513 | 6,496 | 1,057 | 47 |

A's shell grows by 387 LUTs and 205 flip-flops, B's by 15 LUTs.

`flow/shell_lock.py compare` reads both shell netlists and compares every
cell's type, parameters and connections, a connection as the set of cell pins
and top-level port bits on its net. On the two shells of main it reports 7,217
differences. On this design it first reported 1,044, the first of them in the
station receivers, which never depended on the variant. The shell
synthesis elaborated the core's black box with each variant's window, which
shifted yosys's internal numbering and changed the mapping of unrelated units.
`flow/synth_shell.tcl` now removes `VARIANT` from the core instance before the
hierarchy is elaborated, and the two logs differ only in the parameter line
and run times:

```
shell netlists equal: 15231 cells, 19228 nets, 30 top-level ports
```

`shell-lock-check` runs `shell-compare` first. The CI test on the stand-in top
sees the compare fail on the stand-in's two variants, whose coder differs, on a
copy with one LUT function inverted and on a copy with two LUT inputs swapped.

## B placement

B's core now takes 49,604 LUT sites, 85 % of the plan's core rectangle (X
10-116, Y 6-79). The static placer did not converge there: its LUT overlap
fell to 25.7 % and then rose to 31.3 % over the next 1,500 iterations, where it
must fall below 10 % to legalize. We stopped that run after 38 minutes and
widened the rectangle in `flow/lock_regions.csv`:

| Region | LUT sites used | FF | DP16KD | MULT18X18D |
|---|---:|---:|---:|---:|
| core, X 10-116, Y 6-79 (plan) | 49,604 of 58,208 (85.2 %) | 11,373 | 81 of 141 | 120 of 138 |
| core, X 6-120, Y 4-81 | 49,604 of 66,240 (74.9 %) | 11,373 | 81 of 153 | 120 of 150 |
| shell ring around it | 9,928 of 17,400 (57.1 %) | 6,402 | 47 of 55 | |

The bottom strip keeps block RAM row 82 for the spy buffer. B then legalized
and took 1,377 s of annealing, 35 minutes for the whole target. Its estimates:

```
Info: Max frequency for clock      '$glbnet$clk_word_right': 41.94 MHz (FAIL at 120.02 MHz)
Info: Max frequency for clock       '$glbnet$clk_word_left': 45.11 MHz (FAIL at 120.02 MHz)
Info: Max frequency for clock            '$glbnet$clk_core': 56.12 MHz (FAIL at 80.00 MHz)
Info: Max frequency for clock            '$glbnet$clk_ctrl': 69.31 MHz (PASS at 50.00 MHz)
```

## Lock record

`flow/shell_lock.py record` keeps 16,663 placed shell cells. The two constant
drivers are shared with the core and left out.

| Placed cells | Count | Held by |
|---|---:|---|
| TRELLIS_COMB from LUT4 | 7,513 | `BEL` attribute |
| TRELLIS_FF | 6,402 | `BEL` attribute |
| DP16KD | 47 | `BEL` attribute |
| EHXPLLL, CLKDIVF, ECLKSYNCB, ECLKBRIDGECS | 2, 2, 2, 1 | `BEL` attribute |
| TRELLIS_COMB from CCU2C, DPR16X4 and carry feeds | 2,414 | `SHELL_LOCK` attribute, bound by `flow/shell_lock_place.py` |
| TRELLIS_RAMW | 6 | as above |
| TRELLIS_IO, IOLOGIC, SIOLOGIC | 137, 68, 62 | the LPF |
| DCCA, TRELLIS_ECLKBUF | 4, 3 | not held, compared only |

Another 162 netlist cells (DELAYF, IDDRX1F, IDDRX2F, ODDRX1F, ODDRX2F and 94
I/O register flip-flops) are merged into the I/O logic by the packer and held
by the pins.

## A and B on the locked shell

The write-back gives the same result in both variants: 13,969 cells with a
`BEL` attribute, 1,063 with `SHELL_LOCK`, 36 held by the pins and 162 merged
into the I/O logic. No shell cell is left free, and on each joined netlist
3,836 flip-flops next to held cells take their data on `M`.

`make -f flow/flow.mk shell-lock-check LOCK_STAGE=placed` gives the same
table for A and B (exit 0 for both):

| Placed type | recorded | held | moved | changed | absent | not in the record |
|---|---:|---:|---:|---:|---:|---:|
| TRELLIS_COMB | 9,927 | 9,927 | 0 | 0 | 0 | 0 |
| TRELLIS_FF | 6,402 | 6,402 | 0 | 0 | 0 | 0 |
| DP16KD | 47 | 47 | 0 | 0 | 0 | 0 |
| TRELLIS_RAMW | 6 | 6 | 0 | 0 | 0 | 0 |
| TRELLIS_IO, IOLOGIC, SIOLOGIC | 267 | 267 | 0 | 0 | 0 | 0 |
| EHXPLLL, CLKDIVF, ECLKSYNCB, ECLKBRIDGECS | 7 | 7 | 0 | 0 | 0 | 0 |
| DCCA, TRELLIS_ECLKBUF | 7 | 7 | 0 | 0 | 0 | 0 |

```
0 shell cells moved, 16663 held, 0 recorded cells absent, 0 shell cells not in the record
0 recorded cells changed in this variant and were placed free
2 recorded flip-flops take their data on the other input (DI or M)
```

Without `--shell` the check compares every recorded cell and passes on both as
well. Against the last record, where A's shell still depended on the variant:

| A on the locked shell | last record (RTL c70217d) | this design |
|---|---:|---:|
| shell cells differing from B's shell | 5,004 changed, 2,683 absent, 2,556 new | 0 |
| recorded cells held | 19,376 of 27,063 | 16,663 of 16,663 |
| recorded cells moved | 0 | 0 |

The routed runs place with the same key and seed, and their placement checksums
match those of the placed runs (A 0x7f5dd0ae, B 0x3e295cb1).

| Locked placement | A | B |
|---|---:|---:|
| annealing | 251 s | 714 s |
| LUT sites (TRELLIS_COMB) | 32,969 (39 %) | 59,534 (71 %) |
| TRELLIS_FF | 12,961 | 17,775 |
| DP16KD, MULT18X18D | 101, 80 | 128, 120 |
| `clk_word_right` estimate | 41.94 MHz | 41.94 MHz |
| `clk_word_left` estimate | 45.11 MHz | 45.11 MHz |
| `clk_core` estimate | 71.23 MHz | 54.05 MHz |
| `clk_ctrl` estimate | 69.31 MHz | 69.31 MHz |

The word and control clock figures are the same in both variants and in B's
free placement, because those clock domains lie entirely in the held shell.

![A placed on the locked shell](placement-A-locked.png)

![B placed on the locked shell](placement-B-locked.png)

## Routing

Both locked builds were routed side by side with router1 (`pnr-locked`), one
run each, on the placements above. Neither finished in the time of this run,
and both were stopped after 1 h 49 min, placement included. The last router
lines:

```
A: Info:     257000 |    88569     168414 |  399   600 |     69328|      21.36    5892.42|
B: Info:     339000 |    91560     247439 |  334   666 |    172603|      29.82    5063.50|
```

| Routed build | arcs | route time when stopped | arcs left in the queue | rate over the last 20 minutes |
|---|---:|---:|---:|---:|
| A | 129,489 | 5,892 s | 69,328 | 5 arcs/s, falling |
| B | 223,566 | 5,064 s | 172,603 | 6 arcs/s |

There are therefore no routed "Max frequency" figures for either variant, and
no routed lock check. The global routing passed in both.

## Tests on this design

| Test | Command | Result |
|---|---|---|
| lint | `make lint` | no fatal messages, A and B |
| top level | `make -C tb ci VARIANT=A JOBS=2` | 6 passed, `b_two_station_mix` not applicable, 35 min |
| top level | `make -C tb ci VARIANT=B JOBS=2` | 7 passed, 34 min |
| flat synthesis and packing | `make pack-A pack-B` | both packed, I/O register check 0 faults, its planted faults caught |
| shell control | `rtl/shell/tests/ctrl/run.sh` | 26 cases passed, planted faults included |
| output | `make -C rtl/shell/tests/output test netlist` | transmitter A and B with both model sets, SRAM port, synthesized transmitter A and B |
| output, planted faults | `make -C rtl/shell/tests/output test-bad` | every planted fault rejected |
| link, forwarder and chain | the `forwarder_*` entries of `TESTS` and the forwarder and chain entries of `PLANTS` | see below |
| link, model comparison | `make -C rtl/shell/tests/link xcheck` | 62 comparisons and planted faults as expected |
| lock flow | `make -f flow/flow.mk shell-lock-test` | 17 checks, 0 misses |
| link unit timing, seed 1 | `timing.sh` on the forwarder and the forward, station and edge paths | forwarder 241.25 MHz, forward path 223.51 MHz, station path 165.51 MHz against 160 MHz |
| output unit timing | `make -C rtl/shell/tests/output unit-timing MHZ=120 NAME=word` | transmitter 188.25 MHz, SRAM ports 252.02 and 303.95 MHz against 120 MHz |
| register bus timing, seed 1 | `rtl/shell/tests/ctrl/unit_timing.sh` with the register bus alone | `clk_ctrl` 121.62 MHz against 66.67 MHz, word and core clocks above 490 MHz |

The forwarder runs `forwarder_directed_a`, `_b`, `forwarder_random_a`, `_b`
and `forwarder_busy_a`, `_b` fail, each on one error only:

```
SERIAL lag 3 and 3 crossings from the send slot to tick 1 at the neighbor core
ERROR serial lag, want 4 crossings: a frame received in slot r reaches the neighbor in slot r+3
```

The planted lag limit of the chain (`+max_lag_ps=66000`) now passes where it
must fail, because the forwarded first bit comes at 58,633 ps. The same runs
built from main (cb9c0d7) fail in the same way. They follow from the neighbor
transmitter without its falling-edge launch (b09189d), which the link
testbenches' clock wiring did not yet match, and main has since corrected that
wiring (891bb92, not merged here). `forwarder_long_cable`, `forwarder_lag` and
the other eight planted forwarder and chain faults pass or are caught as
expected.

The forwarder now times with `hold` as a free input rather than a constant.
The edge path unit (`timing_station_edges`) reaches 118.96 MHz against its
160 MHz aim, and 112.74 MHz when built from main, so that miss is not new.

## What was not done

* Neither route finished in the time of this run (see Routing), so there are
  no routed clock figures and the lock was checked on the placements only.
* The word clock estimates are far below 120 MHz in both variants. The right
  word clock fell from 99.45 MHz in the last record to 41.94 MHz, probably
  because the right strip of the ring narrowed from eight columns to four when
  the core rectangle was widened. We did not trace which paths set it.
* The link receiver runs, the link timing on seeds 2 and 3, the other units
  of the ctrl timing script and the output folder's `seeds` target were not
  run. `b_two_station_mix` does not apply to A.
* Main has moved on since the merge (receive window and label learning, and a
  link testbench correction for the serial lag above). This record is on the
  design as merged, and the lock is to be made again after the next merge.
* The lock record and the locked netlists are build products and are not
  committed.
