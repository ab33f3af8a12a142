# Pin groups along an edge

# Return the names in bus order, each bus by bit
proc bus_order {names} {
  set keyed {}
  foreach name $names {
    if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      set base $name
      set bit 0
    }
    lappend keyed [list $base $bit $name]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -dictionary -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# Return the signal pins whose names match any of the patterns
proc pins_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [bus_order $names]
}

# Return the signal pins that no group holds
proc pins_left_out {block groups} {
  set grouped [concat {*}$groups]
  set left {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $grouped [$bterm getName]] < 0} {
      lappend left [$bterm getName]
    }
  }
  return $left
}

# Return pin slots along an edge, every step-th track of each layer, merged in order.
# Pins on the south edge sit on vertical tracks, pins on the west and east edges on horizontal ones.
proc pin_slots {block layers edge from to} {
  set tech [[ord::get_db] getTech]
  set positions {}
  foreach {name step} $layers {
    set grid [$block findTrackGrid [$tech findLayer $name]]
    set coordinates [expr {$edge eq "south" ? [$grid getGridX] : [$grid getGridY]}]
    set index 0
    foreach coordinate $coordinates {
      if {$coordinate >= $from && $coordinate <= $to && [incr index] % $step == 0} {
        lappend positions [list $coordinate $name]
      }
    }
  }
  return [lsort -integer -index 0 $positions]
}

# Place a group of pins on an edge, centred at a position along it in um.
# Return the span that the group takes, in um.
proc place_group {block layers edge names centre} {
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set length [expr {$edge eq "south" ? [$die dx] : [$die dy]}]
  set per_um [expr {double([llength [pin_slots $block $layers $edge 0 $length]]) * $dbu / $length}]
  set span [expr {int([llength $names] / $per_um * $dbu) + $dbu}]
  set from [expr {int($centre * $dbu) - $span / 2}]
  set positions [pin_slots $block $layers $edge $from [expr {$from + $span}]]
  if {[llength $positions] < [llength $names]} {
    utl::error FLW 922 "pins: [llength $names] pins and [llength $positions] slots at $centre um on the $edge edge"
  }
  set depth 0.2
  foreach name $names position $positions {
    if {$name eq ""} {
      break
    }
    lassign $position coordinate layer
    set along [expr {double($coordinate) / $dbu}]
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    switch $edge {
      south { set location [list $along [expr {$depth / 2}]]; set size [list $width $depth] }
      west { set location [list [expr {$depth / 2}] $along]; set size [list $depth $width] }
      east { set location [list [expr {double([$die xMax]) / $dbu - $depth / 2}] $along]; set size [list $depth $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
  return [list [expr {double($from) / $dbu}] [expr {double($from + $span) / $dbu}]]
}
