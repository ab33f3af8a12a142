# Scan chain stitching

source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set scan_ins [port_bits $block scan_in]
set scan_outs [port_bits $block scan_out]
set chains [llength $scan_ins]
if {$chains == 0 || $chains != [llength $scan_outs]} {
  utl::error FLW 911 "scan stitch: $chains scan inputs against [llength $scan_outs] scan outputs"
}

# Collect the scan flops, and hand each chain a slice of them from west to east
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list [lindex [centre $inst] 0] $inst]
  }
}
set flops [lmap entry [lsort -integer -index 0 $flops] {lindex $entry 1}]
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 912 "scan stitch: $count scan flops for $chains chains"
}

# Give the west slice to the chain whose ports lie furthest west
set order [lsort -integer -index 0 [lmap bterm $scan_ins index [lsearch -all $scan_ins *] {list [pin_x $bterm] $index}]]
set band_height [expr {int(2.16 * $dbu)}]
set lengths {}
for {set slice 0} {$slice < $chains} {incr slice} {
  set chain [lindex $order $slice 1]
  set first [expr {$slice * $count / $chains}]
  set last [expr {($slice + 1) * $count / $chains - 1}]
  set members [lrange $flops $first $last]

  # Run up the west half and back down the east half, so that both ends face the pins
  set half [expr {[llength $members] / 2}]
  set path [concat [snake [lrange $members 0 [expr {$half - 1}]] $band_height 1] \
                   [snake [lrange $members $half end] $band_height 0]]

  # Where the level asks for it, keep the flops behind one clock gate together, since a
  # link between flops whose clocks arrive apart needs hold buffers in shift mode
  if {[info exists ::env(SCAN_GROUP_BY_GATE)] && $::env(SCAN_GROUP_BY_GATE)} {
    set path [group_by_gate $path]
  }

  # Where the level asks for it, end the chain on the flop nearest its scan_out pin outside
  # the named units. A register-file flop there puts the port on one of the file's read nets.
  if {[info exists ::env(SCAN_END_OUTSIDE)]} {
    set outside "^([join $::env(SCAN_END_OUTSIDE) |])\\."
    lassign [centre_of_box [[lindex $scan_outs $chain] getBBox]] port_x port_y
    set best -1
    set best_distance 0
    foreach flop $path index [lsearch -all $path *] {
      if {[regexp $outside [$flop getName]]} {
        continue
      }
      lassign [centre $flop] x y
      set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    if {$best >= 0} {
      set path [concat [lreplace $path $best $best] [list [lindex $path $best]]]
    }
  }

  # Wire scan_in, then each QN to the next SI, then the last QN to scan_out
  set elements [lmap flop $path {list $flop SI QN}]
  connect_chain $block [port_net $block [lindex $scan_ins $chain]] $elements [lindex $scan_outs $chain]
  lappend lengths [llength $path]
}
utl::report "scan stitch: $chains chains of [join $lengths {, }] flops"
if {[info exists ::env(SCAN_END_OUTSIDE)]} {
  utl::report "scan stitch: each chain ends outside $::env(SCAN_END_OUTSIDE)"
}
if {[info exists ::env(SCAN_GROUP_BY_GATE)] && $::env(SCAN_GROUP_BY_GATE)} {
  utl::report "scan stitch: flops grouped by clock gate in each chain"
}
