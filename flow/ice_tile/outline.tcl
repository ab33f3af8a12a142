# ice_tile outline

source [file join [file dirname [info script]] .. common scan_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Sum the cell area, counting each flop as the scan flop that replaces it
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan_master [scan_twin $master]
  if {$scan_master ne "NULL"} {
    set master $scan_master
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Count one tap cell every 25 um of each row, and one at each row end
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]

# Size the core for the utilization, with an even number of rows
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set core_area [expr {$cell_area / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  set rows [expr {2 * int(round(sqrt($core_area * $aspect) / $row_height / 2.0))}]
  set height [expr {$rows * $row_height}]
  set width [expr {$core_area / $height}]
  set taps [expr {$rows * (ceil($width / 25.0) + 2)}]
  set core_area [expr {($cell_area + $taps * $tap_area) / $utilization}]
}
set sites [expr {int(ceil($core_area / $height / $site_width))}]
set width [expr {$sites * $site_width}]

# Hand the outline to the floorplan step in place of the utilization
set margin $::env(CORE_MARGIN)
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
unset ::env(CORE_UTILIZATION)

utl::report [format "outline: %.1f um2 of cells with scan flops, %d rows, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $rows $width $height $die_width $die_height]
