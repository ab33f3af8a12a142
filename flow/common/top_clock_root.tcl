# ice_top clock root

source [file join [file dirname [info script]] clock_wires.tcl]
source $::env(ROUTE_TOOL_SETUP)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the banks' clock pins off the clock while the tree is built. The tree builder
# would put them on the tiles' branches, well ahead of the registers, and the hook after
# the tree hangs them on register branches instead.
set ::bank_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] ne "NULL"} {
    lappend ::bank_clock_pins [$inst getName]
    $iterm disconnect
  }
}
utl::report "clock root: [llength $::bank_clock_pins] bank clock pins taken off the clock"

# Find the spine centre: the die's middle, halfway between the two rows of tiles
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fakeram* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == 0} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set centre_x [expr {[[$block getDieArea] xMax] / 2}]
set centre_y [expr {($spine_bottom + $spine_top) / 2}]

# Move every load of the clk pin onto a root buffer at the spine centre. The tree is
# then built from that buffer, and the trunk from the pin is buffered on its own.
set clock_net [[$block findBTerm clk] getNet]
set loads [$clock_net getITerms]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_ROOT_CELL)] clk_root]
set spine_net [odb::dbNet_create $block clk_spine]
$spine_net setSigType CLOCK
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $spine_net
}
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $spine_net
$root setLocation [expr {$centre_x - [[$root getMaster] getWidth] / 2}] $centre_y
$root setPlacementStatus PLACED
global_connect
utl::report [format "clock root: %s at (%.1f, %.1f) um drives %d loads" [$root getName] \
  [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] [llength $loads]]
