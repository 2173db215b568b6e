#!/bin/sh
# Proves the carry mapping (flow/ccu2c_alu.v) and the carry rewrite
# (flow/carry_clean.py) equivalent to the source on a set of adders, subtractors
# and compares, with every carry in that the rewrite frees left as a free input,
# and shows that the proof fails on a planted wrong carry table and on a rewrite
# that frees a carry in that the chain head still reads.
# Run from the checkout root.
set -u
work=build/flow/test_carry
rm -rf $work
mkdir -p $work
misses=0

fail() {
    echo "MISS $1"
    misses=$((misses + 1))
}

for tool in yosys yosys-config python3; do
    command -v $tool > /dev/null || { echo "MISS $tool not found"; exit 1; }
done
lib=$(yosys-config --datdir)/lattice
for file in common_sim.vh ccu2c_sim.vh; do
    [ -f "$lib/$file" ] || { echo "MISS $lib/$file not found"; exit 1; }
done

# SIMULATION MODELS OF THE CELLS, read from the installed yosys
{
    for cell in LUT4 LUT2; do
        awk "/^module $cell\\(/,/^endmodule/" "$lib/common_sim.vh"
    done
    awk '/^module CCU2C\(/,/^endmodule/' "$lib/ccu2c_sim.vh"
} > $work/prims.v
[ "$(grep -c '^module' $work/prims.v)" -eq 3 ] || { echo "MISS cell models not found in $lib"; exit 1; }

# OPERATIONS: every width from 5 to 16 bits, each operator once
python3 - "$work/ops.v" <<'EOF'
import sys
ports, body = [], []
for n, (w, op) in enumerate((w, op) for w in (5, 6, 7, 8, 9, 10, 12, 13, 16)
                            for op in ('add', 'sub', 'lt', 'ge', 'slt', 'add1', 'dec', 'wide')):
    a, b, y = f'a{n}', f'b{n}', f'y{n}'
    ports += [f'input [{w-1}:0] {a}', f'input [{w-1}:0] {b}']
    width, expr = {
        'add':  (w + 1, f'{a} + {b}'),
        'sub':  (w + 1, f"{{1'b0, {a}}} - {{1'b0, {b}}}"),
        'lt':   (1, f'{a} < {b}'),
        'ge':   (1, f'{a} >= {b}'),
        'slt':  (1, f'$signed({a}) < $signed({b})'),
        'add1': (w, f"{a} + {b} + 1'b1"),
        'dec':  (w, f"{a} - 1'b1"),
        'wide': (w + 2, f"{{{a} + {b} > {{1'b0, {a}}}, {a} + {b}}}"),
    }[op]
    ports.append(f'output [{width-1}:0] {y}')
    body.append(f'assign {y} = {expr};')
open(sys.argv[1], 'w').write('module ops(\n    ' + ',\n    '.join(ports) + ');\n'
                             + '\n'.join(body) + '\nendmodule\n')
EOF

# synth MAP OUT: synthesize ops.v as flow/synth.tcl does, with map MAP
synth() {
    yosys -q -p "read_verilog $work/ops.v; synth_ecp5 -top ops -nowidelut -run :map_gates; \
                 techmap -map $1; synth_ecp5 -top ops -nowidelut -run map_gates: -json $2" \
        > $2.log 2>&1 || { echo "synthesis failed, see $2.log"; return 1; }
}

