# Transmitters through link resets, and the neighbor IDLE label at a core reset

Every LVDS serializer was reset with its link domain, so each output sent all-zero words for
the whole of a link reset or resync, and a receiver downstream lost its frame position. The
sorter and match transmitter also cleared its word select, rank enables, records and frame
labels in the reset while its one-hot word flags ran on. The release is not aligned to a
frame, so word 0 of the first frame came out zero, the early CRC covered that zero word, and
the frame left with a valid CRC, label 0 and no defined kind. The neighbor transmitters shared
the serializer reset, and after it they took the forwarder's cleared send label. Separately,
`crossing_label_left` in `mtf_top.v` was formed from the core's `LC`, which a core reset clears
to 0, so the neighbor IDLE label jumped to 4 at the reset and again when `LC` was learned.

We now reset each serializer only while its side's divider is held (`divider_run` low), through
a two-flop release on its own word clock, so the load parity and the latency are those of the
first start after every clock restart. A link reset only forces the frames that start while it
is high to flagged idle. The output transmitter's records, labels, word select and rank enables
have no reset, so they follow the word flags and count on through the hold. The neighbor
transmitter flags its IDLE words while held and counts its label on until the crossing after
the forwarder's first decision, then follows the send label again. The crossing label loads
only when `LC` has stepped by one since the last crossing, so it stands still from a core
reset until the crossing after `LC` is learned.

## Unit testbenches

`rtl/shell/tests/output`, `make tx`: three link resets in traffic (1, 3 and 30 crossings) with
the serializers reset only at the start, every frame checked except those that leave while the
serializers are held and a data frame whose last words leave in the first crossing of a reset.
`tx-bad` plants the old serializer reset, the label restart and the cleared word select.

| Output transmitter | `tx` B, project models | `tx-bad` plants |
|---|---|---|
| before (main, testbench without the serializer port) | FAIL, 90 mismatches (label 0 after the first reset, zero frames in each hold) | not applicable |
| after | PASS, 594 frames (443 data), 563 spy frames, latency 58633 ps | all three rejected with `MISMATCH sorter frame` |

`make tx` also passes for A and with the strict models, `make flags`, `flags-bad` and `netlist`
pass.

`rtl/shell/tests/link`, cases `forwarder_resets_a` and `forwarder_resets_b`: the left link held
for 3 crossings from word phase 1, 120 from phase 2 with the crossing label standing still from
slot 5990 to 6200 (as in a resync), and 2 word cycles from phase 0, in random edge traffic. The
slots in flight at each start are left out. Every other decoded frame must equal what the port
sent, with `IDLE` frames carrying the label of their slot.

```
before  ERROR crossing 5006 side 0: decoded 000000000 crc 0, sent cdadc8a6e in slot 5002
before  HELD 2 decoded frames sent while the link was held
before  FAIL resets: 3 errors
after   CHECKED 3980 slot outputs, 12160 decoded frames; left 9 delayed 8 dropped, right 4 7
after   HELD 236 decoded frames sent while the link was held
after   PASS resets
```

With the IDLE label taking the send label at once after a reset (the `following` term removed)
the case fails at every release, for example `decoded cdadc8277 crc 1, sent cdadc8a6e in slot
5002`. The whole link set gives `42 passed, 1 known misses, 0 failed`.

## Top level

`reset_link` holds both link domains for 7.4 µs from 1750.0 µs. Frames at the pins, from
0.2 µs before the reset to 2 µs after its release, in A:

| Output | before (main): frames, bad, unlocks | after: frames, flagged while held, bad | label steps other than +1 |
|---|---|---|---|
| sorter | 82, 3 bad, unlocked for the hold | 383, 295 of 295, 0 | before 1, after 0 |
| match | 82, 3 bad, unlocked for the hold | 383, 295 of 295, 0 | before 1, after 0 |
| neighbor L and R | 78 each, 3 bad, unlocked for the hold | 383 each, 295 of 295, 0 | before 1, after 0 |

B gives the same figures after the mend. Latency is unchanged: 270.834 ns in A and 295.834 ns
in B on every frame of `basic`, `reset_link` and `reset_core`.

