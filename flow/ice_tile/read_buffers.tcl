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

# Split a net whose spanning tree of driver and loads exceeds the limit. The tree is grown
# from the driver and cut from its leaves up into parts that each fill at most
# READ_NET_FILL of the limit, which leaves room for legalizing to move the buffers. Each
# part below the driver gets a buffer on the edge into it, so the buffers stand on the tree.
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
  set points [concat [list [iterm_place $driver]] [lmap iterm $loads {iterm_place $iterm}]]
  if {[tree_length $points] <= $::read_limit} {
    return 0
  }

  # Grow the spanning tree from the driver, keeping each point's parent and edge
  set count [llength $points]
  set distance [lrepeat $count inf]
  set parent [lrepeat $count 0]
  set order {0}
  set outside [lrange [lsearch -all $points *] 1 end]
  set last 0
  while {[llength $outside]} {
    lassign [lindex $points $last] x y
    set nearest -1
    set nearest_distance inf
    foreach index $outside {
      lassign [lindex $points $index] other_x other_y
      set gap [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$gap < [lindex $distance $index]} {
        lset distance $index $gap
        lset parent $index $last
      }
      if {[lindex $distance $index] < $nearest_distance} {
        set nearest $index
        set nearest_distance [lindex $distance $index]
      }
    }
    lappend order $nearest
    set last $nearest
    set outside [lsearch -all -inline -not -exact $outside $nearest]
  }
  lset distance 0 0

  # Cut the tree from its leaves up. Where a point's subtree exceeds the fill, the children
  # that save the most wire get buffers of their own, each on its edge as near the point as
  # lets the child's net fit the fill, and only the stub to the buffer stays on the point's net.
  set budget [expr {$::read_limit * $::env(READ_NET_FILL)}]
  set weight [lrepeat $count 0]
  set children [lrepeat $count {}]
  foreach index [lrange $order 1 end] {
    set up [lindex $parent $index]
    lset children $up [concat [lindex $children $up] $index]
  }
  set stub [lrepeat $count 0]
  set cut {}
  foreach index [lreverse $order] {
    set total 0
    set savings {}
    foreach child [lindex $children $index] {
      set whole [expr {[lindex $weight $child] + [lindex $distance $child]}]
      set total [expr {$total + $whole}]
      set kept [expr {min([lindex $distance $child], max(0, $whole - $budget))}]
      lappend savings [list $child [expr {$whole - $kept}] $kept]
    }
    foreach entry [lsort -real -decreasing -index 1 $savings] {
      if {$total <= $budget} {
        break
      }
      lassign $entry child saving kept
      set total [expr {$total - $saving}]
      lset stub $child $kept
      lappend cut $child
    }
    lset weight $index $total
  }
  if {![llength $cut]} {
    return 0
  }

  # Buffer each cut subtree from the top down, with every load below it
  set new_nets {}
  foreach index $order {
    if {[lsearch -exact $cut $index] < 0} {
      continue
    }
    set below [list $index]
    set subtree {}
    while {[llength $below]} {
      set point [lindex $below 0]
      set below [concat [lrange $below 1 end] [lindex $children $point]]
      lappend subtree [lindex $loads [expr {$point - 1}]]
    }
    lassign [lindex $points [lindex $parent $index]] from_x from_y
    lassign [lindex $points $index] to_x to_y
    set share [expr {[lindex $distance $index] > 0 ? double([lindex $stub $index]) / [lindex $distance $index] : 0.0}]
    set place [list [expr {int($from_x + ($to_x - $from_x) * $share)}] [expr {int($from_y + ($to_y - $from_y) * $share)}]]
    lappend new_nets [buffer_loads $subtree $place]
  }
  set added [llength $new_nets]
  foreach new_net $new_nets {
    incr added [split_net $new_net [expr {$depth + 1}]]
  }
  return [expr {$added + [split_net $net [expr {$depth + 1}]]}]
}

# Collect the read nets: from the file flops through up to READ_REGION_DEPTH cells to the
# first registers, as the read-net check counts them
proc collect_read_nets {} {
  set block [ord::get_db_block]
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
  return $read_nets
}

# Take out placement's repair buffers on the read nets, since the split builds each net's
# tree anew by place. Left in, they cut a select net into parts that were each split again,
# with up to 20 buffers on a net of 49 loads. Behind the clock tree the repair's buffers stay.
proc remove_read_repair_buffers {read_nets} {
  set buffers {}
  dict for {name value} $read_nets {
    set net [[ord::get_db_block] findNet $name]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(rebuffer|split)} [$inst getName]]
          && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend buffers [get_cells [$inst getName]]
      }
    }
  }
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
  utl::report "read nets: [llength $buffers] repair buffers taken out"
}

set read_nets [collect_read_nets]
if {![info exists ::clock_tree_built]} {
  remove_read_repair_buffers $read_nets
  set read_nets [collect_read_nets]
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
