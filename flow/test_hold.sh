#!/bin/sh
# Run from the checkout root.
set -u
work=build/flow/test_hold
mkdir -p $work
misses=0

# expect EXIT TEXT LOG: the check must exit with EXIT and print TEXT
expect() {
    python3 flow/hold_check.py "$3" > $work/out.txt 2>&1
    status=$?
    if [ $status -ne "$1" ] || ! grep -q -- "$2" $work/out.txt; then
        echo "MISS $3: exit $status, expected $1 with '$2'"
        cat $work/out.txt
        misses=$((misses + 1))
    else
        echo "ok   exit $status, '$2'"
    fi
}

# PLANTED LOGS
cat > $work/clean.log <<'LOG'
Info: Routing complete.
Info: Router1 time 1.00s
Info: Max frequency for clock '$glbnet$clk_core': 90.00 MHz (PASS at 80.00 MHz)
LOG

cat > $work/violation.log <<'LOG'
Info: Routing complete.
Info: Max frequency for clock '$glbnet$clk_core': 90.00 MHz (PASS at 80.00 MHz)

Info: 2 Hold/min time violations (showing 10 worst paths):

ERROR: Hold/min time violation for clock 'posedge $glbnet$clk_core':
Info:       type curr  total name

ERROR: Hold/min time violation for path 'posedge $glbnet$clk_core' -> 'posedge $glbnet$clk_word_left':
Info:       type curr  total name
LOG

cat > $work/unrouted.log <<'LOG'
Info: Max frequency for clock '$glbnet$clk_core': 90.00 MHz (PASS at 80.00 MHz)
LOG

cat > $work/no_analysis.log <<'LOG'
Info: Routing complete.
Info: Router1 time 1.00s
LOG

cat > $work/count_only.log <<'LOG'
Info: Routing complete.
Info: Max frequency for clock '$glbnet$clk_core': 90.00 MHz (PASS at 80.00 MHz)
Info: 3 Hold/min time violations (showing 10 worst paths):
LOG

expect 0 "0 hold violations" $work/clean.log
expect 1 "FAULT hold violation in posedge \$glbnet\$clk_core" $work/violation.log
expect 2 "has no completed routing" $work/unrouted.log
expect 2 "has no timing analysis after routing" $work/no_analysis.log
expect 2 "counts 3 hold violations but names none" $work/count_only.log
expect 2 "cannot check" $work/missing.log

# ROUTED STAND-IN TOP
if [ -f build/flow/flowtest/A/pnr.log ]; then
    expect 0 "0 hold violations" build/flow/flowtest/A/pnr.log
else
    echo "MISS build/flow/flowtest/A/pnr.log is missing"
    misses=$((misses + 1))
fi

[ $misses -eq 0 ] || { echo "test_hold: $misses misses"; exit 1; }
echo "test_hold: all cases as expected"
