#!/bin/sh
set -u
OUT=$BUILD/selftest_$VARIANT
RESULTS=$OUT/results.txt
rm -rf "$OUT"
mkdir -p "$OUT"

verdict() {
    if [ "$1" = yes ]; then echo "PASS selftest $2" >> "$RESULTS"; else echo "FAIL selftest $2" >> "$RESULTS"; fi
}

replay() {
    $PYTHON run_test.py "$1" --model-build "$MODEL" --variant "$VARIANT" --top replay --sim "$SIM" --build "$OUT/$2" --plusargs "$3" \
        > "$OUT/$2.log" 2>&1
}

# CLEAN RUNS
replay basic clean ""
grep -q "^PASS basic_$VARIANT " "$OUT/clean.log" && verdict yes "replayed model frames pass" \
    || verdict no "replayed model frames pass, see $OUT/clean.log"

replay reset_core pause ""
grep -q "^PASS reset_core_$VARIANT " "$OUT/pause.log" && verdict yes "replay through a core-reset pause passes" \
    || verdict no "replay through a core-reset pause passes, see $OUT/pause.log"

replay resync_edge_traffic resync ""
grep -q "^PASS resync_edge_traffic_$VARIANT " "$OUT/resync.log" && verdict yes "replay through a resync pause passes" \
    || verdict no "replay through a resync pause passes, see $OUT/resync.log"

# PLANTED FAULTS
# The neighbor frame of the last slot before a pause starts in the first filler crossing.
$PYTHON - "$OUT/resync/seed1.capture" "$OUT/resync_planted.capture" <<'EOF'
import sys
lines = open(sys.argv[1]).read().splitlines()
header = next(line.split() for line in lines if line.startswith("HEADER "))
phase = int(header[header.index("phase") + 1])
crossings = [line.split() for line in lines if line.startswith("X ")]
last = max(index for index, item in enumerate(crossings) if item[3] == "399")
start = int(crossings[last + 1][2])
with open(sys.argv[2], "w") as out:
    for line in lines:
        item = line.split()
        if item[:2] == ["F", "L"] and start <= int(item[2]) - phase < start + 25000:
            line = f"F L {item[2]} {int(item[3], 16) ^ 0x10000:09x}"
        out.write(line + "\n")
EOF
$PYTHON compare.py "$OUT/resync_planted.capture" "$OUT/resync/seed1.realized.expected" --name resync_planted \
    --variant "$VARIANT" > "$OUT/resync_planted.log" 2>&1
grep -q "^FAIL neighbor output L equals the model: .*first difference slot 399:" "$OUT/resync_planted.log" \
    && verdict yes "changed neighbor frame of the slot before a pause fails" \
    || verdict no "changed neighbor frame of the slot before a pause fails, see $OUT/resync_planted.log"

replay basic frame "+standin_fault=frame"
grep -q "^FAIL sorter frames equal the model: .* differ" "$OUT/frame.log" && verdict yes "changed data frame fails" \
    || verdict no "changed data frame fails, see $OUT/frame.log"

replay basic input "+plant_input"
grep -q "^FAIL testbench drives the case frames on input link 1" "$OUT/input.log" && verdict yes "changed input frame fails" \
    || verdict no "changed input frame fails, see $OUT/input.log"

replay basic latency "+standin_fault=latency"
grep -q "^FAIL latency identical for every frame" "$OUT/latency.log" && verdict yes "latency step fails" \
    || verdict no "latency step fails, see $OUT/latency.log"

replay basic contention "+standin_fault=contention"
grep -q "^FAIL SRAM A contention counter zero" "$OUT/contention.log" && verdict yes "SRAM contention fails" \
    || verdict no "SRAM contention fails, see $OUT/contention.log"

$PYTHON run_test.py --model-build "$MODEL" basic --variant "$VARIANT" --top standin --sim "$SIM" --build "$OUT/flagged" \
    --plusargs "+bringup_us=200" > "$OUT/flagged.log" 2>&1
grep -q "^FAIL simulation ran to its end: bring-up" "$OUT/flagged.log" && verdict yes "output that never runs fails" \
    || verdict no "output that never runs fails, see $OUT/flagged.log"

