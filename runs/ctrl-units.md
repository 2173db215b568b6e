# Shell control units, timing alone

Each control unit was synthesized alone with `synth_ecp5 -nowidelut` and placed and routed
out of context on the LFE5U-85F-8 in CABGA554 (`--placer static`), every clock a third
faster than in the design. The script is `rtl/shell/tests/ctrl/unit_timing.sh`, and it fails
when a clock misses its target or is not reported.

```
rtl/shell/tests/ctrl/unit_timing.sh build/ctrl/timing_1 1
rtl/shell/tests/ctrl/unit_timing.sh build/ctrl/timing_2 2
rtl/shell/tests/ctrl/unit_timing.sh build/ctrl/timing_3 3
```

## Results

Maximum frequency in MHz after routing, seeds 1, 2 and 3.

| Unit | Clock | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| register_bus | clk_ctrl | 66.67 | 113.0 | 113.6 | 116.1 |
| clock_sequencer | clk_ctrl | 66.67 | 194.3 | 195.8 | 196.5 |
| clock_sequencer | clk_core, clk_word_*, clk_machine | 106.67, 160, 53.33 | > 1000 | > 1000 | > 1000 |
| crossing_strobes | clk_core | 106.67 | 304.0 | 300.8 | 324.4 |
| crossing_strobes | clk_word_left | 160 | 543.8 | 393.1 | 454.1 |
| crossing_strobes | clk_word_right | 160 | 486.4 | 368.9 | 423.9 |
| crossing_strobes | clk_cross | 53.33 | 1154.7 | 1154.7 | 1154.7 |
| spy_buffer | clk_word_left | 160 | 204.8 | 205.5 | 182.5 |
| spy_buffer | clk_ctrl | 66.67 | 107.6 | 99.3 | 103.7 |
| table_commit | clk_core | 106.67 | 308.9 | 295.7 | 313.5 |

The spy buffer's clk_word_right launches only into clk_word_left and has no path of its own.

| Unit | LUT4 | FF | CCU2C | EBR | DPR16X4 |
|---|---|---|---|---|---|
| register_bus | 1,516 | 1,862 | 126 | 1 | 6 |
| clock_sequencer | 188 | 195 | 92 | 0 | 0 |
| crossing_strobes | 46 | 68 | 12 | 0 | 0 |
| spy_buffer | 716 | 727 | 12 | 35 | 0 |
| table_commit | 33 | 195 | 3 | 0 | 0 |

The spy buffer takes 35 EBR, 23 for entries 0 to 1023 (1024 x 18 each) and 12 for entries
1024 to 1535 (512 x 36 each). Most of its LUTs form the two 13-to-1 word multiplexers of the
read window, one per bank, which moving the bank select behind them did not shrink.

## Spy buffer write enable

The first run of the spy buffer met clk_word_left at 171 MHz after routing, but the placer's
estimate was 147.65 MHz (FAIL at 160), and the critical path ran from the post-trigger counter
through the capture state into the EBR address and enable pins:

```
Info:      logic  0.18  3.83 Source link_reset_left_LUT4_C_Z_LUT4_C_Z_LUT4_D_1.F
Info:    routing  1.80  5.64 Net ..._Z[0] (53,47) -> (24,46)
Info:                          Sink bank_high.0.11.ADA1
Info: 1.32 ns logic, 4.52 ns routing
```

We moved the write decision to the end of word phase 2, where commands are applied, and the
bank write enables are now flip-flops that are high in the phase 0 slot. clk_word_left went
from 171 MHz to 205 MHz on seed 1.

| clk_word_left, seed 1 | Before | After |
|---|---|---|
| placer estimate | 147.65 (FAIL) | 202.14 |
| routed | 171.29 | 204.79 |

## Cross-clock paths

nextpnr prints cross-clock paths without checking them. The longest in these runs were
1.45 ns (spy buffer, clk_word_right to clk_word_left) and 1.39 ns (spy buffer status to
clk_ctrl). Two paths need windows tighter than the pair windows of `flow/xclock_windows.csv`:

- the word phase capture in `crossing_strobes` (clk_core to each word clock) is launched at
  the start of tick 1 and taken by the word edge 4.17 ns later, so it must stay under 4.17 ns
  less the skew between the core and word clock nets (0.9 ns here, alone);
- the divider phase detector samples each word toggle at the core edges and reads the timed
  parity only while the toggle arrives between 0 and 4.17 ns after the core edge.

## Not checked

