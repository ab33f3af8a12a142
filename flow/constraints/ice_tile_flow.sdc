# ice_tile layout constraints

# Start from the functional constraints
source [file join [file dirname [info script]] ice_tile_func.sdc]

# Free scan_en, so that the layout times the shift paths at the functional clock and
# repairs their hold.
unset_case_analysis [get_ports scan_en]

# scan_en changes only under test, with clk at the 5,000 ps shift period, which is more
# than seven functional periods. Give its paths to the SE and test-enable pins seven
# periods from the shift mode's 2,000 ps budget, and keep their hold at the launch edge.
# Sign-off times them in its shift mode at the shift period itself.
set_input_delay {*}$outside -max 2000 [get_ports scan_en]
set_multicycle_path -setup 7 -from [get_ports scan_en]
set_multicycle_path -hold 6 -from [get_ports scan_en]

# Give the tile's pins less of the cycle than its budgets allow, so that its port
# registers stand at the pins. The top then keeps more of every path through a tile pin,
# which its bay adders and the banks need.
set outside [at_mean_arrival clk]
set_output_delay {*}$outside -max 540 [get_ports {cmd_done part_*}]
set_output_delay {*}$outside -max 540 [get_ports {slot_ce slot_we slot_addr* slot_wdata* avg_ce avg_we avg_addr* avg_wdata*}]
set_input_delay {*}$outside -max 520 [get_ports {tile_index* bcast_* cmd_valid cmd_op* cmd_bank cmd_subband* cmd_flags* cmd_exp_old* cmd_exp_new* cmd_k* slot_rdata* avg_rdata*}]
