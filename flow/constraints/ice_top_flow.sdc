# ice_top layout constraints

# Start from the functional constraints
source [file join [file dirname [info script]] ice_top_func.sdc]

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
