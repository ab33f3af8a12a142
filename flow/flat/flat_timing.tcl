# Flat timing of ice_top and its tile copies

set started [clock milliseconds]

# Read the layout, its parasitics and the mode's constraints
source [file join [file dirname [info script]] read_layout.tcl]

# Worst slack of the paths that the options select, or none
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side {*}$args]
  if {![llength $ends]} {
    return none
  }
  return [get_property [lindex $ends 0] slack]
}

# Figure at 0.0001 ps, rounded by floor or ceil. Slacks are rounded down and upper bounds
# up, so that no miss reads as a pass: a slack of -0.04 ps written to one decimal is -0.0,
# which compares as zero.
proc rounded {direction value} {
  return [format %.4f [expr {[tcl::mathfunc::$direction [expr {$value * 10000}]] / 10000.0}]]
}

# Summary line of a figure that may be none, rounded down unless told otherwise
proc slack_line {label value {direction floor}} {
  if {$value eq "none"} {
    return "$label: none"
  }
  return "$label: [rounded $direction $value] ps"
}

# Worst of a list of slacks, or none
proc least {slacks} {
  set numbers [lsearch -all -inline -not $slacks none]
  if {![llength $numbers]} {
    return none
  }
  return [tcl::mathfunc::min {*}$numbers]
}

# Time the rst_n to smp_ready path. Both its budgets count from the reference register,
# whose clock the timer takes late at one end of the path and early at the other, so give
# back that difference as the common path of one register's clock. Then leave the path out
# of the slacks below.
set feed {none none none}
if {[llength [get_ports -quiet smp_ready]]} {
  set reference [get_pins $pattern]
  set credit [expr {[get_property $reference arrival_max_rise] - [get_property $reference arrival_min_rise]}]
  set feed [list $credit]
  foreach side {max min} {
    set slack [worst $side -from [get_ports rst_n] -to [get_ports smp_ready]]
    lappend feed [expr {$slack eq "none" ? "none" : $slack + $credit}]
  }
  set_false_path -from [get_ports rst_n] -to [get_ports smp_ready]
}

