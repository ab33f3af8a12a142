# ice_tile register-file regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc is_storage {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]
}

# Collect each register file's members: its flops and clock gates, the read logic behind
# them and the first registers that this logic reaches. The walk leaves scan inputs out,
# so it follows read data alone.
set files $::env(READ_REGIONS)
set members [dict create]
set operands [dict create]
set flop_counts [dict create]
foreach file $files {
  set found [dict create]
  set frontier {}
  foreach inst [$block getInsts] {
    if {[string match "${file}.*" [$inst getName]] && [is_storage [$inst getMaster]]} {
      dict set found [$inst getName] $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend frontier [$iterm getNet]
        }
      }
    }
  }
  dict set flop_counts $file [dict size $found]
  for {set depth 0} {$depth < $::env(READ_REGION_DEPTH) && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set master [$load getMaster]
        if {![$iterm isInputSignal] || [$master isBlock] || [[$iterm getMTerm] getName] eq "SI"
            || [dict exists $found [$load getName]]} {
          continue
        }
        dict set found [$load getName] $load
        if {[is_storage $master]} {
          dict set operands [$load getName] $load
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
  dict set members $file $found
}

# The operand registers, and the logic that both files reach on the way to them, go into
# a strip of their own between the first two regions, which the read trees then face
set shared $operands
foreach file $files {
  foreach other $files {
    if {$other eq $file} {
      continue
    }
    dict for {name inst} [dict get $members $file] {
      if {[dict exists [dict get $members $other] $name]} {
        dict set shared $name $inst
      }
    }
  }
}
if {$::env(READ_SHARED_WIDTH) == 0} {
  set shared [dict create]
}

# Size a square for each file at its region density (one value for all files, or one
# each), and set the squares side by side from west to east, with the shared strip after
# the first, centred on the given shares of the core's width and height
set sides {}
set areas {}
set densities $::env(READ_REGION_DENSITY)
foreach file $files {
  set density [lindex $densities [expr {min([lsearch -exact $files $file], [llength $densities] - 1)}]]
  set area 0.0
  dict for {name inst} [dict get $members $file] {
    if {![dict exists $shared $name]} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  lappend areas $area
  lappend sides [expr {int(sqrt($area / $density) * $dbu)}]
}
lassign $::env(READ_REGION_CENTRE) share_x share_y
set borders {}
set bottoms {}
set tops {}
set strip [expr {[dict size $shared] ? int($::env(READ_SHARED_WIDTH) * $dbu) : 0}]
set total [expr {[tcl::mathop::+ {*}$sides] + $strip}]
set low_x [expr {max([$core xMin], [$core xMin] + int($share_x * [$core dx]) - $total / 2)}]
set centre_y [expr {[$core yMin] + int($share_y * [$core dy])}]
foreach file $files side $sides area $areas {
  set high_x [expr {min([$core xMax], $low_x + $side)}]
  set low_y [expr {max([$core yMin], (($centre_y - $side / 2) / $row_height) * $row_height)}]
  set high_y [expr {min([$core yMax], $low_y + (($side + $row_height - 1) / $row_height) * $row_height)}]

  # Hold the members inside. The placer keeps other cells out of the box.
  set region [odb::dbRegion_create $block "read_$file"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $low_x $low_y $high_x $high_y
  set group [odb::dbGroup_create $region "read_$file"]
  set count 0
  dict for {name inst} [dict get $members $file] {
    if {![dict exists $shared $name]} {
      $group addInst $inst
      incr count
    }
  }
  utl::report [format "read region %s: %d file flops and %d more cells, %.0f um2, in %.1f x %.1f um at (%.1f, %.1f)" \
    $file [dict get $flop_counts $file] [expr {$count - [dict get $flop_counts $file]}] $area \
    [expr {double($high_x - $low_x) / $dbu}] [expr {double($high_y - $low_y) / $dbu}] \
    [expr {double($low_x) / $dbu}] [expr {double($low_y) / $dbu}]]
  lappend borders $high_x
  lappend bottoms $low_y
  lappend tops $high_y
  set low_x [expr {$high_x + ([llength $borders] == 1 ? $strip : 0)}]
}

# Put the shared strip between the first two regions, as tall as they are
if {$strip} {
  set region [odb::dbRegion_create $block read_shared]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [lindex $borders 0] [tcl::mathfunc::min {*}$bottoms] \
    [expr {[lindex $borders 0] + $strip}] [tcl::mathfunc::max {*}$tops]
  set group [odb::dbGroup_create $region read_shared]
  dict for {name inst} $shared {
    $group addInst $inst
  }
  utl::report "read regions: [dict size $operands] operand registers and [expr {[dict size $shared] - [dict size $operands]}] cells that both files reach, in a strip $::env(READ_SHARED_WIDTH) um wide"
}
