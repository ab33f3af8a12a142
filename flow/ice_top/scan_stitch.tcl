# ice_top scan chain stitching

source [file join [file dirname [info script]] .. common scan_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_ins [port_bits $block scan_in]
set scan_outs [port_bits $block scan_out]
set chains [llength $scan_ins]
if {$chains == 0 || $chains != [llength $scan_outs]} {
  utl::error FLW 941 "scan stitch: $chains scan inputs against [llength $scan_outs] scan outputs"
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the tiles' chains in order of their entry pins from west to east
set segments {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fakeram* [$master getName]]} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$mterm getName] -> bit]} {
      set box [[$inst findITerm "scan_in\[$bit\]"] getBBox]
      lappend segments [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        $inst "scan_in\[$bit\]" "scan_out\[$bit\]"]
    }
  }
}
set segments [lsort -integer -index 0 $segments]
if {[llength $segments] % $chains} {
  utl::error FLW 942 "scan stitch: [llength $segments] tile chains do not share out over $chains chains"
}
set per_chain [expr {[llength $segments] / $chains}]

# Collect the top's own scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [concat [centre $inst] [list $inst]]
  }
}
if {[llength $flops] < 3 * $chains} {
  utl::error FLW 943 "scan stitch: [llength $flops] top scan flops for $chains chains"
}

# Take the flop nearest each scan pin as the chain's head or tail, so that the port paths
# stay inside the port budgets in every mode
proc take_nearest {flops_name x y} {
  upvar $flops_name flops
  set best -1
  set best_distance 0
  foreach flop $flops index [lsearch -all $flops *] {
    set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  set flop [lindex $flops $best]
  set flops [lreplace $flops $best $best]
  return [list [lindex $flop 2] $best_distance]
}

set heads {}
set tails {}
set farthest 0
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [take_nearest flops {*}[pin_centre [lindex $scan_ins $chain]]] head distance
  set farthest [expr {max($farthest, $distance)}]
  lappend heads $head
  lassign [take_nearest flops {*}[pin_centre [lindex $scan_outs $chain]]] tail distance
  set farthest [expr {max($farthest, $distance)}]
  lappend tails $tail
}
utl::report [format "scan stitch: heads and tails within %.1f um of their scan pins" [expr {double($farthest) / $dbu}]]

# A latch that is open while the clock is low joins each tile's chain. It holds the
# bit through the high phase, so the skew between the top's and the tile's clock
# branches cannot cause a hold miss in shift.
set clock_net [[$block findBTerm clk] getNet]
set lockup_master NULL
foreach flavour {L R SL} {
  set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_$flavour]
  if {$lockup_master ne "NULL"} {
    break
  }
}
set tile_halo [expr {int(3.0 * $dbu)}]
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]

# Cut the die into strips from west to east and give each chain an equal share of every
# strip's flops, by height. A chain runs east through the lower half of its share and back
# west through the upper half, and takes in its tile chains on the way, so that no hop
# between the head and the tail spans more than a strip or the spine.
set strip_width [expr {int(10.0 * $dbu)}]
set strips {}
foreach flop $flops {
  dict lappend strips [expr {[lindex $flop 0] / $strip_width}] $flop
}
set outbound [lrepeat $chains {}]
set inbound [lrepeat $chains {}]
foreach strip [lsort -integer [dict keys $strips]] {
  set members [lsort -integer -index 1 [dict get $strips $strip]]
  set count [llength $members]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set share [lrange $members [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set half [expr {[llength $share] / 2}]
    foreach flop [lrange $share 0 [expr {$half - 1}]] {
      lset outbound $chain [concat [lindex $outbound $chain] [list [list {*}$flop flop]]]
    }
    foreach flop [lrange $share $half end] {
      lset inbound $chain [concat [lindex $inbound $chain] [list [list {*}$flop flop]]]
    }
  }
}

# The lower half of the chains take the south tiles' chains, the upper half the north ones
set south_segments {}
set north_segments {}
foreach segment $segments {
  if {[lindex $segment 1] < $die_middle} {
    lappend south_segments $segment
  } else {
    lappend north_segments $segment
  }
}
if {[llength $south_segments] != [llength $north_segments] || $chains % 2} {
  utl::error FLW 944 "scan stitch: [llength $south_segments] south and [llength $north_segments] north tile chains for $chains chains"
}

set half [expr {$chains / 2}]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  # Visit south tiles going east and north tiles coming back
  set east [lindex $outbound $chain]
  set west [lindex $inbound $chain]
  if {$chain < $half} {
    set side $south_segments
  } else {
    set side $north_segments
  }
  set first [expr {($chain % $half) * $per_chain}]
  foreach segment [lrange $side $first [expr {$first + $per_chain - 1}]] {
    set member [list [lindex $segment 0] [lindex $segment 1] $segment tile]
    if {[lindex $segment 1] < $die_middle} {
      lappend east $member
    } else {
      lappend west $member
    }
  }
  set path [concat [lsort -integer -increasing -index 0 $east] [lsort -integer -decreasing -index 0 $west]]

  set elements [list [list [lindex $heads $chain] SI QN]]
  set top_flops 2
  foreach member $path {
    lassign $member x y item kind
    if {$kind eq "flop"} {
      lappend elements [list $item SI QN]
      incr top_flops
      continue
    }
    lassign $item x y tile entry_pin exit_pin
    set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_[llength $elements]"]
    [$lockup findITerm CLK] connect $clock_net
    set offset [expr {$y > $die_middle ? -$tile_halo : $tile_halo}]
    $lockup setLocation $x [expr {$y + $offset}]
    $lockup setPlacementStatus PLACED
    lappend elements [list $lockup D Q] [list $tile $entry_pin $exit_pin]
  }
  lappend elements [list [lindex $tails $chain] SI QN]

  connect_chain $block [port_net $block [lindex $scan_ins $chain]] $elements [lindex $scan_outs $chain]
  lappend lengths $top_flops
}
utl::report "scan stitch: $chains chains, each through $per_chain tile chains, with [join $lengths {, }] top flops"
