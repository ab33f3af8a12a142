# Layout constraints from the clock tree on

# Start from the level's functional constraints, with the sign-off port budgets. The
# tighter budgets that placement uses leave the bank requests no room for the hold
# buffers that their -55 ps minimum needs once the tree is built.
source [file join [file dirname [info script]] .. constraints $::env(DESIGN_NAME)_func.sdc]

# Free scan_en, so that the shift paths get their hold repaired at the functional clock.
unset_case_analysis [get_ports scan_en]

# scan_en changes only under test, with clk at the 5,000 ps shift period. Its paths get
# seven functional periods from the shift budget, and their hold stays at the launch edge.
set_input_delay {*}$outside -max 2000 [get_ports scan_en]
set_multicycle_path -setup 7 -from [get_ports scan_en]
set_multicycle_path -hold 6 -from [get_ports scan_en]

# Scan shift gives the tile's bank read data a minimum input delay of 0, against 150 ps
# in functional mode, so repair their hold to the lower one.
set bank_data [get_ports -quiet {slot_rdata* avg_rdata*}]
if {[llength $bank_data]} {
  set_input_delay {*}$outside -min 0 $bank_data
}

# The top's rst_n to smp_ready path is left to its layout hook and the flat timing, as in
# placement (ice_top_flow.sdc)
if {[llength [get_ports -quiet smp_ready]]} {
  set_false_path -from [get_ports rst_n] -to [get_ports smp_ready]
}
