# Input phase spread on the whole board

`input_phase_spread` brings the board up at the nominal phase and plays one generated case (seed 44, 600 crossings) with resyncs at slots 150, 300 and 450. At each resync every station and neighbor pair takes its own phase, drawn from 4.1 ns early to 13.0 ns late with `+spread_seed=1`, and one station link gets a pair at each end of the window. After each resync the links must align within 0.66 ms, and every frame up to the next resync must equal the model and leave at the latency of the nominal phase.

On the design of 494740e no draw aligns. In every draw each link with a pair 10.5 ns late or more stays unaligned, while every link whose latest pair is 10.0 ns late or less aligns. This matches the slot change between 10.0 and 10.5 ns that `input_phase_window` found with all pairs on one phase: the late pair goes to rotation 0 of the next slot while the other pairs of its link keep their own, so the frames put together from the three pairs fail the CRC-7 and the scan starts again. Read after 1.5 ms, `LINK_ALIGN` of every unaligned link shows its three pairs on one rotation, which is a scan in progress. The output still runs on the aligned links, at the fixed time but with frames that differ from the model.

| Draw | Links not aligned after 1.5 ms | Their pairs (ns) | Latest pair of an aligned link |
|---|---|---|---|
| 0 | station 2, neighbor L | -3.1, -4.1, 13.0 and 0.6, 11.1, 7.8 | 10.0 ns (station 3) |
| 1 | stations 1, 2, 3, neighbor L | 11.0, 4.0, -4.0 and 10.5, -2.8, 0.3 and 13.0, -0.1, -4.1 and 1.0, 10.8, 5.5 | 3.8 ns (station 4) |
| 2 | stations 3, 4 | 2.5, 4.7, 10.5 and -4.1, 13.0, 12.5 | 9.8 ns (neighbor L) |

The draws and the aligned links are identical in A and B. From the A log of `make -C tb VARIANT=A test-input_phase_spread` (740 s):

```
FAIL links aligned within the relock budget after resync 0: not aligned 1.505 ms after the strike, STATUS 06000213
FAIL output frames equal the model after resync 0: sorter 0 of 146, match 146 of 146, neighbor L 131 of 134, neighbor R 131 of 134 equal
FAIL sorter frames leave at the fixed latency after resync 1: no unflagged sorter frame measured
PASS latency from the earliest station first bit within the limit: 274.934 ns, limit 275 ns
```

The 14 failing checks of each variant are listed in `tb/known_misses.txt`.

To see the checks pass on an input the board meets, the B stimulus was run by hand with the window narrowed to 9.0 ns late (`+spread_late_ps=9000`, same seed). All three resyncs aligned 0.640 ms after the strike, as at the nominal phase, and every sorter, match and neighbor frame equalled the model at 295.834 ns. Only the window check failed, because no pair reached 13.0 ns.

With the receivers' gearing reset released on the falling word edge (9278afb, with its documents up to aa7d2b0) merged into a scratch copy of this case, the same draws align and pass:

| Check, A and B | 494740e | with aa7d2b0 merged |
|---|---|---|
| links aligned after each resync | none within 1.5 ms | 0.640 ms, all three |
| output frames equal the model after each resync | no | yes |
| sorter output after the crossing edge | 270.834 / 295.834 ns or stopped | 270.834 / 295.834 ns |
| latency from the earliest first bit | 274.934 / 299.934 ns | 274.934 / 299.934 ns |
| `input_phase_spread` | fails, 740 / 736 s | passes, 384 / 402 s |
| `input_phase_window` | fails at 13.0 ns late | passes, 163 / 165 s |

The two checks that no run above failed were seen to fail on changed copies of the passing A capture of the merged design: with one station pair of the second draw set to 8.0 ns early, the window check and `latency from the earliest station first bit within the limit` fail (278.834 ns against 275 ns), and with the sorter frames after the third resync moved one crossing later, `sorter frames leave at the fixed latency after resync 2` fails (198 frames off by +1 crossings).

Two testbench faults were found on the way. Verilator 5.046 drops a nonblocking assignment with a variable intra-assignment delay, so the input monitors, which were to watch each pair delayed to the late end, recovered no frame. They now take a copy of the bits from drivers of their own. The first version also ended the run when the links stayed unaligned, which hid every later draw, and the 8 ms watchdog cut the third draw. The case now goes on to its next resync after 1.5 ms and the watchdog is set to 9 ms.

Not run: other spread seeds, the narrowed control in A, and neighbor links skewed by whole crossings. The alignment time is known only to the 7 us between `STATUS` reads. Under the load of the shared host the case took 6.4 to 6.7 minutes per variant when it passes and about 12.5 minutes when no draw aligns.
