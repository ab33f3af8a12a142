# Register-file read paths of every tile copy

set started [clock milliseconds]

# Read the layout, its parasitics and the functional constraints
source [file join [file dirname [info script]] read_layout.tcl]

# Worst path of a file's reads: slack, start and end, or none
proc worst_path {side from to} {
  set ends [find_timing_paths -path_delay $side -from $from -to $to]
  if {![llength $ends]} {
    return {none - -}
  }
  set end [lindex $ends 0]
  return [list [format %.1f [get_property $end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# Registers of one copy that match the patterns, or an error if there are none
proc registers {tile patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names $tile/$pattern
  }
  set cells [get_cells -quiet $names -filter "is_sequential"]
  if {![llength $cells]} {
    error "$tile: no register matches $patterns"
  }
  return $cells
}

# Time each copy's reads: the sample file into the multipliers' operand registers, and the
# accumulator file into the accumulator and power-mode operand registers
set rows {}
foreach tile $tiles {
  set name [get_full_name $tile]
  set sample_file [registers $name {u_sample_rf.g_read*.select* u_sample_rf.g_group*.group_entries*}]
  set sample_operands [registers $name {g_lane*.u_cmac.a_*_q* g_lane*.u_cmac.b_*_q*}]
  set accumulator_file [registers $name {u_acc_rf.g_read*.select* u_acc_rf.g_entry*.value*}]
  set accumulator_readers [registers $name {g_lane*.u_cmac.acc_q* g_lane*.u_cmac.a_*_q*}]

  foreach {file from readers} [list sample $sample_file $sample_operands accumulator $accumulator_file $accumulator_readers] {
    set to [get_pins -of_objects $readers -filter "name == D"]
    foreach {check side} {setup max hold min} {
      lappend rows [list $name [dict get $orientation $name] $file $check {*}[worst_path $side $from $to]]
    }
  }
}

# Write the report
set report $::env(FLAT_REPORT)
set stream [open $report.new w]
puts $stream "mode: func"
puts $stream "corner: $::env(FLAT_CORNER)"
foreach {label variable} {{tile netlist} FLAT_TILE_NETLIST {tile parasitics} FLAT_TILE_SPEF
  {top netlist} FLAT_TOP_NETLIST {top parasitics} FLAT_TOP_SPEF {top layout} FLAT_TOP_DEF
  constraints FLAT_SDC} {
  puts $stream "$label: $::env($variable)"
}
puts $stream [format "clock period: %.3f ps" [get_property [get_clocks clk] period]]
puts $stream "tile copies: [llength $tiles]"
puts $stream "unannotated nets with loads: $missing"
puts $stream [format "session time: %.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
puts $stream "paths: copy orientation file check slack_ps startpoint endpoint"
foreach row [lsort -dictionary -index 0 $rows] {
  puts $stream [join $row " "]
}
puts $stream "end of report"
close $stream
file rename -force $report.new $report
