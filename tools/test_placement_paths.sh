#!/bin/sh
# Run from the checkout root.
set -u
work=build/tools/placement_paths
rm -rf $work
mkdir -p $work
misses=0
export TMPDIR=${TMPDIR:-/tmp}

# expect EXIT TEXT ARGUMENTS...: the tool must exit with EXIT and print a line matching TEXT
expect() {
    status_wanted=$1
    text=$2
    shift 2
    python3 tools/placement_paths.py "$@" > $work/out.txt 2>&1
    status=$?
    if [ $status -ne "$status_wanted" ] || ! grep -q -- "$text" $work/out.txt; then
        echo "MISS $*: exit $status, expected $status_wanted with '$text'"
        head -20 $work/out.txt
        misses=$((misses + 1))
    else
        echo "ok   exit $status, '$text'"
    fi
}

# HARNESS
before=$misses
expect 0 "text that is not printed" --help > /dev/null
if [ $misses -eq $((before + 1)) ]; then
    echo "ok   a wrong expectation counts as a miss"
    misses=$before
else
    echo "MISS a wrong expectation passed"
    misses=$((before + 1))
fi

# SMALL DESIGN
# Eight LUT4 instances in a row keep the long path out of reach of the optimizer. Their side
# inputs come straight from the pins, so the only register-to-register path through them
# starts at long_start.
cat > $work/small.v <<'VERILOG'
module small (input clk, input [7:0] d, output [7:0] q);
    reg [7:0] inputs, count;
    reg long_start, long_end, falling;
    wire [8:0] chain;

    assign chain[0] = long_start;
    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : stage
            LUT4 #(.INIT(16'h6996)) gate (.A(chain[i]), .B(d[i]), .C(d[(i + 1) % 8]),
                                          .D(d[(i + 2) % 8]), .Z(chain[i + 1]));
        end
    endgenerate

    always @(posedge clk) begin
        inputs <= d;
        long_start <= ^inputs;
        long_end <= chain[8];
        count <= inputs + 8'd1;
    end

    always @(negedge clk)
        falling <= inputs[0] & inputs[1];

    assign q = count ^ {long_end, falling, 6'b0};
endmodule
VERILOG

yosys -q -l $work/synth.log -p "read_verilog -lib +/ecp5/cells_sim.v; read_verilog $work/small.v" \
    -p "synth_ecp5 -top small -json $work/synth.json" || exit 1
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --freq 100 --placer static --seed 1 --threads 2 \
    --json $work/synth.json --no-route --write $work/placed.json -l $work/place.log -q || exit 1

# worst_is_long REPORT: the worst same-edge path must be the planted one, through all eight gates
worst_is_long() {
    grep -A 4 "^=== posedge .*clk.* -> posedge .*clk" $1 > $work/worst.txt
    grep -q "^  start long_start" $work/worst.txt && grep -q "^  end   long_end" $work/worst.txt \
        && grep -q "^  8 logic levels" $work/worst.txt
}

# fmax_matches REPORT: every clock's Fmax must equal the estimate nextpnr printed after placement
fmax_matches() {
    awk '/^Clock summary/ { on = 1; next } /^$/ { on = 0 } on && $1 != "clock" { print }' $1 > $work/clocks.txt
    [ -s $work/clocks.txt ] && awk '$3 != $6 { bad = 1 } END { exit bad }' $work/clocks.txt
}

# verdict NAME WANTED CHECK OUTPUT ARGUMENTS...: the tool must run cleanly on ARGUMENTS, and
# CHECK on its report must then succeed (WANTED 0) or fail (WANTED 1)
verdict() {
    name=$1
    wanted=$2
    check=$3
    output=$4
    shift 4
    if ! python3 tools/placement_paths.py "$@" > $output 2>&1; then
        echo "MISS $name: the tool failed"
        head -5 $output
        misses=$((misses + 1))
        return
    fi
    $check $output
    got=$?
    [ $got -ne 0 ] && got=1
    if [ $got -eq "$wanted" ]; then
        echo "ok   $name"
    else
        echo "MISS $name"
        cat $work/worst.txt $work/clocks.txt 2> /dev/null | head -20
        misses=$((misses + 1))
    fi
}

verdict "the planted long path is the worst" 0 worst_is_long $work/good.txt \
    $work/placed.json --log $work/place.log --paths 1 --brief
verdict "Fmax equals the nextpnr estimate" 0 fmax_matches $work/good.txt \
    $work/placed.json --log $work/place.log --paths 1 --brief

expect 0 "posedge .*clk.* -> negedge .*clk.* budget 5.00 ns" $work/placed.json --log $work/place.log --paths 1
expect 0 "^Path 1: negedge .*clk.* -> <async>" $work/placed.json --log $work/place.log --paths 1

# BAD INPUTS
timing_db=$(cd tools && python3 -c "import placement_paths; print(placement_paths.TIMING_DB)")
python3 - $work $timing_db <<'PYTHON'
import json
import sys

work = sys.argv[1]
design = json.load(open(work + "/placed.json"))
top = next(name for name, module in design["modules"].items() if module["attributes"].get("top"))
cells = design["modules"][top]["cells"]


def write(name, changed):
    with open("%s/%s.json" % (work, name), "w") as handle:
        json.dump(changed, handle)


unplaced = json.loads(json.dumps(design))
for cell in unplaced["modules"][top]["cells"].values():
    cell["attributes"].pop("NEXTPNR_BEL", None)
write("unplaced", unplaced)

unknown = json.loads(json.dumps(design))
name = next(name for name, cell in cells.items() if cell["type"] == "TRELLIS_FF")
unknown["modules"][top]["cells"][name]["type"] = "MYSTERY_CELL"
write("unknown", unknown)

# Feed the last LUT of the chain back into the first one.
looped = json.loads(json.dumps(design))
looped_cells = looped["modules"][top]["cells"]
first = next(cell for name, cell in looped_cells.items() if name.startswith("stage[0].gate"))
last = next(cell for name, cell in looped_cells.items() if name.startswith("stage[7].gate"))
first["connections"]["A"] = last["connections"]["F"]
write("looped", looped)

cut = json.loads(json.dumps(design))
cut_cells = cut["modules"][top]["cells"]
middle = next(cell for name, cell in cut_cells.items() if name.startswith("stage[4].gate"))
counter = next(cell for name, cell in cut_cells.items()
               if name.startswith("count") and cell["type"] == "TRELLIS_FF")
middle["connections"]["A"] = counter["connections"]["Q"]
write("cut", cut)

tables = json.load(open(sys.argv[2]))
for entry in tables["SLOGICB"]:
    if entry["type"] == "IOPath" and entry["from_pin"] == "CLK":
        entry["rising"][2] += 100
        entry["falling"][2] += 100
json.dump(tables, open(work + "/slow_cells.json", "w"))
PYTHON

# The cut chain must fail the long path check, and a slower flip-flop in the delay
# tables must fail the comparison with nextpnr.
verdict "a cut chain fails the long path check" 1 worst_is_long $work/cut.txt \
    $work/cut.json --log $work/place.log --paths 1 --brief
verdict "a slower flip-flop fails the Fmax comparison" 1 fmax_matches $work/slow.txt \
    $work/placed.json --log $work/place.log --paths 1 --brief --timing-db $work/slow_cells.json

expect 2 "is not placed: .* cells have no NEXTPNR_BEL" $work/unplaced.json
expect 2 "cannot classify cell types: MYSTERY_CELL (1 cells)" $work/unknown.json
expect 2 "combinational loop .*stage\[0\].gate.A -> stage\[0\].gate.F" $work/looped.json
expect 2 "cannot read" $work/missing.json
expect 2 "does not exist" $work/placed.json --log $work/missing.log
expect 2 "has no clock constraint or timing analysis" $work/placed.json --log $work/synth.log

[ $misses -eq 0 ] || { echo "test_placement_paths: $misses misses"; exit 1; }
echo "test_placement_paths: all cases as expected"
