# Transmitters through link resets on the whole board

We added the top-level test `tx_link_resets` for transmitters that stop while their link domain is held. No existing test looked at the output frames of a pause, because the common checks skip them. The case plays a resync, `RESET_LINK_RIGHT` held for 5.88 µs and `RESET_LINK_LEFT` held for 10 µs, each with noisy filler running and the output running before it. The sorter, match and both neighbor outputs are checked from four crossings before each reset write to 16 crossings after the case resumes. The frames a monitor sees at its last position while unlocked count as well (`+show_unlocked`), because a stopped transmitter otherwise leaves a gap in the capture and its first frames after the release are never recorded.

| Design | A | B |
|---|---|---|
| main at 494740e | fail, 26 of 74 checks, 350 s | fail, the same 26 checks, 362 s |
| main with the transmitter mend of 4f8df28 merged (not committed) | pass, 74 of 74 checks, 352 s | pass, 74 of 74 checks, 351 s |

Wall times are for `make -C tb test-tx_link_resets` with two simulations of this test and the other sessions' runs on the machine (load about 24 on 15 cores).

## On main

Every output of a held link domain goes all zero. In both variants the sorter does so through the resync and `RESET_LINK_RIGHT`, and the match and both neighbor outputs through the resync and `RESET_LINK_LEFT`. The match transmitter is therefore in the left link domain on this board, not the right one. The first sorter frame after the release of the resync and of `RESET_LINK_RIGHT` has a valid CRC-8 and spare 111 with error 0, and the first neighbor frame after `RESET_LINK_LEFT` has a valid CRC-7 with words 0 and 1 zero. The sorter, match and neighbor `IDLE` labels restart from 0.

```
FAIL sorter frames whole with a valid CRC through and after RESYNC: 26780 frames in 26780 crossings, 53 with a bad CRC (first +95.8 ns from the reset write), 1 losses of frame lock
FAIL sorter frames of a defined kind through and after RESYNC: 26727 good frames, 1 of no defined kind, first 00000000000000708c +1420.8 ns from the reset write, +140.8 ns from the release
FAIL match labels count on by one per crossing through and after RESYNC: 26726 frames, 2 jumps, first 0 then 0 55 crossings later, +1445.8 ns from the reset write
FAIL match sends flagged idle frames during RESET_LINK_LEFT: 0 good frames, 400 crossings, 0 flagged idle
FAIL neighbor output L frames of a defined kind through and after RESET_LINK_LEFT: 25969 good frames, 1 of no defined kind, first 000000cda +10345.8 ns from the reset write, +120.8 ns from the release
```

An output that no reset holds stays whole, flagged and counting: the match and neighbor outputs through `RESET_LINK_RIGHT` and the sorter through `RESET_LINK_LEFT`. The match frames keep a defined kind through every reset, because only their labels go wrong. The 26 checks are listed in `tb/known_misses.txt`.

## With the mend

With the transmitter mend of a9d8edb to 4f8df28 merged, every output sends one whole frame per crossing through all three resets without a single bad CRC, only flagged idle frames while held, and labels that run on across the resync. The sorter label after `LC` is taught again follows on from the count before the resync, which the label check assumes. Each of the 26 listed misses shows as passing in `tb/verdict.py`.

## Checks seen to fail

Each kind of check failed on main for some output. The match kind check and the check that every reset was made did not, so both were planted in copies of the A capture. A match frame with candidates 0x123456789 and a valid CRC-8 placed 1 µs into `RESET_LINK_RIGHT` fails the match kind and flagged checks there. Without the `PAUSE` line of the left link reset, the check that every reset was made fails. The hold check failed at 6.08 µs on a first run whose release was held 234 crossings after the reset write, and passes at 5.88 µs with 226.

## Not checked

The hold of `RESET_LINK_RIGHT` cannot be made shorter than one register write, 5.8 µs at the testbench's 100 ns SCLK, so the low end of the 2 to 6 µs range was not run. One seed was run. The 200 ns after the reset write, from which the outputs must be flagged and within which a frame may be cut, is the test's own bound on the bus and sequencer synchronizers, not a figure of the specification. The runs with the mend used a merge that is not committed here.

Each reset write lands 959 crossings after its pause starts, not 16 as the verification document's Disturbances section says, because `domain_reset` shifts in its staging writes and the reset write only once the pause has begun. The filler is still noisy at that point, so the resets still meet traffic, but the frames of the case have long left the pipeline.
