# ice_top unit regions

source [file join [file dirname [info script]] bays.tcl]
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign [size_um [[lindex [tile_bays $block] 0 0] getMaster]] tile_width tile_height
set spine_bottom [expr {int($tile_height * $dbu)}]
set spine_top [expr {int(($tile_height + [spine_height $block $bank_room]) * $dbu)}]

# Return the row area of an x range of the spine in um2. Rows are cut around the macros
# only later, so each macro and its halo are taken off here.
proc free_area {block low high bottom top dbu} {
  set halo_x [expr {int($::env(MACRO_ROWS_HALO_X) * $dbu)}]
  set halo_y [expr {int($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $bottom || [$box yMax] > $top} {
      continue
    }
    set length [expr {min($high, [$box xMax]) - max($low, [$box xMin])}]
    foreach macro $macros {
      if {[$macro yMin] - $halo_y < [$box yMax] && [$box yMin] < [$macro yMax] + $halo_y} {
        set covered [expr {min($high, [$macro xMax] + $halo_x) - max($low, [$macro xMin] - $halo_x)}]
        set length [expr {$length - max(0, $covered)}]
      }
    }
    set area [expr {$area + double(max(0, $length)) * [$box dy]}]
  }
  return [expr {$area / $dbu / $dbu}]
}

proc area_um2 {cells dbu} {
  set area 0.0
  foreach cell $cells {
    set master [$cell getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Hold the stream units at the west end of the spine and the report packer at the east
# end, where their ports are. Each region widens from its end until its rows hold the
# unit's cells at 35%, because the placer pads every cell. Cells outside a group may not
# stand in a region. The centre units are left free, because a region between the bank
# columns of the middle bays splits them over narrow channels.
set die_low [$die xMin]
set die_high [$die xMax]
set anchors [dict create west $die_low east $die_high]
set units {unpacker west config_registers west report_packer east}
set members [dict create]
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] .] 0]
  if {[dict exists $units $unit] && ![[$inst getMaster] isBlock]} {
    dict lappend members [dict get $units $unit] $inst
  }
}
set step [expr {int(2.16 * $dbu)}]
dict for {place cells} $members {
  set need [expr {[area_um2 $cells $dbu] / 0.35}]
  set anchor [dict get $anchors $place]
  set low $anchor
  set high $anchor
  while {[free_area $block $low $high $spine_bottom $spine_top $dbu] < $need
         && ($low > $die_low || $high < $die_high)} {
    set low [expr {max($die_low, $low - $step)}]
    set high [expr {min($die_high, $high + $step)}]
  }
  set region [odb::dbRegion_create $block "spine_$place"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $low $spine_bottom $high $spine_top
  set group [odb::dbGroup_create $region "spine_$place"]
  foreach cell $cells {
    $group addInst $cell
  }
  utl::report [format "regions: %d cells at the %s, x from %.1f to %.1f um" [llength $cells] $place \
    [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}
