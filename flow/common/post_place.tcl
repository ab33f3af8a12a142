# Setup repair after placement

# Repair setup with ideal clocks, run the level's own step after repair, then legalize.
# Hold waits for the clock tree.
estimate_parasitics -placement

# A level can set a placement margin of its own in place of the routed stages' margin
if {[info exists ::env(PLACE_SETUP_MARGIN)]} {
  set routed_margin $::env(SETUP_SLACK_MARGIN)
  set ::env(SETUP_SLACK_MARGIN) $::env(PLACE_SETUP_MARGIN)
  repair_timing_helper -setup
  set ::env(SETUP_SLACK_MARGIN) $routed_margin
} else {
  repair_timing_helper -setup
}

if {[info exists ::env(POST_REPAIR_TCL)]} {
  source $::env(POST_REPAIR_TCL)
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
