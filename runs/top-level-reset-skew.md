# Domain resets taken at different edges on the whole board

The sequencer sets the link and core resets through an asynchronous set from a `clk_ctrl` register, so a rise reaches the units at an arbitrary point of the word and core cycles. On the routed board each unit sees it after a net delay of its own, and two units of one domain can take it at different edges. `tx_reset_skew` plays the 18 resets in flight of `tx_reset_in_flight` (six each of `RESET_LINK_RIGHT`, `RESYNC` and `RESET_LINK_LEFT`, on the same generated case and pauses) with `+reset_skew_seed`, so that every unit takes its domain reset through `unit_reset` after a delay of 0 to 5 ns. Beyond the checks of `tx_reset_in_flight` the case requires:

* the frame in flight on each output of the reset's domain to go out whole and equal the model (a bad CRC fails too),
* every unit of the reset's domains to draw a delay at each pause, from the `RESETSKEW` lines of the simulator log,
* the reset writes to close in each word cycle of the frame in flight, measured at the write's last bit,
* sorter, match and neighbor `IDLE` labels to count on by one per crossing through each reset (4 outputs at 18 resets).

A link reset draws for its own side's units (left 10, right 5) and a resync for all 23.

The RTL is that of ddf3a9c, and the simulations ran the testbench of 6f6afed. The reports below were made again from their captures with the `tb/compare.py` committed with this record, which differs only in the titles of the new checks. These have no colon, so that `tb/verdict.py` can list them.

| Variant | Skew seed | Checks | Failed | Run time |
|---|---|---|---|---|
| A | 1 | 195 of 196 | pause 13 `RESYNC`, neighbor output R | 964 s |
| B | 1 | 195 of 196 | pause 13 `RESYNC`, neighbor output R | 936 s |
| A | 2 | 194 of 196 | pauses 2 `RESET_LINK_LEFT` and 13 `RESYNC`, neighbor output R | 878 s |
| B | 2 | 194 of 196 | pauses 2 `RESET_LINK_LEFT` and 13 `RESYNC`, neighbor output R | 866 s |
| A | 3 | 196 of 196 | none | 848 s |
| B | 3 | 196 of 196 | none | 860 s |

Run times are for `make -C tb test-tx_reset_skew` (seed 3 through `run_test.py` with the same arguments), two to four simulations at once on the 15 cores. `tx_reset_in_flight` in B, run at ddf3a9c without the seed, passed 96 of 96 checks in 946 s.

## What failed

All failures are of one kind. At a reset the right neighbor output sends an unflagged `IDLE` frame with a valid CRC-7 and the label of the send slot where the model forwards a `SEG1` frame. The neighbor takes it as a valid `IDLE` frame, so the segment is lost and no error is counted for it. No frame in flight had a bad CRC. Every label check passed, and so did the sorter and match frames in flight. The other three effects of a late reset that we looked for did not show in these six runs: stale words 1 and 2 in a forwarded frame, a jump in the neighbor `IDLE` labels, and an unflagged idle sorter frame at a resync.

```
FAIL pause 13 RESYNC, neighbor output R frame in flight goes out whole and equals the model: reset 110.0 ns after the write's last bit and 19.2 ns after the last first bit at the pins (word cycle 2), frame in flight +30.8 ns from it; slot 4305 in flight ced99e12d (differs), model 4f3757077; 19 frames compared, 4 equal the model, 14 flagged idle after it; in flight ced99e12d has a valid CRC, model 4f3757077
FAIL pause 2 RESET_LINK_LEFT, neighbor output R frame in flight goes out whole and equals the model: reset 90.0 ns after the write's last bit and 19.2 ns after the last first bit at the pins (word cycle 2), frame in flight +30.8 ns from it; slot 997 in flight ced99e565 (differs), model 5f7cd6468; 19 frames compared, 4 equal the model, 14 flagged idle after it; in flight ced99e565 has a valid CRC, model 5f7cd6468
```

| Variant | Seed | Pause | Send slot | Frame at the pins | Model's frame |
|---|---|---|---|---|---|
| A | 1 | 13 `RESYNC` | 4313 | ced99e934 (`IDLE`, label 9) | 4f59ce836 (`SEG1`, station 1) |
| B | 1 | 13 `RESYNC` | 4305 | ced99e12d (`IDLE`, label 1) | 4f3757077 (`SEG1`, station 1) |
| A | 2 | 2 `RESET_LINK_LEFT` | 1005 | ced99ed7c (`IDLE`, label 13) | 5fc73cc55 (`SEG1`, station 2) |
| A | 2 | 13 `RESYNC` | 4313 | ced99e934 | 4f59ce836 |
| B | 2 | 2 `RESET_LINK_LEFT` | 997 | ced99e565 (`IDLE`, label 5) | 5f7cd6468 (`SEG1`, station 2) |
| B | 2 | 13 `RESYNC` | 4305 | ced99e12d | 4f3757077 |

