# Setup repair after placement

# Repair setup with ideal clocks, run the level's own step after repair, then legalize.
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
if {[info exists ::env(POST_REPAIR_TCL)]} {
  source $::env(POST_REPAIR_TCL)
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Repair a second time where the level asks for it and setup still fails. The repair can
# discard all its changes when a full timing update reads worse than its own estimate,
# and a second repair on the legalized placement then starts from other cell positions.
if {[info exists ::env(PLACE_REPAIR_AGAIN)] && [sta::worst_slack -max] < 0} {
  utl::report "post_place: worst setup slack [format %.1f [sta::worst_slack -max]] ps, repairing again"
  repair_timing_helper -setup
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}