The cases below ran on the RTL of this change with the `tx_link_resets` testbench merged in,
from a clean build of the top-level testbench, and `tb/verdict.py` passes all ten.

| Case | A | B |
|---|---|---|
| `basic` | pass, 156 s | pass, 153 s |
| `reset_link` | pass, 208 s | pass, 211 s |
| `reset_core` | pass, 162 s | pass, 159 s |
| `idle_label_core_reset` | pass, 196 s (failed before, see `runs/top-level-config-spy-label.md`) | pass, 214 s |
| `tx_link_resets` | pass, 340 s (26 checks failed before) | pass, 345 s (26 failed before) |

`idle_label_core_reset` checks 24,894 IDLE frames on output L in A with no jump, at least
3,321 per core reset.

`tx_link_resets` makes a resync, `RESET_LINK_RIGHT` held 5.9 µs and `RESET_LINK_LEFT` held
10 µs in traffic and checks every frame of the four outputs through and after each. Before the
mend it fails 26 checks in A and B. After it all 74 checks pass in both, for example:

```
PASS sorter frames whole with a valid CRC through and after RESYNC: 26780 frames in 26780 crossings, 0 with a bad CRC, 0 losses of frame lock
PASS sorter sends flagged idle frames during RESET_LINK_RIGHT: 227 good frames, 226 crossings, 227 flagged idle
PASS neighbor output L IDLE labels count on by one per crossing through and after RESYNC: 26778 frames, 0 jumps
```

## Out-of-context timing at 160 MHz

`make seeds` in `rtl/shell/tests/output`, and `make timing` in `rtl/shell/tests/link` with
`UNITS` set to the four units that hold the neighbor transmitter. Before is the RTL of main at
494740e, after the RTL of this change, both on the same host under load, seeds 1 to 3.

| Unit | before (MHz) | after (MHz) |
|---|---|---|
| rank path (sorter and both SRAM ports) | 201.2, 188.7, 208.3 | 198.1, 195.8, 210.5 |
| match transmitter | 247.4, 245.9, 264.6 | 233.1, 208.2, 247.8 |
| `neighbor_transmitter` | 288.4, 288.4, 271.9 | 250.2, 286.8, 262.5 |
| `timing_forward_path` | 223.5, 241.3, 221.2 | 226.7, 231.3, 225.5 |
| `timing_station_path` | 157.4, 161.1, 165.3 | 168.4, 153.4, 159.4 |
| `timing_station_edges` | 118.6, 120.2, 121.4 | 119.2, 116.8, 117.8 |

The rank path takes 389 LUT4 and 512 flip-flops (390 and 512 before), the match transmitter 179
and 265 (180 and 265) and the neighbor transmitter 45 and 40 (41 and 38). The output units and
the neighbor transmitter meet 160 MHz on every seed before and after. The station path misses
160 MHz on one seed before and two after. Its worst paths start in the station receivers and
end in the forwarder's held-frame choice in both, logic that this change does not touch, so we
read the spread as placement noise. The neighbor transmitter's worst path runs from
`label_last` to a serializer stand-in before and after, 3.47 to 3.68 ns before and 3.49 to 4.00
ns after, against 6.25 ns. The edge path unit stays at its known 117 to 121 MHz.

## Not run or not checked

* The full top-level set, the four-state run, synthesis of the whole design and place and route
  were not run. The shell alone was synthesized for A with `flow/synth_shell.tcl` and builds.
  Its netlist changes, so the locked shell placement must be made again, which was not done.
  The new reset path from `divider_run` into the word domains is a control to word crossing of
  the kind the link reset synchronizers already use, and the cross-clock check on a routed
  design was not rerun.
* A data frame in flight when a right link reset starts keeps a valid CRC while the SRAM ports
  drop its outstanding ranks. No check covers that frame.
* After a clock restart the outputs stay low only until the dividers start, and send flagged
  idle frames through the divider check. In the bring-up of `reset_link` in A the sorter
  monitor locks 133 ns after each of four divider starts and unlocks at each of three divider
  retries, where before it first locked at 62.41 µs, after the whole sequence. A downstream
  receiver can therefore align on frames of a divider that is then found on the wrong parity
  and restarted. This was not checked against the requirements' relock budget beyond
  `reset_link` passing.
