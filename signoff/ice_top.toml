# Eindhoven-ICE top-level sign-off
include = "signoff/ice_top.limits.toml"
design = "designs/ice_top.json"

[vars]
pnr = "build/ice_top/pnr"
tile = "build/ice_tile/pnr"

[files]
synth = "build/ice_top/synth/synth.v"
def = "$pnr/final.def"
gds = "$pnr/results/asap7/ice_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/ice_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ice_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The hardened tile, from its own layout
[[macro]]
name = "ice_tile"
lef = "$tile/views/ice_tile.lef"
gds = "$tile/results/asap7/ice_tile/base/6_final.gds"
lib = { slow = "$tile/views/ice_tile_slow.lib", typical = "$tile/views/ice_tile_typical.lib", fast = "$tile/views/ice_tile_fast.lib" }

# Scan flops and chains come in the layout, so the RTL has scan_out tied low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"
