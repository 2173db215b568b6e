# Link units timed alone

We timed the link receiver, the boundary forwarder and the neighbor transmitter each on its own, out of context, to see how far each is from the 5.5 ns we aim at for 120 MHz logic. The word clocks were constrained at 181.8 MHz (5.5 ns), the edge clock at 240 MHz and the core clock at 111 MHz. DELAYF, IDDRX2F and ODDRX2F cannot be placed without their pins, so `rtl/shell/tests/link/timing_io_stubs.v` stands in for the LVDS pair cells with one register each. `timing_forward_path` puts the forwarder and both transmitters together to time the half-word path into the falling-edge launch register, and `timing_station_path` adds the four station receivers, whose words now reach the forwarder unregistered.

The flow was `yosys synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed 1`, run by `make -C rtl/shell/tests/link timing`. The receiver was also placed and routed with seeds 2 and 3.

## Results

| Unit | TRELLIS_COMB | TRELLIS_FF | Critical path | Period | Against 5.5 ns |
|---|---|---|---|---|---|
| link_receiver | 1,511 | 776 | tap and restart control into a counter reset | 5.16 to 5.43 ns, seeds 1 to 3 | met |
| boundary_forwarder | 3,409 | 834 | queue compaction | 6.26 ns | missed |
| neighbor_transmitter | 33 | 40 | idle word to falling-edge launch | 1.27 ns of 4.17 | met |
| forwarder with both transmitters | 3,352 | 901 | one-hot word select to falling-edge launch | 3.65 ns of 4.17 | met at 120 MHz only |
| station receivers, forwarder and transmitters | 9,163 | 3,817 | receiver's buffered word into the winner select | 8.10 ns | met at 120 MHz only |

```
Info: Max frequency for clock 'clk_word': 193.87 MHz (PASS at 181.82 MHz)        link_receiver
ERROR: Max frequency for clock 'clk_word': 159.87 MHz (FAIL at 181.82 MHz)       boundary_forwarder
ERROR: Max frequency for clock 'clk_word_left': 137.02 MHz (FAIL at 181.82 MHz)  forward path, half-word launch
ERROR: Max frequency for clock 'clk_word_left': 123.38 MHz (FAIL at 181.82 MHz)  station path
```

## Causes and fixes

The first receiver run reached 9.68 ns. The path ran from the rotation hit counters through the good-setting verdict and the run tracker into the longest-run registers, all in one cycle, although the counts stand still for several cycles after a dwell. The verdict is now registered in steps, the run and the longest run are updated in separate cycles, the CRC verdict is taken from the launch register a cycle after the check, and the restart request is registered.

The first forwarder run reached 14.24 ns in the queue compaction, which was a loop over integer counters. The compaction now selects the first, second and third held survivor with one-hot logic. The trim count was taken out of series with the winner logic, the per-pair order keys lost their subtractions (the queue keeps a waited count), only the pairs a < b are compared, and the drop counters add in the cycle after a decision.

The word select into the falling-edge launch register first took 5.26 ns, six LUTs in a chain, against a half word of 4.17 ns. The forwarder now registers one-hot selects per word phase, the OR is kept as pairs and halves so that it stays three LUTs deep, and the transmitter registers its IDLE word a cycle ahead.

| Path | Before | After |
|---|---|---|
| receiver scan verdict and run tracker | 9.68 ns | 5.16 ns |
| forwarder compaction | 14.24 ns | 6.19 ns |
| word select to falling-edge launch | 5.26 ns | 3.63 ns |

## Tap scan in traffic

The scan rule is now the four-to-one rule of the specification. Each rotation counts up to 64 matches, and after the dwell the counts are read one rotation per cycle, keeping the largest and the largest of the others. The rule costs about 244 LUTs and 70 flip-flops per receiver, and each setting takes 12 cycles longer, so a scan ends about 2,530 crossings after reset instead of 2,400. The loss, realign and drift-out tests now pass at 2, 5, 10 and 30 % segment traffic. After a loss at 2 % the taps are 40, 40 and 40 against an eye centre of 41.7, where the old rule chose 24, 60 and 100. A receiver that also takes EMPTY frames of other stations aligns without traffic, but at 30 % it does not realign, so the neighbor receivers keep aligning on IDLE alone.

## Forwarder lag

The receiver now shows each word to the forwarder as it enters the receiver's register, and the forwarder decides, trims and compacts one word cycle earlier. The rotated word is assembled a cycle ahead from the history, so only the bits that rotations 9 to 11 take from the newest nibble pass a multiplexer. This adds about 22 LUTs and 19 flip-flops per receiver.