# DAMAGED FILES
capture=$OUT/clean/seed1.capture
expected=$OUT/clean/seed1.realized.expected
head -n $(( $(wc -l < "$capture") / 2 )) "$capture" > "$OUT/short.capture"
$PYTHON compare.py "$OUT/short.capture" "$expected" --name short --variant "$VARIANT" > "$OUT/short.log" 2>&1
grep -q "^FAIL simulation ran to its end" "$OUT/short.log" && grep -q "^TEST short FAIL" "$OUT/short.log" \
    && verdict yes "capture cut short fails" || verdict no "capture cut short fails, see $OUT/short.log"

{ cat "$capture"; echo "Q unknown line"; } > "$OUT/junk.capture"
$PYTHON compare.py "$OUT/junk.capture" "$expected" --name junk --variant "$VARIANT" > "$OUT/junk.log" 2>&1
grep -q "^TEST junk FAIL" "$OUT/junk.log" && grep -q "unparsed line" "$OUT/junk.log" \
    && verdict yes "unparsed capture line fails" || verdict no "unparsed capture line fails, see $OUT/junk.log"

{ cat "$expected"; echo "sorter twelve"; } > "$OUT/junk.expected"
$PYTHON compare.py "$capture" "$OUT/junk.expected" --name junk_expected --variant "$VARIANT" > "$OUT/junk_expected.log" 2>&1
grep -q "^TEST junk_expected FAIL" "$OUT/junk_expected.log" \
    && verdict yes "unparsed expected line fails" || verdict no "unparsed expected line fails, see $OUT/junk_expected.log"

: > "$OUT/empty.capture"
$PYTHON compare.py "$OUT/empty.capture" "$expected" --name empty --variant "$VARIANT" > "$OUT/empty.log" 2>&1
grep -q "^TEST empty FAIL" "$OUT/empty.log" && verdict yes "empty capture fails" \
    || verdict no "empty capture fails, see $OUT/empty.log"

# A link that misses four slots in a row cannot be shown without a realignment.
case=$OUT/clean/case.frames
awk '$1 == "slot" && $2 >= 100 && $2 < 104 { $4 = "x" } { print }' "$case" > "$OUT/outage.frames"
if $PYTHON scenario.py prepare "$OUT/outage.frames" --stimulus "$OUT/outage.stimulus" --ranks "$OUT/outage.ranks" \
    --plan "$OUT/outage.plan" > "$OUT/outage.log" 2>&1; then
    verdict no "unrealizable outage refused, see $OUT/outage.log"
else
    grep -q "not aligned for 4 slots" "$OUT/outage.log" && verdict yes "unrealizable outage refused" \
        || verdict no "unrealizable outage refused, see $OUT/outage.log"
fi

# The reported pass of a commit replaces the planned one, and a job without a report fails.
case=$OUT/clean/case.frames
{ cat "$case"; echo "commit road 23 7 00001 300"; echo "commit rank 012345 3ff00 500"; } > "$OUT/commit.frames"
printf 'job 0 road %d 300 10 17 7 1\njob 1 rank %d 500 200 12345 3ff00\n' \
    "$(grep -c "" "$case")" "$(( $(grep -c "" "$case") + 1 ))" > "$OUT/commit.plan"
printf 'COMMIT 0 road %08x 301 0\nCOMMIT 1 rank %08x 520 0\n' $(( (1300 << 16) | 0x100 | (294 % 16) )) \
    $(( ((1300 + 530 - 294) << 16) | 0x100 )) > "$OUT/commit.capture"
$PYTHON scenario.py realize "$OUT/commit.frames" --plan "$OUT/commit.plan" --capture "$OUT/commit.capture" \
    --output "$OUT/commit.realized" > "$OUT/commit.log" 2>&1
if grep -q "^commit road 23 7 00001 294 " "$OUT/commit.realized" && grep -q "^commit rank 012345 3ff00 530 " "$OUT/commit.realized"
then verdict yes "reported commit passes written to the realized case"
else verdict no "reported commit passes written to the realized case, see $OUT/commit.realized"; fi
head -1 "$OUT/commit.capture" > "$OUT/commit_missing.capture"
if $PYTHON scenario.py realize "$OUT/commit.frames" --plan "$OUT/commit.plan" --capture "$OUT/commit_missing.capture" \
    --output "$OUT/commit_missing.realized" > "$OUT/commit_missing.log" 2>&1
then verdict no "commit without a report fails"
else grep -q "was not performed" "$OUT/commit_missing.log" && verdict yes "commit without a report fails" \
    || verdict no "commit without a report fails, see $OUT/commit_missing.log"; fi

cat "$RESULTS"
passed=$(grep -c "^PASS" "$RESULTS")
failed=$(grep -c "^FAIL" "$RESULTS")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
