#!/bin/sh
set -eu

NAME=$1
TOP=$2
shift 2

HERE=$(cd "$(dirname "$0")" && pwd)
RTL=$(dirname "$HERE")
SEED=${SEED:-1}
FREQ=${FREQ:-80}
OUT=${BUILD:-$RTL/../../build/core_track}/timing/$NAME/seed$SEED
SOURCES="$RTL/track_finder.v $RTL/extrapolation_unit.v $RTL/track_builder.v $RTL/track_fit.v $RTL/track_filter.v $RTL/track_assembler.v $RTL/track_selection.v"
export TMPDIR=/tmp
mkdir -p "$OUT"

# The whole finder keeps its strobes on general routing (see global_net).
DEFINES=""
if [ "$TOP" = track_finder ]; then
    DEFINES="-DMTF_FABRIC_STROBES"
fi

CHPARAM=""
HARNESS_PARAMS=""
for PARAM in "$@"; do
    CHPARAM="$CHPARAM chparam -set ${PARAM%%=*} ${PARAM#*=} $TOP;"
    HARNESS_PARAMS="$HARNESS_PARAMS --param $PARAM"
done

# Unit alone: cell counts
yosys -q -l "$OUT/unit.log" -p "read_verilog -I$RTL $SOURCES; $CHPARAM synth_ecp5 -nowidelut -top $TOP; tee -q -o $OUT/unit.stat stat"

# Registered ports: timing
python3 "$HERE/timing_harness.py" --top "$TOP" --include "$RTL" $HARNESS_PARAMS --output "$OUT/harness.v" $SOURCES
yosys -q -l "$OUT/harness.log" -p "read_verilog -I$RTL $DEFINES $SOURCES $OUT/harness.v; synth_ecp5 -nowidelut -top ${TOP}_timing -json $OUT/harness.json"
# A unit that misses FREQ is still recorded with its figure, so the router may not give up.
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq "$FREQ" --seed "$SEED" \
    --timing-allow-fail --json "$OUT/harness.json" --report "$OUT/report.json" > "$OUT/nextpnr.log" 2>&1

LUT=$(awk '$2 == "LUT4" {print $1}' "$OUT/unit.stat")
CARRY=$(awk '$2 == "CCU2C" {print $1}' "$OUT/unit.stat")
FF=$(awk '$2 == "TRELLIS_FF" {print $1}' "$OUT/unit.stat")
EBR=$(awk '$2 == "DP16KD" {print $1}' "$OUT/unit.stat")
FMAX=$(grep "Max frequency for clock" "$OUT/nextpnr.log" | tail -1 | sed 's/.*: \([0-9.]*\) MHz.*/\1/')
if [ -z "$FMAX" ]; then
    echo "$NAME: no Fmax in $OUT/nextpnr.log" >&2
    exit 1
fi
VERDICT=$(awk -v fmax="$FMAX" -v freq="$FREQ" 'BEGIN { print (fmax + 0 >= freq + 0) ? "met" : "missed" }')
echo "$NAME seed $SEED ${LUT:-0} ${CARRY:-0} ${FF:-0} ${EBR:-0} $FMAX $VERDICT" | tee "$OUT/summary.txt"
