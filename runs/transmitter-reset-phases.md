# Transmitters at link resets in every word cycle of a frame

A sorter frame whose word 0 has left when a right link reset starts goes out with the ranks
that the SRAM ports have not yet delivered set to 0, and the late-rank part of the CRC-8 comes
through the same enables, so the CRC is valid over the zero ranks. A receiver takes the frame
as data of its crossing with wrong ranks. A forwarded neighbor frame cut by a left link reset
ends in `IDLE` words, whose CRC-7 is then valid for about 1 frame in 128. The unit tests so far
left the frames in flight out (`tx` and `forwarder_resets`), so nothing caught either.

We added one test per side (Verification, Unit tests at link resets). Each starts a link reset
in word cycle 0, 1 and 2 of a frame, at 0.3, 3.9, 4.5 and 8.1 ns after the rising word edge
that begins the cycle, and requires the frame in flight to equal the model's frame or fail
its CRC. Every frame whose kind is fixed while the reset is held must be a whole flagged idle
frame, and every other frame must equal the model's. `make test` runs both
(`make unit-reset-phases`). They fail at the base of this branch and are expected to pass
only once the transmitters keep or fail a cut frame. They are not listed as known misses.

## Runs at 52f01e1

Testbenches of d768501 on the RTL of 52f01e1, which this branch does not change. The output
test runs on the strict SRAM model.

| Test | Resets | Frames in flight: whole, failing the CRC, wrong with a valid CRC | Other frames | Verdict | Time |
|---|---|---|---|---|---|
| output `reset-phases` A (seed 11) | 144 | 48, 0, 96 | 2,560 checked, none wrong | FAIL, 96 mismatches | 6 s |
| output `reset-phases` B (seed 111) | 144 | 48, 0, 96 | 2,537 checked, none wrong | FAIL, 96 mismatches | 6 s |
| output `reset-phases-full` A (seed 12) | 600 | 200, 0, 400 | 10,803 checked, none wrong | FAIL, 400 mismatches | 53 s |
| output `reset-phases-full` B (seed 112) | 600 | 200, 0, 400 | 10,729 checked, none wrong | FAIL, 400 mismatches | 53 s |
| link `reset_phases_a` (seed 21) | 2,160 | 4,300, 0 and 20 of 4,320 (3,655 forwarded) | 57,858 checked, none wrong | FAIL, 20 errors | 5.0 s |
| link `reset_phases_b` (seed 22) | 2,160 | 4,301 and 19 of 4,320 (4,141 forwarded) | 57,858 checked, none wrong | FAIL, 19 errors | 4.1 s |

In the link rows "whole" and "failing the CRC" are summed, since both pass. Of the frames in
flight, 2,451 (A) and 2,752 (B) are forwarded frames with the reset before their word 2, so 20
and 19 chance hits are 1 in 123 and 1 in 145, against 1 in 128. `make -j4 unit-reset-phases`
takes 42 s from a clean build folder on an unloaded host, most of it the Verilator builds.

By start time the sorter frame is cut alike at every offset: a reset in word cycle 0 zeroes the
ranks of words 1 and 2, one in word cycle 1 the rank of word 2, and one in word cycle 2 leaves
the frame whole. The match frames in flight (idle frames in A) were all whole. On the neighbor
links a reset in word cycle 2 leaves every frame whole, and in word cycles 0 and 1 the cut
frames fail their CRC-7 but for the chance hits, spread over all eight start times.

