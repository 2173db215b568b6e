#!/bin/sh
# Run from the checkout root, after the stand-in top is routed by the crossing test.
set -u
work=build/flow/test_timing
good=build/flow/flowtest/A
mkdir -p $work
misses=0

# expect EXIT TEXT ARGUMENTS...: the check must exit with EXIT and print TEXT
expect() {
    status_wanted=$1
    text=$2
    shift 2
    python3 flow/timing_check.py "$@" > $work/out.txt 2>&1
    status=$?
    if [ $status -ne "$status_wanted" ] || ! grep -q -- "$text" $work/out.txt; then
        echo "MISS $*: exit $status, expected $status_wanted with '$text'"
        cat $work/out.txt
        misses=$((misses + 1))
    else
        echo "ok   exit $status, '$text'"
    fi
}

# plant NAME PYTHON: a copy of the routed report changed by PYTHON on fmax
plant() {
    python3 -c "
import json
report = json.load(open('$good/report.json'))
fmax = report['fmax']
$2
json.dump(report, open('$work/$1.json', 'w'))
"
}

expect 0 " 0 faults" $good/report.json

plant slow "fmax['\$glbnet\$clk_core']['achieved'] = 79.9"
expect 1 "clock clk_core reaches 79.90 MHz against 80.00 MHz" $work/slow.json

plant absent "del fmax['\$glbnet\$clk_word_right']"
expect 1 "clock clk_word_right clocks registers but is not in the report" $work/absent.json

plant unlisted "fmax['\$glbnet\$clk_spare'] = {'achieved': 200.0, 'constraint': 100.0}"
expect 1 "clock clk_spare is not in the clock table" $work/unlisted.json

plant garbled "fmax['\$glbnet\$clk_ctrl'] = {'achieved': 'fast'}"
expect 2 "unparsed fmax entry" $work/garbled.json

plant no_fmax "del report['fmax']"
expect 2 "has no fmax section" $work/no_fmax.json

sed "s/^clk_core,80,/clk_core,100,/" flow/clocks.csv > $work/clocks.csv
expect 1 "clock clk_core is constrained to 80.00 MHz, the clock table gives 100.00 MHz" \
    $good/report.json --clocks $work/clocks.csv

sed "s/^clk_core,80,yes/clk_core,80,maybe/" flow/clocks.csv > $work/bad_clocks.csv
expect 2 "unparsed row" $good/report.json --clocks $work/bad_clocks.csv

expect 2 "cannot check" $work/missing.json

# RELEASE SUMMARY
# Four seeds of each variant, all made from the routed stand-in, then planted misses.
summary() {
    status_wanted=$1
    text=$2
    python3 flow/release_summary.py --lock $work/lock --out $work/out --seeds 1 2 3 4 > $work/out.txt 2>&1
    status=$?
    if [ $status -ne "$status_wanted" ] || ! grep -q -- "$text" $work/out.txt; then
        echo "MISS release summary: exit $status, expected $status_wanted with '$text'"
        cat $work/out.txt
        misses=$((misses + 1))
    else
        echo "ok   release summary exit $status, '$text'"
    fi
}
rm -rf $work/lock $work/out
mkdir -p $work/out
for variant in A B; do
    for seed in 1 2 3 4; do
        mkdir -p $work/lock/$variant/seed$seed
        cp $good/report.json $good/pnr.log $work/lock/$variant/seed$seed/
        echo 0 > $work/out/$variant-seed$seed.status
    done
done
summary 0 "^release: met"
cp $work/slow.json $work/lock/B/seed1/report.json
summary 1 "^B: MISSED (committed seed missed, 3 of 3 other seeds met)"
cp $good/report.json $work/lock/B/seed1/report.json
for seed in 2 3 4; do echo 1 > $work/out/A-seed$seed.status; done
summary 1 "^A: MISSED (committed seed met, 0 of 3 other seeds met)"
echo 0 > $work/out/A-seed3.status
rm $work/lock/A/seed1/pnr.log
summary 1 "hold_check: cannot check"

echo "$misses misses"
[ $misses -eq 0 ]
