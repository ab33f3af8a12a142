# Eindhoven-ICE tile sign-off
include = "signoff/ice_tile.limits.toml"
design = "designs/ice_tile.json"

[vars]
pnr = "build/ice_tile/pnr"

[files]
synth = "build/ice_tile/synth/synth.v"
def = "$pnr/final.def"
gds = "$pnr/results/asap7/ice_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/ice_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ice_tile_shift.sdc"]

# The banks stand at the top, but the top's testbench runs the tile beside them
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Scan flops and chains come in the layout, so the RTL has scan_out tied low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# Port budgets, derived under Timing constraints, Tile budgets
[[timing.port]]
name = "slot_*"
modes = ["func"]
input_ns = [0.150, 0.360]
output_ns = [-0.055, 0.200]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "avg_*"
modes = ["func"]
input_ns = [0.150, 0.360]
output_ns = [-0.055, 0.200]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
