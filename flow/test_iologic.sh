#!/bin/sh
# Run from the checkout root with a packed netlist of the full design.
set -u
good=$1
work=build/flow/test_iologic
mkdir -p $work
misses=0

# expect NETLIST EXIT TEXT: the check must exit with EXIT and print TEXT
expect() {
    python3 flow/iologic_check.py "$1" > $work/out.txt 2>&1
    status=$?
    if [ $status -ne "$2" ] || ! grep -q -- "$3" $work/out.txt; then
        echo "MISS $1: exit $status, expected $2 with '$3'"
        tail -5 $work/out.txt
        misses=$((misses + 1))
    else
        echo "ok   $1: exit $status, '$3'"
    fi
}

# plant NAME CODE: copy the netlist with CODE applied to its module m and cell table c
plant() {
    python3 - "$good" "$work/$1.json" "$2" <<'EOF'
import json, sys
netlist = json.load(open(sys.argv[1]))
m = next(iter(netlist["modules"].values()))
c = m["cells"]
exec(sys.argv[3])
json.dump(netlist, open(sys.argv[2], "w"))
EOF
}

expect $good 0 " 0 faults"

# An address register left in the fabric: its I/O cell passes the fabric signal through
plant fabric_address 'c["sram_a_addr[3]$tr_io$IOL"]["parameters"].pop("OUTREG.OUTREGMODE")'
expect $work/fabric_address.json 1 'sram_a_addr\[3\]: .* has no output register'

# A rank bit read by a fabric flip-flop straight from the pad
plant fabric_read 'io = next(n for n, x in c.items() if x["type"] == "TRELLIS_IO" and x["connections"]["B"] == m["ports"]["sram_b_dq"]["bits"][2:3]); ff = next(x for x in c.values() if x["type"] == "TRELLIS_FF"); ff["connections"]["DI"] = c[io]["connections"]["O"]'
expect $work/fabric_read.json 1 'sram_b_dq\[2\]: read by .* in the fabric'

# An input register bypassed in the I/O cell: the read bit leaves through INDD
plant bypassed_input 'io = next(n for n, x in c.items() if x["type"] == "TRELLIS_IO" and x["connections"]["B"] == m["ports"]["sram_a_dq"]["bits"][0:1]); iol = next(n for n, x in c.items() if x["type"] in ("IOLOGIC", "SIOLOGIC") and x["connections"].get("PADDI") == c[io]["connections"]["O"]); c[iol]["connections"]["INDD"] = c[iol]["connections"]["RXDATA1"]; c[iol]["connections"]["RXDATA1"] = []'
expect $work/bypassed_input.json 1 'sram_a_dq\[0\]: .* without its input register'

# A control pin whose pad is driven from the fabric
plant fabric_drive 'io = c["sram_b_ce_n$tr_io"]; io["connections"]["I"] = io["connections"]["IOLDO"]; io["connections"]["IOLDO"] = []'
expect $work/fabric_drive.json 1 'sram_b_ce_n: output driven from the fabric'

# A netlist that cannot be read
expect $work/missing.json 2 "cannot check"

echo "$misses misses"
[ $misses -eq 0 ]