| Step | Before | After |
|---|---|---|
| word 0 available to the decision | 41.7 ns | 33.3 ns |
| decision registered | 50.0 ns | 41.7 ns |
| falling-edge launch | 54.2 ns | 45.8 ns |
| serializer input | 58.6 ns | 50.3 ns |
| first forwarded bit | 75.3 ns | 67.0 ns |

The tests measure 66,967 ps. The launch path itself cannot be shorter, because the serializer takes a word only on the right word clock, and its first edge after a decision lies 0.3 ns later. The receiver accepts a first bit from 11.9 ns early to 13.0 ns late, as before, since its register did not move. The neighbor therefore receives a frame of slot r in slot r+3 through up to 21.0 ns of cable (12.7 ns before). In the testbench a 20.5 ns cable keeps it in slot r+3 and a 21.5 ns cable moves it to slot r+4.

The price is the receiver's multiplexer and the route between the units in front of the trim and the decision. In the station path the trim takes 7.99 ns with seed 1, the half-word launch limits seed 2 (3.97 ns of 4.17), and the decision takes 9.10 ns with seed 3. The same run with the earlier design gave 7.28 to 7.58 ns for the three seeds.

## Delivery to the core

The receiver hands a frame of slot r to the core at the edge that starts tick 1 of crossing r+2, 62.5 ns after its first bit at the nominal phase. It used to hand it over at tick 0 of crossing r+3, 75.0 ns after the first bit. A hand-over register is loaded at the end of word phase 0, a word cycle before `frame_data`, with word 2 taken from the elastic buffer as the forwarder sees it. For rotations 9 to 11 the last bits of word 2 leave the IDDRX2F only at the start of word phase 0, so this is the earliest word edge that holds the whole frame at every rotation. `frame_data`, `frame_present` and `frame_crc_ok` are copied from the hand-over register a cycle later, so the forwarder, the spy buffer, the delineation and the counters see them as before.

The accepted phase did not change. Without jitter and in steps of 50 ps, a first bit from 11.90 ns early to 13.05 ns late is delivered in its own slot, and one at 11.95 ns early or 13.10 ns late is not, as with the earlier receiver.

The CRC verdict must be ready with the frame. The CRC is affine, so the CRCs of the three words, each padded with zeros, add up to that of the frame. The part of word 0 is registered at the end of word phase 2, and word phase 0 adds the parts of words 1 and 2 and compares the CRC field. Checked whole in word phase 0, the CRC took six LUT levels and 4.70 to 5.45 ns, and it was the longest path with two of the three seeds. Split, it takes 4.43 to 4.76 ns. A split that took words 0 and 1 a cycle ahead from the forwarder's unregistered word reached 4.36 to 4.51 ns, but the extra load on that word moved the station path to 8.34 to 8.59 ns. nextpnr prints only the worst path per clock, so the CRC figures are summed from the routed net delays by `path_delays.py`, which `make timing` runs after routing the receiver.

The hand-over register is launched on the word edge at the end of word phase 0 and taken by the core edge 4.17 ns later. The core must take `rx_frame`, `rx_present` and `rx_crc_ok` in tick 1. They hold until the next such edge, so a core that still reads them in tick 0 of the next crossing sees each frame when it did before.

| Clock pair | Window | Receiver alone, seeds 1 to 3 |
|---|---|---|
| `clk_word_left` to `clk_core` | 3.17 ns | 1.20 to 1.27 ns |
| `clk_word_right` to `clk_core` | 3.17 ns | as the left side |

The window is 4.17 ns less the 1.0 ns of skew that `flow/xclock_windows.csv` assumes for every pair of link PLL clocks. That file gives these pairs 11.5 ns at present. In the station path the four receivers' transfers take 1.31 to 1.54 ns, and the path into the forwarder takes 8.10, 7.89 and 8.43 ns with seeds 1 to 3.

## Not met or not checked

- The forwarder misses the 5.5 ns aim by 0.76 ns. It meets 8.33 ns.
- The station path meets 8.33 ns with two of three seeds and misses it by 0.10 ns with the third.
- The launch path keeps 0.52 ns of its half word only with both units placed together. In the floorplan the forwarder sits with the station receivers on the left and the transmitters' pins are on bank 2 on the right, so either this path or the transfer from the launch register to the ODDRX2F crosses the device. Neither route was timed.
- The I/O cells were not timed, the single units other than the receiver ran with one placer seed, and hold was not reported. The stubs register the newest nibble in the fabric, while the IDDRX2F holds it at the pin, so the receiver's path into the forwarder is longer on the device.
- The receiver uses about 1,511 LUTs against the plan's 950 for a receiver and a transmitter together. The forwarder's 3,400 LUTs appear in no budget line.
- The word to core transfer was timed only with the receiver alone, where the core registers sit beside the hand-over register. In the full design they feed the core, and only `flow/xclock_check.py` bounds the transfer, since nextpnr does not time paths between the clocks. The check bounds the worst path of a pair, so the divider phase detector's samples of the word clocks must also meet 3.17 ns.

