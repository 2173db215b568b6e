# Receive window and the rotation wrap

A pair whose first bit arrives between 11.5 and 14.6 ns late sees the rotation-11 eye at the low taps and, after the wrap to rotation 0, the eye of the next slot at the high taps. The receiver took the longer of the two runs, so near the late end of its range the delivery slot was set by the widths of two eyes. At 13.0 ns late the unit testbench shows how close that was (`Vtb_link_receiver +test=basic +seed=42 +phase_ps=13000 +trace`):

```
SCAN setting 14 tap  56: good 111 rotation 11 11 11 best 42 37 35 other  0  1  2
SCAN setting 15 tap  60: good 001 rotation 11 11 11 best 17 13 10 other  2  2  4
SCAN setting 16 tap  64: good 000 rotation 11  0  0 best  9  3  4 other  3  2  1
SCAN setting 17 tap  68: good 010 rotation  0  0  0 best 15 19 13 other  1  2  0
SCAN setting 18 tap  72: good 111 rotation  0  0  0 best 50 46 46 other  0  1  1
```

The run before the wrap held 15 settings and the run after it 14, so one setting lost to jitter or traffic would have moved the frame a crossing later. Without jitter the earlier record put the change at 13.05 to 13.10 ns.

## Fix

The scan now takes a run after the wrap only when no run before it has three good settings (0c3c8c0). The wrap is a fall of more than six rotations between two good settings. The first version compared `found + 6` in four bits, which wrapped for rotations 10 and 11 and took every run there for a wrap; the compare is now in five bits. The slot changes where the rotation-11 eye cut by tap 0 keeps fewer than three good settings, and the specification's input phase window (4.1 ns early to 13.0 ns late) keeps 1.2 ns from it.

Phase sweep with the unit testbench's receiver (`Vtb_link_receiver +test=basic +phase_ps=P +seed=S`, jitter 250 ps peak, seeds 1 to 3 late and 1 to 2 early, at 87619ec):

| First bit | Taps, rotation | Delivery |
|---|---|---|
| 13.6 to 14.2 ns late | 16 down to 4, rotation 11 | own slot, every seed |
| 14.3 ns late | 52, rotation 0, or pairs apart and a new scan | next slot or no lock |
| 14.4, 14.5 ns late | 48 and 44, rotation 0 | next slot |
| 10.4 to 10.6 ns early | 40 to 48, rotation 0 | own slot |
| 10.7 ns early | 52, rotation 0, or pairs apart and a new scan | own slot or no lock |
| 10.8 to 11.2 ns early | 4 to 12, rotation 11 | previous slot |

Before and after, with the tests added to `rtl/shell/tests/link`:

| Test | First bit | Receiver at 60f63c8 | Receiver at 0c3c8c0 |
|---|---|---|---|
| `receiver_window_late` | 13.0 ns late | own slot, tap 28 | own slot, tap 28 |
| `receiver_window_late_jitter` | 13.0 ns late, 500 ps jitter | own slot | own slot |
| `receiver_before_wrap` | 14.0 ns late | next slot, tap 64, FAIL | own slot, tap 8 |
| `receiver_after_wrap` | 14.5 ns late | next slot | next slot |

## Size

`yosys synth_ecp5 -nowidelut -top link_receiver` of the station receiver alone with `crc7` and `lvds_rx_pair`:

| Receiver | LUT4 | CCU2C | TRELLIS_FF |
|---|---:|---:|---:|
| 60f63c8 (as on main) | 540 | 110 | 493 |
| 0c3c8c0 | 562 | 116 | 517 |

Each pair keeps four flags and the rotation of its latest good setting, and the five-bit compare takes two carry cells. The six receivers grow by about 200 LUT sites.

## Not met or not checked

- `make -C rtl/shell/tests/link test` at 87619ec: 34 pass, `receiver_any_station_busy` is the known miss, and the six `forwarder_directed`, `forwarder_random` and `forwarder_busy` runs fail with a serial lag of 3 crossings against 4. Main at 396605e fails them the same way with its own receiver, so the cause lies in the merged transmitter change, not in the wrap rule. In that testbench the forwarded frames reach the right receivers about 12.4 ns late, near the end of the window.
- The eye positions come from the DELAYF and IDDRX2F simulation models, and the jitter is uniform. The slot change was located at 250 ps only.
- The timing of the receiver with the wrap rule was not run.
- `LC` is now taught by `label_vote`, a majority of the station links. Alone it maps to 42 LUT4, and `ltp` gives five levels from a voter bit to the learn strobe, where the first-link rule took 21 LUT4 and two levels. The strobe and the label feed the six builders in the filing tick, and the core with the vote was not placed or timed.
