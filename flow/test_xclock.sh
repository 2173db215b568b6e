#!/bin/sh
# Run from the checkout root.
set -u
work=build/flow/test_xclock
good=build/flow/flowtest/A
long=build/flow/flowtest/A_long
late=build/flow/flowtest/A_late_gray
mkdir -p $work
misses=0

# expect EXIT TEXT ARGUMENTS...: the check must exit with EXIT and print TEXT
expect() {
    status_wanted=$1
    text=$2
    shift 2
    python3 flow/xclock_check.py "$@" > $work/out.txt 2>&1
    status=$?
    if [ $status -ne "$status_wanted" ] || ! grep -q -- "$text" $work/out.txt; then
        echo "MISS $*: exit $status, expected $status_wanted with '$text'"
        cat $work/out.txt
        misses=$((misses + 1))
    else
        echo "ok   exit $status, '$text'"
    fi
}

# ROUTED RUNS OF THE STAND-IN TOP
make -f flow/flow.mk pnr VARIANT=A FILE_LIST=flow/files_flowtest.f BUILD=$good || exit 1
# The planted path also misses clk_word_right, so its route is kept by the diagnostic run.
make -f flow/flow.mk pnr-diagnostic VARIANT=A FILE_LIST=flow/files_flowtest.f BUILD=$long TOP_PARAMS="LONG_PATH 1" \
    DIAGNOSTIC_BUILD=$long/diagnostic || exit 1
make -f flow/flow.mk pnr VARIANT=A FILE_LIST=flow/files_flowtest.f BUILD=$late TOP_PARAMS="LATE_GRAY 1" || exit 1

expect 0 "0 faults" $good/report.json --log $good/pnr.log --netlist $good/routed.json
expect 1 "pair clk_word_left -> clk_core: .* exceeds its window" $long/diagnostic/report.json --log $long/diagnostic/pnr.log
expect 1 "capture counters_held_.* takes its data from TRELLIS_COMB cell" $late/report.json --log $late/pnr.log \
    --netlist $late/routed.json

# PLANTED REPORT AND TABLE FAULTS
python3 -c "
import json, sys
report = json.load(open('$good/report.json'))
del report['critical_paths']
json.dump(report, open('$work/no_paths.json', 'w'))
"
expect 2 "has no critical_paths section" $work/no_paths.json

grep -v '^clk_word_left,clk_core,' flow/xclock_windows.csv > $work/windows.csv
expect 1 "unknown clock pair clk_word_left -> clk_core" $good/report.json --windows $work/windows.csv

sed "s/^clk_word_left,120.019,/clk_word_left,100,/" flow/clocks.csv > $work/clocks.csv
expect 1 "clock clk_word_left is constrained to 120.02 MHz" $good/report.json --clocks $work/clocks.csv

sed 's/^\(Info: Max delay posedge .*clk_word_left *-> .*\): \([0-9.]*\) ns$/\1: \2ns/' $good/pnr.log > $work/garbled.log
expect 2 "unparsed line" $good/report.json --log $work/garbled.log

expect 2 "cannot check" $work/missing.json
expect 2 "cannot check" $good/report.json --netlist $work/missing.json

sed 's/^counters_held,/no_such_register,/' flow/xclock_captures.csv > $work/captures.csv
expect 1 "no register matches capture pattern 'no_such_register'" $good/report.json --netlist $good/routed.json \
    --captures $work/captures.csv

sed 's/,clk_core clk_word_left clk_word_right,/,clk_word_left clk_word_right,/' flow/xclock_captures.csv > $work/captures.csv
expect 1 "capture counters_held_.* takes its data from register .* of clk_core, not of" $good/report.json \
    --netlist $good/routed.json --captures $work/captures.csv

echo "$misses misses"
[ $misses -eq 0 ]
