# Timing of a clock tree or routing stage

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc

# Propagate the clock once there is a tree; a placed stage is timed with ideal clocks
if {![string match {[1-3]_*} $stage]} {
  set_propagated_clock [all_clocks]
}

# Read the extracted parasitics once for each corner, else estimate them
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  set parasitics "extraction"
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} elseif {[string match 5_* $stage] && ![catch {estimate_parasitics -global_routing}]} {
  set parasitics "global routes"
} else {
  set parasitics "placement estimate"
  estimate_parasitics -placement
}

# Count cells without fill, taps and decaps
set cells 0
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
    continue
  }
  incr cells
  if {[regexp {^(BUF|HB)} $name]} {
    incr buffers
  }
}

# Write the summary lines, then the worst paths
set report $::env(REPORTS_DIR)/${stage}_slack.rpt
set stream [open $report w]
puts $stream "stage $stage, parasitics from the $parasitics"
puts $stream [format "worst setup slack (slow): %.1f ps" [worst_slack -max -corner slow]]
puts $stream [format "total negative slack (slow): %.1f ps" [total_negative_slack -max -corner slow]]
puts $stream [format "worst hold slack (fast): %.1f ps" [worst_slack -min -corner fast]]
puts $stream [format "worst hold slack (slow): %.1f ps" [worst_slack -min -corner slow]]
puts $stream "cells: $cells, of which buffers: $buffers"
close $stream

# Give the clock arrival at the registers and at each kind of macro, late at the slow
# corner and early at the fast one, and the skew and latency, once there is a tree
proc arrival_range {pins side} {
  set times [lsort -real [lmap pin $pins {get_property $pin arrival_${side}_rise}]]
  set count [llength $times]
  return [format "%d pins, %.1f to %.1f ps, median %.1f" $count [lindex $times 0] [lindex $times end] \
    [lindex $times [expr {$count / 2}]]]
}
if {![string match {[1-3]_*} $stage]} {
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set blocks [[$inst getMaster] getName] 1
    }
  }
  set registers {}
  foreach pin [all_registers -clock_pins] {
    if {![dict exists $blocks [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend registers $pin
    }
  }
  set stream [open $report a]
  foreach side {max min} {
    set label [expr {$side eq "max" ? "slow, late" : "fast, early"}]
    puts $stream "clock arrival ($label), registers: [arrival_range $registers $side]"
    foreach master [dict keys $blocks] {
      set pins [get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "name == clk"]
      puts $stream "clock arrival ($label), $master: [arrival_range $pins $side]"
    }
  }
  close $stream
  report_clock_skew -setup -corner slow >> $report
  report_clock_skew -hold -corner fast >> $report
  report_clock_latency -corner slow >> $report
}
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout} >> $report
report_checks -path_delay min -corner fast -group_path_count 5 >> $report
utl::report [exec head -6 $report]
