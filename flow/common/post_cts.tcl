# Timing repair after the clock tree

# Read the constraints again now that the tree is built, so that the port
# delays count from the mean clock arrival. SDC_FILE is unset in this step.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
