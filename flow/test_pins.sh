#!/bin/sh
# Run from the checkout root.
set -u
work=build/flow/test_pins
mkdir -p $work
good=flow/mtf.lpf
misses=0

# expect LPF EXIT TEXT: the check must exit with EXIT and print TEXT
expect() {
    python3 flow/pins.py --check "$1" > $work/out.txt 2>&1
    status=$?
    if [ $status -ne "$2" ] || ! grep -q -- "$3" $work/out.txt; then
        echo "MISS $1: exit $status, expected $2 with '$3'"
        cat $work/out.txt
        misses=$((misses + 1))
    else
        echo "ok   $1: exit $status, '$3'"
    fi
}

expect $good 0 "0 faults"

# Station pair moved to bank 7
sed 's/^LOCATE COMP "station_rx_p\[0\]" SITE "[A-Z0-9]*";/LOCATE COMP "station_rx_p[0]" SITE "C4";/' $good > $work/wrong_bank.lpf
expect $work/wrong_bank.lpf 1 "station_rx_p\[0\]: ball C4 is in bank 7"

# Address bit 0 on the ball of address bit 1
ball=$(sed -n 's/^LOCATE COMP "sram_a_addr\[1\]" SITE "\([A-Z0-9]*\)";/\1/p' $good)
sed "s/^LOCATE COMP \"sram_a_addr\[0\]\" SITE \"[A-Z0-9]*\";/LOCATE COMP \"sram_a_addr[0]\" SITE \"$ball\";/" $good > $work/ball_twice.lpf
expect $work/ball_twice.lpf 1 "ball $ball used by"

# Neighbor output on the free complement pin J3 of bank 6
sed 's/^LOCATE COMP "neighbor_tx_p\[0\]" SITE "[A-Z0-9]*";/LOCATE COMP "neighbor_tx_p[0]" SITE "J3";/' $good > $work/lvds_not_a.lpf
expect $work/lvds_not_a.lpf 1 "neighbor_tx_p\[0\]: ball J3 (PL47B) has no true LVDS output"

# Sorter output back on the left side, on the free A pin H3 of bank 6
sed 's/^LOCATE COMP "sorter_tx_p\[0\]" SITE "[A-Z0-9]*";/LOCATE COMP "sorter_tx_p[0]" SITE "H3";/' $good > $work/sorter_left.lpf
expect $work/sorter_left.lpf 1 "sorter_tx_p\[0\]: ball H3 is in bank 6, the plan allows bank 2"

# Neighbor input on the free A pin K22 of bank 2
sed 's/^LOCATE COMP "neighbor_rx_p\[0\]" SITE "[A-Z0-9]*";/LOCATE COMP "neighbor_rx_p[0]" SITE "K22";/' $good > $work/input_on_a.lpf
expect $work/input_on_a.lpf 1 "neighbor_rx_p\[0\]: ball K22 (PR41A) is not the C pin"

# swap LPF FIRST SECOND: the two ports trade balls
swap() {
    first=$(sed -n "s/^LOCATE COMP \"$2\" SITE \"\([A-Z0-9]*\)\";/\1/p" $1)
    second=$(sed -n "s/^LOCATE COMP \"$3\" SITE \"\([A-Z0-9]*\)\";/\1/p" $1)
    sed -e "s/^\(LOCATE COMP \"$2\" SITE \)\"[A-Z0-9]*\";/\1\"$second\";/" \
        -e "s/^\(LOCATE COMP \"$3\" SITE \)\"[A-Z0-9]*\";/\1\"$first\";/" $1
}

# A rank bit of SRAM A away from the right end of bank 1
swap $good 'sram_a_dq\[3\]' 'sram_a_addr\[5\]' > $work/rank_a_moved.lpf
expect $work/rank_a_moved.lpf 1 "sram_a_dq\[3\]: ball [A-Z0-9]* ([A-Z0-9]*) is not among the 8 pins at the right end of bank 1"

# The clock of SRAM B away from the upper end of bank 3
swap $good 'sram_b_clk' 'sram_b_addr\[10\]' > $work/clock_b_moved.lpf
expect $work/clock_b_moved.lpf 1 "sram_b_clk: ball [A-Z0-9]* ([A-Z0-9]*) is not among the 8 pins at the upper end of bank 3"

# An SRAM A address bit on a static control's pin in bank 0
swap $good 'sram_a_addr\[21\]' 'sram_a_oe_n' > $work/address_far.lpf
expect $work/address_far.lpf 1 "sram_a_addr\[21\]: ball [A-Z0-9]* is in bank 0, away from the rank bank 1"

# An SRAM B write enable in bank 4
swap $good 'sram_b_we_n' 'sram_b_bw_n\[1\]' > $work/enable_far.lpf
expect $work/enable_far.lpf 1 "sram_b_we_n: ball [A-Z0-9]* is in bank 4, away from the rank bank 3"

# A sorter pair on the free A pin K23 of group 7, out of reach of SRAM A's rank bits
sed 's/^LOCATE COMP "sorter_tx_p\[5\]" SITE "[A-Z0-9]*";/LOCATE COMP "sorter_tx_p[5]" SITE "K23";/' $good > $work/out_of_reach.lpf
expect $work/out_of_reach.lpf 1 "sram_a_dq\[6\]: ball [A-Z0-9]* is 58 tiles from sorter pin K23, more than 55"

# LVCMOS33 on a 2.5 V bank
sed 's/^IOBUF PORT "match_tx_p\[0\]" IO_TYPE=LVDS;/IOBUF PORT "match_tx_p[0]" IO_TYPE=LVCMOS33;/' $good > $work/wrong_standard.lpf
expect $work/wrong_standard.lpf 1 "match_tx_p\[0\]: IO_TYPE LVCMOS33, the port needs LVDS"

# Reference net constraint dropped
grep -v 'FREQUENCY NET' $good > $work/no_reference.lpf
expect $work/no_reference.lpf 1 "net clocks.clk_reference needs FREQUENCY"

# A statement the checker does not know
{ cat $good; echo 'BLOCK RESETPATHS;'; } > $work/unparsed.lpf
expect $work/unparsed.lpf 1 "unparsed statement"

# A missing LPF cannot be checked
expect $work/missing.lpf 2 "cannot check"

echo "$misses misses"
[ $misses -eq 0 ]
