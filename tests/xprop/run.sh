#!/bin/bash
# Four-state reset check of ice_top and ice_tile

set -uo pipefail
cd "$(dirname "$0")/../.."
build=${VERIFY_BUILD:-build/verif}/xprop
tile_design=${TILE_DESIGN:-designs/ice_tile.json}
top_design=${TOP_DESIGN:-designs/ice_top.json}
if [ -z "${SIMULATOR:-}" ] || [ -z "${SIMULATOR_LIST:-}" ] || [ -z "${SIMULATOR_TOP:-}" ]; then
    echo "xprop: the simulator is not set; run it as make xprop" >&2
    exit 1
fi

design_files() {
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}

design_top() {
    python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$1"
}

design_defines() {
    python3 -c 'import json, sys; sys.stdout.write("".join(f"{k}={v}\n" for k, v in json.load(open(sys.argv[1])).get("defines", {}).items()))' "$1"
}

# Check that the simulator can take the design files' defines
for design in "$top_design" "$tile_design"; do
    defines=$(design_defines "$design") || exit 1
    if [ -n "$defines" ]; then
        if [ -z "${SIMULATOR_DEFINE:-}" ]; then
            echo "xprop: $design has defines but the simulator's option for them is not set" >&2
            exit 1
        fi
        echo "xprop: $(design_top "$design") from $design with" $defines
    fi
done
mkdir -p "$build/standin"
tests/scan/kit_models.sh "$build/models" || exit 1

# Write a file list: the design's defines and sources, any stand-in in place of its original,
# the models and the bench
file_list() {
    local list=$1 design=$2 bench=$3 standin=${4:-}
    {
        design_defines "$design" | while read -r define; do
            echo "$SIMULATOR_DEFINE $define"
        done
        design_files "$design" | while read -r source; do
            if [ -n "$standin" ] && [ "$(basename "$source")" = "$(basename "$standin")" ]; then
                echo "$standin"
            else
                echo "$source"
            fi
        done
        if [ "$(design_top "$design")" = ice_tile ]; then
            echo rtl/ice_slot_sram.sv
            echo rtl/ice_avg_sram.sv
        fi
        ls "$build"/models/asap7sc7p5t_SEQ_*_R.v "$build"/models/primitives.v "$build"/models/fakeram_*.v
        echo "$bench"
    } > "$list"
}

# Leave one control register without its reset in a copy of its source
make_standin() {
    local source=$1 line=$2 out=$build/standin/$(basename "$1")
    grep -v -F -x "$line" "$source" > "$out"
    if [ "$(($(wc -l < "$source") - $(wc -l < "$out")))" -ne 1 ]; then
        echo "xprop: could not take the reset line out of $source" >&2
        exit 1
    fi
    echo "$out"
}

passed=0
failed=0

# Run one simulation and compare its verdict with the expected one
run() {
    local name=$1 expect=$2 list=$3 top=$4
    shift 4
    echo "xprop: $name"
    $SIMULATOR $SIMULATOR_LIST "$list" $SIMULATOR_TOP "$top" "$@" > "$build/$name.log" 2>&1
    local status=$?
    grep -E "^xprop:|^\[cycle|XPROP (PASS|FAIL)" "$build/$name.log" | sed 's/^/  /'
    local verdict=fail
    if [ $status -eq 0 ] && [ "$(grep -E '^XPROP (PASS|FAIL)' "$build/$name.log" | tail -1)" = "XPROP PASS" ]; then
        verdict=pass
    fi
    if ! grep -qE "XPROP (PASS|FAIL)" "$build/$name.log"; then
        tail -5 "$build/$name.log" | sed 's/^/  /'
    fi
    if [ "$verdict" = "$expect" ]; then
        echo "xprop: $name ${verdict}ed as expected"
        passed=$((passed + 1))
    else
        echo "xprop: $name ${verdict}ed, expected to $expect, see $build/$name.log"
        failed=$((failed + 1))
    fi
}

# lists with the design as it is
file_list "$build/top.f" "$top_design" tests/xprop/xprop_top_bench.sv
file_list "$build/tile.f" "$tile_design" tests/xprop/xprop_tile_bench.sv

# lists with a control register left unreset
report_standin=$(make_standin rtl/ice_report.sv "      rpt_valid <= 1'b0;") || exit 1
file_list "$build/top_unreset.f" "$top_design" tests/xprop/xprop_top_bench.sv "$report_standin"
tile_standin=$(make_standin rtl/ice_tile.sv "      avg_ce <= 1'b0;") || exit 1
file_list "$build/tile_unreset.f" "$tile_design" tests/xprop/xprop_tile_bench.sv "$tile_standin"

run top_reset10 pass "$build/top.f" xprop_top_bench +reset_cycles=10
run top_reset1 pass "$build/top.f" xprop_top_bench +reset_cycles=1
run tile0_reset10 pass "$build/tile.f" xprop_tile_bench +tile=0 +reset_cycles=10
run tile7_reset1 pass "$build/tile.f" xprop_tile_bench +tile=7 +reset_cycles=1
run top_unreset_rpt_valid fail "$build/top_unreset.f" xprop_top_bench +reset_cycles=10
run tile_unreset_avg_ce fail "$build/tile_unreset.f" xprop_tile_bench +tile=0 +reset_cycles=10

echo "xprop: $passed passed, $failed failed"
[ $failed -eq 0 ]
