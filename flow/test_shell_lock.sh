#!/bin/sh
# Run from the checkout root.
set -u
work=build/flow/test_shell_lock
lock=$work/lock
settings="FILE_LIST=flow/files_locktest.f CORE_MATCH=rtl/flowtest/lock_core LOCK_BUILD=$lock LOCK_REGIONS=$work/regions.csv"
mkdir -p $work
misses=0

# REGIONS OF THE STAND-IN TOP
# The SRAM pins are on the top side, and EBR row 22 holds the spy memory.
cat > $work/regions.csv <<'EOF'
region,x0,y0,x1,y1,groups
top,2,2,124,24,*
centre,2,25,124,93,core.
EOF

# SHELL PLACEMENT AND LOCKED BUILDS
make -f flow/flow.mk shell-place $settings || exit 1
make -f flow/flow.mk pnr-locked VARIANT=A $settings || exit 1
make -f flow/flow.mk place-locked VARIANT=B $settings || exit 1

# JOIN AGAINST A YOSYS FLATTEN
# yosys rejects the carry clean-up's unconnected outputs, so the netlists before it are
# compared. Every cell pin must sit on the same net in both. The core module may carry
# its parameters in its name.
python3 -c "
import json
design = json.load(open('$lock/B/core_raw.json'))
design['modules'] = {'mtf_core': module for module in design['modules'].values()
                     if not module.get('attributes', {}).get('blackbox')}
json.dump(design, open('$work/core_alone.json', 'w'))
" || exit 1
yosys -q -p "read_json $lock/B/shell_raw.json; delete =mtf_core; read_json $work/core_alone.json;
             hierarchy -top mtf_top; flatten; write_json $work/flattened.json" || exit 1
python3 flow/join_netlists.py $lock/B/shell_raw.json $lock/B/core_raw.json $work/joined_raw.json || exit 1
cat > $work/compare.py <<'EOF'
import collections, json, sys
def nets(path):
    module = json.load(open(path))["modules"]["mtf_top"]
    pins = [(name.replace("$flatten\\", ""), port, bits) for name, cell in module["cells"].items()
            if cell["type"] != "$scopeinfo" for port, bits in cell["connections"].items()]
    pins += [("", port, item["bits"]) for port, item in module["ports"].items()]
    groups = collections.defaultdict(set)
    for name, port, bits in pins:
        for index, bit in enumerate(bits):
            groups[bit if isinstance(bit, int) else (bit, name, port, index)].add((name, port, index))
    return set(frozenset(group) for group in groups.values())
flattened, joined = nets(sys.argv[1]), nets(sys.argv[2])
print("%d nets, %d differ" % (len(joined), len(flattened ^ joined)))
EOF
python3 $work/compare.py $work/flattened.json $work/joined_raw.json > $work/join.txt
if grep -q "^[1-9][0-9]* nets, 0 differ" $work/join.txt; then
    echo "ok   join equals the yosys flatten: $(cat $work/join.txt)"
else
    echo "MISS join differs from the yosys flatten: $(cat $work/join.txt)"
    misses=$((misses + 1))
fi

# Two core pins swapped in the joined netlist must show.
python3 -c "
import json
design = json.load(open('$work/joined_raw.json'))
cell = design['modules']['mtf_top']['cells']['core.count_TRELLIS_FF_Q']
cell['connections']['DI'], cell['connections']['Q'] = cell['connections']['Q'], cell['connections']['DI']
json.dump(design, open('$work/joined_swapped.json', 'w'))
" || exit 1
python3 $work/compare.py $work/flattened.json $work/joined_swapped.json > $work/join.txt
if grep -q "^[1-9][0-9]* nets, [1-9][0-9]* differ" $work/join.txt; then
    echo "ok   swapped pins differ from the yosys flatten: $(cat $work/join.txt)"
else
    echo "MISS swapped pins not seen: $(cat $work/join.txt)"
    misses=$((misses + 1))
fi

# expect EXIT TEXT ARGUMENTS...: the lock script must exit with EXIT and print TEXT
expect() {
    status_wanted=$1
    text=$2
    shift 2
    python3 flow/shell_lock.py "$@" > $work/out.txt 2>&1
    status=$?
    if [ $status -ne "$status_wanted" ] || ! grep -q -- "$text" $work/out.txt; then
        echo "MISS $*: exit $status, expected $status_wanted with '$text'"
        cat $work/out.txt
        misses=$((misses + 1))
    else
        echo "ok   $1 exit $status, '$text'"
    fi
}

expect 0 "^0 shell cells moved, [1-9][0-9]* held, 0 recorded cells absent, 0 shell cells not in the record" \
    check $lock/shell_lock.json $lock/B/seed1/locked_placed.json
expect 0 "^0 recorded cells changed in this variant" \
    check $lock/shell_lock.json $lock/B/seed1/locked_placed.json --shell $lock/B/shell.json

# The coder's counter differs in A, so its cells are left free. With A's shell netlist
# they count as changed, and without it as moved.
expect 0 "^0 shell cells moved, [1-9][0-9]* held, 0 recorded cells absent, 0 shell cells not in the record" \
    check $lock/shell_lock.json $lock/A/seed1/locked_routed.json --shell $lock/A/shell.json
