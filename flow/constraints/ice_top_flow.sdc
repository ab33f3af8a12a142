# ice_top layout constraints

# Start from the functional constraints
source [file join [file dirname [info script]] ice_top_func.sdc]

# Free scan_en, so that the layout times the shift paths at the functional clock and
# repairs their hold. Sign-off holds scan_en by case analysis in each of its modes.
unset_case_analysis [get_ports scan_en]

# The enable itself changes only between shift and capture, and sign-off never times it.
# Leave its paths to the SE and test-enable pins out, so that its buffer tree is sized
# for slew and fanout rather than for the functional clock.
set_false_path -from [get_ports scan_en]
