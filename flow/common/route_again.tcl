# Detailed route again

# Route again from the wires that stand, for as long as violations are left and their
# count falls. The router stops a call once its count falls too slowly, and a further
# call goes on from there.
set left [detailed_route_num_drvs]
for {set round 1} {$left > 0 && $round <= $::env(ROUTE_AGAIN_ROUNDS)} {incr round} {
  utl::report "route again: round $round from $left violations"
  detailed_route {*}$::all_args
  set before $left
  set left [detailed_route_num_drvs]
  if {$left >= $before} {
    break
  }
}
utl::report "route again: $left violations left"