expect 0 "^[1-9][0-9]* recorded cells changed in this variant and were placed free" \
    check $lock/shell_lock.json $lock/A/seed1/locked_routed.json --shell $lock/A/shell.json
expect 1 "^moved: coder\\." check $lock/shell_lock.json $lock/A/seed1/locked_routed.json

# SHELL EQUALITY
# The stand-in's coder differs between the variants, so its two shells must compare
# unequal. A copy of B's shell with one LUT's function changed, and one with two inputs of
# a LUT swapped, must differ from B's.
expect 0 "^shell netlists equal" compare $lock/B/shell.json $lock/B/shell.json
expect 1 "^shell netlists differ" compare $lock/A/shell.json $lock/B/shell.json
python3 - $lock/B/shell.json $work/shell_init.json $work/shell_swapped.json <<'EOF' || exit 1
import json, sys
for output, change in ((sys.argv[2], "init"), (sys.argv[3], "swap")):
    design = json.load(open(sys.argv[1]))
    cells = design["modules"]["mtf_top"]["cells"]
    name = sorted(name for name, cell in cells.items() if cell["type"] == "LUT4"
                  and cell["connections"]["A"] != cell["connections"]["B"])[0]
    cell = cells[name]
    if change == "init":
        cell["parameters"]["INIT"] = "".join("1" if bit == "0" else "0" for bit in cell["parameters"]["INIT"])
    else:
        cell["connections"]["A"], cell["connections"]["B"] = cell["connections"]["B"], cell["connections"]["A"]
    json.dump(design, open(output, "w"))
EOF
expect 1 "^differ: parameters of " compare $lock/B/shell.json $work/shell_init.json
expect 1 "^differ: connections of " compare $lock/B/shell.json $work/shell_swapped.json

# PLANTED MOVE
# One LUT of A's locked shell is given a free site away from its own, which nextpnr
# takes, so the check must report exactly that cell as moved.
mkdir -p $work/planted
python3 - $lock/shell_lock.json $lock/A/shell_locked.json $lock/A/seed1/locked_routed.json \
    $work/planted/shell_locked.json > $work/planted/cell.txt <<'EOF' || exit 1
import json, sys
lock = json.load(open(sys.argv[1]))["cells"]
design = json.load(open(sys.argv[2]))
placed = list(json.load(open(sys.argv[3]))["modules"].values())[0]["cells"]
used = set(entry["bel"] for entry in lock.values())
used.update(cell["attributes"].get("NEXTPNR_BEL") for cell in placed.values())
cells = design["modules"]["mtf_top"]["cells"]
name = sorted(name for name, cell in cells.items() if cell["type"] == "LUT4" and "BEL" in cell["attributes"]
              and name.replace("_", "").replace(".", "").isalnum())[0]
for y in range(88, 30, -1):
    bel = "X120/Y%d/SLICEA.K0" % y
    if bel not in used:
        break
cells[name]["attributes"]["BEL"] = bel
json.dump(design, open(sys.argv[4], "w"))
print(name)
EOF
python3 flow/join_netlists.py $work/planted/shell_locked.json $lock/A/core.json $work/planted/unpaired.json || exit 1
python3 flow/shell_lock.py pair $lock/shell_lock.json $work/planted/unpaired.json --output $work/planted/joined.json || exit 1
SHELL_LOCK=$lock/shell_lock.json FLOORPLAN_TABLE=$work/regions.csv \
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf flow/mtf.lpf --json $work/planted/joined.json \
    --placer static --seed 1 --pre-place flow/shell_lock_place.py --no-route \
    --write $work/planted/placed.json -l $work/planted/place.log -q > $work/planted/place.out 2>&1 || exit 1
expect 1 "^moved: $(cat $work/planted/cell.txt) (TRELLIS_COMB, bel) at X120/" \
    check $lock/shell_lock.json $work/planted/placed.json --shell $lock/A/shell.json
expect 1 "^1 shell cells moved" check $lock/shell_lock.json $work/planted/placed.json --shell $lock/A/shell.json

# BAD INPUTS
expect 2 "cannot read" check $work/missing.json $lock/A/seed1/locked_routed.json
expect 2 "holds no lock record" check $lock/A/seed1/locked_routed.json $lock/A/seed1/locked_routed.json
expect 2 "no mtf_core black box" apply $lock/shell_lock.json $lock/A/core.json --output $work/bad.json
python3 -c "
import json
design = json.load(open('$lock/A/seed1/locked_routed.json'))
cells = list(design['modules'].values())[0]['cells']
name = sorted(name for name, cell in cells.items() if cell['type'] == 'TRELLIS_FF' and not name.startswith('core.'))[0]
del cells[name]['attributes']['NEXTPNR_BEL']
json.dump(design, open('$work/unplaced.json', 'w'))
"
expect 2 "has no placed site" check $lock/shell_lock.json $work/unplaced.json

echo "$misses misses"
[ $misses -eq 0 ]
