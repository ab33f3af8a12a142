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

# Scan flops and chains come in the layout, so the RTL has scan_out tied low and the
# tiles' scan_in tied low. In functional mode the tiles' chain inputs are held at the
# RTL's 0, since the layout drives them from the chains.
[[inserted]]
hold = { scan_en = 0, "ice_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, through the tiles' chains"

# Lockup latches join the top's chains to the tiles' chains across clock branches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds each tile's scan_out for half a cycle where a chain crosses into another clock branch"

# Coverage: code that MACS = 1, the tie-offs of the bays or the state encoding leave unreachable
[[coverage.exclude]]
module = "ice_tile_control"
text = ["if (send_lane_q) begin", "part_source = bypass_q ? PART_SUM1 : PART_HOLD1;"]
reason = "at MACS = 1 the send logic (g_send_one) holds send_lane_next at 0, so the second lane's sources serve MACS = 2 only"

[[coverage.exclude]]
module = "ice_tile"
text = ["3'd3: chosen = sum_q[MACS - 1];"]
reason = "PART_SUM1 comes only from the second lane, which exists at MACS = 2"

[[coverage.exclude]]
module = "ice_tile_schedule"
text = ["default: diagonal = 44'h0;"]
reason = "every bay ties tile_index to 0 to 11, so the codes 12 to 15 never reach the table"

[[coverage.exclude]]
module = "ice_fold"
text = ["update_peak = peak[47:46] != '0 ? '1 : peak[45:0];"]
reason = "the clamp needs E' = 31 with |R'| = 2^15; the sequencer takes E' = bitlen(P) - 15 from the peaks, which bound every |R'| below 2^15 at E' = 31"

[[coverage.exclude]]
module = "ice_sequencer"
text = ["default: begin"]
reason = "the six states leave two codes of the 3-bit state unused, and reset and every transition lead to named states"

# tb/runs.txt holds thirteen runs and the sign-off's bench takes twelve at most, so the design
# file lists the first twelve and reset_report runs here, in the coverage and mutants checks.
# make bench-runs runs it on the RTL and both netlists (the bench and gatesim checks do not).
[[extra_bench]]
top = "ice_tb"
files = ["tb/ice_bench.sv", "tb/ice_tb.sv"]
plusargs = ["+test=reset_report"]
