# Unit timing of the track fit, output transmitter and SRAM ports

Each unit was synthesized alone with `synth_ecp5 -nowidelut` and placed and routed out of context with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static`. The aim is a third faster than the unit's clock, 9 ns for the 80 MHz core and 5.5 ns for the 120 MHz word clock. The track fit sits between registered ports (`rtl/core/tests/timing_harness.py`), so that its P6 inputs and P8 results are timed as in the core, and it is routed on seeds 1 to 3. Out of context the I/O cells cannot be placed, so the transmitter and the SRAM ports were timed on the default seed with `rtl/shell/tests/output/timing_stubs.v`, which puts a fabric register where the serializer input register and the SRAM pad registers sit. The runs are repeated with `make timing` and `make timing-aim` in `rtl/core/tests/fit` and `make timing` in `rtl/shell/tests/output`.

## Results

| Unit | Clock | Fmax (MHz) | Period (ns) | Aim (ns) | LUT and carry | FF | LUT RAM | EBR | MULT18X18D |
|---|---|---|---|---|---|---|---|---|---|
| `track_fit` (8d824a9) | clk_core | 114.9 to 120.7 | 8.71 | 9.0 | 859 | 53 | 36 | 0 | 10 |
| `output_transmitter`, A | clk_word | 248.0 | 4.0 | 5.5 | 287 | 343 | 0 | 0 | 0 |
| `output_transmitter`, B | clk_word | 249.6 | 4.0 | 5.5 | 361 | 375 | 0 | 0 | 0 |
| `sram_port`, A | clk_word | 312.1 | 3.2 | 5.5 | 144 | 156 | 0 | 0 | 0 |
| `sram_port`, B | clk_word | 410.9 | 2.4 | 5.5 | 102 | 77 | 0 | 0 | 0 |

LUT and carry counts are LUT4 cells plus two per CCU2C. The fit's products are registered inside the ten MULT18X18D and are not among its flip-flops. LUT RAM counts TRELLIS_DPR16X4 cells. The SRAM port figures include the stub pad registers. When these runs were made, `make dsp` checked ten MULT18X18D, 36 TRELLIS_DPR16X4 and no DP16KD per fit. It now checks ten MULT18X18D, four DP16KD and no distributed RAM.

## Track fit

This section and the next record the fit of commit 8d824a9, which kept its constants in distributed RAM and wrote them with `FIT_WRITE_DELAY` 4. The fit now runs on every track of a pass, reads its constants from four DP16KD at the end of the P3 tick and writes them at the end of the P4 tick (`FIT_WRITE_DELAY` 3). Its present timing, size and commit test are in `runs/core-units.md` (section "Fits ahead of the choice").

The fit took two ticks. In the P6 strobe tick the constant set was read without a clock from a 16 x 144 distributed RAM, the nine differences between station φ values were formed straight from the inputs, the anchor and the present stations selected u and w1 among them, and the ten multipliers registered their products at P7 in the DSP output register. In the P7 tick the nine φ terms passed four levels of carry-save adders and one carry chain. The upper clamp was tested on the carry-save pair itself, and an invalid pick cleared the P8 register through its synchronous reset, so one LUT level follows the chain.

| Seed | Fmax (MHz) | Critical path |
|---|---|---|
| 1 | 117.6 | P6 tick, station φ through the w1 selection into multiplier e1, 8.51 ns |
| 2 | 114.9 | P7 tick, product a1 to `phi_fit`, 8.71 ns |
| 3 | 120.7 | P7 tick, product a2 to `phi_fit`, 8.28 ns |

The design was reached in these steps, each routed on seeds 1 to 3 against the aim.

| Step | Fmax (MHz) | Limiting path |
|---|---|---|
| Products in fabric flip-flops, adder tree as in the three-tick fit | 100.0, 97.3, 98.9 | P6 tick, the innermost and outermost selection ahead of the w1 subtraction |
| Products in the DSP output register | 93.9, 89.8, 99.7 | P7 tick, the adder tree starting at the DSP outputs |
| Carry-save tree, differences formed before the selection | 105.8, 113.4, 103.8 | P7 tick, three LUT levels of clamp after the chain |
| Second carry chain for sum_phi - 2^20 | 110.9, 112.0, 113.2 | P7 tick, the extra carry-save level in front of that chain |
| Upper clamp from the carry-save pair, valid through the synchronous reset | 117.6, 114.9, 120.7 | kept |

The P6 tick closes with 0.5 ns to spare, so registering the multiplier inputs inside the DSP block was not needed. The DSP output register needs its A and B inputs 2.6 ns before the edge, where the bare multiplier takes 3.1 ns and its product then needs about 0.9 ns of routing to a fabric register.

## Constant writes

`FIT_WRITE_DELAY` was 4 in the distributed-RAM fit. The commit raised `fit_write_enable` in the P6 strobe tick of the last pass with the old set, and the RAM was written at the edge that ended it, which was also the edge at which that pass registered its products. The next pass, whose label and count `COMMIT_STATUS` reports, was the first to read the new set, in its own strobe tick one tick after the write edge. Writing at the edge just before that strobe tick (value 5) gave the same results in simulation. It was not taken because nextpnr does not time the path from the RAM's write clock to its read data, as a design holding only that path reports no interior paths, and value 4 gives that path two ticks.

At that commit the testbench in `rtl/core/tests/fit` ran `table_commit` in front of the fit, with pass strobes as in `mtf_core` and requests on an asynchronous 50.3 MHz control clock. After 16 initial sets it runs 4000 passes with 78 commits during the traffic. Each commit changes every constant of one mode, and all 858 passes around the commits use that mode and give different results under the two sets. Every pass must match the old set before the pass in `commit_count` and the new set from it on, and every write must fall in a P6 strobe tick. All 4064 passes pass, on the RTL and on the synthesized netlist. With value 3 the last old pass takes the new set, with 6 the first new pass takes the old set, and with 5 the writes leave the strobe tick, and all three fail.

## Output transmitter

The first version computed the sorter CRC with a serial loop and mixed the frame-kind logic into the word 1 terms. Its critical path was nine LUT levels from the stored word 0 into the early CRC register, 8.2 ns, at 122 MHz. The CRC is now formed as a fixed parity matrix, and everything except the ranks is registered at the end of word phase 0. The path dropped to 4.0 ns.

## SRAM bus turnaround

The DQ drivers turn on from a falling-edge register half a word period into the write data cycle and turn off at the next rising edge. The I/O cell holds one tristate register, so a rising-edge and a falling-edge register in the fabric feed a LUT whose OR drives the buffer, one pair per pin. The output and input data registers stay in the I/O cell. `we_n` and `ce_n` leave through OFS1P3BX registers with GSR enabled, which configuration sets high, so the SRAM sees a deselect at every edge before the first word clock edge loads them.

| Model set | Contention on A and B | Least write data setup | Reads | Writes |
|---|---|---|---|---|
| project (`sim/ecp5`, `sim/sram`) | 0 and 0 | 4.17 ns | 3879 | 17 |
| strict (local) | 0 and 0 | 3.67 ns | 3879 | 17 |

`sim/ecp5` has no OFS1P3BX, so its model is in `rtl/shell/tests/output`. The testbench also checks that both SRAMs see `we_n` and `ce_n` high from time zero and through every reset, and that write data settles T_SU (1.5 ns) before the sampling edge. The previous `sram_pads.v` fails both the contention check (17 on A) and the power-up check (`we_n` and `ce_n` low at time zero). The planted faults for contention, power-up and a driver held off until 1 ns before the edge fail in both model sets. The contention plant used to release its force in the time step of the sampling edge and now releases it after the falling edge.

`make placement` places and routes SRAM A's pads on their pins from `flow/mtf.lpf`. The enables' output registers sit in the I/O cells with `OUTREG.REGSET` SET and GSR enabled, each DQ buffer is switched by a LUT fed by one rising-edge and one falling-edge register, and the data registers are packed in the I/O cells. The routes to the buffers are not timed, and on its own the placer put all 18 register pairs at rows 38 to 42, 40 to 97 tiles from their pads, with up to 5.02 ns of routing to the buffer. `pads_placement_regions.py` holds each pair to the three rows under its pad, which leaves 0.55 to 0.81 ns from the LUT to the buffer and at most 1.39 ns from a register to the buffer. The check allows 2.0 ns, the half period less T_SU, the register's clock-to-output and the LUT.

## Findings of the unit simulations

With the project's ODDRX2F model the first bit of word 0 leaves the cell five edge-clock periods (20.8 ns) after the word edge that loads it, with the reset release of the unit testbench. The testbench then measures 54.5 ns from the core edge of P7 to the first sorter bit, of which 0.3 ns is its own word clock skew. With P7 at tick 18.0 in variant A the first bit leaves at 22.33 ticks, and 22.5 with the specification's assumed 2 ns output delay, against the limit of 22.0. Variant B reaches 24.5 against 24.0. The fit results are now registered at P8, one tick earlier, but `mtf_core` still takes the fit part at P9 together with the selection's pick indices, and the transmitter waits for it there. The tick is gained only when both take the fit part at P8.

## Not checked here

- Paths from `clk_core` into the word domain are not timed, because out of context they start at ports. These are the P7 record into the SRAM pad registers and the transmitter's record registers, and the fit part into the serializer inputs and the capture registers. Each has one word period (8.33 ns) from the core edge at tick 0 and belongs in the cross-clock window list.
- The routes from the SRAM input registers at the top and bottom edges to the serializers on the left edge are only known after placement of the whole shell.
- The full flow does not hold the DQ release registers next to their pads. Without the regions or a locked shell placement they land far from the pads, and the write data misses its setup.
- The DQ drivers now turn off through a fabric register (0.40 ns), a LUT (about 0.2 ns) and up to 1.4 ns of routing, where the I/O cell's tristate register reached the buffer in about 0.1 ns. They release about 1.4 to 1.9 ns later than before against the forwarded clock. The SRAM starts driving the next read T_LZ (1 ns, assumed) after the edge that ends a write data cycle, on both SRAMs, so the drivers may overlap that read by up to about 0.9 ns at every table write. The simulation models give the fabric registers no delay and cannot show it.
- The output buffers' enable and disable times and the board skew between the forwarded clock and DQ are not modelled.
- The power-up level rests on configuration loading every register with its set or reset value, as the nextpnr and Trellis maintainers describe the device. It was not measured.
