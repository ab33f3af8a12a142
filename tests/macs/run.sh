#!/bin/sh
# Eindhoven-ICE workload at another MACS

set -eu
cd "$(dirname "$0")/../.."
macs=${1:-2}
design=${ICE_DESIGN:-designs/ice_top.json}
build=build/tb/macs$macs
mkdir -p "$build/models"

# list the design's sources
if [ ! -f "$design" ]; then
    echo "macs$macs: $design is missing" >&2
    exit 1
fi
sources=$(python3 -c '
import json, os, sys
design = json.load(open(sys.argv[1]))
print(" ".join(os.path.expandvars(path) for path in design["files"]))
' "$design")
includes=$(python3 -c '
import json, os, sys
design = json.load(open(sys.argv[1]))
print(" ".join("-I" + os.path.expandvars(path) for path in design.get("inc") or []))
' "$design")

# models of the kit cells that the RTL instantiates
models=$(tests/macs/rtl_models.sh "$build/models" $sources) || exit 1

# build the testbench with the other MACS
echo "macs$macs: building in $build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --top-module ice_tb -DICE_MACS=$macs -Mdir "$build/obj" -o sim -j 4 $includes \
        $sources $models tb/ice_bench.sv tb/ice_tb.sv > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "macs$macs: build failed, see $build/build.log" >&2
    exit 1
fi

# run the workload case
echo "macs$macs: running the workload case"
"$build/obj/sim" +verilator+quiet +test=workload +period_ns=0.678168 > "$build/run.log" 2>&1 || true
grep -v "^- " "$build/run.log" | grep -v "^FIGURE" || true

# judge the run
deadline=7372
verdict=$(grep -v "^- \|^FIGURE " "$build/run.log" | tail -n 1)
if [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error" "$build/run.log"; then
    echo "macs$macs: the workload run failed, see $build/run.log" >&2
    exit 1
fi
latency=$(sed -n 's/^FIGURE report_latency_cycles \([0-9]*\)$/\1/p' "$build/run.log")
if [ -z "$latency" ]; then
    echo "macs$macs: the run printed no report latency" >&2
    exit 1
fi
echo "FIGURE report_latency_cycles $latency"

# check the deadline, which holds at every MACS
if [ "$latency" -gt "$deadline" ]; then
    echo "macs$macs: report latency $latency cycles, $((latency - deadline)) over the deadline of $deadline" >&2
    exit 1
fi
echo "macs$macs: pass (bit-exact), report latency $latency cycles against $deadline"
