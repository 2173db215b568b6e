# Event builders timed with the crossing counter

The event builder keeps its 32 slot valid bits in registers and its segment data in distributed RAM, one 16 x 22 copy per slot for every label read in tick 0. That makes `W` copies per slot in a station builder and `W+1` in a neighbor builder. All copies are written by the one write port in tick 1. Each builder counts `LC` in its own register and loads the read labels of the next crossing with it at the end of tick 0. The two valid bits of each read label are registered at the end of tick 1, after that tick's write and clear. In tick 0 a window entry is therefore loaded from its copy at a registered address, or from the incoming frame when the frame's label equals the entry's read label and the registered bits leave that slot free. The expiring label is registered in tick 0 and cleared in tick 1 together with the valid bit set. The builder uses no EBR, while the plan set aside 12 for the slots.

Before this change the builders took `lc` from the core's crossing counter, which in the crossing that teaches it is the label of the frame just handed over. The read labels were subtracted from `lc` in tick 0, so the path ran from the received frames through the learning decision, the read label and the store's read multiplexer into the window registers. The old harness registered `lc` and did not see that path.

## Method

`make -C rtl/core/tests/builder timing` runs `timing.sh`, which cuts the crossing counter section and one builder instance out of `mtf_core.v`, so the unit keeps the logic from the received frames to the window registers as it is in the core. `rtl/core/tests/timing_harness.py` registers every port. The unit is synthesized with `yosys synth_ecp5 -nowidelut` (Yosys 0.69) and placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static` (nextpnr 0.11.1) against 9 ns, seeds 1 and 2 side by side. The builder of the station-4 link (link 3) stands for the station builders and that of the left neighbor link (link 4) for the neighbor builders. The target also runs one unit against 500 MHz and requires the script to report it missed.

The before columns come from the same `timing.sh` run on `event_builder.v` and `mtf_core.v` of commit 6c33b70. The cell counts are those of the builder synthesized alone.

## Results

| Builder | W | LUT4 before / after | FF before / after | Fmax before, seeds 1 / 2 | Fmax after, seeds 1 / 2 | Worst path before / after | LUT levels before / after |
|---|---|---|---|---|---|---|---|
| neighbor | 3 | 582 / 466 | 251 / 289 | 110.4 / 107.0 MHz | 138.7 / 133.3 MHz | 9.35 / 7.50 ns | 10 / 8 |
| station | 3 | 371 / 385 | 206 / 237 | 115.7 / 125.1 MHz | 138.1 / 136.4 MHz | 8.65 / 7.33 ns | 9 / 7 |
| neighbor | 2 | 464 / 386 | 205 / 235 | 118.0 / 106.7 MHz | 140.5 / 138.6 MHz | 9.37 / 7.22 ns | 9 / 8 |
| station | 2 | 290 / 313 | 160 / 183 | 126.0 / 124.0 MHz | 145.1 / 143.1 MHz | 8.06 / 6.99 ns | 8 / 7 |

The DPR16X4 counts stay at 48, 36, 36 and 24. From the script's summary lines, before and after:

```
neighbor_B builder 582 LUT4 48 DPR16X4 251 FF, unit 621 LUT4 541 FF, Fmax 110.41 107.00 MHz
neighbor_B: 111.11 MHz missed with seed 1 2
neighbor_B builder 466 LUT4 48 DPR16X4 289 FF, unit 496 LUT4 579 FF, Fmax 138.70 133.26 MHz
```

Before the change three of the eight runs missed 9 ns, both seeds of the B neighbor builder and seed 2 of the A neighbor builder. Their worst paths ran from a registered received frame through the learning decision and `lc` into a read label, then through the store's read multiplexer into a window register. After it every run meets 9 ns with at least 1.5 ns to spare. The worst paths now run from the received frame through the learning decision and the taught-label compare of the bypass into a window register, and the store read from a registered address is no longer on them. The count, the read labels and their valid bits add 23 to 38 FF per builder.

The builder tests (`make -C rtl/core/tests/builder test`, 22 planted faults), `make lint`, the short top-level tests of both variants and `make faults` pass on the new builder. The top-level latency is unchanged at 270.8 ns in A and 295.8 ns in B.

## Not checked

- The full design was not placed or routed with this change, so the learning path of the whole core, where the counter drives all six builders, was not measured.
- Hold was not reported.
- The read labels have no reset and are first loaded in the crossing that teaches `LC`. A four-state run of the builder alone in Icarus shows the window valid bits unknown from the release of the core reset until the crossing after `LC` is taught. In hardware they read 0, because every valid bit is clear then.

## Exact edge rule and three neighbor slots in B

The station 2 builder now compares `φ[11:4]` with `EDGE_LEFT` and `EDGE_RIGHT`
to keep an edge station-2 segment out of the bypass and to drop it at age `W`,
and a neighbor builder of B keeps three slots per label. `timing.sh` also
needed the edge registers and the `edge_late` pulse in its generated unit, and
`track_finder.v` in its Yosys read, where `global_net` is defined. Same flow
and 9 ns aim as above:

| Builder | W | LUT4 | DPR16X4 | FF | Fmax, seeds 1 / 2 |
|---|---|---|---|---|---|
| station 2 (link 1) | 3 | 412 | 36 | 238 | 123.4 / 139.1 MHz |
| neighbor (link 4) | 3 | 550 (466 before) | 54 (48) | 330 (289) | 133.7 / 131.6 MHz |

```
station2_B builder 412 LUT4 36 DPR16X4 238 FF, unit 430 LUT4 493 FF, Fmax 123.41 139.06 MHz
neighbor_B builder 550 LUT4 54 DPR16X4 330 FF, unit 564 LUT4 643 FF, Fmax 133.74 MHz
neighbor_B2 builder 550 LUT4 54 DPR16X4 330 FF, unit 564 LUT4 643 FF, Fmax 131.56 MHz
```

The A builders and the other station builders were not timed again.
