# Resync under busy station links

The receiver's tap scan dwells 64 crossings at each rotation and counts the crossings in which
a pair's 12 bits match the fixed bits of an `EMPTY` or `IDLE` frame. A setting is good only
when the best rotation reaches 16. A station link that sends `SEG1` or `SEG2` in more than
three quarters of its crossings therefore has no good setting, and after a resync its scan
starts again without end. The specification sets no limit on how many crossings carry a
segment, so such traffic is legal, and none of the existing cases had it: every pause filler
carried `EMPTY` frames from eight crossings after the strike.

We added `align_busy_resync`. The case is generated with a noise rate of 0.8 (seed 44, 400
crossings), which puts a segment in 95 to 98 % of the slots of every station link. At that
rate the generator kept second segments queued for up to 11 slots, past the sender's limit of
`L+8`, so it got `--hold-limit`, and `generator_hold_limit_keeps_second_segments_legal` in
`make -C model test` checks that the limit of 8 keeps every `SEG2` within it and leaves at
most 17 % `EMPTY`. The same test with a limit of 9 was seen to fail on its age check. The
resync at slot 200 runs under the new filler line `busy 75 8`, which keeps links 1 to 3 at
about 87 % segments and link 4 at a segment in every crossing until the output runs.

## Runs

Design of 494740e (main), testbench of this branch, `make -C tb test-align_busy_resync`, with
three to four simulations on the machine at once. The control run is the same case with the
filler at `busy 40 0`, run through `tb/run_test.py` with the test entry changed in memory.

| Run | Filler segments, links 1 to 4 | Links aligned after the resync | `LC` | First data frame | Result |
|---|---|---|---|---|---|
| A, `busy 75 8` | 86.9, 87.1, 87.1, 100.0 % | none in 2.119 ms | never | never | fail, 418 s |
| B, `busy 75 8` | 86.9, 87.1, 87.1, 100.0 % | none in 2.119 ms | never | never | fail, 440 s |
| B, `busy 40 0` | 47.9, 48.3, 47.8, 47.8 % | 0.6331 to 0.6349 ms | 0.633 ms | 0.653 ms | pass, 299 s |

From the A run:

```
PASS station links carry a segment in at least 83 % of the filler crossings, link 4 in every one: 84992 crossings, EMPTY 11139 10968 10975 0, SEG2 10047 10075 10207 0, segments in 86.9 87.1 87.1 100.0 %
FAIL station link 1 aligned within 0.66 ms of the resync: not aligned in the 2.119 ms simulated after the resync, LINK_ALIGN scanning 00000000 running not read
FAIL LC learned within 0.66 ms of the resync: no LEARN line after the resync
FAIL sorter output leaves the flagged state within 0.66 ms of the resync: 84705 frames after the resync, 84705 flagged, none after them unflagged
FAIL sorter frames after the resync equal the model at the latency before it: 0 of 244 equal, latency - to - ps, before 270834 to 270834 ps
DIAG LINK 0 taps 070e1c align 00000bbb
ERROR pause 0: sorter output not running after 2000 us
```

The B run gives the same lines with 241 frames after the resync and a latency of 295834 ps
before it. Links 1 to 3 fail like link 4 although their frames are `EMPTY` in 13 % of the
crossings. The frames before the resync equal the model in both variants.

A first version read `LINK_ALIGN` of the four links back to back from the resync on. It held
the register bus so closely that the time-out's own register reads never got it, and the run
went on to the 8 ms watchdog. The reads now come once during the scan and once when the
output runs, and the alignment time is taken from the receivers' aligned outputs.

Not run: the control filler in A, other seeds, and the full top-level set. The bound of
0.66 ms is the sum of the relock budget's rows for a resync at the present scan length, and
a mend that lengthens the scan must change it with the specification.
