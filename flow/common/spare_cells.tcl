# Spare cells, after global placement
#
# Runs the level's own hook after global placement first (SPARE_AFTER_TCL, the scan chain
# stitching), so that no spare flop joins a chain, and then drops clusters of spare cells on a
# regular grid over the level's standard-cell area. Detailed placement legalizes them with the
# rest. Each cluster holds SPARE_MIX and SPARE_FLOPS scan flops, with every input on a tie-low
# cell of its own and every output open:
#   - gates and the tie cell are dont_touch, so that no repair sizes, buffers or removes them;
#   - the flops are not dont_touch, since the tree builder stops on a dont_touch sink. Their
#     clock pins hang on the level's clock net, so that the tree clocks them like any register;
#     D, SI and SE are tied low, so that they hold 0 and take part in no chain.
# SPARE_GRID gives the columns and rows of the grid. SPARE_BAND is core (the whole core) or
# spine (the band between the two rows of hardened tiles). A grid point that falls on a bank
# moves sideways to the nearer free edge; one that falls on a tile is dropped. A cluster in a
# placement region joins the region's group.

if {[info exists ::env(SPARE_AFTER_TCL)]} {
  source $::env(SPARE_AFTER_TCL)
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

foreach name {SPARE_GRID SPARE_BAND SPARE_MIX SPARE_FLOP SPARE_FLOPS SPARE_TIE} {
  if {![info exists ::env($name)]} {
    utl::error FLW 951 "spare cells: $name is not set"
  }
}
lassign $::env(SPARE_GRID) columns rows
set core [$block getCoreArea]
set left [$core xMin]
set right [$core xMax]
set bottom [$core yMin]
set top [$core yMax]

# Blocks: banks move a point sideways, tiles drop it
set banks {}
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match fakeram* [$master getName]]} {
    lappend banks [$inst getBBox]
  } else {
    lappend tiles [$inst getBBox]
  }
}
if {$::env(SPARE_BAND) eq "spine"} {
  # The spine lies between the tiles on the core's bottom edge and those above them
  set spine_bottom $bottom
  set spine_top $top
  foreach box $tiles {
    if {[$box yMin] <= $bottom} {
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
      set spine_top [expr {min($spine_top, [$box yMin])}]
    }
  }
  set bottom $spine_bottom
  set top $spine_top
} elseif {$::env(SPARE_BAND) ne "core"} {
  utl::error FLW 952 "spare cells: SPARE_BAND is $::env(SPARE_BAND), not core or spine"
}

set flop_master [$db findMaster $::env(SPARE_FLOP)]
set tie_master [$db findMaster $::env(SPARE_TIE)]
set masters {}
foreach name $::env(SPARE_MIX) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 953 "spare cells: no cell $name"
  }
  lappend masters $master
}
if {$flop_master eq "NULL" || $tie_master eq "NULL"} {
  utl::error FLW 953 "spare cells: no cell $::env(SPARE_FLOP) or $::env(SPARE_TIE)"
}
for {set flop 0} {$flop < $::env(SPARE_FLOPS)} {incr flop} {
  lappend masters $flop_master
}
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
  utl::error FLW 954 "spare cells: the clk port has no net"
}

# Width of a cluster laid out in one row, and the site grid
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set cluster_width [$tie_master getWidth]
foreach master $masters {
  set cluster_width [expr {$cluster_width + [$master getWidth]}]
}

proc spare_inside {box x y} {
  return [expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}]
}

set halo [expr {int(2 * $dbu)}]
set clusters 0
set cells 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$left + ($right - $left) * (2 * $column + 1) / (2 * $columns)}]
    set y [expr {$bottom + ($top - $bottom) * (2 * $row + 1) / (2 * $rows)}]
    set dropped 0
    foreach box $tiles {
      if {[spare_inside $box $x $y]} {
        set dropped 1
      }
    }
    if {$dropped} {
      continue
    }
    foreach box $banks {
      if {[spare_inside $box $x $y]} {
        if {$x - [$box xMin] < [$box xMax] - $x} {
          set x [expr {[$box xMin] - $halo - $cluster_width}]
        } else {
          set x [expr {[$box xMax] + $halo}]
        }
      }
    }
    # A cluster in a placement region joins its group, since legalizing moves other cells out
    set cluster_group NULL
    foreach group [$block getGroups] {
      set region [$group getRegion]
      if {$region eq "NULL"} {
        continue
      }
      foreach box [$region getBoundaries] {
        if {[spare_inside $box $x $y]} {
          set cluster_group $group
        }
      }
    }

    # Centre the cluster on the point, on the site grid
    set x [expr {max($left, min($right - $cluster_width, $x - $cluster_width / 2))}]
    set x [expr {$left + (($x - $left) / $site_width) * $site_width}]
    set y [expr {$bottom + (($y - $bottom) / $row_height) * $row_height}]

    set prefix [format "spare_%02d" $clusters]
    set tie [odb::dbInst_create $block $tie_master "${prefix}_tie"]
    set tie_net [odb::dbNet_create $block "${prefix}_tie_low"]
    [$tie findITerm L] connect $tie_net
    $tie setDoNotTouch 1
    set placed [list $tie]
    set index 0
    foreach master $masters {
      set is_flop [expr {$master eq $flop_master}]
      set inst [odb::dbInst_create $block $master [format "%s_%02d" $prefix $index]]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {$is_flop && [$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      if {!$is_flop} {
        $inst setDoNotTouch 1
      }
      lappend placed $inst
      incr index
    }
    # The tie net takes dont_touch once its loads are on it, which a dont_touch net refuses
    $tie_net setDoNotTouch 1
    set cursor $x
    foreach inst $placed {
      if {$cluster_group ne "NULL"} {
        $cluster_group addInst $inst
      }
      $inst setLocation $cursor $y
      $inst setPlacementStatus PLACED
      set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
    }
    incr clusters
    incr cells [llength $placed]
    utl::report [format "spare cells: %s, %d cells at (%.2f, %.2f) um" $prefix [llength $placed] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
global_connect
utl::report "spare cells: $clusters clusters, $cells cells, [expr {$clusters * $::env(SPARE_FLOPS)}] flops on [$clock_net getName]"
