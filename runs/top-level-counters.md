# Counters across resets and past 65,535 forwarder drops on the whole board

No top-level case read a counter after a reset, and none dropped more than a few hundred frames in a forwarder, so three counter faults passed the whole set. Three cases were added and run on main at 494740e in A and B, and on main with the counter mend up to 9b972ea merged in (not committed here).

| Test | A at 494740e | B at 494740e | A with the mend | B with the mend |
|---|---|---|---|---|
| `counters_board_reset` | fail, 389 s | fail, 393 s | pass, 664 s | pass, 657 s |
| `counters_core_link_reset` | fail, 352 s | fail, 372 s | pass, 635 s | pass, 633 s |
| `forwarder_drops_wrap` | fail, 238 s | fail, 239 s | pass, 492 s | pass, 494 s |

Wall times are for `make -C tb test-<name>` with six of these simulations on the machine at once, and the host was about twice as loaded during the runs with the mend. The sorter, match and neighbor output frames equal the model in every run.

## Counter traffic

`make_case.py counter_mix` plays 150 blocks of 16 slots. In each block every station link sends a third segment for one label (overflow), an `EMPTY` frame one label ahead (label error), a `SEG2` at age `W+2` (late), one at age 14 (early), a `SEG1` with another station's field (station error) and an `EMPTY` frame with a bad CRC-7. Station link 2 adds an edge `SEG2` at age `W` (edge late), and all four links send a left and a right edge `SEG1` in one slot each. The neighbor links carry a frame at age 6 (late), one at age 0 (early) and an `IDLE` frame with a bad CRC-7. Every count then reads 150 on every link that has it, except the realignments and the overflow of the neighbor links, which such traffic cannot reach, and the forwarder drops 450 frames a side in A and 300 in B. The model counts the same 150 on every link.

## Board reset

After the traffic, 32 slots of `EMPTY` frames and a read of every counter, `board_reset_n` is held low for 300 ns and the board is brought up again on `EMPTY` frames with `clk_osc` at 25 MHz. At 494740e every count reads 256 − (N mod 256) in both variants:

```
COUNTERS before_0 1 75807 150 150 150 150 150 150 0 150
COUNTERS after_0 1 157685 106 106 106 106 106 106 0 106
COUNTERS after_0 4 164021 106 106 106 0 0 0 0 62      (A, drops 450 before)
COUNTERS after_0 4 164021 106 106 106 0 0 0 0 212     (B, drops 300 before)
```

With the mend every count reads 0 after the bring-up, the CRC error, label error and realignment counts included. At 494740e the CRC error and label error counts read 106 too, although the check leaves them out, since the bring-up can count CRC errors and realignments during the tap scan and label errors in the crossing that teaches `LC`. No bring-up here moved them.

## Core and left link reset

`counter_mix_two` plays the same 150 blocks, a core reset, 70 more blocks and a left link reset. Each reset sets one `CONTROL` bit and clears it with a write that starts 2 µs after the first ends. With the register bus clock of the testbench (100 ns) the bit is therefore set for 7.8 µs. The 70 blocks between the resets are needed to expose the fault of the link reset. Without them (the first version of the case) the core reset had already set the edge-late source to 0, and the link reset added nothing. At 494740e only edge late moves, in both variants:

```
FAIL edge late counts unchanged across the core reset: link 1 counter 7 256 (wanted 150)
FAIL edge late counts unchanged across the left link reset: link 1 counter 7 396 (wanted 326)
```

The CRC error, realignment and forwarder drop counts of the left link domain stayed the same across the left link reset, so the check covers every count. With the mend every count is unchanged across both resets, and edge late reads 150 before the core reset and 220 before and after the link reset.

## Forwarder drops

`left_flood` sends a `SEG1` with φ below 256 on every station link in 22,000 slots. The left forwarder sends one frame a slot and drops the rest. The testbench counts the frames of the case that the forwarder copies and the forwarded frames on the left output:

```
FAIL forwarder drops of the left side equal the frames copied and not sent: counter 65535, 88000 copied, 22000 sent   (A)
FAIL forwarder drops of the left side equal the frames copied and not sent: counter 65535, 88000 copied, 22001 sent   (B)
```

With the mend the counter reads 66,000 in A and 65,999 in B, equal to the testbench's count. The length is set by the rule that more than 65,535 frames must be dropped: 21,846 slots are the least, and 22,000 give 66,000 drops in A and 65,999 in B, 464 above the stop. Of the run's 95,648 crossings, 69,040 (1.73 ms) are the bring-up with its 1 ms qualification of the machine clock, and only 16 counters are read (`+counter_links=30`), so the case takes under 4 minutes.

## Other cases

The `control` disturbance keeps its 1 µs low time when no time is given. `reset_control` passes in A and B with the changed testbench at 494740e (294 s and 292 s). No other case of the full set was rerun.

## Not checked

The Gray code formed after the crossing cannot be seen in a zero-delay simulation, and no case here bounds it. The `CONTROL` bit of the two holds is set for 7.8 µs rather than 2 µs, because a register write takes 5.6 µs. The testbench's register bus clock of 10 MHz is above the interface's 6.25 MHz and its high and low times of 50 ns are below the 80 ns minimum, which these cases did not change.
