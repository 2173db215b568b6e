# Tap scan on busy links

A station link whose frames carried a segment in most crossings never
aligned. The scan counted, per pair and rotation, the crossings whose bits
matched the fixed bits of an `EMPTY` or `IDLE` frame, and a setting was good
only with 16 matches in a dwell of 64. Segment frames have no fixed bits on
pairs 0 and 1, so a link with `EMPTY` frames in fewer than a quarter of the
crossings gave no good setting at all, and a link with no `EMPTY` frame gave
not a single match.

Every legal frame passes its CRC-7 and carries a legal format, so the scan now
counts frames that pass both. The CRC covers the bits of all three pairs, and
it passes only when every pair has its right rotation, so the pairs can no
longer be searched one by one. The scan first acquires the three rotations
together: the taps step together, and at each setting one rotation triple is
tried per crossing until a frame passes and the triple then holds 8 frames in
a row. The first run of three settings held by one triple fixes the slot, and
the taps go to its centre. Each pair is then swept alone against the other
two, within two rotations of its acquired one, and takes the centre of its
longest run as before. The specification (Link receiver) gives the rule, the
times and the reasons why a wrong setting is not taken, and
`rtl/shell/tests/link/scan_criterion.py` enumerates the wrong rotations of
`EMPTY` and `IDLE` streams.

## Results

Link unit tests (`make -C rtl/shell/tests/link test`, `planted`) at d848b92.
The new cases align from the first crossing in traffic and were run once on
the receiver of main with the same testbench:

```
receiver_align_all_segments: FAIL loss: 8 errors ERROR crossing 25700: not aligned by the limit: first scan
receiver_align_83: FAIL loss: 8 errors ERROR crossing 25700: not aligned by the limit: first scan
```

```
pass  receiver_align_all_segments
pass  receiver_align_all_seg1
pass  receiver_align_83
pass  receiver_align_busy_skewed
pass  receiver_align_busy_late
pass  receiver_neighbor_align_busy
pass  scan_criterion
48 passed, 0 known misses, 0 failed
caught  scan_criterion --criterion format
18 planted faults caught, 0 missed
```

| Case | Traffic from crossing 0 | main | d848b92 |
|---|---|---|---|
| `receiver_align_all_segments` | SEG1 or SEG2 in every crossing | not aligned | aligned at 15,910, realigned after a loss |
| `receiver_align_all_seg1` | SEG1 in every crossing | not aligned | aligned at 15,895 |
| `receiver_align_83` | SEG1 in 83 %, EMPTY in the rest | not aligned | aligned at 15,910 |
| `receiver_align_busy_skewed` | as the first, pairs skewed by 1.5, -2.0 and 0.7 ns | not aligned | aligned at 18,235 |
| `receiver_align_busy_late` | as `align_83`, 13.0 ns late | not aligned | aligned at 9,790 |
| `receiver_neighbor_align_busy` | neighbor link, segments in 90 % | not aligned | aligned at 15,940 |
| `receiver_any_station_busy` | EMPTY of every station accepted | known miss | passes |
| `receiver_nominal` | EMPTY until the scan ends | aligned at 25,282 | aligned at 15,895 |

Across the suite a first scan ends 6,300 to 22,000 crossings after reset. The
spread comes from the acquisition, which spends 1,730 crossings at each setting
where some pair samples a bit edge. The sweeps take about 9,600 crossings.

Out of context (`make -C rtl/shell/tests/link timing`, 160 MHz aim, station
and neighbor receiver, routed figures):

| | main | d848b92 |
|---|---|---|
| LUT4 / CCU2C / FF, station receiver | 589 / 116 / 529 | 578 / 74 / 444 |
| TRELLIS_COMB after packing, station receiver | 959 | 808 |
| station receiver, seeds 1 to 3 | 202.5, 201.2, 196.2 MHz | 193.0, 183.1, 186.4 MHz |
| neighbor receiver, seeds 1 to 3 | 191.0, 200.1, 196.1 MHz | 175.4, 182.5, 202.1 MHz |
| `handover_crc_ok`, seeds 1 to 3 | 4.71, 4.48, 4.44 ns | 4.46, 4.80, 4.84 ns |

A first version kept a hit counter, verdict and run tracker in every pair and
took 700 LUT4. Only the swept pair uses them, so one set now serves it, and
the rotation-wrap rule left the run tracker because the sweep never leaves the
acquired slot. The first version also computed the acquisition's centre in
the cycle that ends the run, through three carry chains into the tap targets,
and reached 129.9 MHz. The centre is now loaded in the first cycle of LOAD.
The neighbor receiver's worst path at seed 1 is the run-length compare into
the state enable (5.7 ns).

