# Neighbor builder: ages 0 to 2 are early

A forwarded frame is received by the neighbor three slots after its station
frame (specification, Edge deadline), so a forwarder that follows the rules
never delivers a neighbor segment younger than 3. The neighbor builder still
filed ages 0 to `W+1` (`timely` in `rtl/core/event_builder.v`,
`EventBuilder::file` in the model). A label error on a station link of the
sending board, which the specification tolerates (a station-2 link one label
ahead, for example), then brings a young frame that the neighbor files. Its
ownership window removes the neighbor's own station-3 track in a pass in
which the sending board does not use the segment, so no board reports the
muon, and a label can receive more than its `W` segments.

Neighbor ages 0 to 2 are now dropped and counted early in the RTL
(`FIRST_AGE`, both in `too_early` and in `timely`, so the bypass of the newest
label of a neighbor main window is never taken) and in the model
(`first_accepted_age`). The acceptance table of the specification has the
new rows, and the bound of `W` segments per neighbor label now holds for any
label. The newest label of a neighbor main window (age 2 when it is read)
therefore stays empty, as the specification already derived for frames from a
forwarder. The change keeps the line numbers of the two drawn faults of
`tests/faults.csv` in `event_builder.v` (lines 93 and 167).

## Unit tests

`rtl/core/tests/builder` (`make test`, seeds 1 and 2, 200,000 crossings per
configuration). Directed cases that fed the neighbor builder ages 1 and 2
now feed ages 3 and up with the same purpose: T3, T6, T7, T11, T12, T13 and
T14. T2 sends a neighbor frame of age 2, which must be counted early and
filed nowhere, and then the same label at age 3. T10, which overflowed a
neighbor label with ages 1 to 3, now sends ages 2, 3 and 4: the first is early
and the others fill both slots. The random test no longer requires neighbor
segments filed at ages 0 to 2 or a neighbor overflow, since neither can
occur.

| Run | RTL of main at 15e1e48 | This change |
|---|---|---|
| T2 and T10 on A_neighbor | fail (planted as `A_neighbor-young_neighbor`, the old acceptance) | pass |
| all six configurations, seeds 1 and 2 | not run | pass |
| planted faults | 24 | 25, all caught with the checks their first line names |

```
A_neighbor seed 1: random: 200000 crossings, 36054 filed, by age 0 0 0 21518 14536, late 37941, edge late 0, early 56267, overflow 0, ...
B_neighbor seed 1: random: 200000 crossings, 45352 filed, by age 0 0 0 12828 19543 12981, late 34687, edge late 0, early 50223, overflow 0, ...
planted A_neighbor-young_neighbor: caught by T2
planted A_neighbor-young_neighbor: caught by T10
planted A_neighbor-young_neighbor: caught by random pulses
```

Planted faults that changed:

- `A_neighbor-young_neighbor` is new: the acceptance of main.
- `A_neighbor-no_overflow_count` became `A_station1-no_overflow_count`, caught
  by random pulses, because a neighbor label can no longer overflow.
- `B_neighbor-two_slots` (overflow after two slots in B) is caught by T11 and
  random pulses and no longer by the random ownership window. The third slot
  of a B neighbor label only ever holds a station-2 segment of age `W+2`,
  which the ownership window of its arrival slot takes through the bypass, so
  the window is the same with the fault.
- The others were rebased on the new lines, unchanged.

The model's unit tests `builder_age_table_with_label_wrap`,
`builder_timeout_clears_after_last_read` and the two neighbor window tests of
`test_tracks.cpp` follow the new table, and the first two fail with the
earlier model. The neighbor overflow test files its four frames in one slot,
which no link can deliver.

## Rates and cases

The generated traffic delivers no neighbor frame younger than 3, so the
neighbor links' early counters stay at 0 in all seven runs of
`make -C model model-stats` and no case file changes for this reason.

## Not checked

- The out-of-context timing of the builders (`make -C rtl/core/tests/builder
  timing`) was not run again. The change adds one compare of the age against
  3 to the acceptance, which feeds the slot write of the builder loop.
- The overflow logic of a neighbor builder is now unreachable with one frame
  per slot and is kept.
