# Frames in flight at a link reset

A sorter frame whose word 0 had left when a right link reset or a resync reached the right
word domain went out with the ranks of words 1 and 2 set to 0 and a CRC-8 that was valid over
the zero ranks. The transmitter fixes the kind of a frame before word 0, but the SRAM ports
cleared their read pipelines and held `rank_next_slot0` and `rank_next_slot1` low under the
link reset, so the rank enables stayed low for the rest of the frame, and the late rank enters
the CRC through the same enables. On the neighbor links the forwarder cleared its send flag and
selects at a left link reset, so a forwarded frame in flight ended in `IDLE` words, whose
CRC-7 is valid for about 1 frame in 128.

The crossing of the frame in flight is complete (specification, Complete crossings), so the
frame must go out as the model gives it. We let it finish instead of failing its CRC, so no
complete crossing is lost at a reset.

## Changes

* The SRAM ports stop new reads at the pads (chip enable, as before) and in the read pipeline,
  but the reads already issued run out: the pipeline, its bypass flags and the held write
  address and data take no reset. The bypassed write data is copied beside the rank output.
* OE rises at the third edge that samples the reset, from two age registers beside the pads.
  With OE raised at the first edge, as before, the SRAM released the bus before the slot-1 read
  of the frame in flight returned.
* The forwarder applies a link reset at its next decision (a register reset under the decision
  enable), so a frame it has started is sent whole.
* Each receive pair puts its deserializer into reset two word cycles after the link reset
  instead of one. The IDDRX2F outputs clear at its reset, and the last word of a forwarded frame
  in flight is still taken from them (rotations 9 to 11 use the newest nibble unregistered).

The frame kind, the flagged idle frames while a domain is held and the restart at a frame
boundary are as before.

## Unit tests

`make unit-reset-phases` (in CI) starts a link reset in each word cycle of a frame at 0.3,
3.9, 4.5 and 8.1 ns after the word edge (Verification, Unit tests at link resets).

| Test | 52f01e1: frames in flight wrong with a valid CRC | Mended: wrong with a valid CRC |
|---|---|---|
| output `reset-phases` A, B (144 resets each) | 96, 96 | 0, 0 (all 144 whole) |
| output `reset-phases-full` A, B (600 each) | 400, 400 | 0, 0 (all 600 whole) |
| link `reset_phases_a`, `_b` (2,160 each, 2,451 and 2,752 forwarded frames cut before word 2) | 20, 19 | 0, 0 (all whole) |

The first mended version (3ea34e9, OE still raised at the first edge) failed the output test
on every reset in word cycle 0, with rank 2 and the CRC unknown because the strict SRAM model
drives nothing once OE is high:

```
MISMATCH sorter frame in flight, record 183, reset in word cycle 0 at +300 ps: got 8150200e022dxX0cxx with unknown bits, model 8150200e022d060c2c
```

The project's SRAM model in the top-level testbench leaves out OE timing, so the top-level
set did not show it.

## Top-level set

`tx_reset_in_flight` (six each of `RESET_LINK_RIGHT`, `RESYNC` and `RESET_LINK_LEFT` at five
times against the frame) fails 5 of 96 checks on the RTL of 52f01e1 in A and B, and at
0415a06 the frame in flight equals the model's on every output at every reset (48 of 48 in
each variant). The full set at 0415a06 passes but for the listed `edge_three_sector`
(`top-level-full-set.md`, `top-level-reset-in-flight.md`).

## Timing

Out of context at 160 MHz (`rtl/shell/tests/link/timing.sh`, final figures):

| Unit | 52f01e1 | Mend |
|---|---|---|
| boundary_forwarder | 241.08 / 239.69 MHz (seeds 1, 3) | 241.90 / 233.92 MHz (seeds 1, 3, 16cabcc) |
| timing_station_path | 158.48 / 156.57 MHz (seeds 1, 3) | 156.18 / 148.99 MHz (seeds 1, 3, 16cabcc), 157.11 MHz (seed 2, 3ea34e9) |

The station path misses 160 MHz at 52f01e1 as well. Its worst paths at the mend run from a
receiver's hand-over verdict into the tap-scan load counter enable (6.40 ns) and from a
receiver's rotation register into the forwarder's held word 0 (6.71 ns); neither passes
through a register that the mend changed. The first form of the forwarder change put the
reset into the decision logic; 16cabcc moved it to the register reset. `make -C
rtl/shell/tests/output seeds` at 3ea34e9: 12 runs, none below 160 MHz (rank path 199.2 to
213.3 MHz). The later SRAM port and pad changes (8b0f45c, 96eb677) were not timed out of
context; they were checked only in the placements below.

Placed without routing (seed 1, `--no-route`), A at 79d57b4 and at 8b0f45c each showed a new
worst path from the mend, fixed in the commit that followed:

| Commit | Right word clock, worst full-cycle path | Estimate |
|---|---|---|
| 79d57b4 | SRAM A's write slot data, placed beside the control registers, through the bypass into the sorter pins | 13.42 ns |
| 8b0f45c | link reset through the OE age LUT into SRAM A's OE pad register | 13.82 ns |
| 96eb677 | link reset into SRAM A's chip-enable pad register, as before the mend (11.98 ns into the DQ release registers at b25540b) | 12.45 ns |

At 96eb677 seed 1 gives A core 80.41, left word 73.39, right word 60.78 and ctrl 90.38 MHz,
and B 48.52, 64.57, 65.33 and 71.40 MHz (`pnr-A.md`, `pnr-B.md`).

## Not checked

The link resets are set asynchronously by the reset synchronizers and taken as a synchronous
input everywhere. The simulations have no skew between registers, so a reset that reaches two
registers of the forwarder or the transmitters in different cycles was not tried (README, known
issues). No routed design exists for either variant.
