# Full top-level set with the port mends

The full set was run at b25540b, which holds the transmitter, counter, spy,
IDLE label and deserializer reset mends and the new cases for them, in A and
B side by side (`make -C tb test-CASE VARIANT=X`, seven or six cases at a
time on a host running other jobs). `divider_random_parity` was left out: it
takes more than an hour with the sequential tap scan.

| Variant | Cases | Pass | Listed miss | Not listed | Not run |
|---|---:|---:|---:|---:|---|
| A | 34 | 32 | `edge_three_sector`, `align_busy_resync` | none | `divider_random_parity` |
| B | 36 | 34 | `align_busy_resync` | `edge_three_sector` | `divider_random_parity` |

`edge_three_sector` in B fails with 1 of 23 edge muons that had no segment
held or dropped reported by no sector. It fails in the same way at 494740e and
on each of the four mend branches, so it was never a pass of the full set in B.
It is now listed for B as well. `align_busy_resync` fails its 14 checks in both
variants, because the tap scan of this commit does not align links without
`EMPTY` frames.

Every other case passes. Run times were 3 to 12 minutes per case, the longest
`latency_all_ranks_resets`, `counters_board_reset` and `counters_core_link_reset`.

## A frame-check scan that was not merged

The same set was run on a candidate that also held a tap scan judging each
setting by the frame's CRC-7 and format. `align_busy_resync` passed there in
A and B, but three cases failed in both variants:

```
FAIL crc_after_resync_A 599s seed1: comparison failed
  pause 0: sorter output not running after 3000 us
FAIL input_phase_window_A 189s phase13000: comparison failed
  sorter frames equal the model: 643 of 644 equal
  neighbor output R equals the model: 622 of 632 equal
```

`crc_after_resync` gives every ninth frame after the resync a bad CRC, and the
acquisition needed a pass and then eight more in a row, so the links never
aligned. At the window's late end one station link aligned 0.87 ms after the
others and then lost input frames. That scan was kept out of this commit.
