# Full top-level set with the port mends

## Domain resets at one edge, b9c173d

The full set was run at b9c173d, which takes the domain resets at one clock
edge and adds `tx_reset_skew`, in A and B side by side (four cases at a time
each, on a host also running a place and route of B and other simulations).
`divider_random_parity` was left out.

| Variant | Cases | Pass | Listed miss | Not listed | Not run |
|---|---:|---:|---:|---:|---|
| A | 36 | 35 | `edge_three_sector` | none | `divider_random_parity` |
| B | 38 | 37 | `edge_three_sector` | none | `divider_random_parity` |

At 29bc0bc, before the counter freeze and the 300 ns allowance of
`tx_link_resets`, `counters_core_link_reset` and `tx_link_resets` failed in
both variants as well (`runs/domain-resets.md`). `tx_reset_in_flight` took
955 s (A) and 1,005 s (B), `tx_reset_skew` 1,004 s and 1,045 s.

## Frames in flight mend, 0415a06

The full set was run again at 0415a06, which lets the frame in flight at a link reset go out
whole and adds `tx_reset_in_flight`, in A and B side by side (five cases at a time each, on a
host also running two placements and a CI run). `divider_random_parity` was left out.

| Variant | Cases | Pass | Listed miss | Not listed | Not run |
|---|---:|---:|---:|---:|---|
| A | 35 | 34 | `edge_three_sector` | none | `divider_random_parity` |
| B | 37 | 36 | `edge_three_sector` | none | `divider_random_parity` |

`tx_reset_in_flight` passes all 96 checks in 848 s (A) and 856 s (B). An earlier run of the
set at 3ea34e9, before the OE and bypass changes to the SRAM ports, gave the same verdicts
without the new case.

## Port mends, b25540b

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

## The first frame-check scan

The same set was run on a candidate that also held the first tap scan that
judges each setting by the frame's CRC-7 and format. `align_busy_resync`
passed there in A and B, but two cases failed in both variants:

```
FAIL crc_after_resync_A 599s seed1: comparison failed
  pause 0: sorter output not running after 3000 us
FAIL input_phase_window_A 189s phase13000: comparison failed
  sorter frames equal the model: 643 of 644 equal
  neighbor output R equals the model: 622 of 632 equal
```

`crc_after_resync` gives every ninth frame after the resync a bad CRC, and the
acquisition needed a pass and then eight more in a row, so the links never
aligned. At the window's late end station link 1 aligned 0.87 ms after the
others, a crossing late, because the search skipped the right rotation triple
at every setting (`runs/tap-scan.md`). That scan was kept out of b25540b.

## With the repaired scan, commit 64a037f

The scan that holds a setting through one bad frame and judges every triple
once per setting was merged at 64a037f, and the whole set was run again in A
and B.

| Variant | Cases | Pass | Listed miss | Not listed | Not run |
|---|---:|---:|---:|---:|---|
| A | 34 | 33 | `edge_three_sector` | none | `divider_random_parity` |
| B | 36 | 35 | `edge_three_sector` | none | `divider_random_parity` |

`align_busy_resync`, `crc_after_resync` and both phase window cases pass in A
and B (211 to 225 s, 210 to 217 s, 163 to 180 s), and so do `lc_single_link`
and `resync_edge_traffic`.