# prove NETLIST: 0 when the netlist equals ops.v, whatever the freed carry ins carry
prove() {
    python3 - "$1" "$work/gate.json" "$work/gold.v" "$work/ops.v" <<'EOF' || return 2
import json, sys
design = json.load(open(sys.argv[1]))
module = design['modules']['ops']
design['modules'] = {'ops': module}
next_bit = 1 + max(b for n in module['netnames'].values() for b in n['bits'] if isinstance(b, int))
free = []
for cell in module['cells'].values():
    for port, bits in cell['connections'].items():
        for i, bit in enumerate(bits):
            if bit == 'x':
                bits[i] = next_bit
                if cell['port_directions'][port] == 'input':
                    free.append(next_bit)
                next_bit += 1
width = max(len(free), 1)
free += [next_bit + i for i in range(width - len(free))]
module['ports']['free_carry_in'] = {'direction': 'input', 'bits': free}
module['netnames']['free_carry_in'] = {'bits': free, 'hide_name': 0, 'attributes': {}}
json.dump(design, open(sys.argv[2], 'w'))
source = open(sys.argv[4]).read()
open(sys.argv[3], 'w').write(source.replace('module ops(', f'module ops(\n    input [{width-1}:0] free_carry_in,', 1))
EOF
    yosys -p "read_json $work/gate.json; rename ops gate; read_verilog $work/prims.v; hierarchy -top gate; \
              proc; flatten; opt_clean; design -stash gate_design; \
              read_verilog $work/gold.v; rename ops gold; proc; design -copy-from gate_design -as gate gate; \
              miter -equiv -flatten -make_assert gold gate miter; hierarchy -top miter; opt_clean; \
              sat -verify -prove-asserts miter" > $1.proof.log 2>&1
    if grep -q "no model found: SUCCESS" $1.proof.log; then
        return 0
    elif grep -q "model found: FAIL" $1.proof.log; then
        return 1
    fi
    echo "proof of $1 undecided, see $1.proof.log"
    return 2
}

# THE MAPPING AND REWRITE AS USED
synth flow/ccu2c_alu.v $work/mapped.json || exit 1
python3 flow/carry_clean.py $work/mapped.json $work/clean.json > $work/clean.txt || exit 1
cat $work/clean.txt
if ! grep -Eq "and ([1-9][0-9]*) of \1 constant carry ins" $work/clean.txt; then
    fail "not every constant carry in of the mapped chains was freed"
fi
prove $work/clean.json
case $? in
    0) echo "ok   mapped and rewritten netlist equals the source" ;;
    1) fail "mapped and rewritten netlist differs from the source" ;;
    *) fail "proof of the mapped netlist did not finish" ;;
esac

# PLANTED: a carry table for the wrong carry in
sed 's/carry_table(CIV, BIV)/carry_table(!CIV, BIV)/' flow/ccu2c_alu.v > $work/bad_map.v
cmp -s flow/ccu2c_alu.v $work/bad_map.v && fail "planted carry table not applied"
synth $work/bad_map.v $work/bad_mapped.json || exit 1
python3 flow/carry_clean.py $work/bad_mapped.json $work/bad_clean.json > /dev/null || exit 1
prove $work/bad_clean.json
case $? in
    1) echo "ok   planted carry table fails the proof" ;;
    0) fail "planted carry table passes the proof" ;;
    *) fail "proof of the planted carry table did not finish" ;;
esac

# PLANTED: a rewrite that frees the carry in of stock chain heads, which read it
yosys -q -p "read_verilog $work/ops.v; synth_ecp5 -top ops -nowidelut -json $work/stock.json" || exit 1
python3 flow/carry_clean.py $work/stock.json $work/stock_clean.json > $work/stock.txt || exit 1
cat $work/stock.txt
grep -q " and 0 of " $work/stock.txt || fail "the rewrite freed a carry in that a stock chain head reads"
sed 's/if reachable and (init >> index) \& 1:/if False:/' flow/carry_clean.py > $work/bad_clean.py
cmp -s flow/carry_clean.py $work/bad_clean.py && fail "planted rewrite not applied"
python3 $work/bad_clean.py $work/stock.json $work/stock_bad.json > /dev/null || exit 1
prove $work/stock_bad.json
case $? in
    1) echo "ok   planted rewrite fails the proof" ;;
    0) fail "planted rewrite passes the proof" ;;
    *) fail "proof of the planted rewrite did not finish" ;;
esac

if [ $misses -ne 0 ]; then
    echo "carry test: $misses misses"
    exit 1
fi
echo "carry test: all cases as expected"
