# Placement repair probe

# Time the placed design, then run the placement's setup repair once for each set of options
# in REPAIR_PROBE_SETS (a Tcl list of name and options), each in a trial that is taken back.
# It runs as the detailed-placement step's POST hook on a copy of a level's results.
proc probe_report {name} {
  puts [format "repair probe: %-24s worst setup slack %.1f ps, total %.1f ps" $name \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
}

probe_report placed
foreach {name options} $::env(REPAIR_PROBE_SETS) {
  begin_trial
  estimate_parasitics -placement
  repair_timing_helper -setup {*}$options
  probe_report "after $name"
  end_trial -undo
}