Hold and minimum delays of the cross-clock paths are not reported. The placement is out of
context, so the routed design will differ, and the runs say nothing about skew between the
link PLL clock nets. The asynchronous paths from the control domain into the core (the staged
table entry, 160 bits held by the handshake) are not bounded by any window.

## Register bus: configuration copies and status synchronizers

The routed A showed a control-to-left-word path from the register bus's
`edge_right_value` into the forwarder's edge compare, with no synchronizer.
The four `CONFIG` fields now reach their units through copies in the unit's
domain: `EDGE_LEFT` and `EDGE_RIGHT` in `clk_word_left`, `ETA_REGION` and
`SECTOR_PARITY` in `clk_core`. Every `CONFIG` write, and the end of a control
reset, flips a toggle. Each domain passes the toggle through two flip-flops
and loads all of its fields at the edge after it sees the change, three to
four cycles of its clock after the write. The bus unit test checks that the
copies change only on edges of their own clock; a copy of `EDGE_LEFT` clocked
by `clk_ctrl` fails it (`FAIL ... CONFIG copies change on their own clock
edges`, tried once and removed).

Other control-domain values that reach another domain without a synchronizer:

- `spy_post_trigger` (`SPY_CONTROL`) is read by the spy buffer in
  `clk_word_left` when a `SPY_STOP` command is applied. The command passes a
  synchronized toggle, so the value is stable only if `SPY_CONTROL` is written
  before `SPY_STOP` and not while a stop is pending. The interface document
  does not state that order.
- `output_running` from the clock sequencer was sampled directly by both
  neighbor transmitters in `clk_word_left`, by two registers at once. It now
  passes a two-flop synchronizer in the transmitter, as in the output
  transmitter.

The table commit and the rank write are held by their request and
acknowledge handshakes, the resync is stretched and synchronized in the top
level, and the spy buffer's read side runs on `clk_ctrl`.

### Status synchronizers

The 48 Gray counters, the taps and the rotations had two flip-flops per bit in
the control domain (1,164 flip-flops), although the bus reads one counter per
cycle and one link per register read. The first stage stays per bit. The
counters' first stage is held while their domain is frozen, from the cycle of
the reset request on, because its input is one cycle younger than that of the
old second stage. The second stage now sits behind the multiplexers: one 8-bit
register and a live flag for the counter that the scan reads next, and the
fetch's `read_value` register for the taps and rotations, which is loaded
five cycles after the fetch sets the address. The counters test, with link and
core resets during counting, passes with six simulator seeds.

`synth_ecp5 -nowidelut` of `register_bus` alone, with `nextpnr-ecp5
--out-of-context --pack-only` for the LUT sites:

| Register bus | LUT4 | CCU2C | FF | DPR16X4 | EBR | LUT sites after packing |
|---|---:|---:|---:|---:|---:|---:|
| main (c70217d) | 1,516 | 126 | 1,862 | 6 | 1 | 1,882 |
| with the `CONFIG` copies (ff62bbe) | 1,535 | 126 | 1,891 | 6 | 1 | 1,901 |
| one stage per bit (3bad9a3) | 1,648 | 126 | 1,318 | 6 | 1 | 2,014 |

The flip-flops fall by 544, but the LUT count rose by about 110. Variants of
the same logic (the next counter index from a register, the old two-stage taps)
gave 1,586 to 1,648 LUT4, so most of the rise is in how ABC maps the read and
counter multiplexers, not in added function. The rest of the bus is its
function: the SPI framing, a 32-bit read multiplexer over about 600 bits of
registers and status, the counter scan and the table staging.

Out of context with `UNITS="register_bus rtl/shell/register_bus.v clk_ctrl:66.67
clk_word_left:160 clk_core:106.67" rtl/shell/tests/ctrl/unit_timing.sh DIR SEED`
at 3bad9a3 the bus meets every clock with all three seeds. The worst
`clk_ctrl` path runs from the address register through the write decode into
a staging register's enable (seed 1), or through the read multiplexer into
`read_value` (seeds 2 and 3).

| Register bus | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| `clk_ctrl` (target 66.67 MHz), before | 113.0 | 113.6 | 116.1 |
| `clk_ctrl`, after | 127.8 | 127.6 | 127.6 |
| `clk_word_left` copies (target 160 MHz) | 422.8 | 474.8 | 534.2 |
| `clk_core` copies (target 106.67 MHz) | 660.1 | 591.4 | 698.3 |
| `clk_ctrl` to the copies, longest | 1.26 ns | 1.45 ns | 1.39 ns |

Hold and the routed copies in the full design were not checked.
