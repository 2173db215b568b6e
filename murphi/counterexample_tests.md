# Event builder counterexample tests

Each counterexample of the Murphi models, and each collision that their covers
show, is written below as a directed case for the builder. Variant A (`W` = 2)
is used unless a case says otherwise, and `LC(n) = n mod 16` as in the case
files. A frame is written as its type and label (`SEG1 5`), and a neighbor
segment as its station and label. Pass `X` of a station builder is read in
tick 0 of slot `X+W`, its main neighbor window in slot `X+W+1` and its
ownership window in slot `X+W+2`. The source names the planted fault in
`murphi/planted/` or the cover that the case comes from.

## T1 Second segment of the oldest label

Source: `newest_bypass` (window differs from the segments filed by its deadline).

| Slot | Station link 2 |
|---|---|
| 5 | `SEG1 5` (a), crossing 5 has a second segment |
| 6 | `SEG1 6` (b) |
| 7 | `SEG2 5` (c), age 2 |
| 8 | `EMPTY 8` |

Expected: label 5 holds a in slot 0 and c in slot 1, label 6 holds b. The
window of pass 4 holds a, that of pass 5 holds a, c and b, with c taken from
the incoming frame, and that of pass 6 holds b. No counter moves. In variant B
the link carries `SEG1 6` and `SEG1 7`, and `SEG2 5` arrives in slot 8 (age 3)
and must be in the window of pass 5.

## T2 Second segment of the newest label

Source: `no_bypass` (window differs from the segments filed by its deadline).

| Slot | Station link 2 | Left neighbor |
|---|---|---|
| 6 | `SEG1 6` (b), crossing 6 has a second segment | |
| 7 | `SEG2 6` (d), age 1 | |
| 8 | `EMPTY 8` | station 3, label 6, age 2 (e) |
| 9 | `EMPTY 9` | station 3, label 6, age 3 (e3) |

Expected: the station window of pass 5 (slot 7) holds b and d under label 6,
and so does pass 6. No forwarder delivers a neighbor frame younger than 3, so e
is dropped and counted early, and the main neighbor window of pass 5 (slot 8)
is empty. e3 is in the main window of pass 6 (slot 9) and in the ownership
windows of passes 5 and 6.

## T3 Clear of a label in the slot of its last write

Source: `spec_timeout` (segment written to the label being cleared) and
`stale_valid` (slot 1 valid without slot 0). Both use the clear at the end of
slot `L+W` of the earlier text.

Stimulus: T1, then `SEG1 5` (d, crossing 21) on station link 2 in slot 21 and
`EMPTY` in slots 22 and 23. A neighbor form on the right neighbor link: station
1, label 5 in slot 8 (age 3), station 2, label 5 in slot 9 (age 4), and
station 3, label 5 in slot 24 (f, age 3).

Expected: the station label 5 is empty from tick 1 of slot 8 on, and the
neighbor label 5 from tick 1 of slot 10. The windows of passes 20 and 21 hold
d alone in slot 0 of label 5, and the neighbor windows hold f alone. No
overflow is counted. With the earlier timing and a valid update in which the
set wins over the clear, slot 1 of label 5 keeps c after slot 0 is cleared, d
is filed beside it, and c reappears in pass 20.

## T4 Neighbor segment at age W+2

Source: `neighbor_table` (accepted segment read by no pass).

| Slot | Left neighbor | Right neighbor |
|---|---|---|
| 9 | station 1, label 5, age 4 | station 2, label 5, age 4 |

Expected with the amended table: the left segment is dropped and counted late.
The right segment is filed and appears in the ownership window of pass 5
(slot 9) and in no main window. Under the present table the left segment is
filed, read by no pass and not counted.

## T5 First station link silent while LC is learned

Source: `learn_first_aligned` (LC not learned while an aligned station link
carried the label).

Stimulus: a resync at slot 40. Station link 1 realigns on `IDLE` frames with a
good CRC (its front end stopped) and keeps sending `IDLE`. Station links 2 to
4 realign and send `EMPTY` and `SEG1` frames with their crossing labels, the
first in slot 40.

Expected: `LC` takes label 8 from station link 2 in slot 40, the segments of
slot 40 on links 2 to 4 are filed, and the sorter output resumes at the fixed
latency. Under the rule of the earlier text, which learned from the first
station link to align, `LC` is never learned and the output stays flagged.

## T6 Neighbor frames before LC is learned

Source: `learn_neighbor` (LC learned from a neighbor frame) and the cover
"neighbor frame while learning".

Stimulus: a core reset at slot 40. Every station link is not aligned in slots
40 to 43 while both neighbor links deliver segments of labels 7 to 10 (age 1).
Station link 1 delivers `EMPTY 12` in slot 44, and the neighbor link a segment
of label 9 (age 3).

Expected: nothing is filed and no counter moves in slots 40 to 43. `LC` is
learned in slot 44 from station link 1, and the neighbor segment of slot 44 is
filed and in the main window of pass 9 in that slot.

## T7 Frames during a core reset

Source: `reset_port` (frame delivered into reset).

Stimulus: a core reset held for three crossings from slot 40, all links aligned
and carrying `SEG1`, `SEG2` and neighbor segments throughout.

