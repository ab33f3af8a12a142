# Router settings for the derivative top's clock tree and routing

source [file join [file dirname [info script]] route_setup.tcl]

# The derivative's top has five times its cells' area free, so its repairs may spend more
# area for slack than the default price allows, and close the ends within reach. At the
# default price a normalizer path ended at -19.6 ps, the router reporting that further steps
# gained less than they cost.
set_opt_config -area_per_period 20 -close_reachable 1
