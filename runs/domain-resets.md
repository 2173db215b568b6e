# Domain resets at one edge

## Cause

Up to ddf3a9c the sequencer set `link_reset_left`, `link_reset_right` and
`core_reset` through the asynchronous set of their synchronizers, straight from
the `clk_ctrl` register `reset_held`. Only the release passed two flops of the
domain clock. Every unit takes these resets as a synchronous input, so the rise
was an unsynchronized crossing, and two units whose reset nets differ by d took
it at different edges whenever it rose within d before an edge. The placement
of A at 96eb677 gave 12.45 ns from the link reset register to SRAM A's
chip-enable pad register alone. The frame-in-flight rules need the forwarder,
the receive pairs, the transmitters, the SRAM ports and, at a resync, the core
to take the reset at fixed edges against each other. `tx_reset_skew` gives each
unit's reset input its own delay of 0 to 5 ns and fails at ddf3a9c
(`runs/top-level-reset-skew.md`).

## Fix

We mended it in three steps, each driven by a failing run.

* The request crosses into `clk_core` through two flops and is taken at the
  start of tick 0. Each word domain takes its bit by the falling edge in the
  middle of word phase 2 (20.83 ns later, inside the listed core-to-falling-word
  window) and registers it at the start of the next crossing. Every unit takes
  its reset through its own `unit_reset` register in `rtl/mtf_top.v`, kept
  apart in synthesis, so the net from the domain reset to the unit is a timed
  path of one clock. The asynchronous set now comes only from a control reset,
  a lost machine clock and the link PLL reset, and for the word domains also
  from the divider hold, which stops the word clocks at once. The control unit
  tests first failed with "domains in reset before the link PLL" until the
  divider hold and the lost clock were added to the set.
* With the resets about 50 ns later than before, `OUTPUT_RUNNING` fell ahead of
  the link resets, and `tx_reset_in_flight` showed sorter and match frames in
  flight flagged before the reset. The output now stops on the domain resets as
  seen in `clk_ctrl`. The register bus refuses a domain's registers until its
  reset is seen released (`reset_held` is the request or the seen reset).
* At a resync the neighbor outputs still sent `IDLE` frames in place of
  forwarded frames of the crossings before the reset. The stretched resync
  pulse realigned the receivers some 75 ns before their link reset, and a core
  reset taken at the start of tick 1 cleared `LC` in the cycle in which the
  left word domain samples it. The receivers now realign through their link
  reset alone, and the core reset follows one crossing after the link requests,
  so the core units clear `LC` and their records at the start of tick 0, as in
  operation, and the transmitters and the forwarder take their link reset a word
  cycle before the core stops.

The full top-level set at 29bc0bc then failed two more cases in A and B.
`counters_core_link_reset` saw the early count of link 5 rise from 150 to 256
across the core reset: `reset_held` now falls together with `reset_seen`, so
the register bus's first counter stage reopened a cycle before its freeze ended
and took the first count after the reset as a step from the count before it
(found with a probe of the bus's restart flag, not committed). The stage now
opens with the freeze (b9c173d). `tx_link_resets` took the outputs of the other
side as held 200 ns after the write, and the first flagged frame now came up to
221 ns after it; that allowance is now 300 ns.

The top-level testbench needed two further changes. The reset writes of the flight
cases close 12 slots before the pause, not 9, because the link resets now rise
145 to 185 ns after the closing bit (80 to 110 ns at ddf3a9c) and the realized
case needs the rise 2 to W+3 slots before the pause. The check that each
reset reached the outputs in every word cycle of the frame now asks that the
writes close in every word cycle, and that the rise reaches every output at one
word cycle of its frame, which is what the mend makes of it.

## Results

| Run | RTL | A | B |
|---|---|---|---|
| `tx_reset_skew`, skew seed 1, first hook (each delay applied one rise late) | ddf3a9c, testbench of 6f6afed | 195 of 196 | 195 of 196 |
| `tx_reset_skew`, skew seed 1, corrected hook | c38e087 | not run | 195 of 196: a forwarded frame in flight with a bad CRC-7 on output R at pause 2 |
| `tx_reset_in_flight` | first step only | sorter and match frames in flight flagged at each kind of reset | the same |
| `tx_reset_in_flight` | with the output stopped on the seen resets | 11 checks fail, neighbor frames at `RESYNC` | 11 checks fail, the same |
| `tx_reset_in_flight` | with the core reset a crossing later | 11 checks fail, the same | 11 checks fail, the same |
| `tx_reset_in_flight` | 29bc0bc | 96 of 96 | 96 of 96 |
| `tx_reset_skew`, skew seed 1 | 29bc0bc | 197 of 197 | 197 of 197 |
| `rtl/shell/tests/ctrl/run.sh` | 29bc0bc and b9c173d | 29 of 29 cases | |
| full top-level set but `divider_random_parity` | 29bc0bc | 33 of 36: `edge_three_sector` (listed), `counters_core_link_reset`, `tx_link_resets` | 35 of 38, the same three |
| `tx_link_resets` report of the 29bc0bc captures with the 300 ns allowance | b9c173d | 73 of 73 checks | 73 of 73 checks |
| full top-level set but `divider_random_parity` | b9c173d | 35 of 36, `edge_three_sector` the listed miss | 37 of 38, the same |
| `tx_reset_skew`, skew seeds 2 (up to 7 ns) and 4 (up to 5 ns) | b9c173d | 197 of 197 each | |
| `tx_reset_skew`, skew seeds 2 and 3 (up to 5 ns) | b9c173d | | 197 of 197 each |

```
PASS each of units 1 to 23 took a reset in flight after a delay of its own: units 1 2 3 ... 23
PASS pause 1 RESYNC, every unit of its domains drew a delay: 23 of 23 units, delays 352 to 4958 ps
PASS RESYNC writes closed in each word cycle of the sorter frame: word cycles 0 1 2
PASS RESYNC reached sorter at one word cycle of the frame: word cycles 0
```

## Not checked

The skew hook delays a unit's input by at most 5 ns, and a reset still rises
only on `clk_ctrl` edges, 5 ns apart against the crossing. The asynchronous set
of the domain reset registers is not bounded by any check beyond the
`clk_ctrl` rows of `flow/xclock_windows.csv`; its rise meets running clocks
only at a control reset or a lost machine clock, when the link restarts anyway.
