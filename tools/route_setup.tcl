# Router settings for the top's clock tree and routing

# Leave out the router's cures against switching neighbours on nets over and into
# hardened blocks, which no limit of sign-off asks for. At ice_top they took 23,000
# buffers at global route, cost 400 ps of setup and kept the wires off the blocks, in
# channels that could not hold them.
set_signoff_parts -noise_cures 0

# Repair hold only at the ends that miss the margin. By default the router also pads
# ends that meet it narrowly: at ice_top that put 1,739 hold buffers on 46 failing ends at
# global route, most on tile-to-adder and tile-to-bank paths with 20 ps or more in hand,
# and cost those paths setup slack.
if {![llength [info procs ::stock_repair_timing_helper]]} {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::stock_repair_timing_helper -hold_missed_only {*}$args
  }
}
