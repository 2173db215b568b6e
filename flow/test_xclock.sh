#!/bin/sh
# Run from the checkout root.
set -u
work=build/flow/test_xclock
good=build/flow/flowtest/A
long=build/flow/flowtest/A_long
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

expect 0 "0 faults" $good/report.json --log $good/pnr.log
expect 1 "pair clk_word_left -> clk_core: .* exceeds its window" $long/diagnostic/report.json --log $long/diagnostic/pnr.log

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

echo "$misses misses"
[ $misses -eq 0 ]
