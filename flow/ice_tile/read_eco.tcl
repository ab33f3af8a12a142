# ice_tile read-net repair on the routed database
#
# The placement stages split the register-file read nets by the spanning tree of their
# pins, but the router can still lay more wire than the tree. READ_ECO_LOADS lists every
# load of each read net whose routed wire exceeds the specification's limit, with its
# routed distance from the driver, as scripts/register_files.py measured them on the
# routed DEF. Each such net gives the loads beyond READ_ECO_SPLIT (a share of its farthest
# load's distance) to a new buffer aimed half way between the driver and those loads, on
# the free sites nearest that point within READ_ECO_ROOM um. Every other cell stays where
# it is. The changed nets are routed again and the database written back.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc iterm_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc find_iterm {block instance pin} {
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    utl::error FLW 701 "read-net repair: no instance $instance in the routed tile"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 702 "read-net repair: no pin $pin on $instance"
  }
  return $iterm
}

# Put a cell into the free sites of a row nearest a point, in database units, within
# READ_ECO_ROOM um. Every other cell stays. A gap must take the cell exactly or leave at
# least two sites on each side that it leaves at all, as the rows allow no gap of one site.
proc place_in_gap {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set reach [expr {round($::env(READ_ECO_ROOM) * [$block getDbUnitsPerMicron])}]
  set margin [expr {5 * [$block getDbUnitsPerMicron]}]
  set want [expr {$x - $width / 2}]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if {abs($row_y - $y) > $reach} {
      continue
    }
    set site [[$row getSite] getWidth]
    set taken {}
    foreach other [$block getInsts] {
      if {$other eq $inst || [$other getPlacementStatus] eq "UNPLACED"} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box yMax] <= $row_y || [$other_box yMin] >= [$box yMax]
          || [$other_box xMax] < $want - $reach - $margin || [$other_box xMin] > $want + $reach + $margin} {
        continue
      }
      lappend taken [list [$other_box xMin] [$other_box xMax]]
    }
    set edge [$box xMin]
    foreach piece [concat [lsort -integer -index 0 $taken] [list [list [$box xMax] [$box xMax]]]] {
      lassign $piece left right
      set gap [expr {$left - $edge}]
      set spots {}
      if {$gap == $width || $gap >= $width + 2 * $site} {
        lappend spots $edge [expr {$left - $width}]
      }
      if {$gap >= $width + 4 * $site} {
        set low [expr {$edge + 2 * $site}]
        set high [expr {$left - $width - 2 * $site}]
        set near [expr {$want - ($want - [$box xMin]) % $site}]
        lappend spots [expr {min(max($near, $low), $high)}]
      }
      foreach spot $spots {
        if {abs($spot - $want) > $reach || ($spot - [$box xMin]) % $site} {
          continue
        }
        set cost [expr {abs($spot - $want) + abs($row_y - $y)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $spot $row_y [$row getOrient]]
        }
      }
      set edge [expr {max($edge, $right)}]
    }
  }
  if {![llength $best]} {
    utl::error FLW 709 "read-net repair: no free sites for [$inst getName] within $::env(READ_ECO_ROOM) um"
  }
  lassign $best cost spot row_y orient
  $inst setOrient $orient
  $inst setLocation $spot $row_y
  $inst setPlacementStatus PLACED
}

# Read the loads: net driver driver_pin load load_pin distance_um
set drivers [dict create]
set net_loads [dict create]
set stream [open $::env(READ_ECO_LOADS)]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 6 || ![string is double -strict [lindex $line 5]]} {
    utl::error FLW 703 "read-net repair: cannot read the line '$line' of $::env(READ_ECO_LOADS)"
  }
  lassign $line net driver driver_pin load load_pin distance
  dict set drivers $net [list $driver $driver_pin]
  dict lappend net_loads $net [list $load $load_pin $distance]
}
close $stream
if {![dict size $drivers]} {
  utl::error FLW 704 "read-net repair: $::env(READ_ECO_LOADS) lists no net"
}

# The register-file regions held each file's logic together in placement, and the routed
# tile fills them to the last site. They constrain nothing once the tile is routed but
# further legalizing, so the repair takes them off before it places its buffers.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
}
set regions [llength [$block getRegions]]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::report "read-net repair: $regions placement regions taken off"

# Hold every placed cell where it is while the buffers go in
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

global_route -start_incremental

set buffers 0
dict for {name driver_pin} $drivers {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 705 "read-net repair: no net $name in the routed tile"
  }
  set driver [find_iterm $block {*}$driver_pin]
  if {[$driver getNet] ne $net} {
    utl::error FLW 706 "read-net repair: [join $driver_pin /] does not drive $name"
  }
  set loads [dict get $net_loads $name]
  set farthest [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 2}]]
  set split [expr {$farthest * $::env(READ_ECO_SPLIT)}]
  set far {}
  foreach load $loads {
    lassign $load instance pin distance
    set iterm [find_iterm $block $instance $pin]
    if {[$iterm getNet] ne $net} {
      utl::error FLW 707 "read-net repair: $instance/$pin is not a load of $name"
    }
    if {$distance > $split} {
      lappend far $iterm
    }
  }

  # The buffer stands half way between the driver and the centre of the far loads
  lassign [iterm_place $driver] driver_x driver_y
  set x 0
  set y 0
  foreach iterm $far {
    lassign [iterm_place $iterm] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr {($driver_x + $x / [llength $far]) / 2.0 / $dbu}]
  set y [expr {($driver_y + $y / [llength $far]) / 2.0 / $dbu}]
  set pins [lmap iterm $far {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }

  # Lift dont_touch from a scan_out port buffer among the loads while the buffer goes in
  set touched [lsearch -all -inline [lmap iterm $far {expr {[[$iterm getInst] isDoNotTouch] ? [$iterm getInst] : ""}}] ?*]
  foreach inst $touched {
    $inst setDoNotTouch 0
  }
  set buffer [insert_buffer -buffer_cell $::env(READ_ECO_BUFFER) -load_pins $pins -location [list $x $y] \
    -buffer_name read_eco -net_name read_eco]
  foreach inst $touched {
    $inst setDoNotTouch 1
  }
  incr buffers

  # The buffer takes the free sites nearest its place
  set inst [$block findInst [get_full_name $buffer]]
  place_in_gap $inst [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  utl::report "read-net repair: $name, [llength $far] of [llength $loads] loads beyond $split um\
 (farthest $farthest um) to [$inst getName] at\
 ([expr {[lindex [$inst getLocation] 0] / double($dbu)}], [expr {[lindex [$inst getLocation] 1] / double($dbu)}])"
}

foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/read_eco_congestion.rpt

# Detailed routing with the flow's own arguments
set arguments {}
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/read_eco_drc.rpt -verbose 1 {*}$arguments
if {![design_is_routed]} {
  utl::error FLW 708 "read-net repair: the tile has unrouted nets after the repair"
}
utl::report "read-net repair: $buffers buffers on [dict size $drivers] read nets"
orfs_write_db [expr {[info exists ::env(READ_ECO_OUT)] ? $::env(READ_ECO_OUT) : "$::env(RESULTS_DIR)/5_2_route.odb"}]
