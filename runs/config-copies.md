# CONFIG copies written before the link clocks run

The top-level testbench writes `CONFIG` as soon as `ID` reads back, about 27 µs after the
board reset and long before the link PLL locks. Every copy of the fields used to load when its
two-flop synchronizer saw one shared toggle change, and the toggle flipped at the end of the
control reset and again at the write. The left word clock first ran when the toggle was back at
its starting value, so the forwarder's copy never loaded and kept the reset edges 0x10 and
0xF0. The core read that word-domain copy directly on `clk_core`, a multi-bit path with no
strobe. None of the existing cases noticed, because all of them write the reset edges.

We now give each domain its own transfer register and request toggle in the control domain.
The next transfer starts only after the copy's loaded toggle has come back through two control
flops, and a write or control reset end that comes meanwhile is sent after it. The core has
its own copy of the edges next to `ETA_REGION` and `SECTOR_PARITY`, so the station-2 event
builder reads a register of its own domain.

## Unit testbench

`rtl/shell/tests/ctrl/run.sh`, case `config_copies`: a control reset end and a write before
the link clocks first run, two and three writes while they are stopped, the clocks stopped 0 to
70 ns after a write strobe and then a second write, and a control reset while stopped. Each
step checks both copies, the bound after the clocks start (four control cycles and eight
cycles of the copy's clock) and that the copies change on their own clock edges only.

| `register_bus.v` | `config_copies` | `registers` |
|---|---|---|
| previous, core edges taken from the word copy | 10 of 33 checks fail | 3 of 59 fail (`TABLE_DATA4` upper half) |
| new | 57 checks pass | 59 checks pass |
| new, word copy loaded on `clk_ctrl` | 3 of 33 fail | not run |
| new, acknowledge six control flops slower | 7 of 57 fail (restart bound) | not run |

The whole script passes its 27 cases on the new file.

## Top-level probe

A temporary test, not kept, ran the `resync_edge_traffic` traffic (seed 35, 600 crossings,
edge fraction 0.6) in variant A with the case's edges changed to `EDGE_LEFT` 48 and
`EDGE_RIGHT` 192. The testbench wrote `CONFIG` 0x0015C030 at 27.4 µs.

```
previous  FAIL neighbor output L equals the model: 601 of 632 equal, first difference slot 57
previous  FAIL neighbor output R equals the model: 605 of 632 equal, first difference slot 45
new       PASS neighbor output L equals the model: 632 of 632 equal
new       PASS neighbor output R equals the model: 632 of 632 equal
```

The sorter frames matched the model in both runs (644 of 644). The core uses the edges only
for station-2 segments in its event builder, and which segments of this traffic fell between
the two sets of edges at an age where the builder decides by them was not checked.

## Not run

The CI set (`make -C tb ci`) passes in A and B at the new RTL, and `make lint` and
`make -f flow/flow.mk xclock-test` pass. The register bus was not synthesized or timed again,
and nothing was placed. No test writes `CONFIG` while the output runs, because the model
defines frames only for crossings in which it did not change.
