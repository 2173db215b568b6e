#!/bin/sh
# Run from the checkout root.
set -u
work=build/flow/test_floorplan
netlist=build/flow/flowtest/A/synth.json
mkdir -p $work
misses=0

make -f flow/flow.mk synth VARIANT=A FILE_LIST=flow/files_flowtest.f BUILD=build/flow/flowtest/A || exit 1

# REGIONS OF THE STAND-IN TOP
cat > $work/good.csv <<'EOF'
region,x0,y0,x1,y1,groups
left,2,2,12,93,station_pair[ match_pair[ sorter_word_ match_word_ word_launch_ clocks. reset_sync_ cross_count_ core_events_
right,113,2,124,93,neighbor_pair[ neighbor_word_ sram_b. spi_ sclk_sync_ settings_ counters_held_ events_sync_
top,13,2,112,4,sram_a. sram_address_ sram_sum_
centre,13,5,112,93,core_capture_
EOF

# place NAME TABLE: place the stand-in with the floorplan of TABLE
place() {
    FLOORPLAN_TABLE=$2 nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf flow/mtf.lpf \
        --json $netlist --placer static --seed 1 --no-route --pre-place flow/floorplan.py \
        --write $work/$1.json -l $work/$1.log > $work/$1.out 2>&1
}

# expect_place NAME RESULT TEXT: placing with table NAME must pass or fail, as RESULT
# says, and print TEXT. nextpnr exits with 125 when the script raises.
expect_place() {
    place $1 $work/$1.csv
    status=$?
    result=pass
    [ $status -ne 0 ] && result=fail
    if [ $result != "$2" ] || ! grep -q -- "$3" $work/$1.out; then
        echo "MISS place $1: exit $status, expected $2 with '$3'"
        tail -5 $work/$1.out
        misses=$((misses + 1))
    else
        echo "ok   place $1: $result, '$3'"
    fi
}

# expect_check EXIT TEXT ARGUMENTS...: the placement check must exit with EXIT and print TEXT
expect_check() {
    status_wanted=$1
    text=$2
    shift 2
    python3 flow/floorplan.py "$@" > $work/check.out 2>&1
    status=$?
    if [ $status -ne "$status_wanted" ] || ! grep -q -- "$text" $work/check.out; then
        echo "MISS check $*: exit $status, expected $status_wanted with '$text'"
        cat $work/check.out
        misses=$((misses + 1))
    else
        echo "ok   check exit $status, '$text'"
    fi
}

# GOOD TABLE
expect_place good pass "floorplan: .* cells constrained"
expect_check 0 "^0 cells outside their region" $work/good.json --table $work/good.csv

# PLACEMENT OUTSIDE ITS REGION
sed 's/^left,2,2,12,93,/left,2,50,12,93,/' $work/good.csv > $work/moved.csv
expect_check 1 "cells outside their region" $work/good.json --table $work/moved.csv

# BAD TABLES
sed 's/^centre,13,5,112,93,core_capture_$/centre,13,5,112,93,core_capture_ core./' $work/good.csv > $work/no_cell.csv
expect_place no_cell fail "group core. matches no cell"

sed 's/^right,113,2,124,93,/right,113,2,130,93,/' $work/good.csv > $work/off_device.csv
expect_place off_device fail "region right reaches (130, 93), outside the 127 x 96 grid"

sed 's/ sram_sum_$//' $work/good.csv > $work/no_rule.csv
expect_place no_rule fail "cells match no group, for example sram_sum_"

sed 's/^top,13,2,112,4,/top,13,2,112,5,/' $work/good.csv > $work/overlap.csv
expect_place overlap fail "regions top and centre overlap"

sed 's/^top,13,2,112,4,/top,13,2,14,2,/' $work/good.csv > $work/full.csv
expect_place full fail "regions over capacity: top TRELLIS_COMB, top TRELLIS_FF"

expect_check 2 "cannot read" $work/missing.json --table $work/good.csv
expect_check 2 "not one placed top" $netlist --table $work/good.csv

echo "$misses misses"
[ $misses -eq 0 ]
