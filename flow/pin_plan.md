# Pin and bank plan

The pins are assigned by `flow/pins.py`, which reads the Trellis `iodb.json` of the LFE5U-85F, writes the pin table `flow/pin_table.csv` for every user pin of the CABGA554 package and writes `flow/mtf.lpf` from a fixed assignment. Both files are generated and committed. `python3 flow/pins.py --check flow/mtf.lpf` checks any LPF against the table and the bank plan.

## Banks

| Bank | Side | VCCIO | Pins | Used | Free | Use |
|---|---|---|---|---|---|---|
| 0 | top | 3.3 V | 32 | 17 | 15 | SRAM A (16: data 7 to 17, the five static controls), oscillator |
| 1 | top | 3.3 V | 40 | 32 | 8 | SRAM A (32: clock and rank bits at the right end, chip and write enables, address) |
| 2 | right, upper | 2.5 V | 32 | 24 | 8 | sorter link out (6 pairs), neighbor links in (6 pairs) |
| 3 | right, lower | 3.3 V | 48 | 39 | 9 | SRAM B (34: clock and rank bits at the upper end, chip and write enables, address, data 7 and 8), SPI, board reset |
| 4 | bottom | 3.3 V | 14 | 14 | 0 | SRAM B (14: data 9 to 17, the five static controls) |
| 6 | left, lower | 2.5 V | 48 | 36 | 12 | station links in (12 pairs), neighbor links out (6 pairs) |
| 7 | left, upper | 2.5 V | 32 | 10 | 22 | machine clock in, match link out (4 pairs) |
| 8 | bottom | | 13 | 0 | 13 | configuration, not used |

The design uses 172 of 259 pins. The pins are grouped so that no word-clock path has to cross the device:

- The station inputs and the neighbor outputs share bank 6, so the boundary forwarder and the neighbor transmitters stay on the left word clock.
- The sorter link takes the A/B pairs of bank 2, between the rank bits of the two SRAMs. The rank bits are SRAM data bits 6 to 0. With the SRAM clock they take the eight pins at the right end of bank 1 (SRAM A, columns 112 to 119) and at the upper end of bank 3 (SRAM B, rows 50 to 56). Every rank pin lies at most 52 tiles (rows plus columns) from every sorter pin, and the check allows 55.
- The match link and the machine clock stay in bank 7 on the left.

The bottom side holds only bank 4 (14 pins) next to the configuration bank, so SRAM B fills bank 4 and puts its other 34 pins in bank 3. Bank 3 then carries 34 + 4 SPI + 1 reset = 39 of its 48 pins. SRAM A (48 pins) and the oscillator take 49 of the 72 pins of banks 0 and 1. Pins with a clock or PLL input function are kept free in the SRAM banks. After the rank bits, each SRAM takes its chip and write enables, its address, its upper data bits and its five static controls (OE, CKE, ADV/LD and the two byte writes) in that order, away from the rank end. The address and the two enables change in every slot, and this order keeps all 24 of them in the rank bank (SRAM A within columns 76 to 110 of bank 1, SRAM B within rows 56 to 86 of bank 3). The static controls change only with the link reset, and the upper data bits only carry table writes, so they can take the far bank.

## LVDS

True LVDS outputs exist only on the A pin of an A/B pair in banks 2, 3, 6 and 7, and LVDS inputs on the A or C pin of a left or right pair (Trellis offers `OUTPUT_LVDS` on `PIOA` only and `INPUT_LVDS` on `PIOA` and `PIOC`). Banks 2, 6 and 7 have 8 + 12 + 8 = 28 A/B pairs for 35 pairs, so the 16 output pairs take A/B pairs and the data inputs take C/D pairs:

- bank 6: neighbor outputs on the A pins of groups 4 to 9, station inputs on the C pins of all 12 groups (link s, pair p in group 3s + p)
- bank 2: sorter outputs on the A pins and neighbor inputs on the C pins of groups 0 to 5
- bank 7: machine clock on C2 (ULC_GPLL0T_IN, an A pin), match outputs on the A pins of groups 1 to 4

The complement pin of every LVDS pair is counted as used. nextpnr names the 2.5 V LVDS standard `LVDS` and aborts on `LVDS25`, so the LPF writes `IO_TYPE=LVDS`. Every LVDS input has `DIFFRESISTOR=100`, which assumes that the board has no external termination.

## Clocks and settings

`clk_osc` is on A12 (PCLKT0_0, bank 0). The LPF gives 40 MHz for `clk_machine_p`, 25 MHz for `clk_osc` and 40 MHz for the net `clocks.clk_reference`, the output of the fabric reference selector in `mtf_clocks`, through which nextpnr derives no clock. The top must therefore name its `mtf_clocks` instance `clocks`. SRAM outputs are `DRIVE=8 SLEWRATE=FAST`, an assumed setting until the board's signal integrity is known.

Every SRAM pin is registered in its I/O cell on `clk_word_right`, and the SRAM clock leaves through an ODDRX1F. The data output enable is the exception: it comes from a rising-edge and a falling-edge register in the fabric next to the pad, because the I/O cell has one tristate register. `flow/iologic_check.py` checks this on the packed netlist of each variant.

## Check

The check fails on any of these faults. `flow/test_pins.sh` plants one fault of every kind but the first in a copy of the LPF and requires the check to fail on each and to pass the committed LPF.

- a port bit of the fixed port list without LOCATE or IO_TYPE, or a LOCATE of an unknown port
- a bank outside the plan for the port, or SRAM B in bank 3 while bank 4 has a free pin
- a ball used twice, the complement of an LVDS pair included
- an IO type other than the port's standard, or in a bank of the wrong VCCIO (LVDS only in banks 2, 6 and 7, LVCMOS33 only in 0, 1, 3 and 4)
- an LVDS output off an A pin of banks 2, 3, 6 or 7, or an LVDS data input off a C pin
- an SRAM clock or rank bit outside the eight pins at the rank end of its bank, or a rank bit more than 55 tiles from a sorter pin
- an SRAM address bit, chip enable or write enable outside the rank bank of its SRAM (bank 1 for A, bank 3 for B)
- a clock off its permitted pins (`clk_machine_p` on ULC_GPLL0T_IN or PCLKT7, `clk_osc` on PCLKT0 or PCLKT1), or a missing or wrong FREQUENCY
- any statement it does not parse, or an LPF it cannot read