Top level, `make -C tb test-CASE` in A and B. The first runs were at b3b5b59
(the receiver of ba08498, before the verdict and run tracker were shared), the
second at d848b92, and `align_busy_resync` again at f7752b7 with the latest
version of its testbench. Its run at d848b92 failed in the comparison script
only, because the script was replaced under the running case by the merge.

| Case | A, b3b5b59 | B, b3b5b59 | A, d848b92 | B, d848b92 |
|---|---|---|---|---|
| `basic` | pass, 456 s | pass, 449 s | pass, 251 s | pass, 258 s |
| `errors` | pass, 455 s | pass, 454 s | pass, 258 s | pass, 258 s |
| `reset_link` | pass, 511 s | pass, 501 s | pass, 290 s | pass, 288 s |
| `align_busy_resync` | pass, 515 s | pass, 502 s | pass at f7752b7, 159 s | pass at f7752b7, 167 s |

At ae811b7, with the latest testbench, `basic`, `errors` and `reset_link` pass
again in A and B in 127 to 158 s each, on a less loaded host.

On main `align_busy_resync` fails in A and B: no station link aligns within 2 ms of
the resync.

```
PASS station links carry a segment in at least 83 % of the filler crossings, link 4 in every one: 13168 crossings, EMPTY 1717 1767 1746 0, SEG2 1568 1590 1608 0, segments in 87.0 86.6 86.7 100.0 %
PASS station link 1 aligned within 0.66 ms of the resync: aligned 0.2769 ms after the resync, LINK_ALIGN read set 0.297 ms after it
PASS sorter frames after the resync equal the model at the latency before it: 244 of 244 equal, latency 270834 to 270834 ps, before 270834 to 270834 ps
```

With one jitter seed and steps of 100 ps the unit testbench now keeps a frame
in its own slot from 10.8 ns early to 14.1 ns late, where the per-pair scan
kept it from 10.6 ns early to 14.2 ns late.

## Not checked

- The full top-level set, the clock-loss cases and `lc_single_link`, whose
  dark links now search for up to 55,000 crossings before they restart, were
  not run.
- The scan needs three common tap settings at which all three pairs are in
  their eyes. No test has the jitter and skew at which the eyes fail to
  overlap.
- The probability figures for segment traffic assume random CRC bits. A stream
  that repeats one segment payload was not enumerated.

## Chance passes and sparse CRC errors

The full top-level set on the frame-check scan failed two cases in A and B
that passed with the scan before it.

`crc_after_resync` gives every ninth filler frame a bad CRC after the resync,
and no link realigned (`sorter output not running after 3000 us`). A setting
held only when its triple passed 8 frames in a row after the first pass and
the skipped frame, a window of 10 frames, so one bad frame in nine always
broke it.

`input_phase_window` at 13.0 ns lost a few frames after station link 1
aligned 26,500 crossings after the other three. A trace in a copy of the
receiver (not committed) showed its search at each of settings 0 to 15 pass
three wrong triples by chance and never reach (11, 11, 11), which the other
links held over those settings. The search count ran on every advance, also
over the triples put back after a chance pass, so three chance passes left
the last triple of the order tried in the search's last crossing, whose
verdict came after the search had ended. The search then wrapped to (0, 0, 0)
and repeated the same three chance passes at every setting, 1,744 crossings
apart, a multiple of the 16 labels. At setting 16 the triple (0, 0, 0) of the
next slot held, so the link was a crossing late.

```
TR tb_top.dut.receiver[0].unit 1096516667 pass setting 0 rot a76 search 1533
TR tb_top.dut.receiver[0].unit 1101500000 searchover setting 0
TR tb_top.dut.receiver[0].unit 1140116667 pass setting 1 rot a76 search 1533
TR tb_top.dut.receiver[0].unit 1755716667 pass setting 16 rot 000 search 1
```

The search count now steps back with the triple when it is put back, and
the verdict that follows a rejected triple, which is still that triple's own,
is skipped. Every triple is judged once per setting, and a search ends 1,728
triples after it began. A setting now holds when its triple passes 8 frames
before it fails a second one. `scan_criterion.py` checks the new rule: a
wrong rotation of an `EMPTY` or `IDLE` stream passes at most 4 frames in any
9. A setting that no triple holds took 1,736 to 1,752 crossings in the link
unit tests, so the worst-case scan becomes about 67,000 crossings (1.7 ms)
and the resync bounds of `input_phase_spread` and `align_busy_resync` 1.73 ms.

The unit testbench has two new knobs, a bad CRC in every n-th frame from a
realign request on and the word at which the link reset leaves. A station 1
receiver at 13.0 ns without jitter showed the lost triple for 4 of the 24
reset words tried, 29, 32, 44 and 47.

