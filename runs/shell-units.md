# Shell after the pin regrouping: SRAM ports, sorter and match transmitters, spy buffer

The sorter link moved to the A/B pairs of bank 2, between the rank bits of SRAM A (right
end of bank 1) and SRAM B (upper end of bank 3), and the neighbor outputs moved to bank 6
beside the station inputs (`flow/pin_plan.md`). The sorter transmitter and both SRAM ports
now run on the right word clock, the match transmitter and the neighbor transmitters on the
left one. Every record and fit of the core enters a word domain on the falling word edge in
the middle of word phase 2, 8.33 ns after the core edge that launched it, so the only
core-to-word path that ends on a rising edge is the word phase toggle.

## Out of context at 160 MHz

`make seeds SEED_JOBS=2` in `rtl/shell/tests/output`, at commit 73720c9: each unit
synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5
--out-of-context --placer static` on seeds 1 to 3, at 160 MHz, a third faster than the word
clock. `timing_stubs.v` stands in fabric registers for the serializer and pad registers.
The rank path unit (`timing_rank_path.v`) is the sorter transmitter with both SRAM ports,
so the path from the SRAM input registers into the serializers is timed. The runs use
`--timing-allow-fail`, and `seed_summary.py` fails the target when a clock misses 160 MHz
or has no figure.

| Unit | Seed | Fmax (MHz) | Worst path | Delay (ns) | Logic levels |
|---|---|---|---|---|---|
| rank path (sorter and both SRAM ports) | 1 | 191.2 | `enable_rank_1` to the early CRC in `sorter_base` | 5.23 | 6 |
| rank path | 2 | 203.3 | `sram_a.write_slot_data` (bypass) to `sorter_base` | 4.92 | 5 |
| rank path | 3 | 202.1 | `frame_live` to `fit_word_0` (rising to falling edge) | 2.47 | 2 |
| match transmitter, A | 1 | 212.5 | `fit_match` to `spy_match_frame` (falling to rising edge) | 2.35 | 2 |
| match transmitter, A | 2 | 188.3 | `fit_match` to `match_sent` (falling to rising edge) | 2.65 | 2 |
| match transmitter, A | 3 | 207.0 | `fit_match` to `spy_match_frame` (falling to rising edge) | 2.41 | 2 |
| match transmitter, B | 1 | 193.5 | `fit_match` to the pair 2 serializer (falling to rising edge) | 2.58 | 2 |
| match transmitter, B | 2 | 183.3 | `fit_match` to `match_sent` (falling to rising edge) | 2.73 | 2 |
| match transmitter, B | 3 | 182.8 | `fit_match` to the pair 2 serializer (falling to rising edge) | 2.73 | 2 |
| SRAM port A | 1 | 242.9 | `next_address` to the address pad register (falling to rising edge) | 2.06 | 2 |
| SRAM port A | 2 | 249.2 | `next_address` to the address pad register (falling to rising edge) | 2.01 | 2 |
| SRAM port A | 3 | 248.3 | `core_valid` to the chip-enable pad register (falling to rising edge) | 2.01 | 2 |
| SRAM port B | 1 | 255.4 | `core_valid` to `hit_candidate` (falling to rising edge) | 1.96 | 2 |
| SRAM port B | 2 | 241.2 | `core_valid` to `hit_candidate` (falling to rising edge) | 2.07 | 2 |
| SRAM port B | 3 | 261.2 | `next_address` to the address pad register (falling to rising edge) | 1.91 | 2 |

A falling-to-rising path has half a word period, so its delay counts twice in the Fmax.
The logic levels count LUTs and carry cells.

The first version of these units missed 160 MHz in every run (110.0 to 130.2 MHz). Three
half-cycle paths set them: the captured slot-0 address through the 22-bit bypass compare
into `pipe_hit` (4.4 ns, five levels), the captured word 0 through the word multiplexer
into the early CRC (4.5 ns), and the frame state through the word 0 masks into the capture
(3.2 ns). The bypass compare now takes the registered pad address a cycle later, which the
held write address allows; the early CRC reads word 1 without the word 0 choice; and
`frame_live` and the present signs are registered with the frame state.

## Rank path

The words of the sorter frame are a registered base, or word 0 from the falling-edge
capture, with the ranks added by XOR under registered enables. The base of word 1 holds the
fits and that of word 2 the tail and the CRC of everything before the last rank. The enables
are formed a cycle ahead from `rank_next_slot0` and `rank_next_slot1` of the SRAM ports,
which are the valid bits of the next cycle. A rank bit therefore passes one LUT into
words 1 and 2 and two for the CRC bits of word 2, between the SRAM input register and the
serializer. The first sorter bit stays where it was: `make -C tb ci` measures 270.834 ns
in A and 295.834 ns in B on every frame, and the output unit testbench 37.8 ns from P5 to
the first bit with the strict models and 58.6 ns with the project's.

## I/O cell registers

nextpnr-ecp5 packs a `TRELLIS_FF` with the `syn_useioff` attribute, which Yosys's
`OFS1P3DX`, `OFS1P3BX` and `IFS1P3DX` mappings set, into the IOLOGIC of the pin it drives
or is driven by, and stops with an error when it cannot. `flow/iologic_check.py` checks
the packed netlist: every SRAM pin's pad takes its output from its own I/O logic with an
output register (the forwarded clock from the ODDRX1F), every load of a data pad is a used
input register in its I/O cell, every such register runs on `clk_word_right`, and only the
data pins' output enable comes from the fabric. `make pack-A pack-B` runs it, and
`flow/test_iologic.sh` plants four faults in a copy of B's netlist (an address register
taken out of its I/O cell, a rank bit read by a fabric flip-flop, a bypassed input register,
a chip enable driven from the fabric), each of which must fail.

```
96 SRAM pins, 22 read bits unused and without an input register
build/B/packed.json: 0 faults
```

Both variants pass at 82235b4 (`make pack-A pack-B`), and so do the four planted faults.

The 22 unused read bits are data bits 7 to 17 of both SRAMs, which only table writes use.

## Spy buffer

The entry is 408 bits per crossing, and the register bus reads it 32 bits at a time, so
the function needs the memory, one 13-way word multiplexer of 32 bits and the capture
control. The buffer had two banks (1,024 and 512 entries), each with its own word
multiplexer, and staged every entry in 552 flip-flops before writing it. It now has one
bank of 2,048 entries in 2048 x 9 blocks, and the left-side frames are written straight
from the registers that hold them for a crossing. The right-side frames (sorter and
neighbor inputs) are held on the right word clock from the end of word phase 2 and written
one word cycle later.

| Spy buffer | LUT4 | FF | CCU2C | EBR |
|---|---:|---:|---:|---:|
| before, alone (`synth_ecp5 -nowidelut`) | 716 | 727 | 12 | 35 |
| after, alone | 382 | 301 | 12 | 46 |
| before, packed B (TRELLIS_COMB, TRELLIS_FF under `spy.`) | 721 | 723 | | 35 |
| after, packed A at 73720c9 | 414 | 297 | | 46 |
| after, packed B at 82235b4 | 415 | 297 | | 46 |

The before figures in the design come from a packed B whose `spy_buffer.v` and
`mtf_top.v` equal those of c70217d. That B packed into 62,029 LUT sites and 69 block
RAMs, and B at 82235b4 packs into 61,410 LUT sites (73.4 %) and 80 block RAMs. The 11 more block RAMs are the price of one bank,
because 1,536 entries do not fill 2048 x 9 blocks.

## Place and route of A

`make pack-A` and `make -f flow/flow.mk pnr VARIANT=A`, static placer, seed 1, router1.
e3b6797 is the first version of these units, 73720c9 cuts the half-cycle paths that the
out-of-context runs showed, and 82235b4 keeps one record valid register per SRAM port.

| Clock | a60d319 (`runs/pnr-A.md`) | e3b6797 | 73720c9 | 82235b4 |
|---|---:|---:|---:|---:|
| clk_word_left, 120 MHz | 75.1 | 103.1 | 92.9 | 95.4 |
| clk_word_right, 120 MHz | 105.2 | 68.3 | 77.6 | 91.7 |
| clk_core, 80 MHz | 73.9 | 70.5 | 73.1 | 78.4 |
| clk_ctrl, 50 MHz | 96.9 | 95.9 | 96.7 | 103.5 |
| router1 | 1,292 s | 1,009 s | 1,089 s | 1,078 s |
| LUT sites | 37,643 (45.0 %) | 37,284 (44.6 %) | 37,317 (44.6 %) | 37,229 (44.5 %) |
| block RAMs | 58 | 69 | 69 | 69 |
| crossing pairs over their windows | 2 of 16 | 0 of 16 | 0 of 16 | 0 of 16 |
| hold violations | 0 | 0 | 0 | 0 |

```
Warning: Max frequency for clock       '$glbnet$clk_word_left': 95.36 MHz (FAIL at 120.02 MHz)
Warning: Max frequency for clock      '$glbnet$clk_word_right': 91.66 MHz (FAIL at 120.02 MHz)
Warning: Max frequency for clock            '$glbnet$clk_core': 78.41 MHz (FAIL at 80.00 MHz)
Info: Max frequency for clock            '$glbnet$clk_ctrl': 103.50 MHz (PASS at 50.00 MHz)
```

The core is not changed on this branch, so its figures show placement noise.

The SRAM A read data no longer crosses the device, and the left word clock lost that
worst path. Each word clock is now set by a half-cycle path, whose delay counts twice:

| Run | Clock | Worst path | Delay |
|---|---|---|---:|
| e3b6797 | clk_word_left | station deserializer through the forwarder's arrival and eligibility logic into `select_arrival` (full cycle) | 9.70 ns |
| e3b6797 | clk_word_right | captured record valid at X69/Y55 through three LUTs to SRAM A's chip-enable pad register at X110/Y0 | 7.32 ns |
| 73720c9 | clk_word_left | forwarder's `select_arrival` to the neighbor transmitter's falling-edge launch register at X3/Y59 | 5.38 ns |
| 73720c9 | clk_word_right | captured record valid at X64/Y17 through three LUTs to SRAM A's chip-enable pad register | 6.44 ns |
| 82235b4 | clk_word_left | station deserializer through the forwarder's arrival and send-order logic into `select_entry` (full cycle) | 10.49 ns |
| 82235b4 | clk_word_right | captured slot-1 address at X106/Y33 through two LUTs to SRAM A's address pad register at X56/Y0, 3.76 ns of it one route | 5.46 ns |

The record valid bit of the two SRAM ports was one register after synthesis, shared by
both ports' chip enables and placed between them, and the shared first LUT made the path
three LUTs deep. 82235b4 keeps a copy per port, and the right word clock then stops on SRAM
A's far address pins in bank 0. The slot-1 address is used a whole word cycle after its
capture, so registering it on the rising edge ahead of the pad multiplexer would leave only
the slot-0 address on a half-cycle path, through one LUT. Moving the five static SRAM A
controls (OE, CKE, ADV/LD and the two byte writes) to bank 0 would also keep the whole address
in bank 1, within columns 76 to 110. Neither was done on this branch.

The neighbor transmitters still launch each word on the falling left word edge, which was the strobe to the right serializers. Their
serializers now run on the left clocks, so the launch has half a word period where a
rising-edge load would have a whole one at the same latency.

`flow/xclock_check.py` now leaves the two edges of one clock to that clock's own
constraint; before, it took the half-cycle path of the right word clock for an unknown
clock pair. At 73720c9 every one of the 16 crossing pairs is inside its window, among them
core to left word 1.18 ns of 3.17 ns (the word phase toggle), core to the falling left word
edge 2.03 ns of 7.33 ns, core to the falling right word edge 2.80 ns of 7.33 ns and right
to left word 2.46 ns of 7.33 ns (the spy buffer's right-side frames). At 82235b4 the same
pairs are at 0.92, 2.34, 3.21 and 1.90 ns. The control to left word pair is at 6.52 ns
(73720c9) and 7.12 ns (82235b4) of 7.33 ns, from the register bus's `edge_left` value into
the forwarder, with no synchronizer.

## Word phase flags and the DQ release in reset

A full-size placement of A (static placer, seed 1) of the design before this
change, read with `tools/placement_paths.py`, showed word-clock paths far over
their budget, which is 4.17 ns for a half-cycle path at 120 MHz:

| Clock | Edges | Path | Delay |
|---|---|---|---:|
| clk_word_right | rising to falling | `link_reset_right` through the `sram_a.pads.write_drive` LUT to `sram_a.pads.data_pin[16].release_fall` | 10.31 ns |
| clk_word_right | falling to rising | `sram_a.core_valid` through `read_present` to the chip-enable pad register | 9.41 ns |
| clk_word_right | falling to rising | `sram_a.core_address` to the address pad register | 7.43 ns |
| clk_word_left | rising to falling | `strobes.word_phase_left` through the `left_transmitter.running_now` and `forwarder.compact` LUTs to the enable of `match_transmitter.fit_match` | 6.58 ns |
| clk_word_right | rising to rising | `strobes.word_phase_right` to the `sorter_transmitter.word_1` decode, 78 tiles to a LUT of the neighbor receiver and 74 tiles back to `enable_rank_2` | 12.96 ns |

The first path came from `release_fall <= reset | ~write_drive` in
`sram_pads.v`, which put the link reset on a half-cycle path to all 36 DQ
release registers. The fourth and fifth came from synthesis merging equal
decodes of the shared word phase across units, so that the enable of a
falling-edge capture, or a rising-edge phase decode, came through LUTs of other
units across the device. The second and third are placement distance between
the SRAM A capture and its pads, which the floorplan has to solve, and this
change leaves them.

We made two changes:

* The falling-edge release register of each DQ pin follows the drive request
  alone. Reset still releases DQ through the rising-edge register, because the
  buffer is off while either register is set. The release under reset moves
  from the falling edge in the first reset cycle to the next rising edge. The
  port never raises the drive request for two cycles in a row, so a data cycle
  under way still ends at its falling edge, and the pins show no difference.
  The specification (SRAM ports) and `doc/interface.rst` now say so.
* The transmitters and the SRAM ports keep the word phase in their own one-hot
  flags, stepped from `crossing_samples`, the two samples of the core strobe
  that `crossing_strobes` also steps `word_phase` from. Each falling-edge
  capture (two per transmitter, one per port) and the SRAM pad multiplexer
  select have an enable register of their own, set at the rising edge that
  starts word phase 2. Each of these takes its own output into its input term,
  where it is always low, so that synthesis cannot merge it with a copy that
  has the same function. A `(* keep *)` alone does not stop Yosys from merging
  such registers. Distinct initial values, as the ports' `core_valid` uses,
  would make a flag differ from the word phase after configuration.

The flags equal the word phase decode after a divider release too. The old
`slot0_cycle` of the SRAM ports, registered from word phase 1, did not: after a
crossing that ended in word phase 1 it selected the slot-0 address in phase 0.

In the flat synthesis of A (`make -f flow/flow.mk synth VARIANT=A`) all 20 flag
registers are kept, one set per unit. Each capture register takes its enable
straight from its flag. Every LUT in front of a flag belongs to the flag's own
unit and sees only that unit's flags and the two samples `strobes.right_capture`
and `strobes.right_capture_last` (or the left pair). The enable registers share
their first LUT with `word_0` (or `phase_slot0`) of the same unit.

```
sorter_transmitter.capture_fit_TRELLIS_FF_Q: CE of 39 FFs (39 on the falling edge)
match_transmitter.capture_fit_TRELLIS_FF_Q: CE of 2 FFs (2 on the falling edge)
sram_a.capture_core_TRELLIS_FF_Q: CE of 61 FFs (61 on the falling edge)
sram_b.capture_core_TRELLIS_FF_Q: CE of 23 FFs (23 on the falling edge)
```

## Checks of the flags

`word_flag_check.v` compares every flag of a unit with the decode of the word
phase at each falling word edge. The transmitter and SRAM testbenches run it on
their own phase, and `make flags` runs it on `crossing_strobes` with a word
clock that stops at random, as after a divider reset, with link resets
toggling. `make test` in `rtl/shell/tests/output` passes at 8a922ec, with the
SRAM port test on the project's models failing on the bus turnaround alone
(17 overlaps on each SRAM), as listed.

```
PASS word_flags: 39999 falling edges, crossings ending in word phases 0, 1, 2: 121 327 13058, 605 link reset edges
```

`make flags-bad` must fail on a capture enable that ignores the end of a
crossing and on a `slot0_cycle` that does (the old one), and `tx-bad` and
`sram-bad` now also require the flag check to fail on their rotated word
phases. All of them do.

## Out of context at 160 MHz, before and after the flags

`make seeds` on 72b5548 (before, `SEED_JOBS=2`) and on 8a922ec (after,
`SEED_JOBS=1`). Every run meets 160 MHz in both.

| Unit | Fmax before, seeds 1 to 3 (MHz) | Fmax after (MHz) | LUT4 / FF before | LUT4 / FF after |
|---|---|---|---|---|
| rank path (sorter and both SRAM ports) | 202.2, 201.5, 204.8 | 208.0, 203.2, 193.8 | 378 / 493 | 382 / 512 |
| match transmitter, A | 212.5, 188.3, 207.0 | 271.9, 255.2, 256.7 | 76 / 183 | 88 / 188 |
| match transmitter, B | 193.5, 183.3, 182.8 | 213.4, 194.5, 222.7 | 160 / 260 | 162 / 265 |
| SRAM port A | 229.4, 246.8, 242.9 | 245.2, 269.2, 264.8 | 128 / 240 | 133 / 244 |
| SRAM port B | 257.7, 275.8, 299.8 | 258.4, 254.4, 278.2 | 109 / 145 | 110 / 149 |

The worst paths after are the same kinds as before (the bypass into
`sorter_base`, 4.81 to 4.92 ns with five levels, and the frame state into the
fit capture), and none starts or ends at a flag. The match word multiplexer
now selects on flag registers rather than on a decode of the word phase, so
`fit_match` to `match_sent` is one level (1.84 ns in A, seed 1).

## Not checked

* The SRAM interface timing (clock-to-output, board delays) is still the assumed set of
  the simulation models. Moving the SRAM ports to the right word clock does not change it.
* The data output enable of each DQ pin comes from two fabric registers next to the pad.
  The I/O cell has one tristate register and the half-period turn-on needs two, so this is
  the one pad signal that `flow/iologic_check.py` allows from the fabric.
* Variant B was packed and checked, not placed.
* The full-size placement of A was not run again after these changes, so the
  figures of the five placed paths above are from before them only.
* The top-level testbench does not compare the flags with the word phase. Its
  CI set (`make -C tb ci JOBS=2`) runs the changed units and passes in A and
  B at 8a922ec, with 270.834 ns and 295.834 ns on every frame.
