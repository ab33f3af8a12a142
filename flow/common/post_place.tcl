# Setup repair after placement

# Repair setup with ideal clocks, run the level's own step after repair, then legalize.
# Hold waits for the clock tree. PLACE_REPAIR_ARGS adds options of a level's own.
estimate_parasitics -placement
repair_timing_helper -setup {*}[env_var_or_empty PLACE_REPAIR_ARGS]
if {[info exists ::env(POST_REPAIR_TCL)]} {
  source $::env(POST_REPAIR_TCL)
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