| Run | 30ded10 | e43f4e1 |
|---|---|---|
| `receiver_realign_sparse_crc`, 0 ns | not aligned after the request | aligned 16,886 crossings after it, taps 40 |
| `receiver_realign_sparse_crc_late`, 13.0 ns | not aligned after the request | aligned 6,338 crossings after it, taps 24 |
| `receiver_window_late_station1`, reset word 29 | not aligned by 25,700 (rotation 0 at settings 16 to 31) | aligned at 8,122, taps 28, rotation 11 |
| `receiver_window_late_station1_busy`, reset word 44 | not aligned, then latency 3 crossings | aligned at 8,139, taps 28, rotation 11 |
| `crc_after_resync` A and B | FAIL, not running after 3 ms | PASS, links aligned 0.27 ms after the resync |
| `input_phase_window` A, 13.0 ns | FAIL, link 1 aligned 0.66 ms after the others, 1 sorter and 14 neighbor frames differ | PASS, the four links aligned within 16 crossings |
| `input_phase_window` B, 13.0 ns | FAIL, 2 sorter, 2 match and 10 neighbor frames differ | PASS |

With one jitter seed and steps of 100 ps, the unit testbench still keeps a
frame in its own slot from 10.8 ns early to 14.1 ns late.

Top level at e43f4e1, `make -C tb test-CASE` in A and B, each case built once
per variant and run two at a time per variant:

| Case | A | B | Figures |
|---|---|---|---|
| `crc_after_resync` | pass, 219 s | pass, 230 s | all four links aligned 10,788 crossings after the receivers restarted |
| `input_phase_window` | pass, 155 s | pass, 161 s | at 13.0 ns all four station links aligned within 16 crossings, 8,169 crossings after the relock |
| `input_phase_spread` | pass, 163 s | pass, 167 s | aligned 0.291, 0.277 and 0.291 ms after the strikes, bound 1.73 ms |
| `align_busy_resync` | pass, 208 s | pass, 210 s | station links aligned 0.268 to 0.269 ms after the resync, first data frame at 0.288 ms |
| `basic` | pass, 168 s | pass, 173 s | |
| `errors` | pass, 162 s | pass, 167 s | |
| `reset_link` | pass, 193 s | pass, 203 s | |
| `lc_single_link` | pass, 258 s | pass, 271 s | a single station link could have taught `LC` in 24,048 crossings and did not, label 5 taught by three links |
| `resync_edge_traffic` | pass, 196 s | pass, 202 s | |
| `align_empty_frames` | pass, 164 s | pass, 169 s | |
| `drift` | pass, 176 s | pass, 180 s | |
| `clock_loss_stopped_low` | pass, 335 s | pass, 351 s | |
| `clock_loss_stopped_high` | pass, 364 s | pass, 362 s | |
| `tx_link_resets` | pass, 330 s | pass, 339 s | |
| `lc_late_link` | pass, 235 s | pass, 241 s | |
| `counters_core_link_reset` | pass, 415 s | pass, 430 s | |
| `idle_label_core_reset` | pass, 228 s | pass, 253 s | |
| `config_before_lock` | pass, 230 s | pass, 234 s | |

Link unit tests at e43f4e1: 54 passed, 0 known misses, 0 failed, and 18
planted faults caught. Out of context (`UNITS="link_receiver
neighbor_receiver receiver_at_pins" make -C rtl/shell/tests/link timing`,
160 MHz aim, routed):

| | d848b92 | e43f4e1 |
|---|---|---|
| LUT4 / CCU2C / FF, station receiver | 578 / 74 / 444 | 588 / 80 / 447 |
| TRELLIS_COMB after packing, station receiver | 808 | 834 |
| station receiver, seeds 1 to 3 | 193.0, 183.1, 186.4 MHz | 192.2, 181.4, 184.8 MHz |
| neighbor receiver, seeds 1 to 3 | 175.4, 182.5, 202.1 MHz | 192.3, 197.0, 198.8 MHz |
| `handover_crc_ok`, seeds 1 to 3 | 4.46, 4.80, 4.84 ns | 4.55, 4.51, 5.19 ns |
| neighbor receiver at its pins | not reported | no figures, placement did not finish |

The receiver at its pins (`receiver_at_pins`) stayed in the static placer's
strict legalisation of 831 cells for 70 minutes on seeds 1 to 3 and was
stopped, so the target failed on it. The receiver of 30ded10 at its pins
stayed there too (814 cells, 41 minutes on seed 1, stopped). The frame-check
receiver has no routed figure at its pins.

### Not checked

- The 1,800 crossings that the scan bound allows per failing setting are
  above the 1,736 to 1,752 seen in the unit tests, not derived. A stream in
  which wrong triples pass far more often than 1 frame in 128 would lengthen
  every setting.
- A setting holds through one bad frame. Bad CRCs denser than one in nine
  were not run.
- The rest of the full top-level set was not rerun.
- The receiver at its pins was not placed, with this receiver or the one
  before it.
