# Threshold-voltage swap after routing

# The repairs reach for SLVT cells wherever a path is short, and keep them when later
# steps give the slack back. Swap each SLVT cell to its RVT twin, the cells with the most
# setup slack first, and keep the swap only while every pin of the cell and the drivers of
# its inputs keep VT_SWAP_MARGIN of setup slack at the slow corner. The twins have the same
# footprint and pins, so no wire changes. Slower cells only add hold slack.
# Swap the late paths' hold buffers first where the level asks for it, which times the
# layout on its own extraction, or else time it here
if {[info exists ::env(HOLD_SWAP_SETUP)]} {
  source [file join [file dirname [info script]] hold_swap.tcl]
} else {
  source [file join [file dirname [info script]] upper_layer_rc.tcl]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) vt_swap.spef]
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  file delete $spef
  set_propagated_clock [all_clocks]
}
set margin [expr {$::env(VT_SWAP_MARGIN) * 1.0}]

proc pin_slack {pins} {
  set least 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $least} {
      set least $slack
    }
  }
  return $least
}

# Collect the SLVT logic cells with the slack through their outputs
set candidates {}
set total 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] || [get_property $inst is_macro]} {
    continue
  }
  incr total
  if {![regexp {_SL$} $master] || [[ord::get_db_block] findInst [get_full_name $inst]] eq "NULL"} {
    continue
  }
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  lappend candidates [list [get_full_name $inst] [pin_slack $outputs]]
}
set before [llength $candidates]
utl::report "vt swap: $before of $total cells SLVT, worst setup slack [format %.2f [worst_slack -max]] ps"

# Swap from the most slack down
set swapped 0
foreach entry [lsort -real -decreasing -index 1 $candidates] {
  lassign $entry name slack
  if {$slack < $margin} {
    break
  }
  set odb_inst [[ord::get_db_block] findInst $name]
  if {[$odb_inst isDoNotTouch]} {
    continue
  }
  set inst [get_cells $name]
  set master [get_property $inst ref_name]
  set twin [get_lib_cells -quiet */[regsub {_SL$} $master _R]]
  if {![llength $twin]} {
    continue
  }
  replace_cell $inst [lindex $twin 0]
  set watched [get_pins -of_objects $inst -filter "direction == output"]
  foreach input [get_pins -of_objects $inst -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $input]
    if {[llength $net]} {
      lappend watched {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    }
  }
  if {[pin_slack $watched] < $margin} {
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
    continue
  }
  incr swapped
}
utl::report [format "vt swap: %d cells to RVT, %d of %d SLVT (%.1f%%), worst setup slack %.2f ps, hold %.2f ps" \
  $swapped [expr {$before - $swapped}] $total [expr {100.0 * ($before - $swapped) / $total}] \
  [worst_slack -max] [worst_slack -min]]
