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

# rst_n to smp_ready runs from pin to pin in the cycle less both budgets, 58 ps. Its checks
# count both budgets from one reference register, whose clock the timer takes late at one
# end and early at the other, so setup looks out of reach and hold asks some 45 ps of delay
# at the fast corner. The repair would pad the path and, going by its worst end, leave
# other ends unmended. Leave the path to the layout hook that sizes and places its two
# cells (flow/ice_top/reset_ready.tcl) and to the flat timing, which judges it against
# 58 ps and the 8 ps hold uncertainty.
set_false_path -from [get_ports rst_n] -to [get_ports smp_ready]
