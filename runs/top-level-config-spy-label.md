# CONFIG copies, TABLE_DATA4, the neighbor IDLE label and the spy outputs on the whole board

Four top-level tests were added for faults that the existing set did not reach, because every case wrote the reset edges, no test read a register back, the label check covered only case slots and no test read the spy buffer. Each was run on the design of eabb185 in A and B, and the two CONFIG and register tests also on eabb185 with the CONFIG copy handshake of 0ee9a8f and 2c923db merged in (not committed).

| Test | A on eabb185 | B on eabb185 | A with the handshake | B with the handshake |
|---|---|---|---|---|
| `config_before_lock` | fail, 186 s | fail, 176 s | pass, 168 s | pass, 204 s |
| `table_data4_upper` | fail, 171 s | fail, 151 s | pass, 151 s | pass, 192 s |
| `idle_label_core_reset` | fail, 186 s | fail, 170 s | not run | not run |
| `spy_neighbor_outputs` | fail, 288 s | fail, 278 s | not run | not run |

Wall times are for `make -C tb test-<name>` with three simulations on the machine at once.

## CONFIG written before the word clocks run

The bring-up writes `CONFIG` as soon as `ID` reads back. With the PLL model's 20 µs lock the write ends at 33.2 µs, after the first core clock edge (30.7 µs) and before the first left word clock edge (56.8 µs), the order of the fault report. The case sets `EDGE_LEFT` 0x30 and `EDGE_RIGHT` 0xC0 and places station-2 segments with φ[11:4] of 0x19 and 0xD4, so the forwarder and the builder must both use the written edges. On eabb185 the left word copy keeps 0x10 and 0xF0:

```
FAIL station-2 frames between the reset edges and the written edges forwarded in send slot r+1: 0 of 9 sent, 8 needed, first slot 40 (519006810) on L in send slot 41: ced99e934
FAIL station link edge late counters equal the model: board [0, 0, 0, 0], model [0, 4, 0, 0]
FAIL sorter frames equal the model: 201 of 205 equal, 4 differ (first crossing 60: ...)
```

With the handshake all 9 frames leave in send slot r+1, the edge-late counts are 0, 4, 0, 0 as in the model, and the sorter, match and neighbor frames equal the model in A and B.

The second part of the report, a multi-bit edge copy taken by `clk_core` without a strobe, cannot be shown in a zero-delay simulation. It needs a check of the netlist's clock crossings against `flow/xclock_windows.csv`, which was not run.

## TABLE_DATA4

Each `TABLE_DATA` word is written with its own pattern and read back while the case plays. On eabb185 address 0x0016 reads c45229c0 after a write of c45229c0, and 000029c0 with the handshake change, which masks the upper half. The other four words read back whole in both.

## Neighbor IDLE label at a core reset

Three core resets are placed at slots 200, 300 and 400. On eabb185, in A and B and on both outputs, the label jumps at the resets of slots 300 and 400, each time when the reset starts and again when `LC` is learned:

| Core reset at slot | At the reset | At the learned label |
|---|---|---|
| 200 | none | none |
| 300 | 12 then 4 | 11 then 5 |
| 400 | 0 then 4 | 11 then 9 |

At the reset of slot 200 the label the transmitter would have counted to happened to be 4, so no jump shows there. The check leaves out each start of the transmitter up to eight crossings after the first `LEARN`, because the label it counted from is its own. The bring-up has two such stretches, after power-up and after the switch to the machine clock, and both end with a jump (8 then 15, 4 then 0).

## Spy neighbor outputs

20 entries were read after `SPY_STOP`. Station link 1, the sorter and the match fields equal the link frames, the sorter field two crossings after the station frame. On eabb185 the neighbor fields hold every forwarded frame as words 1, 2, 0 of the frame on the link at that offset and every `IDLE` frame as zero. With the neighbor fields of that capture rewritten from the link frames, every spy check passes. The left output carried only one forwarded frame among the 20 entries.

With the counter restart change of 35bbada merged in (not committed), which does not touch the spy path, `spy_neighbor_outputs` still fails in A exactly as on eabb185 (309 s), and so does `idle_label_core_reset` (179 s).

Not run: the IDLE label and spy tests against a mend of their own causes, because none had been committed, the B runs with 35bbada, and a case with two `CONFIG` writes while the link PLL is held during a machine clock loss.
