# Frames in flight at a link reset or resync on the whole board

No top-level case let a reset reach its domain while frames of case crossings were still leaving, because every disturbance strikes in filler after the pause. A sorter frame whose ranks were lost at a right link reset or a resync could therefore leave with a valid CRC-8 and pass the whole set. We added `tx_reset_in_flight`, which writes each reset while the case plays and checks the frame in flight on every output of the reset's domain against the model (`doc/verification.rst`, Disturbances and Tests).

The testbench and checks are those of a2de73d, and the RTL is that of 52f01e1, which a2de73d leaves unchanged.

| Variant | Result at a2de73d | Checks | Run time |
|---|---|---|---|
| A | fail | 91 of 96 pass, 5 sorter frames in flight differ from the model | 904 s |
| B | fail | 91 of 96 pass, the same 5 pauses | 959 s |

Run times are for `make -C tb test-tx_reset_in_flight` with A and B running at once and a load of 4 to 8 on the 15 cores. Most of it is the 18 relocks of about 0.28 ms each, so the case stays well above 10 minutes per variant on one core.

## On 52f01e1

In both variants the sorter frame in flight at `RESET_LINK_RIGHT` and at `RESYNC` loses the ranks that words 1 and 2 carry and still has a valid CRC-8, so a receiver takes it as a data frame of its crossing. It happens at two of the five reset times against the frame, when the reset rises 4.2 or 24.2 ns after the last first bit at the pins (word cycles 0 and 2) and the frame in flight starts 20.8 or 25.8 ns after the rise. At 9.2, 14.2 and 19.2 ns the frame in flight leaves whole and the next one is flagged idle. The five times are the same in A and B.

```
FAIL pause 7 RESYNC: sorter frame in flight equals the model or fails its CRC: reset 110.0 ns after the write's last bit and 4.2 ns after the last first bit at the pins (word cycle 0), frame in flight +20.8 ns from it; slot 2506 in flight c28008000000010a78 (differs), model c28008003f80010a08, model ranks 127 0 0; 19 frames compared, 3 equal the model, 15 flagged idle after it; in flight c28008000000010a78 has a valid CRC, model c28008003f80010a08
FAIL pause 12 RESET_LINK_RIGHT: sorter frame in flight equals the model or fails its CRC: reset 90.0 ns after the write's last bit and 24.2 ns after the last first bit at the pins (word cycle 2), frame in flight +25.8 ns from it; slot 3995 in flight f28008000000018baf (differs), model f28008003880018bbd, model ranks 113 0 0; 19 frames compared, 4 equal the model, 14 flagged idle after it; in flight f28008000000018baf has a valid CRC, model f28008003880018bbd
```

| Variant | Pause | Word cycle | Slot | Frame at the pins | Model's frame |
|---|---|---|---|---|---|
| A | 7 `RESYNC` | 0 | 2506 | c28008000000010a78 | c28008003f80010a08 (ranks 127, 0, 0) |
| A | 9 `RESET_LINK_RIGHT` | 0 | 3126 | ca80ac0000000106b7 | ca80ac002e4c0106c1 (92, 76, 0) |
| A | 10 `RESYNC` | 2 | 3399 | 3a8008000000018770 | 3a8008002c00018756 (88, 0, 0) |
| A | 12 `RESET_LINK_RIGHT` | 2 | 3995 | f28008000000018baf | f28008003880018bbd (113, 0, 0) |
| A | 16 `RESYNC` | 0 | 5206 | 02800800000001063f | 0280080024000106a9 (72, 0, 0) |
| B | 7 `RESYNC` | 0 | 2505 | 02800800000000898e | 028008003900008981 (114, 0, 0) |
| B | 9 `RESET_LINK_RIGHT` | 0 | 3105 | fa8008000000008114 | fa8008002480008189 (73, 0, 0) |
| B | 10 `RESYNC` | 2 | 3398 | 028000000000010670 | 028000003e0001061d (124, 0, 0) |
| B | 12 `RESET_LINK_RIGHT` | 2 | 3994 | c2c000000000010a72 | c2c000003b00010a51 (118, 0, 0) |
| B | 16 `RESYNC` | 0 | 5205 | fac000000000008502 | fac000002b00008546 (86, 0, 0) |

