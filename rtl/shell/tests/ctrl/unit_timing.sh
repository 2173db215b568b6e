#!/bin/sh
set -u

ROOT=$(cd "$(dirname "$0")/../../../.." && pwd)
BUILD=${1:-$ROOT/build/ctrl/timing}
SEED=${2:-1}
export TMPDIR=/tmp
mkdir -p "$BUILD"

# UNITS
# unit, source, then clock:MHz pairs at 4/3 of the design frequency, or the lines given in
# UNITS. The spy buffer's clk_word_right only launches into clk_word_left, so it has no path
# of its own to report.
UNITS=${UNITS:-"
register_bus     rtl/shell/register_bus.v     clk_ctrl:66.67 clk_word_left:160 clk_core:106.67
clock_sequencer  rtl/shell/clock_sequencer.v  clk_ctrl:66.67 clk_core:106.67 clk_word_left:160 clk_word_right:160 clk_machine:53.33
crossing_strobes rtl/shell/crossing_strobes.v clk_cross:53.33 clk_core:106.67 clk_word_left:160 clk_word_right:160
spy_buffer       rtl/shell/spy_buffer.v       clk_ctrl:66.67 clk_word_left:160
table_commit     rtl/core/table_commit.v      clk_core:106.67
"}

run_unit() {
    unit=$1; source=$2; shift 2
    : > "$BUILD/$unit.py"
    for clock in "$@"; do
        echo "ctx.addClock(\"${clock%%:*}\", ${clock#*:})" >> "$BUILD/$unit.py"
    done
    yosys -q -l "$BUILD/$unit.synth.log" \
        -p "read_verilog $ROOT/$source; synth_ecp5 -top $unit -nowidelut -json $BUILD/$unit.json; tee -o $BUILD/$unit.stat.txt stat" \
        > /dev/null 2>&1 || { echo "$unit: synthesis failed" > "$BUILD/$unit.result"; return; }
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
        --seed "$SEED" --json "$BUILD/$unit.json" --pre-pack "$BUILD/$unit.py" \
        -l "$BUILD/$unit.pnr.log" -q > /dev/null 2>&1 || { echo "$unit: nextpnr failed" > "$BUILD/$unit.result"; return; }
    : > "$BUILD/$unit.result"
    for clock in "$@"; do
        name=${clock%%:*}
        line=$(grep -E "Max frequency for clock +'$name'" "$BUILD/$unit.pnr.log" | tail -1)
        echo "$unit $name: ${line:-not reported}" >> "$BUILD/$unit.result"
    done
}

rm -f "$BUILD"/*.result
echo "$UNITS" | grep -v '^$' | {
    while read -r unit source clocks; do
        run_unit "$unit" "$source" $clocks &
    done
    wait
}

# SUMMARY
echo "$UNITS" | grep -v '^$' | while read -r unit source clocks; do
    cat "$BUILD/$unit.result" 2>/dev/null || echo "$unit: no result, failed"
    grep -h "^Info: Max delay" "$BUILD/$unit.pnr.log" 2>/dev/null | sed "s/^Info: /$unit cross-clock: /"
    grep -hE "^\s+[0-9]+\s+(LUT4|TRELLIS_FF|DP16KD|CCU2C|TRELLIS_DPR16X4)$" "$BUILD/$unit.stat.txt" 2>/dev/null |
        awk -v unit="$unit" '{ printf "%s %s %s\n", unit, $2, $1 }'
done > "$BUILD/summary.txt"
cat "$BUILD/summary.txt"

failed=$(grep -c -E "FAIL at|not reported|failed" "$BUILD/summary.txt")
echo "$failed clock results missed"
[ "$failed" -eq 0 ]
