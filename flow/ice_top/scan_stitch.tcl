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

# Collect the top's own scan flops from west to east
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list [lindex [centre $inst] 0] $inst]
  }
}
set flops [lmap entry [lsort -integer -index 0 $flops] {lindex $entry 1}]
set count [llength $flops]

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

# Build each chain: a west-to-east slice of the top's flops, then its share of tile chains
set band_height [expr {int(2.16 * $dbu)}]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set elements [lmap flop [snake $members $band_height 1] {list $flop SI QN}]
  foreach segment [lrange $segments [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {
    lassign $segment x y tile entry exit
    set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_[llength $elements]"]
    [$lockup findITerm CLK] connect $clock_net
    set offset [expr {$y > $die_middle ? -$tile_halo : $tile_halo}]
    $lockup setLocation $x [expr {$y + $offset}]
    $lockup setPlacementStatus PLACED
    lappend elements [list $lockup D Q] [list $tile $entry $exit]
  }
  connect_chain $block [port_net $block [lindex $scan_ins $chain]] $elements [lindex $scan_outs $chain]
  lappend lengths [llength $members]
}
utl::report "scan stitch: $chains chains, each through $per_chain tile chains, with [join $lengths {, }] top flops"