## Decision and restart paths, second pass

The forwarder now compares every entry with each arrival class in the trim
cycle, a word earlier, so the decision only looks up the class of each
arrival. Adders and carry chains left the decision, the compaction plan and
the queue enables come from registers, and the loop that made Yosys infer
latches is gone. A sent entry keeps its queue place marked invalid, and
entries are ordered by the sign of their label difference, which holds while
both are inside their age limits. These rules are checked by simulation
against the two reference models only. The receiver registers its at-target
compare from the next tap value, clears the crossing counter from the state
alone, and the restart only sets the state, so it no longer appears among the
receiver's worst paths.

Out of context with `make -C rtl/shell/tests/link timing` (static placer,
181.8 MHz constraint, seeds 1 and 2), before and after:

| Unit | Before (MHz) | After (MHz) |
|---|---|---|
| link_receiver | 196.8 / 196.9 | 199.0 / 194.1 |
| neighbor receiver | 193.8 / 201.3 | 186.1 / 189.2 |
| boundary_forwarder | 159.9 / 163.9 | 158.4 / 159.4 |
| forward path, half-word launch | 137.0 / 142.6 (launch 3.65 ns) | 160.9 / 160.2 (launch 3.11 ns of 4.17) |
| station path | 117.9 / 120.0 | 130.4 / 135.0 |
| station path, pins at the device edges | 98.5 / 94.5 | 104.5 / 107.6 |

The forwarder is 3,158 LUTs (3,409 before) and 1,032 flip-flops (834). Its
latency stays 66,967 ps. The half-word launch is not fixed: with the station
pins on the left and the neighbor transmit pins on the right, the decided word
has about 7.3 ns to cross the device in two half-word steps, and with the
pins placed the half after the launch register takes 4.65 to 4.79 ns against
its 3.17 ns window. Moving the forwarder toward the right lengthens the
deserializer paths to 10.3 to 10.9 ns. The ways out are a left-side bank for
the neighbor transmit pairs (bank 7 has about 11 spare pairs), one more word
cycle of forwarder latency, or a rising-edge launch into the right clock with
a specification change.

## Sequential tap scan and the hand-over at 160 MHz

The receiver counted matches for all twelve rotations of every pair in
parallel: twelve 7-bit hit counters, twelve pattern compares of a 20-bit view
and a 12-to-1 count multiplexer per pair, 36 counters per receiver. The scan
now sets all three pairs to one rotation at a time (`scan_rotation`) and
counts through the pair's own elastic buffer, whose frame-check registers
hold words 0 and 1 of that rotation at the end of word phase 0. Each pair keeps
one hit counter and compares it with the largest and second-largest counts
after each dwell, so the four-to-one rule and the run tracking are unchanged.
The history register shrinks from four nibbles to two, because only the
elastic buffer reads it now.

Sizes with `yosys synth_ecp5 -nowidelut` of each unit alone and
`nextpnr-ecp5 --out-of-context --pack-only`, before (main at c70217d) and
after (845395e):

| Unit | LUT4 | CCU2C | FF | LUT sites after packing |
|---|---:|---:|---:|---:|
| station receiver, before | 1,026 | 245 | 819 | 1,778 |
| station receiver, after | 563 | 110 | 505 | 909 |
| neighbor receiver, before | 943 | 245 | 819 | 1,695 |
| neighbor receiver, after | 549 | 110 | 505 | 895 |
| neighbor transmitter, before | 32 | 0 | 40 | 33 |
| neighbor transmitter, after (running IDLE label) | 40 | 0 | 48 | 41 |

A neighbor receiver with its transmitter takes 936 LUT sites against the
estimate of 950, and the six receivers save about 5,100 sites out of context.
The receiver's CRC-error and realignment counts also wrap now instead of
saturating, since the register bus builds its 32-bit counts from their low
bytes.

The scan takes 65 crossings per rotation (64 counted and one for the change
of rotation), 788 per setting with the tap step and its two settling
crossings, and aligns a receiver 25,282 crossings after its reset in
`receiver_nominal` (2,530 before), with the same taps (40, 40, 40 against an
eye centre of 41.7) and the same delivery latency. Against the relock limit
of 50 ms this is 0.63 ms, and the specification's relock budget becomes about
5.7 ms. The top-level clock-loss tests measure the return (1 ms of good-edge
qualification, a PLL model that locks in 20 us, then divider check, scan,
delineation and pipeline fill):

```
PASS clock loss 0: output L flagged idle within 50 us: 696 frames while stopped, 696 flagged, first after 42.6 us
PASS clock loss 0: output running again within 50000 us: 1705.2 us after the clock returned
```

