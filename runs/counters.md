# Counters and the neighbor outputs in the spy buffer

The register bus keeps each of the 48 counts as a 32-bit sum of the steps of an 8-bit Gray
source, with a restart flag per source for the pass after its domain reset. Four faults sat in
that path, and one in the spy buffer's copy of the neighbor outputs.

* The control reset cleared the restart flags, and a flag was set only when `reset_held` rose,
  which the control reset itself masks. The held first synchronizer stage kept the last source
  sample N through the bring-up, so the release stepped from N to 0 and added 256 - (N mod 256).
  The control reset now sets every restart flag. A source that is live in the clearing pass
  drops its flag there, so a domain that the reset does not hold gets no step either.
* `counter_domain` filed counter 7 of every link under the left link domain. On link 1 it is
  edge late, counted on `clk_core` and cleared by the core reset. It is now filed under the core.
* The core counts and edge late crossed as `gray(count)`, an XOR of two bits of a binary
  register per output bit, formed in the crossing itself. `mtf_top.v` now keeps a Gray register
  per count on `clk_core`, cleared with the count, so each bit of a sample comes from one
  flip-flop. The sum follows a step one core cycle later, far inside the 2 µs the interface gives.
* The forwarder's 16-bit drop count saturated at 0xFFFF, so the low byte that the top level
  follows stood still from then on. The drop count now wraps. The delayed count, which nothing
  reads, still saturates.
* `neighbor_tx_collect` stored the word of word phase p at the position of word p, while a
  frame starts with word 0 in word phase 2, and it stored zero unless the forwarder sent. Each
  neighbor transmitter now gives out the word its serializers take (`link_word`), and the
  collection puts the phase-2 word at the top. The entry still pairs the same frame with the
  same crossing, so no offset moved.

## Unit testbench

`rtl/shell/tests/ctrl/run.sh` gained two cases, and `counters` now files link 1's counter 7
under the core. `counters_control_reset` raises the control reset and holds every domain for
300 ns after 40 µs of counting, then counts on for 20 µs. `forwarder_drops` feeds a real
`boundary_forwarder` four SEG1 frames at the left edge per crossing in variant A for 600 µs,
with the top level's one-step drop follower copied into the testbench. The previous RTL was
built with the new testbench from the files of 494740e.

| Case | previous RTL | new RTL |
|---|---|---|
| `counters` | fail, counter 15 reads 2913, 2722 due | pass, 2 checks |
| `counters_control_reset` | fail, counter 1 reads 199 after the reset, 0 due | pass, 4 checks |
| `forwarder_drops` | fail, 65,535 read, 72,000 due | pass, 72,000 read |

`make -C rtl/shell/tests/link test` passes 40 cases with its one known miss
(`receiver_any_station_busy`) on the new forwarder and transmitter.

A first version of `counters_control_reset` released the control reset on a rising `clk_ctrl`
edge, and the bus's scan and sample registers saw the release in different cycles, so counter 1
took counter 0's sample and read 198. The testbench now changes the reset on a falling edge.
The whole script passes its 29 cases on the new RTL.

## Top-level cases

Built with Verilator at the second merge of the counter cases (aae7916) for the `counters_*`
and `forwarder_drops_wrap` rows, and at a7763bc for the others, whose RTL is the same. The
counter cases also passed at the first merge (3d2e791), before their snapshots moved.

| Case | A | B |
|---|---|---|
| `spy_neighbor_outputs` | pass, 315 s | pass, 318 s |
| `counters_board_reset` | pass, 389 s | pass, 392 s |
| `counters_core_link_reset` | pass, 365 s | pass, 367 s |
| `forwarder_drops_wrap` | pass, 253 s | pass, 256 s |
| `basic` | pass, 176 s | pass, 190 s |
| `reset_control` | pass, 311 s | pass, 322 s |
| `reset_core` | pass, 194 s | pass, 197 s |