# Time each copy: the sample file's read selects and entries into the multipliers'
# operand registers, the paths across its pins, and the paths inside it
set columns {read_setup read_hold to_top_setup to_top_hold from_top_setup from_top_hold inside_setup inside_hold}
set rows {}
set tile_clocks {}
set read_from {}
set read_to {}
foreach tile $tiles {
  set name [get_full_name $tile]
  set file [get_cells "$name/u_sample_rf.g_read* $name/u_sample_rf.g_group*" -filter "is_sequential"]
  set operands [get_cells "$name/g_lane*.u_cmac.a_*_q* $name/g_lane*.u_cmac.b_*_q*" -filter "is_sequential"]
  set operand_inputs [get_pins -of_objects $operands -filter "name == D"]
  if {![llength $file] || ![llength $operand_inputs]} {
    error "$name: no sample-file or operand registers found"
  }
  lappend read_from {*}$file
  lappend read_to {*}$operand_inputs
  set outputs [get_pins -of_objects $tile -filter "direction == output"]
  set inputs [get_pins -of_objects $tile -filter "direction == input"]
  set registers [get_cells $name/* -filter "is_sequential"]
  lappend tile_clocks {*}[get_pins -of_objects [get_cells $name/* -filter "ref_name =~ SDF*"] -filter "name == CLK"]

  set row [list $name [dict get $orientation $name]]
  foreach side {max min} {
    lappend row [worst $side -from $file -to $operand_inputs]
  }
  foreach side {max min} {
    lappend row [worst $side -through $outputs]
  }
  foreach side {max min} {
    lappend row [worst $side -through $inputs]
  }
  foreach side {max min} {
    lappend row [worst $side -from $registers -to $registers]
  }
  lappend rows $row
}

# Time the top's own paths, between its registers, banks and ports
set own [concat [get_cells * -filter "is_sequential"] [get_cells * -filter "is_memory"]]
set own_from [concat $own [all_inputs -no_clocks]]
set own_to [concat $own [all_outputs]]
set inside_top {}
foreach side {max min} {
  lappend inside_top [worst $side -from $own_from -to $own_to]
}

# Average the clock arrival at the top's flops and at the tiles' flops, late and early
proc mean_arrival {pins side} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_${side}_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
set top_clocks [get_pins -of_objects [get_cells * -filter "ref_name =~ SDF*"] -filter "name == CLK"]
set arrivals {}
foreach {label pins} [list top $top_clocks tile $tile_clocks] {
  foreach side {max min} {
    lappend arrivals [list "$label register arrival [expr {$side eq "max" ? "late" : "early"}]" [mean_arrival $pins $side]]
  }
}

# Measure how long scan_en takes from its pin to every SE pin of the scan flops and clock
# gates, late and early. It is constant in functional mode.
set enable_cells [concat [get_cells * -filter "ref_name =~ SDF*"] [get_cells * -filter "ref_name =~ ICG*"]]
foreach tile $tiles {
  set name [get_full_name $tile]
  lappend enable_cells {*}[get_cells $name/* -filter "ref_name =~ SDF*"] {*}[get_cells $name/* -filter "ref_name =~ ICG*"]
}
set enable_pins [get_pins -of_objects $enable_cells -filter "name == SE"]
set settle {none none}
if {$::env(FLAT_MODE) eq "shift"} {
  set enable_source [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]] -filter "direction == input"]
  if {[llength $enable_source] != 1} {
    error "scan_en drives [llength $enable_source] pins, not one port buffer"
  }
  set late {}
  set early {}
  foreach pin $enable_pins {
    lappend late [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]
    lappend early [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]
  }
  set source_late [tcl::mathfunc::max [get_property $enable_source arrival_max_rise] [get_property $enable_source arrival_max_fall]]
  set source_early [tcl::mathfunc::min [get_property $enable_source arrival_min_rise] [get_property $enable_source arrival_min_fall]]
  set settle [list [expr {[tcl::mathfunc::max {*}$late] - $source_late}] \
    [expr {[tcl::mathfunc::min {*}$early] - $source_early}]]
}

# Write the summary, the table of copies and the worst paths
set report $::env(FLAT_REPORT)
set stream [open $report.new w]
puts $stream "mode: $::env(FLAT_MODE)"
puts $stream "corner: $::env(FLAT_CORNER)"
foreach {label variable} {{tile netlist} FLAT_TILE_NETLIST {tile parasitics} FLAT_TILE_SPEF
  {top netlist} FLAT_TOP_NETLIST {top parasitics} FLAT_TOP_SPEF {top layout} FLAT_TOP_DEF
  constraints FLAT_SDC} {
  puts $stream "$label: $::env($variable)"
}
puts $stream "clock period: [rounded floor [get_property [get_clocks clk] period]] ps"
puts $stream "leaf cells: [sta::network_leaf_instance_count]"
set counts {}
foreach row $rows {
  dict incr counts [lindex $row 1]
}
puts $stream "tile copies: [llength $tiles]"
foreach placed {R0 MX} {
  puts $stream "tile copies $placed: [expr {[dict exists $counts $placed] ? [dict get $counts $placed] : 0}]"
}
puts $stream "reference pin: $reference_name"
puts $stream "reference registers: $reference_registers"
puts $stream [format "reference register mean: %.4f ps" $register_mean]
puts $stream "top registers: [llength $top_clocks]"
puts $stream "tile registers: [llength $tile_clocks]"
foreach arrival $arrivals {
  puts $stream [format "%s: %.1f ps" {*}$arrival]
}
puts $stream [slack_line "reset to ready credit" [lindex $feed 0]]
puts $stream [slack_line "reset to ready setup" [lindex $feed 1]]
puts $stream [slack_line "reset to ready hold" [lindex $feed 2]]
puts $stream "scan enable pins: [llength $enable_pins]"
puts $stream [slack_line "scan enable settle late" [lindex $settle 0] ceil]
puts $stream [slack_line "scan enable settle early" [lindex $settle 1]]
puts $stream "unannotated drivers: [llength $unannotated]"
puts $stream "unannotated nets with loads: $missing"
foreach {check side} {setup max hold min} {
  puts $stream "$check worst slack: [rounded floor [worst_slack -$side]] ps"
  puts $stream "$check total negative slack: [rounded floor [total_negative_slack -$side]] ps"
  puts $stream "$check failing endpoints: [sta::endpoint_violation_count $side]"
}
set labels {read_setup {read setup} read_hold {read hold} to_top_setup {tile to top setup}
  to_top_hold {tile to top hold} from_top_setup {top to tile setup} from_top_hold {top to tile hold}
  inside_setup {inside tile setup} inside_hold {inside tile hold}}
set index 2
foreach column $columns {
  foreach placed {R0 MX} {
    set slacks {}
    foreach row $rows {
      if {[lindex $row 1] eq $placed} {
        lappend slacks [lindex $row $index]
      }
    }
    puts $stream [slack_line "[dict get $labels $column] $placed" [least $slacks]]
  }
  incr index
}
foreach check {setup hold} slack $inside_top {
  puts $stream [slack_line "inside top $check" $slack]
}
puts $stream [format "session time: %.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
puts $stream ""
puts $stream "Worst slack of each tile copy in ps, late paths for setup and early ones for hold"
puts $stream ""
set header [format "%-18s %-6s" copy orient]
foreach column $columns {
  append header [format " %14s" $column]
}
puts $stream $header
foreach row [lsort -dictionary -index 0 $rows] {
  set line [format "%-18s %-6s" {*}[lrange $row 0 1]]
  foreach slack [lrange $row 2 end] {
    if {$slack ne "none"} {
      set slack [rounded floor $slack]
    }
    append line [format " %14s" $slack]
  }
  puts $stream $line
}
puts $stream ""
close $stream

report_checks -path_delay max -group_path_count 5 -fields {fanout} -digits 1 >> $report.new
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report.new
report_checks -path_delay max -from $read_from -to $read_to -digits 1 >> $report.new
report_checks -path_delay min -from $read_from -to $read_to -digits 1 >> $report.new
if {$::env(FLAT_MODE) eq "shift"} {
  report_checks -path_delay max -from [get_ports scan_en] -to $enable_pins -digits 1 >> $report.new
  report_checks -path_delay min -from [get_ports scan_en] -to $enable_pins -digits 1 >> $report.new
}

# Mark the report complete
set stream [open $report.new a]
puts $stream "end of report"
close $stream
file rename -force $report.new $report
