#!/bin/bash
# Simulation models of the kit's cells and SRAMs

set -euo pipefail
out=${1:?usage: kit_models.sh FOLDER}
platform=$FLOW_HOME/platforms/asap7
mkdir -p "$out"

# Copy each cell model once a threshold flavour. Only the RVT models exist, and
# the user primitives that every file repeats are kept once.
for file in "$platform"/verilog/stdcell/asap7sc7p5t_*.v; do
    name=$(basename "$file" .v)
    for flavour in R L SL; do
        awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$file" \
            | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$out/${name}_$flavour.v"
    done
done
awk '/^primitive/ { keep = 1 } keep { print } /^endprimitive/ { keep = 0 }' \
    "$platform"/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v > "$out/primitives.v"

# Make each SRAM write store its word. The kit's models OR it into the old one.
for ram in fakeram_256x128 fakeram_256x64; do
    sed 's/<= *(wd_in) *| *(mem\[addr_in\]) *;/<= wd_in;/' "$platform/verilog/$ram.v" > "$out/$ram.v"
    if grep -q "| *(mem\[addr_in\])" "$out/$ram.v" || ! grep -q "<= wd_in;" "$out/$ram.v"; then
        echo "models: could not correct the write of $ram" >&2
        exit 1
    fi
done

if ! grep -qs "module ICGx1_ASAP7_75t_R" "$out"/*_R.v || [ ! -s "$out/primitives.v" ]; then
    echo "models: the kit's cell models are incomplete in $out" >&2
    exit 1
fi
echo "models: $(ls "$out" | wc -l) files in $out"