```
START word cycle 0 +300 ps: 0 whole, 0 failing the CRC-8, 50 wrong with a valid CRC-8, 0 with unknown bits
START word cycle 2 +8100 ps: 50 whole, 0 failing the CRC-8, 0 wrong with a valid CRC-8, 0 with unknown bits
MISMATCH sorter frame in flight, record 40, reset in word cycle 0 at +4500 ps: got a2a2c6948000008d63 with a valid CRC-8, model a2a2c69493cd9a8d41
MISMATCH sorter frame in flight, record 115, reset in word cycle 1 at +300 ps: got c5c790db747500086e with a valid CRC-8, model c5c790db7475ea08af
IN FLIGHT 600 data frames, 600 with all three ranks nonzero, 172 reading the address of the write slot of their crossing
FATAL: tb_transmitter_reset.v:715: FAIL transmitter_reset A: 400 mismatches

START word cycle 0 +300 ps: left 23 whole, 157 failing the CRC-7, 0 wrong with a valid CRC-7; right 31, 144, 5
ERROR slot 4235 side 0 in flight, reset in word cycle 1 at +4500 ps: decoded 7028edb10 with a valid CRC-7, model 7028eda02
IN FLIGHT 2160 link resets, 3655 forwarded and 665 IDLE frames in flight, 2451 forwarded with the reset before their word 2; 10772 flagged IDLE frames while held, 47086 other frames
FAIL reset_phases: 20 errors
```

The planted faults are caught at 52f01e1: output `reset-phases-bad` (serializers reset with the
link) fails with `MISMATCH frame of record 41 while held: got 000000000000000000`, and link
`reset-phases-bad` (`IDLE` frames not flagged while held) with `ERROR slot 3101 side 0 while
held: decoded ced99ed7c, flagged IDLE cdadc8d10`.

To see that the checks can pass, each testbench was also run once from a copy in the build
folder that holds the units' link reset back to the next frame boundary. This is a stand-in for
a transmitter that finishes its frame, not a mend. The output copy passed in A and B (144 resets
each, every frame in flight whole) and the link copy in A and B (2,160 resets each, all 4,320
frames in flight whole).

| | at 52f01e1 | with the mend |
|---|---|---|
| output `reset-phases`, A and B | FAIL, 96 mismatches each | not run, the mend is not on this branch |
| link `reset-phases`, A and B | FAIL, 20 and 19 errors | not run |

## Not run or not checked

* The project's SRAM models were not used in these tests. With them every table write gives
  the known bus-turnaround contention.
* The output test drives one transmitter instance with both links on one reset, while the board
  has the sorter transmitter on the right and the match transmitter on the left. The match frame
  in flight is checked by the same rule, but not at a left link reset of its own instance.
* The link test emulates the station receivers, which stay aligned through the left link
  resets, where on the board they realign. Forwarded frames can therefore follow right after a
  release, and the test takes either them or flagged `IDLE` frames there.
* The spy copies of the frames and the forwarder's counters across the resets are not checked.
* No top-level case, and no run against a mended RTL.
* The full CI command `make -j4 test` was not run with the new target.

## Runs on the mended transmitters

The same testbenches on the RTL of 96eb677 (SRAM ports that let issued reads run out, OE held
two edges into the reset, the forwarder's reset at its next decision, deserializers reset two
word cycles late; `runs/frames-in-flight.md`):

| Test | Resets | Frames in flight: whole, failing the CRC, wrong with a valid CRC | Verdict |
|---|---|---|---|
| output `reset-phases` A, B | 144 each | 144, 0, 0 | PASS |
| output `reset-phases-full` A, B | 600 each | 600, 0, 0 | PASS |
| link `reset_phases_a`, `reset_phases_b` | 2,160 each | 4,320, 0, 0 | PASS |

```
START word cycle 0 +300 ps: 50 whole, 0 failing the CRC-8, 0 wrong with a valid CRC-8, 0 with unknown bits
PASS transmitter_reset A: 600 resets, every frame in flight whole or failing its CRC-8
START word cycle 1 +4500 ps: left 180 whole, 0 failing the CRC-7, 0 wrong with a valid CRC-7; right 180, 0, 0
PASS reset_phases
```

`make -C rtl/shell/tests/output test` passes with its known miss and `test-bad` catches every
planted fault; `make -C rtl/shell/tests/link all` gives 56 passed, 0 known misses, 0 failed.
