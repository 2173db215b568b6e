# Input phase window on the whole board

`input_phase_window` plays one generated case (seed 40, 600 crossings) with every input pair at one phase and no pair skew. The link unit testbench puts the slot change at 14.2 ns late, but on the whole board the frames of the 13.0 ns run are handed over a slot late in both variants, so the late end of the specification's window is not met at the top level. The early end and the nominal phase pass.

The design is that of 6c81273 (label vote and the rule at the rotation wrap). Output time is the first bit of a sorter frame after the clock edge of its crossing, and latency is measured from the shifted input first bit.

| First bit | A output time | A latency | B output time | B latency | Slot |
|---|---|---|---|---|---|
| nominal | 270.834 ns | 270.834 ns | 295.834 ns | 295.834 ns | own |
| 4.1 ns early | 270.834 ns | 274.934 ns | 295.834 ns | 299.934 ns | own |
| 13.0 ns late | 295.834 ns | 282.834 ns | 320.834 ns | 307.834 ns | next |

From the B log of `make -C tb VARIANT=B test-input_phase_window`:

```
PASS sorter frames leave as at the nominal phase with the first bit at -4.1 ns: 295834 to 295834 ps after the crossing edge, nominal 295834 ps
FAIL sorter frames leave as at the nominal phase with the first bit at +13.0 ns: 320834 to 320834 ps after the crossing edge, nominal 295834 ps
FAIL latency within the limit: 307.834 ns = 12.31 crossings, limit 300 ns
```

To find the change, the simulators were run by hand on the stimulus of the nominal run with `+skew_ps=0 +phase_ps=P`, and the sorter frame of slot 100 was looked up in each capture:

| Variant | First bit late | Sorter frame of slot 100 leaves after its edge | Slot |
|---|---|---|---|
| B | 9.0, 9.5, 10.0 ns | 295.8 ns | own |
| B | 10.5, 11.5, 12.0, 12.5, 13.0 ns | 320.8 ns | next |
| A | 10.0 ns | 270.8 ns | own |
| A | 10.5 ns | 295.8 ns | next |

So on the board the change lies between 10.0 and 10.5 ns late in both variants, about 4 ns before the unit testbench's 14.2 ns. A copy of the testbench with one added line that writes `dut.link_taps` and `dut.link_rotations` once bring-up ends (not committed) gave, in B:

| First bit late | Station pairs | Neighbor pairs |
|---|---|---|
| 0 ns | tap 40, rotation 7 | tap 52, rotation 7 |
| 10.0 ns | tap 8, rotation 11 | tap 12, rotation 11 |
| 10.5 ns | tap 36, rotation 0 | tap 4, rotation 11 |

The specification's derivation gives rotation 5 for a first bit that reaches the sampler 1.0 ns late (tap 40), so on the board the rotations sit two steps, one edge-clock period of 4.17 ns, later than derived, and the rotation-11 eye ends near 10.2 ns instead of 14.6 ns. The cause of that offset, in the clock models or in the derivation, is not known. The `LEARN` probe shows the core's filing edge (tick 1) on the rising edge of the machine clock at the pins in these runs.

Two testbench faults showed up on the way and are fixed. A negative phase sent the first bits of every frame late, because the pair drivers queued a frame only at its clock edge, and no link aligned at 4.1 ns early. With the crossing started ahead of its edge, the machine clock edges moved by 4.1 ns and the sorter frames left 66 ps later than at phase 0, so the edges are now kept on the times of a phase-0 run. Neighbor output frames were mapped to their send slot by the clock edge less the input phase, which put the 4.1 ns early run's frames one slot late. They are now mapped by the clock edges alone.

Not run: a sweep with pair skew or jitter, the early side beyond 4.1 ns, and variant A at other late phases than 10.0, 10.5 and 13.0 ns.
