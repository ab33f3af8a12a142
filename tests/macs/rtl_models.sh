#!/bin/sh
# Behavioural models of the kit cells that the RTL instantiates, for Verilator:
# tests/macs/rtl_models.sh FOLDER SOURCE... writes them into FOLDER and prints their paths.

set -eu
out=$1
shift
sources="$*"
mkdir -p "$out"

# Take the SRAM models from the kit, with each write storing its word. The kit's
# models OR a write into the old word, which breaks every read-modify-write.
models=""
for ram in fakeram_256x128 fakeram_256x64; do
    if ! grep -qs "^[[:space:]]*module[[:space:]]\+$ram\b" $sources; then
        sed 's/<= *(wd_in) *| *(mem\[addr_in\]) *;/<= wd_in;/' \
            "$FLOW_HOME/platforms/asap7/verilog/$ram.v" > "$out/$ram.v"
        if grep -q "| *(mem\[addr_in\])" "$out/$ram.v"; then
            echo "models: could not correct the write of $ram" >&2
            exit 1
        fi
        models="$models $out/$ram.v"
    fi
done

# Model the clock-gate cell as a latch and an AND. The kit's own model needs
# timing checks that the simulator does not run.
if grep -qs "ICGx1_ASAP7_75t_R" $sources \
        && ! grep -qs "^[[:space:]]*module[[:space:]]\+ICGx1_ASAP7_75t_R\b" $sources; then
    cat > "$out/icg.sv" <<'EOF_MODEL'
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF_MODEL
    models="$models $out/icg.sv"
fi
echo $models
