# ice_tile read-net buffering

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::read_limit [expr {int($::env(READ_NET_SPLIT) * $dbu)}]

proc is_storage {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]
}

proc iterm_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Rectilinear spanning tree of the points, which the routed wire of a read net follows
# within a few percent, where the half perimeter understates a net of many loads
proc tree_length {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0
  }
  set distance [lrepeat $count inf]
  set outside [lrange [lsearch -all $points *] 1 end]
  lassign [lindex $points 0] x y
  set total 0
  while {[llength $outside]} {
    set nearest -1
    set nearest_distance inf
    foreach index $outside {
      lassign [lindex $points $index] other_x other_y
      set gap [expr {min([lindex $distance $index], abs($other_x - $x) + abs($other_y - $y))}]
      lset distance $index $gap
      if {$gap < $nearest_distance} {
        set nearest $index
        set nearest_distance $gap
      }
    }
    set total [expr {$total + $nearest_distance}]
    lassign [lindex $points $nearest] x y
    set outside [lsearch -all -inline -not -exact $outside $nearest]
  }
  return $total
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Put a buffer at a place in database units, driving the given load pins
proc buffer_loads {loads place} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins [lmap iterm $loads {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  lassign $place x y

  # Lift dont_touch from a scan_out port buffer among the loads while the buffer goes in,
  # since the insertion refuses it. A chain can end on a file flop.
  set held [lsearch -all -inline [lmap iterm $loads {expr {[[$iterm getInst] isDoNotTouch] ? [$iterm getInst] : ""}}] ?*]
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  set buffer [insert_buffer -buffer_cell $::env(READ_NET_BUFFER) -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name read_split -net_name read_split]
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  set inst [$block findInst [get_full_name $buffer]]
  return [[$inst findITerm Y] getNet]
}

# Part loads, each {iterm x y}, into groups whose spanning tree is within three quarters of
# the limit, halving them along the longer side of their box
proc partition {entries} {
  set places [lmap entry $entries {lrange $entry 1 2}]
  if {[llength $entries] == 1 || [tree_length $places] <= $::read_limit * 3 / 4} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [partition [lrange $sorted 0 [expr {$half - 1}]]] [partition [lrange $sorted $half end]]]
}

# Split a net until the spanning tree of its driver and loads lies within the limit. Where
# the loads stand close together, a buffer half way to them takes them all. Otherwise the
# loads are parted into groups that each fit, every group of more than one load gets a
# buffer at its centre on the driver's net, and the driver's net is split again if the
# buffers still spread too far, so that the trees stay shallow.
proc split_net {net depth} {
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || ![llength $loads] || [llength [$net getBTerms]] || $depth > 10} {
    return 0
  }
  set driver_place [iterm_place $driver]
  set places [lmap iterm $loads {iterm_place $iterm}]
  if {[tree_length [concat [list $driver_place] $places]] <= $::read_limit} {
    return 0
  }

  set new_nets {}
  if {[llength $loads] == 1 || [tree_length $places] <= $::read_limit * 3 / 4} {
    lassign $driver_place driver_x driver_y
    lassign [centroid $places] load_x load_y
    lappend new_nets [buffer_loads $loads [list [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]]]
  } else {
    foreach group [partition [lmap iterm $loads place $places {concat [list $iterm] $place}]] {
      if {[llength $group] > 1} {
        lappend new_nets [buffer_loads [lmap entry $group {lindex $entry 0}] [centroid [lmap entry $group {lrange $entry 1 2}]]]
      }
    }
    if {![llength $new_nets]} {
      lassign $driver_place driver_x driver_y
      set far {}
      set far_distance -1
      foreach iterm $loads place $places {
        set distance [expr {abs([lindex $place 0] - $driver_x) + abs([lindex $place 1] - $driver_y)}]
        if {$distance > $far_distance} {
          set far [list $iterm $place]
          set far_distance $distance
        }
      }
      lassign [lindex $far 1] load_x load_y
      lappend new_nets [buffer_loads [list [lindex $far 0]] [list [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]]]
    }
  }
  set count [llength $new_nets]
  foreach new_net $new_nets {
    incr count [split_net $new_net [expr {$depth + 1}]]
  }
  return [expr {$count + [split_net $net [expr {$depth + 1}]]}]
}

# Collect the read nets: from the file flops through up to READ_REGION_DEPTH cells to the
# first registers, as the read-net check counts them
set file_pattern {^(u_sample_rf|u_acc_rf)\.}
set frontier {}
foreach inst [$block getInsts] {
  if {[regexp $file_pattern [$inst getName]] && [is_storage [$inst getMaster]]
      && ![string match ICG* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend frontier [$iterm getNet]
      }
    }
  }
}
set read_nets [dict create]
for {set depth 0} {$depth <= $::env(READ_REGION_DEPTH) && [llength $frontier]} {incr depth} {
  set next {}
  foreach net $frontier {
    if {[dict exists $read_nets [$net getName]]} {
      continue
    }
    dict set read_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI" || [is_storage [$load getMaster]]
          || [[$load getMaster] isBlock]} {
        continue
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}

# Split the long ones and keep setup repair off them. Repair can still join loads again
# through the cells' own pins, and legalizing moves cells, so the split runs once more
# behind both. Nets are kept by name, since repair removes some.
proc split_read_nets {read_nets} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[string match read_split* [$net getName]]} {
      dict set read_nets [$net getName] 1
    }
  }
  set buffers 0
  set split 0
  dict for {name value} $read_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set added [split_net $net 0]
    if {$added} {
      incr split
      incr buffers $added
    }
  }
  utl::report [format "read nets: %d of %d with a tree over %.0f um split with %d buffers" \
    $split [dict size $read_nets] $::env(READ_NET_SPLIT) $buffers]
}

proc hold_read_nets {read_nets value} {
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $read_nets [$net getName]] || [string match read_split* [$net getName]]} {
      $net setDoNotTouch $value
    }
  }
}

split_read_nets $read_nets
hold_read_nets $read_nets 1
estimate_parasitics -placement
repair_timing_helper -setup
hold_read_nets $read_nets 0
detailed_placement
split_read_nets $read_nets
