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
set claimed [dict create]
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] .] 0]
  if {[dict exists $units $unit] && ![[$inst getMaster] isBlock]} {
    dict lappend members [dict get $units $unit] $inst
    dict set claimed [$inst getName] 1
  }
}

# Take in the logic in front of each unit's registers too, up to the registers and ports
# that feed it, since the netlist names registers alone. Else the report's word
# multiplexer and the handshake's enables stand where their sources are.
dict for {place cells} $members {
  set frontier {}
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend frontier [$iterm getNet]
      }
    }
  }
  for {set level 0} {$level < $::env(PORT_UNIT_DEPTH) && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        set master [$driver getMaster]
        if {![$iterm isOutputSignal] || [dict exists $claimed [$driver getName]] || [$master isBlock]
            || [regexp {^(DFF|SDF|DHL|DLL|ICG|TIE)} [$master getName]]} {
          continue
        }
        dict set claimed [$driver getName] 1
        dict lappend members $place $driver
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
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

# Return whether a cell stores state, which ends a walk through logic
proc is_storage {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

# Return the cells of the logic between a tile's pins and the registers next to them:
# forward from its outputs and back from its inputs, registers included
proc bay_logic {tile depth} {
  set found [dict create]
  set forward {}
  set backward {}
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend forward $net
    } elseif {[$iterm isInputSignal]} {
      lappend backward $net
    }
  }
  for {set level 0} {$level < $depth && [llength $forward]} {incr level} {
    set next {}
    foreach net $forward {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $found [$load getName]] || [[$load getMaster] isBlock]} {
          continue
        }
        dict set found [$load getName] $load
        if {[is_storage [$load getMaster]]} {
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set forward $next
  }
  for {set level 0} {$level < $depth && [llength $backward]} {incr level} {
    set next {}
    foreach net $backward {
      foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        set master [$driver getMaster]
        if {![$iterm isOutputSignal] || [dict exists $found [$driver getName]] || [$master isBlock]
            || [string match TIE* [$master getName]]} {
          continue
        }
        dict set found [$driver getName] $driver
        if {[is_storage $master]} {
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set backward $next
  }
  return $found
}

# Hold each bay's own logic in the spine between its tiles: the bay registers, the bay
# adders and what lies between them and the tile pins. Logic that two bays reach, and the
# cells of the port regions, stay out, and so do the port regions' boxes, since the
# placers refuse regions that overlap.
set grouped [dict create]
set west_end [$die xMin]
set east_end [$die xMax]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    dict set grouped [$inst getName] 1
  }
  foreach box [[$group getRegion] getBoundaries] {
    if {[$box xMin] == [$die xMin]} {
      set west_end [$box xMax]
    } elseif {[$box xMax] == [$die xMax]} {
      set east_end [$box xMin]
    }
  }
}
set bays [tile_bays $block]
set owners [dict create]
set bay_cells {}
foreach bay $bays index [lsearch -all $bays *] {
  set cells [dict create]
  foreach tile $bay {
    set cells [dict merge $cells [bay_logic $tile $::env(BAY_LOGIC_DEPTH)]]
  }
  dict for {name inst} $cells {
    dict lappend owners $name $index
  }
  lappend bay_cells $cells
}
# Centre each bay's region on the tiles' partial-sum pins at the middle of the spine, and
# grow it until its rows hold the bay's cells at the bay density. A region keeps other
# cells out, so it is kept small, and about square, for the bay adders' carry chains.
set part_window [pin_window [[lindex $bays 0 0] getMaster] part_*]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach bay $bays cells $bay_cells index [lsearch -all $bays *] {
  set members {}
  dict for {name inst} $cells {
    if {[llength [dict get $owners $name]] == 1 && ![dict exists $grouped $name]} {
      lappend members $inst
    }
  }
  set need [expr {[area_um2 $members $dbu] / $::env(BAY_LOGIC_DENSITY)}]
  set anchor [expr {[lindex [[lindex $bay 0] getLocation] 0] + int(([lindex $part_window 0] + [lindex $part_window 1]) / 2 * $dbu)}]
  set low $anchor
  set high $anchor
  set bottom [expr {$spine_middle - $row_height}]
  set top [expr {$spine_middle + $row_height}]
  while {[free_area $block $low $high $bottom $top $dbu] < $need
         && ($low > $west_end || $high < $east_end || $bottom > $spine_bottom || $top < $spine_top)} {
    set low [expr {max($west_end, $low - $row_height)}]
    set high [expr {min($east_end, $high + $row_height)}]
    set bottom [expr {max($spine_bottom, $bottom - $row_height)}]
    set top [expr {min($spine_top, $top + $row_height)}]
  }
  set region [odb::dbRegion_create $block "bay_$index"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $low $bottom $high $top
  set group [odb::dbGroup_create $region "bay_$index"]
  foreach inst $members {
    $group addInst $inst
  }
  utl::report [format "regions: %d cells in bay %d, %.1f x %.1f um at (%.1f, %.1f)" [llength $members] $index \
    [expr {double($high - $low) / $dbu}] [expr {double($top - $bottom) / $dbu}] \
    [expr {double($low) / $dbu}] [expr {double($bottom) / $dbu}]]
}
