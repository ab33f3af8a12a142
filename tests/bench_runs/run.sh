#!/bin/bash
# The lines of tb/runs.txt that the design file's bench leaves out, run on the RTL and on
# the synthesized and routed netlists of both levels
#
# The sign-off command runs a bench of twelve runs at most, and the run list holds more. The
# design file lists the first twelve, which the sign-off runs on the RTL and both netlists.
# This script runs each line that the design file lacks in the same ways: on the RTL in
# Verilator, as the sign-off does, and on each netlist pair (the top's netlist with the
# tile's) in the four-state simulator, from unknown, all-ones and random register starts.

set -uo pipefail
cd "$(dirname "$0")/../.."
design=${DESIGN:-designs/ice_top.json}
build=${VERIFY_BUILD:-build/verif}/bench_runs
runs=${RUNS:-tb/runs.txt}
cases=${CASES:-}
netlists=${NETLISTS:-synth final}
tile_synth=${TILE_SYNTH:-build/ice_tile/synth/synth.v}
top_synth=${TOP_SYNTH:-build/ice_top/synth/synth.v}
tile_def=${TILE_DEF:-build/ice_tile/pnr/final.def}
top_def=${TOP_DEF:-build/ice_top/pnr/final.def}
tile_lef=${TILE_LEF:-build/ice_tile/pnr/views/ice_tile.lef}

if [ -z "${SIMULATOR:-}" ] || [ -z "${SIMULATOR_LIST:-}" ] || [ -z "${SIMULATOR_TOP:-}" ] \
        || [ -z "${SIMULATOR_STARTS:-}" ]; then
    echo "bench runs: the simulator is not set; run it as make bench-runs" >&2
    exit 2
fi

# the lines that the design file's bench leaves out, and the design's sources, defines and clock
mkdir -p "$(dirname "$build")"
if ! python3 - "$design" "$runs" > "$build.settings" 2> "$build.error" <<'EOF'
import json, shlex, sys
design = json.load(open(sys.argv[1]))
listed = set(design["bench"]["plusargs"])
lines = [line.strip() for line in open(sys.argv[2]) if line.strip() and not line.startswith("#")]
left_out = [line for line in lines if line not in listed]
print("left_out=(" + " ".join(shlex.quote(line) for line in left_out) + ")")
print("sources=" + shlex.quote(" ".join(design["files"])))
print("defines=" + shlex.quote(" ".join(f"{k}={v}" for k, v in (design.get("defines") or {}).items())))
print("period_ns=" + str(design["clocks"][0]["period_ns"]))
EOF
then
    cat "$build.error" >&2
    echo "bench runs: could not read $design and $runs" >&2
    exit 2
fi
left_out=()
sources=""
defines=""
period_ns=""
source "$build.settings"
rm -rf "$build"
mkdir -p "$build"
mv "$build.settings" "$build/settings.sh"
rm -f "$build.error"
if [ ${#left_out[@]} -eq 0 ]; then
    echo "bench runs: every line of $runs is in the bench of $design; nothing to run"
    exit 0
fi
echo "bench runs: ${#left_out[@]} line(s) of $runs are not in the bench of $design: ${left_out[*]}"
extra=""
if [ -n "$cases" ]; then
    extra="+cases=$cases"
    echo "bench runs: case files from $cases"
fi

# inputs of the netlist runs
for netlist in $netlists; do
    case $netlist in
        synth) inputs="$tile_synth $top_synth" ;;
        final) inputs="$tile_def $top_def $tile_lef" ;;
        *) echo "bench runs: unknown netlist '$netlist'" >&2; exit 2 ;;
    esac
    for input in $inputs; do
        if [ ! -f "$input" ]; then
            echo "bench runs: $input is missing; synthesize and route both levels first" >&2
            exit 2
        fi
    done
done

passed=0
failed=0

# Judge one run's log: its last line printed by the bench is BENCH PASS, and it has no
# BENCH FAIL and no error.
judge() {
    local name=$1 log=$2 status=$3 verdict
    verdict=$(grep -v "^- \|^FIGURE " "$log" | grep -v "^[[:space:]]*$" | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|^ERROR\|^Error" "$log"; then
        echo "  pass  $name ($(sed -n 's/^FIGURE cycles //p' "$log") cycles)"
        passed=$((passed + 1))
    else
        echo "  FAIL  $name (exit $status): $(grep -m 1 "BENCH FAIL\|%Error\|rror" "$log" | cut -c 1-300)"
        failed=$((failed + 1))
    fi
}

# RTL, in Verilator as the sign-off builds it
echo "bench runs: RTL"
models=$(tests/macs/rtl_models.sh "$build/rtl/models" $sources) || exit 2
define_options=""
for define in $defines; do
    define_options="$define_options -D$define"
done
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --top-module ice_tb $define_options -Mdir "$build/rtl/obj" -o sim -j 4 \
        $sources $models tb/ice_bench.sv tb/ice_tb.sv > "$build/rtl/build.log" 2>&1; then
    tail -20 "$build/rtl/build.log"
    echo "bench runs: the RTL bench did not build, see $build/rtl/build.log" >&2
    exit 2
fi
for line in "${left_out[@]}"; do
    name=${line//+/}
    name=${name// /,}
    log="$build/rtl/run.$name.log"
    # shellcheck disable=SC2086
    "$build/rtl/obj/sim" +verilator+quiet $line $extra +period_ns=$period_ns > "$log" 2>&1
    judge "rtl/$name" "$log" $?
done

# netlists: the top's with the tile's, and the kit's cell and SRAM models
tests/scan/kit_models.sh "$build/models" > /dev/null || exit 2
for netlist in $netlists; do
    folder="$build/$netlist"
    mkdir -p "$folder"
    if [ "$netlist" = synth ]; then
        tile_netlist=$tile_synth
        top_netlist=$top_synth
    else
        tile_netlist=$folder/ice_tile.v
        top_netlist=$folder/ice_top.v
        tests/scan/placed_netlists.sh "$folder" "$tile_def" "$top_def" "$tile_lef" || exit 2
    fi
    echo "bench runs: $netlist netlists $top_netlist and $tile_netlist"
    {
        echo "$top_netlist"
        echo "$tile_netlist"
        ls "$build"/models/*.v
        echo tb/ice_bench.sv
        echo tb/ice_tb.sv
    } > "$folder/files.f"

    # each start: a name, then the simulator's options for it, after '='
    IFS=';' read -r -a starts <<< "$SIMULATOR_STARTS"
    for start in "${starts[@]}"; do
        start_name=${start%%=*}
        start_options=${start#*=}
        for line in "${left_out[@]}"; do
            name=${line//+/}
            name=${name// /,}
            log="$folder/run.$name.$start_name.log"
            # shellcheck disable=SC2086
            $SIMULATOR $start_options $SIMULATOR_LIST "$folder/files.f" $SIMULATOR_TOP ice_tb \
                $line $extra +period_ns=$period_ns > "$log" 2>&1
            judge "$netlist/$name/$start_name" "$log" $?
        done
    done
done

total=$((passed + failed))
if [ "$failed" -gt 0 ]; then
    echo "bench runs: FAIL, $passed passed and $failed failed of $total runs"
    exit 1
fi
echo "bench runs: pass, $passed of $total runs"
