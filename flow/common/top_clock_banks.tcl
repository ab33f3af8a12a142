# ice_top bank clocks and timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Gather the leaf buffers of the tree: clock buffers whose nets clock registers
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver ne "NULL" && $registers > 0 && [string match BUF* [[$driver getMaster] getName]]} {
    lappend leaves [list $driver {*}[box_centre [$driver getBBox]]]
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 941 "bank clocks: the tree has no leaf buffer"
}

# Where the level asks for it, delay the top's own registers behind their leaf buffers by a
# few buffers each. The tree places the tiles' clock pins by its own estimate of the tiles'
# insertion delay, which can lie tens of picoseconds under the routed tile's, and the top's
# registers are then clocked well before the tiles' registers. The banks hang on the delayed
# nets below, so they move with the registers. The lockup latches stay, since they hand the
# chains on to the tiles on the falling edge.
if {[info exists ::env(CLOCK_REGISTER_DELAY_STAGES)] && $::env(CLOCK_REGISTER_DELAY_STAGES) > 0} {
  set delay_master [[ord::get_db] findMaster $::env(CLOCK_REGISTER_DELAY_CELL)]
  set delayed {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    set registers 0
    set latches 0
    foreach iterm [$net getITerms] {
      set load [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match SDFH* $load]} {
        incr registers
      } elseif {[string match DLL* $load]} {
        incr latches
      }
    }
    if {$driver ne "NULL" && $registers > 0 && $latches == 0 && [string match BUF* [[$driver getMaster] getName]]} {
      lappend delayed $driver
    }
  }
  foreach driver $delayed {
    set input [$driver findITerm A]
    set feed [$input getNet]
    lassign [$driver getLocation] x y
    for {set stage 0} {$stage < $::env(CLOCK_REGISTER_DELAY_STAGES)} {incr stage} {
      set buffer [odb::dbInst_create $block $delay_master "clock_delay_[$driver getId]_$stage"]
      set net [odb::dbNet_create $block "clock_delay_net_[$driver getId]_$stage"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set feed $net
    }
    $input disconnect
    $input connect $feed
  }
  utl::report "register clocks: [llength $delayed] leaf buffers delayed by $::env(CLOCK_REGISTER_DELAY_STAGES) x $::env(CLOCK_REGISTER_DELAY_CELL)"
}

# Give each bank a leaf buffer of its own, fed from the net that feeds the nearest leaf
# buffer and placed at the bank's clock pin. The bank is then clocked with the registers
# of that leaf, and so, through the tree's balance, with the tiles' registers. A bank's
# clock pin is 25 fF, which would slow a whole leaf if it hung there.
set bank_buffer [[ord::get_db] findMaster $::env(CLOCK_BANK_CELL)]
set ::bank_clock_buffers {}
foreach name $::bank_clock_pins {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [box_centre [$pin getBBox]] x y
  set nearest {}
  foreach leaf $leaves {
    lassign $leaf driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq {} || $distance < [lindex $nearest 1]} {
      set nearest [list $driver $distance]
    }
  }
  set feed [[[lindex $nearest 0] findITerm A] getNet]
  set buffer [odb::dbInst_create $block $bank_buffer "bank_clock_buffer_[$inst getId]"]
  set net [odb::dbNet_create $block "bank_clock_[$inst getId]"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # Stand the buffer next to the pin, just past the rows' halo round the bank, where
  # legalizing finds its row
  set bank_box [$inst getBBox]
  set width [[$buffer getMaster] getWidth]
  set clearance [expr {int($::env(CLOCK_BANK_CLEARANCE) * $dbu)}]
  if {$x - [$bank_box xMin] < [$bank_box xMax] - $x} {
    set buffer_x [expr {[$bank_box xMin] - $width - $clearance}]
  } else {
    set buffer_x [expr {[$bank_box xMax] + $clearance}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  lappend ::bank_clock_buffers [list $buffer $pin]
  utl::report [format "bank clocks: %s from %s, %.1f um from the leaf buffer" $name [$feed getName] \
    [expr {double([lindex $nearest 1]) / $dbu}]]
}
global_connect

# Shorten the reset-to-ready path, then buffer the output ports and repair timing with the
# constraints read again
source [file join [file dirname [info script]] .. ice_top reset_ready.tcl]
source [file join [file dirname [info script]] tree_repair.tcl]

# Tell how far legalizing took each bank's clock buffer from its pin
foreach entry $::bank_clock_buffers {
  lassign $entry buffer pin
  lassign [box_centre [$buffer getBBox]] buffer_x buffer_y
  lassign [box_centre [$pin getBBox]] x y
  utl::report [format "bank clocks: %s stands %.1f um from %s" [$buffer getName] \
    [expr {double(abs($buffer_x - $x) + abs($buffer_y - $y)) / $dbu}] [[$pin getInst] getName]]
}
