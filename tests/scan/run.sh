#!/bin/bash
# Scan shift simulation of ice_tile and ice_top

set -uo pipefail
cd "$(dirname "$0")/../.."
build=${VERIFY_BUILD:-build/verif}/scan
levels=${SCAN_LEVELS:-tile top}
tile_def=${TILE_DEF:-build/ice_tile/pnr/final.def}
top_def=${TOP_DEF:-build/ice_top/pnr/final.def}
tile_lef=${TILE_LEF:-build/ice_tile/pnr/views/ice_tile.lef}

if [ -z "${SIMULATOR:-}" ] || [ -z "${SIMULATOR_LIST:-}" ] || [ -z "${SIMULATOR_TOP:-}" ]; then
    echo "scan: the simulator is not set; run it as make scan" >&2
    exit 1
fi

# The top can be left out while it is not routed (SCAN_LEVELS=tile)
case "$levels" in
    "tile top") with_top=true; inputs="$tile_def $top_def $tile_lef" ;;
    tile) with_top=false; inputs=$tile_def; echo "scan: the tile alone, the top is left out" ;;
    *) echo "scan: SCAN_LEVELS is '$levels', not 'tile top' or 'tile'" >&2; exit 1 ;;
esac
for input in $inputs; do
    if [ ! -f "$input" ]; then
        echo "scan: $input is missing; route both levels first" >&2
        exit 1
    fi
done
mkdir -p "$build/tile" "$build/top" "$build/broken"
tests/scan/kit_models.sh "$build/models" || exit 1

# write the placed netlists
if $with_top; then
    echo "scan: netlists from $tile_def and $top_def"
else
    echo "scan: netlist from $tile_def"
fi
if $with_top; then
    tests/scan/placed_netlists.sh "$build" "$tile_def" "$top_def" "$tile_lef" || exit 1
else
    tests/scan/placed_netlists.sh "$build" "$tile_def" || exit 1
fi

# Trace the chains. Each top chain crosses an even share of the tiles' chains.
echo "scan: tracing the chains"
python3 tests/scan/trace_chains.py "$build/ice_tile.v" --out "$build/tile/" || exit 1
if $with_top; then
    python3 tests/scan/trace_chains.py "$build/ice_top.v" --tile "$build/tile/chains.txt" \
        --out "$build/top/" || exit 1
fi

# Cut one chain of a copy of the tile: the SI of the middle scan flop is tied low
middle=$(grep -n "^ SDFH" "$build/ice_tile.v" | awk -F: '{ line[NR] = $1 } END { print line[int(NR / 2)] }')
awk -v start="$middle" 'NR >= start && !done && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); done = 1 } { print }' \
    "$build/ice_tile.v" > "$build/broken/ice_tile.v"
if cmp -s "$build/ice_tile.v" "$build/broken/ice_tile.v"; then
    echo "scan: could not cut a chain in the copy of the tile" >&2
    exit 1
fi
cp "$build/tile/chains.svh" "$build/tile/dut.svh" "$build/broken/"

# Write a file list: the netlists, the kit's models and the bench
file_list() {
    local folder=$1
    shift
    {
        echo "+incdir+$folder"
        printf '%s\n' "$@"
        ls "$build"/models/*.v
        echo tests/scan/scan_bench.sv
    } > "$folder/files.f"
}
file_list "$build/tile" "$build/ice_tile.v"
if $with_top; then
    file_list "$build/top" "$build/ice_top.v" "$build/ice_tile.v"
fi
file_list "$build/broken" "$build/broken/ice_tile.v"

passed=0
failed=0

# Shift through one netlist and compare the verdict with the expected one
run() {
    local name=$1 expect=$2
    echo "scan: shifting through $name"
    $SIMULATOR $SIMULATOR_LIST "$build/$name/files.f" $SIMULATOR_TOP scan_bench > "$build/$name/run.log" 2>&1
    local status=$?
    grep -E "^scan:|SCAN" "$build/$name/run.log" | grep -v "^scan: cycle [1-9]" | sed 's/^/  /'
    local verdict=fail
    if [ $status -eq 0 ] && [ "$(grep -E '^SCAN (PASS|FAIL)' "$build/$name/run.log" | tail -1)" = "SCAN PASS" ]; then
        verdict=pass
    fi
    if ! grep -q "SCAN" "$build/$name/run.log"; then
        grep -v "^warning: ce_in" "$build/$name/run.log" | tail -5 | sed 's/^/  /'
    fi
    if [ "$verdict" = "$expect" ]; then
        echo "scan: $name ${verdict}ed as expected"
        passed=$((passed + 1))
    else
        echo "scan: $name ${verdict}ed, expected to $expect, see $build/$name/run.log"
        failed=$((failed + 1))
    fi
}

run tile pass
if $with_top; then
    run top pass
fi
run broken fail

echo "scan: $passed passed, $failed failed"
[ $failed -eq 0 ]