Every one of the 12 sorter frames in flight had a nonzero rank in the model in both variants. On the match link the frame in flight left whole at all 12 left-domain resets. On the neighbor outputs it left whole or failed its CRC-7 (A: 9 of 24 failed, B: 11 of 24), and no cut frame had a valid CRC-7 by chance in these runs. The frames before each reset, and every frame outside the windows, equal the model:

```
PASS sorter frames equal the model: 5653 of 5653 equal                         (A)
PASS neighbor output L equals the model: 5485 of 5485 equal                    (A)
PASS RESYNC reached sorter in each word cycle of the frame: word cycles 0 1 2
PASS sorter frames in flight whose model frame has nonzero ranks in words 1 and 2: 12 of 12 cut frames, 8 needed
PASS neighbor output L frames in flight that the model forwards: 7, 3 needed   (A; 9 in B)
```

## Placing the reset

The write's last bit waits for the edge of the crossing that plays slot `n-9` and then for the pause's shift. The link reset rose 80 to 110 ns after it, in slot `n-4` to `n-2`, and the cut sorter frame started 20.8 to 25.8 ns after the rise at the pins, so the frame in flight is found among the frame before the rise and the two after it. A first run closed the write on slot `n-10`, and four of its resets reached the domain five slots before the pause, too early for A's `W+2`.

Two other effects of a reset during play came up in the first runs and shaped the case:

* Every output goes flagged idle at any of these resets, the other side's through its running flag, so the common comparison now accepts flagged idle frames there from the rise of the reset on.
* A link reset leaves the board's core running with `LC` learned, so it files segments labelled before the pause slot `n` that arrive in slot `n` or later, which the model, restarted at `n`, drops. In the first run in B, after the left link reset with its pause at 5503, frame 5504 carried a pick of pass 5502 made with a right neighbor segment labelled 5502 (as `tb/case_probe` lists the case without resets), and frame 5505 then carried a track (`fac0000027000081b2`, as the model gives it without the resets) where the model sends an idle frame. The first six slots of each pause now carry `EMPTY` frames and `IDLE` neighbor frames. Every link pause whose slots `n` and later carry such segments can meet this, and the other cases are not changed here.

## Checks seen to fail

The in-flight check failed on 52f01e1 as above. On the capture of the first run, read before its end with seven sorter resets done, the word-cycle check failed (`word cycles 1 2`), the rank count failed (`5 of 7 cut frames, 8 needed`) and the forwarded count failed on neighbor output L (`1, 3 needed`). In a later run the check failed with `the model has no frame for its crossing` on the neighbor outputs, because the reset went to the model at the slot in which it rose and the model writes no neighbor frame for that slot. On copies of the A capture of a2de73d, the sorter line of slot 407 removed from the model's frames gives `the model has no frame for its crossing (slot 407)` at pause 0, and the sorter frames of the 50 ns before the reset of pause 0 removed give `no frame in flight, none started within a crossing before the reset`.

## On the mended transmitters

At 0415a06 (`runs/frames-in-flight.md`) the case passes all 96 checks in A (848 s) and B
(856 s), run in the full set. The frame in flight equals the model's frame on every output
at every reset, 48 of 48 in each variant, so none of them needed the CRC allowance.

```
PASS sorter frames in flight whose model frame has nonzero ranks in words 1 and 2: 12 of 12 cut frames, 8 needed, slots 386 687 1295 1588 2204 2505 3105 3398 3994 4294 4920 5205
PASS sorter frames equal the model: 5596 of 5596 equal                         (B)
```

## Not checked

The link resets are held for 5.8 us, the shortest one register write allows at the testbench's 100 ns SCLK, not 2 to 3 us. One seed and one generated case were run per variant.
