# Setup repair after placement

# Repair setup with ideal clocks, then legalize. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
