# ice_tile layout constraints

# Start from the functional constraints
source [file join [file dirname [info script]] ice_tile_func.sdc]

# Free scan_en, so that the layout times the shift paths at the functional clock and
# repairs their hold. Sign-off holds scan_en by case analysis in each of its modes.
unset_case_analysis [get_ports scan_en]

# The enable itself changes only between shift and capture, and sign-off never times it.
# Leave its paths to the SE and test-enable pins out, so that its buffer tree is sized
# for slew and fanout rather than for the functional clock.
set_false_path -from [get_ports scan_en]

# Give the tile's pins less of the cycle than its budgets allow, so that its port
# registers stand at the pins. The top then keeps more of every path through a tile pin,
# which its bay adders and the banks need.
set outside [at_mean_arrival clk]
set_output_delay {*}$outside -max 540 [get_ports {cmd_done part_*}]
set_output_delay {*}$outside -max 540 [get_ports {slot_ce slot_we slot_addr* slot_wdata* avg_ce avg_we avg_addr* avg_wdata*}]
set_input_delay {*}$outside -max 520 [get_ports {tile_index* bcast_* cmd_valid cmd_op* cmd_bank cmd_subband* cmd_flags* cmd_exp_old* cmd_exp_new* cmd_k* slot_rdata* avg_rdata*}]
