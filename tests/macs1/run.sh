#!/bin/sh
# Eindhoven-ICE workload at MACS = 1

set -eu
cd "$(dirname "$0")/../.."
design=${ICE_DESIGN:-designs/ice_top.json}
build=build/tb/macs1
mkdir -p "$build/models"

# list the design's sources
if [ ! -f "$design" ]; then
    echo "macs1: $design is missing" >&2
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

# Take the SRAM models from the kit, with each write storing its word. The kit's
# models OR a write into the old word, which breaks every read-modify-write.
models=""
for ram in fakeram_256x128 fakeram_256x64; do
    if ! grep -qs "^[[:space:]]*module[[:space:]]\+$ram\b" $sources; then
        sed 's/<= *(wd_in) *| *(mem\[addr_in\]) *;/<= wd_in;/' \
            "$FLOW_HOME/platforms/asap7/verilog/$ram.v" > "$build/models/$ram.v"
        if grep -q "| *(mem\[addr_in\])" "$build/models/$ram.v"; then
            echo "macs1: could not correct the write of $ram" >&2
            exit 1
        fi
        models="$models $build/models/$ram.v"
    fi
done

# Model the clock-gate cell as a latch and an AND. The kit's own model needs
# timing checks that the simulator does not run.
if grep -qs "ICGx1_ASAP7_75t_R" $sources \
        && ! grep -qs "^[[:space:]]*module[[:space:]]\+ICGx1_ASAP7_75t_R\b" $sources; then
    cat > "$build/models/icg.sv" <<'EOF_MODEL'
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF_MODEL
    models="$models $build/models/icg.sv"
fi

# build the testbench with MACS = 1
echo "macs1: building in $build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --top-module ice_tb_macs1 -Mdir "$build/obj" -o sim -j 4 $includes \
        $sources $models tb/ice_bench.sv tests/macs1/ice_tb_macs1.sv > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "macs1: build failed, see $build/build.log" >&2
    exit 1
fi

# run the workload case
echo "macs1: running the workload case"
"$build/obj/sim" +verilator+quiet +test=workload +period_ns=0.678168 > "$build/run.log" 2>&1 || true
grep -v "^- " "$build/run.log" | grep -v "^FIGURE" || true

# judge the run
deadline=7372
verdict=$(grep -v "^- \|^FIGURE " "$build/run.log" | tail -n 1)
if [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error" "$build/run.log"; then
    echo "macs1: the workload run failed, see $build/run.log" >&2
    exit 1
fi
latency=$(sed -n 's/^FIGURE report_latency_cycles \([0-9]*\)$/\1/p' "$build/run.log")
if [ -z "$latency" ]; then
    echo "macs1: the run printed no report latency" >&2
    exit 1
fi
echo "FIGURE report_latency_cycles $latency"

# The deadline is a goal of MACS = 2, so a miss here is reported but does not fail.
if [ "$latency" -gt "$deadline" ]; then
    echo "macs1: pass (bit-exact), report latency $latency cycles, $((latency - deadline)) over the $deadline of MACS = 2"
else
    echo "macs1: pass (bit-exact), report latency $latency cycles, within the $deadline of MACS = 2"
fi