```
PASS spy entries hold neighbor output L frames as sent: 20 entries, 19 IDLE and 1 forwarded on the link, offsets that match [2]
PASS spy entries hold neighbor output R frames as sent: 20 entries, 15 IDLE and 5 forwarded on the link, offsets that match [2]
PASS late counts read 0 after board_reset_n
PASS edge late counts unchanged across the core reset
PASS forwarder drops of the left side equal the frames copied and not sent: counter 66000, 88000 copied, 22000 sent
PASS latency within the limit: 270.834 ns = 10.83 crossings, limit 275 ns
PASS latency within the limit: 295.834 ns = 11.83 crossings, limit 300 ns
```

The latency is unchanged in both variants. `spy_neighbor_outputs` and the three counter cases
left `tb/known_misses.txt`.

## Crossing check

A window on the worst path of a clock pair cannot see a Gray code formed in the crossing,
because a short XOR path can still be sampled while it settles. `flow/xclock_check.py
--netlist` now reads the routed netlist and requires every flip-flop named in
`flow/xclock_captures.csv` (the bus's `counters_held`) to take its data straight from a
register of `clk_core` or a word clock. A LUT that only passes one input through is followed,
a constant is accepted, and a pattern that matches no register fails. The stand-in top carries
an 8-bit core count into `clk_ctrl`, and `LATE_GRAY 1` forms its Gray code in the crossing.

```
ok   exit 0, '0 faults'
ok   exit 1, 'capture counters_held_.* takes its data from TRELLIS_COMB cell'
ok   exit 1, 'no register matches capture pattern 'no_such_register''
ok   exit 1, 'capture counters_held_.* takes its data from register .* of clk_core, not of'
0 misses
```

`flow/test_xclock.sh` passes with its 11 expectations, and `flow/test_timing.sh` and
`flow/test_hold.sh` pass on the changed stand-in. `flow/test_floorplan.sh` misses 5 of 10
expectations, as it does on 494740e, because two stand-in registers
(`neighbor_out_pair[0].transmitter.reset`, `sram_reset_sync`) match no group of its table. We also applied the rule to the
synthesized netlist of the full A design (`make -f flow/flow.mk synth`, before packing), where
it finds 328 `counters_held` registers, on the previous and the new RTL.

| RTL | Captures | Faults |
|---|---|---|
| previous (494740e) | 328 | 189: 162 take their data from a LUT4, 27 from a CCU2C |
| new | 328 | 0 |

```
capture registers.counters_held_TRELLIS_FF_Q_10 takes its data from CCU2C cell gray$func$rtl/mtf_top.v:632$24263.$result_CCU2C_S1, not from a register of clk_core or clk_word_left or clk_word_right
```

Yosys had merged some of the Gray codes into the counters' carry chains. Neither variant was
placed and routed with the rule, and B was not synthesized.

## Timing out of context

`rtl/shell/tests/ctrl/unit_timing.sh` for the register bus and `rtl/shell/tests/link/timing.sh`
for the forwarder, the transmitter and the forward path, each clock a third above its design
frequency. Maximum frequency after routing in MHz; the previous RTL ran on seed 1 only.

| Unit | Clock | Target | previous, seed 1 | new, seeds 1, 2, 3 |
|---|---|---|---|---|
| `register_bus` | clk_ctrl | 66.67 | 124.84 | 130.11, 137.53, 134.30 |
| `register_bus` | clk_word_left | 160 | 425.53 | 462.11, 407.66, 465.12 |
| `register_bus` | clk_core | 106.67 | 373.27 | 395.73, 416.15, 441.11 |
| `boundary_forwarder` | clk_word | 160 | 241.25 | 241.08, 236.29, 239.69 |
| `neighbor_transmitter` | clk_word_left | 160 | 288.35 | 301.20, 283.45, 266.67 |
| `timing_forward_path` | clk_word_left | 160 | 223.51 | 232.94, 230.84, 243.31 |

## Not checked

* The Gray registers, the drop follower and the spy collection sit in `mtf_top.v`, which no
  unit times alone. The collection loads the same OR of registered words that the serializers
  take, one more load on that net.
* The full set of top-level tests was not rerun.
* The fault of the Gray code formed in the crossing shows only with routing delays. No
  simulation here shows it, before or after.