Both failing pauses have the reset rising 15 ns into a crossing. To see which unit took the reset at which edge, we rebuilt B with a probe module bound into `tb_top` (not committed) that prints the word and core clock edges and the rise of each unit's reset input. That run repeated seed 1 and gave the same frames. At pause 13 the left word edge comes 1.667 ns after the rise. The forwarder (unit 14) took the reset at that edge, and both neighbor transmitters (units 15 and 16) took it at the next one, 8.33 ns later. This fits the transmitter of output R loading the forwarder's output after its reset as the frame in flight. We did not trace the forwarder's registers to confirm it, and the seed-2 failures were not probed. On output L the model's frame in flight was an `IDLE` frame, so the same early forwarder did no visible harm there. At pause 2 of seed 1, which passed, transmitter 16 took the reset one edge before the forwarder.

```
DIAG rise left 5292840000 last word_left 5292833333 word_right 5292833633 core 5292837500
DIAG unit 14 5292841282
DIAG word_left edge 5292841667
DIAG unit 15 5292842043
DIAG unit 16 5292842804
```

## The checks on bad input

Each new check failed once on a bad input:

* Run with the `tx_reset_skew` options on the B capture and log of `tx_reset_in_flight`, which has no `RESETSKEW` lines, the hook checks fail (`units none`, `0 of 10 units` at every pause). The rest of that report, including the strict frame-in-flight checks, the label checks and the write word cycles, passed 176 checks.
* A `RESETSKEW` line with its delay removed fails `reset delays read from the simulator log`.
* In a copy of the B seed-1 capture, the sorter frame in flight at pause 0 turned into a `BAD` line fails its frame-in-flight check with `(bad CRC)`.
* A sorter label changed ten frames after that frame fails `sorter labels count on by one per crossing through and after pause 0 RESET_LINK_RIGHT: 11707 frames, 2 jumps, first 11 then 13 1 crossings later`.
* Every reset write moved to the phase of the first one against the crossing fails all 8 write word-cycle checks with `word cycles 0`.

## The delay hook

The probe run shows that in Verilator 5.046 each unit applies the delay that it drew at the rise before. For example, unit 3 prints 17 ps at 5292.84 us and then applies it at 5604.22 us. The `RESETSKEW` lines therefore show that every unit drew at every pause, but not the delay that the unit saw. The failures above come from the delays that were applied.

The seeds give nearly the same spread. The state of each unit differs from another's by an amount that does not depend on the seed, so two units keep the same difference in delay, modulo 5,001 ps, for every seed. Between units 14 and 16 at pause 2 it is 269 ps for seeds 1, 2 and 3. A new seed moves all units of a rise together, so it does not give independent draws.

The reset rises on a `clk_ctrl` edge, and in simulation those edges fall 0, 5, 10, 15 or 20 ns into the crossing. The next left word edge then comes 3.3, 6.7, 1.7 and 5.0 ns after the rise for the last four, and at the 0 ns rise a left word edge and a core edge coincide with the rise. A skew of at most 5 ns can therefore split the left domain cleanly only at the 5 ns and 15 ns rises. The right word edges lie 0.3 ns after the left ones, so the right domain splits easily at the 0 ns rise. The core clock's next edge is 2.5 ns after the 10 ns rise and 5 ns or more after the others. We did not probe the core units.

## Not run

We ran no seed with a larger `+reset_skew_max_ps`, and nothing on a mended sequencer. The unit numbers of each domain in `tb/compare.py` are copied from the `unit_reset` instances in `rtl/mtf_top.v` and are not read from the design. The seed-1 failures in A and B are listed in `tb/known_misses.txt`.

## The hook corrected, and the mended sequencer

The hook now draws each unit's delay from a hash of the seed, the unit and the
count of rises, and applies the delay of a rise to that rise (c38e087). On the
RTL of ddf3a9c with that hook, `tx_reset_skew` seed 1 fails 1 of 196 checks in
B (1,003 s): at pause 2 (`RESET_LINK_LEFT`) neighbor output R sends the
forwarded frame in flight `5f7cd6eeb` with a bad CRC-7, where the model
forwards `5f7cd6468`, so its words 1 and 2 were cut. A was not run with it.

```
FAIL pause 2 RESET_LINK_LEFT, neighbor output R frame in flight goes out whole and equals the model: reset 90.0 ns after the write's last bit and 19.2 ns after the last first bit at the pins (word cycle 2), frame in flight +30.8 ns from it; slot 997 in flight 5f7cd6eeb (bad CRC), model 5f7cd6468
```

With the domain resets taken at one edge (29bc0bc, `runs/domain-resets.md`)
the case passes 197 of 197 checks in A and B. Its writes now close 12 slots
before the pause, and the word-cycle check of the writes is shared with
`tx_reset_in_flight`.
