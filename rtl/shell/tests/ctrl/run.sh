#!/bin/sh
set -u

ROOT=$(cd "$(dirname "$0")/../../../.." && pwd)
BUILD=${1:-$ROOT/build/ctrl}
TESTS=$ROOT/rtl/shell/tests/ctrl
JOBS=${JOBS:-8}
mkdir -p "$BUILD/logs"
cd "$ROOT" || exit 1

MODELS="sim/ecp5/EHXPLLL.v sim/ecp5/DCSC.v sim/ecp5/CLKDIVF.v sim/ecp5/ECLKSYNCB.v sim/ecp5/ECLKBRIDGECS.v"
VERILATOR="verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps
    -Isim/tests -Isim/ecp5 -I$TESTS -j $JOBS"

build() {
    name=$1; top=$2; shift 2
    $VERILATOR --top-module "$top" -Mdir "$BUILD/$name" -o "$top" "$@" \
        > "$BUILD/logs/build_$name.log" 2>&1 || echo "$name" >> "$BUILD/logs/build_failed"
}

CLOCK_SOURCES="$TESTS/tb_clocks.sv $TESTS/rank_port_model.v rtl/shell/clock_sequencer.v
    rtl/shell/crossing_strobes.v rtl/shell/register_bus.v rtl/shell/mtf_clocks.v $MODELS"
BUS_SOURCES="$TESTS/tb_bus.sv $TESTS/rank_port_model.v rtl/shell/register_bus.v
    rtl/shell/crossing_strobes.v rtl/shell/spy_buffer.v rtl/core/table_commit.v rtl/shell/boundary_forwarder.v"

rm -f "$BUILD/logs/build_failed"
build clocks tb_clocks $CLOCK_SOURCES &
build clocks_dcsc tb_clocks -GUSE_DCSC=1 $CLOCK_SOURCES &
build clocks_glitchless tb_clocks -GUSE_DCSC=1 -GGLITCHLESS_FAULT=1 $CLOCK_SOURCES &
build bus tb_bus $BUS_SOURCES &
wait
if [ -f "$BUILD/logs/build_failed" ]; then
    echo "BUILD FAILED: $(cat "$BUILD/logs/build_failed")"
    exit 1
fi

# CASES
# name, build, binary, plusargs; cases whose name starts with planted run a planted fault
CASES="
loss_low            clocks            tb_clocks +test=loss_low
loss_high           clocks            tb_clocks +test=loss_high
loss_low_dcsc       clocks_dcsc       tb_clocks +test=loss_low
loss_high_dcsc      clocks_dcsc       tb_clocks +test=loss_high
return_budget       clocks            tb_clocks +test=loss_low +ecp5_pll_lock_ns=1500000 +lock_retry
parity_seed1        clocks            tb_clocks +test=parity +ecp5_seed=1
parity_seed2        clocks            tb_clocks +test=parity +ecp5_seed=2
parity_seed3        clocks            tb_clocks +test=parity +ecp5_seed=3
parity_seed4        clocks            tb_clocks +test=parity +ecp5_seed=4
parity_seed5        clocks            tb_clocks +test=parity +ecp5_seed=5
planted_cross       clocks            tb_clocks +test=phase_fault +cross_fault
planted_divider     clocks            tb_clocks +test=phase_fault +word_fault
planted_word_stop   clocks            tb_clocks +test=phase_fault +word_stopped
planted_glitchless_low  clocks_glitchless tb_clocks +test=loss_low
planted_glitchless_high clocks_glitchless tb_clocks +test=loss_high
registers           bus               tb_bus +test=registers
config_copies       bus               tb_bus +test=config_copies
counters            bus               tb_bus +test=counters
counters_control_reset bus            tb_bus +test=counters_control_reset
forwarder_drops     bus               tb_bus +test=forwarder_drops
refusal             bus               tb_bus +test=refusal
table_commit        bus               tb_bus +test=table_commit
rank_reset          bus               tb_bus +test=rank_reset
spy                 bus               tb_bus +test=spy
planted_refusal     bus               tb_bus +test=refusal +planted
planted_table_pass  bus               tb_bus +test=table_commit +planted
planted_rank_resend bus               tb_bus +test=rank_reset +planted
planted_spy_order   bus               tb_bus +test=spy +planted
planted_counters    bus               tb_bus +test=counters +planted
"

echo "$CASES" | grep -v '^$' > "$BUILD/logs/cases.txt"
while read -r name folder binary arguments; do
    echo "$name $folder $binary $arguments"
done < "$BUILD/logs/cases.txt" | xargs -P "$JOBS" -L 1 sh -c '
    name=$0; folder=$1; binary=$2; shift 2
    timeout 1200 "'"$BUILD"'/$folder/$binary" "$@" > "'"$BUILD"'/logs/$name.log" 2>&1
    echo "$name exit $?" > "'"$BUILD"'/logs/$name.exit"'

# SUMMARY
# A case passes only with its PASS line, no FAIL line and a clean exit; anything else
# counts as a miss.
failed=0
while read -r name folder binary arguments; do
    result=$(grep -h "^TEST " "$BUILD/logs/$name.log" 2>/dev/null | tail -1)
    code=$(cut -d' ' -f3 "$BUILD/logs/$name.exit" 2>/dev/null)
    stray=$(grep -c "^FAIL" "$BUILD/logs/$name.log" 2>/dev/null)
    case "$result" in
        *" PASS "*) [ "$code" = 0 ] && [ "$stray" = 0 ] && echo "pass  $name: $result" && continue ;;
    esac
    echo "MISS  $name: ${result:-no result} (exit ${code:-none})"
    failed=$((failed + 1))
done < "$BUILD/logs/cases.txt"

echo "$failed cases missed"
[ "$failed" -eq 0 ]
