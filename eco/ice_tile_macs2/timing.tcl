# Functional timing of the ECO's endpoints

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the routed tile, from this variant or another one beside it
set stage $::env(RESULTS_DIR)/$::env(ECO_TIMING_STAGE)
read_db $stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Time in functional mode as sign-off does: parasitics first, then the functional
# constraints, whose port budgets count from the routed tree's mean arrival. The SDC's
# loads are only timed right once the parasitics are read again.
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
read_parasitics $stage.spef
set ::clock_tree_built 1
read_sdc $::env(ECO_TIMING_SDC)
set_propagated_clock [all_clocks]
read_parasitics $stage.spef

# Give setup at the slow corner and hold at the fast one, in ps
proc endpoint_slack {pin} {
  set setup [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0]
  set hold [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0]
  lmap path [list $setup $hold] {
    expr {$path eq "" ? "untimed" : [format %.1f [get_property $path slack]]}
  }
}

# Write the tile's worst margins
set report [open $::env(ECO_TIMING_REPORT) w]
puts $report "stage $::env(ECO_TIMING_STAGE), functional mode ($::env(ECO_TIMING_SDC))"
puts $report [format "worst setup slack (slow): %.1f ps" [worst_slack -max -corner slow]]
puts $report [format "worst hold slack (fast): %.1f ps" [worst_slack -min -corner fast]]
puts $report [format "worst hold slack (slow): %.1f ps" [worst_slack -min -corner slow]]

# List the thinnest hold margins with their setup margin and place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts $report "\nthinnest hold margins (fast), with setup (slow), ps, and place, um"
puts $report [format "%-64s %8s %8s %8s %8s" endpoint hold setup x y]
set count [expr {[info exists ::env(ECO_TIMING_COUNT)] ? $::env(ECO_TIMING_COUNT) : 20}]
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  lassign [endpoint_slack $pin] setup hold
  set x ""
  set y ""
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL"} {
    lassign [[$iterm getInst] getLocation] x y
    set x [format %.2f [expr {double($x) / $dbu}]]
    set y [format %.2f [expr {double($y) / $dbu}]]
  }
  puts $report [format "%-64s %8s %8s %8s %8s" $name $hold $setup $x $y]
}

# Give the endpoints of the change list
if {[info exists ::env(ECO_CHANGES)]} {
  puts $report "\nendpoints of the change list, ps"
  puts $report [format "%-64s %8s %8s" endpoint hold setup]
  set stream [open $::env(ECO_CHANGES)]
  set seen {}
  while {[gets $stream line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {![llength $fields] || [string match "#*" [lindex $fields 0]]} {
      continue
    }
    set name [join [lrange $fields 2 3] /]
    if {$name in $seen} {
      continue
    }
    lappend seen $name
    lassign [endpoint_slack [get_pins $name]] setup hold
    puts $report [format "%-64s %8s %8s" $name $hold $setup]
  }
  close $stream
}
close $report
utl::report [exec cat $::env(ECO_TIMING_REPORT)]