(`make -C tb test-clock_loss_stopped_low VARIANT=B` at 3bad9a3 with the
counter change of 845395e; `clock_loss_stopped_high` gives the same figures.)
The unit testbench's timeline now follows a named scan length (`SCAN`,
25,600 crossings). The forwarder and chain testbenches use their receivers
only to decode IDLE and EMPTY frames before any traffic, so they scan with a
dwell of four crossings (`DWELL_CROSSINGS`, and `MIN_MATCHES` of four).
Top-level tests take longer for the longer scan: `make -C tb ci VARIANT=A
JOBS=3` ran in 17.6 minutes against 11.2 on main.

### Hand-over path

In the routed A (a60d319) the right word clock, 105.2 MHz, is set by the path
from a neighbor deserializer to the receiver's hand-over CRC register (9.5 ns),
and B's reaches 109.8 MHz. That path has no spare word cycle at the late end
of the receive range. A first bit 13.0 ns late puts the
last bit of word 2 at the pins at 38.0 ns, and for rotations 9 to 11 its last
one to three bits per pair reach the IDDRX2F output only at the word edge at
50.0 ns (start of word phase 0 of crossing `r+2`). The hand-over register is
loaded at 58.3 ns and the core takes it at 62.5 ns. A register between the
deserializer and the hand-over would load it at 66.7 ns, after that core edge,
and the next core edge that could take it (75.0 ns) adds a tick, 12.5 ns,
against the 4.2 ns of margin that variant A has to its latency limit. Giving
the late bits a register stage of their own would instead shift the receive
range three bits earlier, to 18.1 ns early and 6.75 ns late, and the neighbor
link would then keep slot `r+3` only through 14.75 ns of cable instead of
21.0 ns. Neither was done, and the latency is unchanged.

Restructuring the check within the cycle gains nothing. The syndrome bits that
the late bits touch still need the rotation select, an XOR of up to five
inputs and the seven-bit zero test, four to five LUT levels as now. The route
from the pins is what sets the routed figure. Out of context with the
deserializer stand-ins held at the pins of the left neighbor link (rows 11, 14
and 17 of the right edge, `receiver_pins.py`) the hand-over registers are
reached as follows.

`UNITS="link_receiver neighbor_receiver receiver_at_pins neighbor_transmitter"
make -C rtl/shell/tests/link timing` at bf944cc, word clocks constrained at
160 MHz, routed figures and the worst routed path of each run:

| Unit | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|
| station receiver | 205.6 MHz | 208.2 MHz | 216.9 MHz | rotation register into the elastic buffer's `ahead_pair` (seeds 1, 2), run length into the longest-run enables (seed 3) |
| neighbor receiver | 216.7 MHz | 199.0 MHz | 218.5 MHz | `ahead_pair` into `handover_crc_ok` (seed 1), rotation into `ahead_pair` (seed 2), hit count into the second-largest count (seed 3) |
| neighbor receiver, deserializers at the pins | 202.1 MHz | 199.2 MHz | 194.6 MHz | rotation into `ahead_pair` (seed 1), largest count into the found rotation's enable (seed 2), hit count into the second-largest count (seed 3) |
| neighbor transmitter | 259.2 MHz | 271.2 MHz | 274.3 MHz | `label_last` into the IDLE word |

```
receiver_at_pins seed 1: PATH handover_crc_ok                          4.92 ns
receiver_at_pins seed 2: PATH handover_crc_ok                          4.98 ns
receiver_at_pins seed 3: PATH handover_crc_ok                          5.03 ns
link_receiver seed 1: PATH handover_crc_ok                          4.66 ns
```

With the deserializers at their pins, the path into the hand-over CRC register
takes 4.92 to 5.03 ns against 6.25 ns, and 4.41 to 4.66 ns in the unpinned
station receiver. The routed 9.5 ns on this path therefore comes from a
receiver placed away from its pins, which the shell floorplan has to prevent.
The word-to-core transfers take 1.11 to 1.39 ns against their 3.17 ns window.
The neighbor transmitter's falling-edge launch into the right word clock takes
0.97 to 1.14 ns of 4.17 ns.

### Not checked

- The deserializer stand-ins are fabric registers. The IDDRX2F output timing
  and the I/O cells were not timed, and hold was not reported.
- The receiver at its pins was timed alone. In the design its `rx_*` registers
  feed the core, and only `flow/xclock_check.py` bounds that transfer on a
  routed design. No full place and route was run.
- The top-level `divider_random_parity` test was stopped before its first seed
  ended, for time; every other test of `make -C tb full VARIANT=A` ran at
  271ccd8. `resync_edge_traffic` and `forwarder_lag` fail as listed in the
  known issues; the two clock-loss tests pass.