Expected: no segment is filed and no builder counter moves while the reset is
held. The first crossing after the release teaches `LC`, and its segments are
filed under it.

## T8 Second segment held for 12 crossings

Source: `sender_hold` (age table misclassifies a station segment).

| Slot | Station link 1 |
|---|---|
| 5 | `SEG1 5`, crossing 5 has a second segment |
| 6 to 16 | `SEG1` with the crossing's label |
| 17 | `SEG2 5`, age 12 |

Expected by the table: the `SEG2` is dropped and counted early, although it is
12 crossings late. The frame breaks the sender limit of 8 crossings. Held for
16 crossings it would arrive with age 0 and be filed under crossing 21, which
the board cannot detect, so no case covers that.

## T9 SEG1 for a station label that holds a segment

Source: `second_as_seg1` (unexpected segment for a station label).

| Slot | Station link 1 |
|---|---|
| 5 | `SEG1 5` (a), crossing 5 has a second segment |
| 6 | `SEG1 5` (b), the second segment sent with the wrong type |

Expected: the label error counter of link 1 counts b (label 5 against `LC`
6), and b is filed in slot 1 of label 5. The windows of passes 4 and 5 hold a
and b. The models treat this frame as unexpected, since a sender that follows
the link rules never sends it.

## T10 One neighbor label in every slot it can take

Source: `slot_order` (slot 1 filed before slot 0), `valid_slot` (slot
ownership differs from the filing) and the cover "neighbor overflow". The
neighbor builder drops every frame younger than 3, so one frame per slot
never fills more than the `W` slots of a label and the overflow of the earlier
case cannot occur.

| Slot | Left neighbor |
|---|---|
| 7 | station 1, label 5, age 2 (a) |
| 8 | station 3, label 5, age 3 (b) |
| 9 | station 2, label 5, age 4 (c) |

Expected: a dropped and counted early, b in slot 0, c in slot 1. The main
window of pass 5 (slot 8, b from the incoming frame) holds b alone, and the
ownership window of pass 5 (slot 9) holds b and c, of which the core takes c.

## T11 Station-2 neighbor segment in the third slot

Source: the cover "station-2 neighbor segment lost to overflow". Variant B,
whose neighbor builder now keeps three segments per label.

| Slot | Right neighbor |
|---|---|
| 8 | station 2, label 5, age 3 (s) |
| 9 | station 3, label 5, age 4 (t) |
| 10 | station 2, label 5, age 5 (u) |

Expected: u is filed in slot 2. The main window of pass 5 (slot 9) holds s and
t, and the ownership window of pass 5 (slot 10) holds s, t and u, of which the
core takes s and u.

## T12 Timeout boundaries

Source: `early_timeout` (segment cleared before a pass that reads it),
`late_timeout` (label holds segments beyond its timeout) and `late_read`
(segment read by a pass that its rules exclude).

| Slot | Station link 1 | Right neighbor |
|---|---|---|
| 5 | `SEG1 5` (a), crossing 5 has a second segment | |
| 6 | `SEG1 6` | |
| 7 | `SEG1 7` | |
| 8 | `SEG2 5`, age 3 | station 3, label 5, age 3 (g) |
| 9 | | station 2, label 5, age 4 (h) |

Expected: a is in the station windows of passes 4 and 5 and in no other, the
`SEG2` is dropped and counted late, and the station label 5 is empty from slot
8 on. g is in the main window of pass 5 (slot 8) and in the ownership windows
of passes 4 (slot 8) and 5 (slot 9). h is in the ownership window of pass 5
alone. The neighbor label 5 is empty from slot 10 on.

## T13 Core reset with a write in flight

Source: the cover "reset with a write in flight". The case needs the block
testbench, because case files place resets at slot boundaries.

Stimulus: station link 1 delivers `SEG1 8` in slot 40, and a one-cycle core
reset is asserted in tick 1 of slot 40. A second run asserts it in tick 0.

Expected: after the release the segment is in no window, every valid bit is
clear, and the first frames after the release teach `LC` and are filed.

## Fixes to the specification

* Event builder, Acceptance: the row for ages `W+1` and `W+2` files every
  neighbor segment at age `W+2`, but only the ownership window, which takes
  station 2 alone, reads that age (T4). Split the row as in
  `murphi/spec_additions.rst`, so that other stations are dropped and counted
  late at `W+2`.
* Link frames: the rule for `SEG2` sets no limit on how long a sender holds a
  second segment, so the modulo-16 age can misclassify it (T8). Add the limit
  of 8 crossings.
* Event builder, Pipeline: the name "newest-label bypass" suggests a bypass of
  the newest label only, which loses T1. Name it the bypass of the incoming
  segment and add the read schedule of `murphi/spec_additions.rst`.
* Verification, Points found while writing the model: "the loss falls on
  stations 1 and 4" is not true for every case, because a station-2 segment
  that arrives third for its label is lost too (T11).
* The earlier text cleared a label at the end of slot `L+W` (T3) and learned
  `LC` from the first station link to align (T5). The present Timeout and Link
  receiver sections already read as the models require.
