# Murphi runs of the event builder

`make -C murphi model` and `make -C murphi planted`, rumur v2025.02.02-1, the
generated C compiled with `cc -std=c11 -O2 -mcx16`, on a host busy with other
jobs (load about 25). Times are the verifier's own and exclude generation and
compilation. The runs below are of the models with the exact edge rule.

## Models

| Model | W | States | Rules fired | Time | Verdict |
|---|---|---|---|---|---|
| builder_messages | 2 | 5,456 | 96,920 | 1 s | no error, 13 covers hit |
| builder_messages | 3 | 11,892 | 191,676 | 1 s | no error, 13 covers hit |
| builder_pipeline | 2 | 3,908 | 14,478 | 0 s | no error, 8 covers hit |
| builder_pipeline | 3 | 47,510 | 170,274 | 1 s | no error, 8 covers hit |

`make model` took 28 s of wall time with generation and compilation. Each run
also proves the liveness property "pass sequence advances". Lines from the
W = 3 pipeline log:

```
cover "bypass into the last neighbor slot" hit 84 times
cover "edge station-2 segment kept out of the bypass" hit 9606 times
cover "edge station-2 segment dropped at age W" hit 5013 times
	47510 states, 170274 rules fired in 1s.
```

## Planted faults

Each fault is a diff in `murphi/planted/`, applied to the W = 2 model. All 20
were caught with the failure that their first line names.

| Fault | Model | Failure |
|---|---|---|
| reset_port | messages | frame delivered into reset |
| learn_neighbor | messages | LC learned from a neighbor frame |
| learn_first_aligned | messages | LC not learned while an aligned station link carried the label |
| sender_hold | messages | age table misclassifies a station segment |
| second_as_seg1 | messages | unexpected segment for a station label |
| neighbor_table | messages | accepted segment read by no pass |
| late_read | messages | segment read by a pass that its rules exclude |
| early_timeout | messages | segment cleared before a pass that reads it |
| slot_order | messages | slot 1 filed before slot 0 |
| late_timeout | messages | label holds segments beyond its timeout |
| stuck_passes | messages | pass sequence advances (liveness) |
| edge_age_w | messages | accepted segment read by no pass |
| ownership_slots | messages | segment cleared before a pass that reads it |
| no_bypass | pipeline | window differs from the segments filed by its deadline |
| newest_bypass | pipeline | window differs from the segments filed by its deadline |
| edge_bypass | pipeline | window differs from the segments filed by its deadline |
| spec_timeout | pipeline | segment written to the label being cleared |
| stale_valid | pipeline | slot ownership differs from the filing |
| valid_slot | pipeline | slot ownership differs from the filing |
| pipeline_stuck | pipeline | pass sequence advances (liveness) |

## Exact edge rule

Both models follow the edge rule of the specification. The station builder of
the message model is station link 1 standing for any station link, and a
nondeterministic edge bit per frame makes it the station 2 link carrying an
edge station-2 segment. Such a segment is filed for the passes after its own
crossing only, so one of age `W` would be read by no pass, which `edge_age_w`
shows. In the pipeline model the edge segment skips the bypass, and the
reference leaves it out of the window read in its own crossing (`edge_bypass`).

The neighbor builder keeps `W` slots per label, its main window reads slots 0
and 1, and its ownership window slots 0 to `W-1-k` of label offset `k`.
Neighbor frames now start at age 3, the earliest that the forwarder timing
allows. With that, a neighbor label overflowing is an error in both models, and
neither reaches it. The earlier runs delivered neighbor frames from age 1 and
found station-2 segments lost to overflow.

Five planted diffs no longer applied to the changed models and were made again
with the same change at the same place (`early_timeout`, `late_timeout`,
`newest_bypass`, `no_bypass`, `slot_order`). `stale_valid` now stops on "slot
ownership differs from the filing" where it stopped on "slot 1 valid without
slot 0" before: with neighbor frames from age 3 the path to the earlier
invariant is longer than the one to the filing check, and the fault is caught
either way. Three faults of the new rules were added (`edge_age_w`,
`edge_bypass`, `ownership_slots`).

