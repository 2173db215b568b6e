#!/bin/sh
set -e
HERE=$(cd "$(dirname "$0")" && pwd)
RTL=${RTL:-$HERE/../..}
SEED=${SEED:-1}
UNITS=${UNITS:-"link_receiver neighbor_receiver receiver_at_pins boundary_forwarder neighbor_transmitter timing_forward_path
    timing_station_path timing_station_edges"}
# word clocks a third faster than their 120 MHz
WORD_MHZ=${WORD_MHZ:-160.0}
OUT=${BUILD:-$HERE/../../../../build/link}/timing/seed$SEED
mkdir -p "$OUT"
export TMPDIR=/tmp

cat > "$OUT/clocks.py" <<PY
for name, mhz in (("clk_word", $WORD_MHZ), ("clk_word_left", $WORD_MHZ), ("clk_word_right", $WORD_MHZ),
                  ("clk_edge", 240.0), ("clk_edge_right", 240.0), ("clk_core", 111.1)):
    if name in ctx.nets:
        ctx.addClock(name, mhz)
PY

# A run that does not route, lacks a clock figure or misses its aim after routing fails the target.
run() {
    name=$1
    top=$2
    shift 2
    # faults planted by the timing-planted target
    case $PLANT in
        pins) PRE_PLACE="--pre-place $HERE/edges.py" ;;
        path) POST_ROUTE="--post-route $HERE/path_delays.py"
              export PATH_GROUPS=no_such_register ;;
    esac
    yosys -q -l "$OUT/$name.yosys.log" \
        -p "read_verilog $*; $PARAMETERS synth_ecp5 -nowidelut -top $top -json $OUT/$name.json; tee -q -o $OUT/$name.stat stat"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed "$SEED" \
        --json "$OUT/$name.json" --pre-pack "$OUT/clocks.py" $PRE_PLACE --report "$OUT/$name.report.json" $POST_ROUTE \
        --log "$OUT/$name.pnr.log" -q > "$OUT/$name.pnr.out" 2>&1 || true
    if ! grep -q "Max frequency" "$OUT/$name.pnr.log" || grep -q "Error occurred while executing Python" "$OUT/$name.pnr.log"; then
        echo "$name: no timing figures or a script failed, see $OUT/$name.pnr.log"
        exit 1
    fi
    grep "Max frequency" "$OUT/$name.pnr.log" | tail -4 | sed "s/^/$name seed $SEED: /"
    if sed -n '/Routing complete/,$p' "$OUT/$name.pnr.log" | grep "Max frequency" | grep -q FAIL; then
        echo "$name seed $SEED: MISSED, a clock below its aim after routing"
        missed="$missed $name"
    fi
    grep "Max delay" "$OUT/$name.pnr.log" | grep "clk_word" | sed "s/^/$name seed $SEED: /" || true
    grep "^PATH" "$OUT/$name.pnr.out" | sed "s/^/$name seed $SEED: /" || true
}

missed=
for unit in $UNITS; do
    PARAMETERS=
    PRE_PLACE=
    POST_ROUTE=
    unset PATH_GROUPS
    case $unit in
        link_receiver)
            # The receiver's CRC and hand-over paths are reported on their own.
            POST_ROUTE="--post-route $HERE/path_delays.py"
            run link_receiver link_receiver "$RTL/link_receiver.v $RTL/crc7.v $HERE/timing_io_stubs.v" ;;
        neighbor_receiver)
            PARAMETERS="chparam -set EMPTY_STATIONS 0 link_receiver;"
            run neighbor_receiver link_receiver "$RTL/link_receiver.v $RTL/crc7.v $HERE/timing_io_stubs.v" ;;
        receiver_at_pins)
            # The neighbor receiver with its deserializers at their pins.
            PARAMETERS="chparam -set EMPTY_STATIONS 0 link_receiver;"
            PRE_PLACE="--pre-place $HERE/receiver_pins.py"
            POST_ROUTE="--post-route $HERE/path_delays.py"
            run receiver_at_pins link_receiver "$RTL/link_receiver.v $RTL/crc7.v $HERE/timing_io_stubs.v" ;;
        boundary_forwarder)
            run boundary_forwarder boundary_forwarder "$RTL/boundary_forwarder.v" ;;
        neighbor_transmitter)
            run neighbor_transmitter neighbor_transmitter \
                "$RTL/neighbor_transmitter.v $RTL/crc7.v $HERE/timing_io_stubs.v" ;;
        timing_forward_path)
            run timing_forward_path timing_forward_path "$RTL/boundary_forwarder.v $RTL/neighbor_transmitter.v \
                $RTL/crc7.v $HERE/timing_io_stubs.v $HERE/timing_forward_path.v" ;;
        timing_station_path)
            run timing_station_path timing_station_path "$RTL/link_receiver.v $RTL/boundary_forwarder.v \
                $RTL/neighbor_transmitter.v $RTL/crc7.v $HERE/timing_io_stubs.v $HERE/timing_station_path.v" ;;
        timing_station_edges)
            # The forwarder's word into the serializer's stand-in, and the forwarder's decision
            # and trim registers.
            PRE_PLACE="--pre-place $HERE/edges.py"
            POST_ROUTE="--post-route $HERE/path_delays.py"
            export PATH_GROUPS="path.transmit_left.pair[0].transmitter.captured path.transmit_left.pair[1].transmitter.captured
                path.transmit_left.pair[2].transmitter.captured path.transmit_right.pair[0].transmitter.captured
                path.transmit_right.pair[1].transmitter.captured path.transmit_right.pair[2].transmitter.captured
                path.forwarder.side[0].select_arrival path.forwarder.side[1].select_arrival
                path.forwarder.side[0].held path.forwarder.side[1].held"
            run timing_station_edges timing_station_edges "$RTL/link_receiver.v $RTL/boundary_forwarder.v \
                $RTL/neighbor_transmitter.v $RTL/crc7.v $HERE/timing_io_stubs.v $HERE/timing_station_path.v \
                $HERE/timing_station_edges.v" ;;
        *)
            echo "unknown unit $unit"
            exit 1 ;;
    esac
done

if [ -n "$missed" ]; then
    echo "seed $SEED: units below their clock aim:$missed"
    exit 1
fi
