# Input phase window on the board: the deserializer's reset edge

On the whole board the receivers took every first bit two rotations later than the specification derives, and frames from 10.5 ns late on were handed over a slot late. The link unit testbench put the slot change at 14.2 ns. The two differed in one thing, the edge on which the IDDRX2F leaves reset.

## Cause

The clocks are the same in both testbenches. A probe in a copy of the top-level testbench (not committed) after the relock on the machine clock showed the edge, word and core clocks rising on the machine clock edge, word phase 0 starting there and tick 0 with it, as in `tb_clocks`. The deserializers were not the same:

```
top level (494740e)   word register loads at   0.0   8.3  16.7  25.0 ns   (on the word edges)
unit testbench        word register loads at   4.2  12.5  20.8 ns         (between the word edges)
```

The link reset leaves from a register on the rising word edge. The IDDRX2F model, like Lattice's simulation library, leaves reset on the first edge-clock edge after RST falls and loads on every second edge from the third, so a release on a rising word edge puts every load on a word edge. The word then waits a whole word period for the next SCLK edge, 3.5 edge periods from its newest bit, and every rotation takes first bits 4.17 ns earlier than derived. The unit testbench released `link_reset` by a blocking assignment from its `initial` block in the time step of the word edge, so the cell saw the release at that edge, loaded between the word edges and showed the 2.5 periods on which the derivation rests.

## Fix

Each `lvds_rx_pair` now releases its IDDRX2F from a register on the falling word edge (9278afb). The cell loads between word edges on the board too, and each word reaches Q one edge period after its load. The hand-over, the rotation ranges and the latency are unchanged. The unit testbench releases `link_reset` from a word register as the board does. With the pair of 494740e it then shows the board's fault, and with the new pair the derived figures.

## Before and after

| Run | 494740e | 9278afb and later |
|---|---|---|
| top level, station link 1 at 0 ns | tap 40, rotation 7 | tap 40, rotation 5 |
| top level, station link 1 at 1.15 ns | | tap 80, rotation 6 |
| unit testbench with the register release, 0 ns | tap 40, rotation 7 | tap 40, rotation 5 |
| `receiver_window_late` with the register release, 13.0 ns | rotation 1, next slot, FAIL | tap 28, rotation 11, own slot |
| `input_phase_window` A, 13.0 ns | 295.834 ns after the edge, latency 282.834 ns, FAIL | 270.834 ns, latency 257.834 ns |
| `input_phase_window` B, 13.0 ns | 320.834 ns, latency 307.834 ns, FAIL | 295.834 ns, latency 282.834 ns |
| `input_phase_spread` A and B, spread seeds 1 to 3 | FAIL, not aligned 3.003 ms after the strike (STATUS 06000213, 06000203, 06000213) | aligned after 0.640 ms, every frame at the fixed latency and equal to the model |

The "before" runs of `input_phase_spread` used the case's testbench with the receivers of 494740e. The early end of `input_phase_window` stays at 274.934 ns (A) and 299.934 ns (B), the nominal phase at 270.834 ns and 295.834 ns. `input_phase_spread` (added at 6329d55) passes with spread seeds 1, 2 and 3 in A and B at a5891a8, and `input_phase_window` passes there again. Each run aligned 0.640 ms after the strike, and the latency from the earliest station first bit was 274.934 ns in A and 299.934 ns in B.

A sweep with the unit testbench at a5891a8 (`+test=basic`, seeds 1 to 3, 250 ps jitter) gives the receive range that the specification states:

| First bit | Taps, rotation | Delivery |
|---|---|---|
| 14.2 ns late | 4, rotation 11 | own slot, every seed |
| 14.3 ns late | 52, rotation 0, or no lock by the limit | next slot or no lock |
| 14.4 ns late | 48, rotation 0 | next slot |
| 10.6 ns early | 48, rotation 0 | own slot, every seed |
| 10.7 ns early | 52, rotation 0, or no lock by the limit | own slot or no lock |
| 10.8 ns early | 4, rotation 11 | previous slot |

## Other runs

- `make -C rtl/shell/tests/link test` at 9278afb: 40 pass, `receiver_any_station_busy` is the known miss.
- `basic` and `errors` pass in A and B at 9278afb, latency 270.834 ns and 295.834 ns.
- `UNITS="link_receiver neighbor_receiver receiver_at_pins" make -C rtl/shell/tests/link timing` at c91ce0c, word clock at 160 MHz, routed:

| Unit | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| station receiver | 204.0 MHz | 212.7 MHz | 206.9 MHz |
| neighbor receiver | 210.6 MHz | 191.5 MHz | 200.6 MHz |
| neighbor receiver, deserializers at the pins | 198.9 MHz | 198.4 MHz | 198.7 MHz |

The three falling-edge registers of a receiver merge into one. nextpnr reports no path from it, so its routes were read by hand after routing the receiver at its pins (seed 1): 0.38 to 0.58 ns to the deserializer stand-ins, about 1.2 ns with clock to output and one LUT against the 3.1 ns half period.

## Not checked

- The latency of 2.5 edge periods and the reset edge come from the IDDRX2F model. The device's figures are not published in the documents used here. A device whose I/O logic loads on the word edges after this release would put the slot change back near 10.2 ns.
- The route from the reset register to the I/O cells' RST is not timed by the flow, and the routed design was not run.
- The forwarder and chain testbenches still release their link resets by blocking assignments at the word edge. Their receivers no longer depend on it, but their serializers' start was not compared with the board's.
- Jitter in the top-level runs, and phases beyond the window on the board, were not run.
