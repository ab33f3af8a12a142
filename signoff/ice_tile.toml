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

# Coverage: code that MACS = 1 or the tie-offs of the bays leave unreachable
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
reason = "the clamp needs E' = 31 with |R'| = 2^15; the top takes E' = bitlen(P) - 15 from the peaks, which bound every |R'| below 2^15 at E' = 31"

# tb/runs.txt holds thirteen runs and the sign-off's bench takes twelve at most, so the design
# file lists the first twelve and reset_report runs here, in the coverage and mutants checks.
# make bench-runs runs it on the RTL and both netlists (the bench and gatesim checks do not).
# The tile's mutants run in every copy of the top's testbench, so the bench brings the top's
# own sources, as the design's bench does.
[[extra_bench]]
top = "ice_tb"
files = ["rtl/ice_slot_sram.sv", "rtl/ice_avg_sram.sv", "rtl/ice_unpack.sv", "rtl/ice_broadcast.sv",
         "rtl/ice_config.sv", "rtl/ice_sequencer.sv", "rtl/ice_reduce.sv", "rtl/ice_normalize.sv",
         "rtl/ice_divide.sv", "rtl/ice_report.sv", "rtl/ice_top.sv", "tb/ice_bench.sv", "tb/ice_tb.sv"]
plusargs = ["+test=reset_report"]
