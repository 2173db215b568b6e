# Track finder testbench: ownership history in the reference

The track finder and the model cancel a type-3 track whose local station-3
anchor was reached by a neighbor station-2 segment in any of the passes
`X-W+1` to `X-1` (ownership history). The reference of
`rtl/core/tests/track_finder_tb.cpp` never filled `Window::owned_before`, so it
kept those tracks, and `make -C rtl/core/tests test` failed on main at
15e1e48 in 16 of the 24 random seeds in A and 20 of 24 in B:

```
random seed 22: 500 passes, 13019 checks, 26 mismatches
random seed 23: 500 passes, 13019 checks, 32 mismatches
FAIL
```

The reference now fills `owned_before` the way `model/src/sector_model.cpp`
does. It keeps the local station-3 anchors that the ownership check reached in
each pass, hands those of the `W-1` passes before to `assemble`, removes an
owned track ahead of the duplicate and history checks, and lets no owned track
cancel another. A core reset clears this history with the track history.

## Runs

`track_finder_tb --seeds 24 --passes 500` of each variant (the ten directed
scenarios and 24 random seeds), built with Verilator at `-j 3`:

| Reference | A | B |
|---|---|---|
| main at 15e1e48 (no ownership history) | 16 of 24 seeds fail | 20 of 24 seeds fail |
| with the history | all pass, 13,625 tracks kept | all pass, 13,991 tracks kept |
| with the history, `owned_history_` never filled (planted) | 16 of 24 seeds fail, 13,680 kept | 20 of 24 seeds fail, 14,081 kept |

The planted run was made once by hand on a copy of the testbench and is not
part of the make target. The whole target (`make -C rtl/core/tests test`,
lint, four-state run, extrapolation units, corrupted runs and empty
expectations included) passes with the new reference.