## Findings

Four faults are rules of the specification's text, so their traces are
counterexamples to it. `neighbor_table` is the present acceptance table, which
files a neighbor segment of station 1, 3 or 4 at age `W+2` that no pass reads.
`sender_hold` is the present rule for second segments, which sets no limit: a
second segment held 12 crossings behind busy crossings arrives at age 12 and is
counted early. `spec_timeout` and `stale_valid` are the earlier timeout at the
end of slot `L+W`, whose clear met the write of a `SEG2` of age `W`, and
`learn_first_aligned` is the earlier learning rule, which waited for the first
station link to align even while it sent `IDLE`. The present text already has
the later timeout and learning from any station link. The covers show that a
station-2 neighbor segment can be lost to overflow. The fixes are in
`murphi/spec_additions.rst` and the cases in `murphi/counterexample_tests.md`.

## History

| Step | States | Rules fired | Time | Result |
|---|---|---|---|---|
| messages, both builders in one state | not reached | | killed at 30 min | no verdict |
| one builder per run, store rotated to LC = 0 | 171,400 | 18,637,376 | 110 s | no error |
| crossing rule split by core state | 170,800 | 3,322,800 | 8 s | no error |
| pipeline W = 3, labels modulo 8 | 7,775,975 | 26,036,078 | 189 s | no error |
| labels modulo W+4, pass flag held for the crossing | 6,859,373 | 21,810,190 | 96 s | no error |
| neighbor ages from 1 | 602,314 | 1,909,190 | 4 s | no error |
| exact edge rule, neighbor ages from 3, W slots (pipeline W = 3) | 47,510 | 170,274 | 1 s | no error |

The first message model held a station and a neighbor builder together, and
their stores multiplied. The two share only `LC` and the resets, so the builder
is now chosen at power-up and the runs add instead. Keeping the store rotated so
that `LC` reads 0 removed the 16 rotations of each state. The first rotation
turned the wrong way, and the timeout invariant fired on a fresh segment. The
power-up choice also allowed station link 2 as the modelled builder, which had
no crossing rule, and the liveness property failed on it.

Most of the time in the early message runs went to the guards of 360 rule
instances per state. Splitting the crossing rule by core state cut the rules
fired five times. In the W = 3 pipeline most of the 189 s was the liveness
proof, because half the states had no pass. The pass flag now holds for the
whole crossing, labels run modulo `W+4`, and neighbor frames start at age 1, as
a forwarded frame cannot be younger.

The first pipeline model followed the earlier table, with the window read in
tick 1 and a bypass of the same-cycle write. It passed once the timeout had
moved to slot `L+W+1`. The present table reads the window in tick 0 with the
incoming segment bypassed, and the model was rewritten to it. The message model
was changed at the same time to file the frames of the crossing that teaches
`LC`, as the case files do.

## Not checked

* Planted faults run only at W = 2, where a neighbor label has two slots, so
  the third slot of variant B is checked by the W = 3 runs alone.
* Neighbor frames younger than age 3 are not delivered, because the forwarder
  cannot send them. A case file can still hold them, and the C++ model and the
  RTL then file them by the same table, but that is not model-checked.
* The two boards are not modelled together. That an edge station-2 segment
  reaches the neighbor's ownership windows of the same passes rests on the
  forwarder timing in the specification (Edge deadline).
* The store's read ports, a window held in shifting registers, counters other
  than the late and early classes, segment fields and the CRC are outside the
  models, as `murphi/spec_additions.rst` lists.
* A station-link label offset that changes without realignment is not
  modelled.
* The C++ model still follows the present acceptance table at age `W+2`, so
  T4 will fail against it until the table is amended.
