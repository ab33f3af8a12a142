# Scan cells and chain procedures

# Return the scan flop of the same drive and threshold that replaces a plain
# flop, or NULL. Only the flops with QN have a twin, which keeps the polarity.
proc scan_twin {master} {
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavour]} {
    return NULL
  }
  return [[ord::get_db] findMaster "SDFH${drive}_ASAP7_75t_${flavour}"]
}

# Tell storage cells that no chain can take: flops without a scan twin, and latches
proc is_unscannable {master} {
  set name [$master getName]
  if {[scan_twin $master] ne "NULL" || [string match SDF* $name]} {
    return 0
  }
  return [regexp {^(DFF|DHL|DLL)} $name]
}

# Return the bits of a bus port in bit order
proc port_bits {block base} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${base}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index $bterm]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre_of_box {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_x {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Order flops in bands of band_height, alternating direction in each band
proc snake {flops band_height upward} {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set band [expr {$y / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $flop]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 [expr {$upward ? "-increasing" : "-decreasing"}] $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# Return the clock gate that drives a flop's clock, or an empty name
proc clock_gate_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# Keep the flops behind each clock gate together, each group where its first flop
# stood, and each flop's order within its group
proc group_by_gate {flops} {
  set first {}
  set keyed {}
  set position 0
  foreach flop $flops {
    set gate [clock_gate_of $flop]
    if {![dict exists $first $gate]} {
      dict set first $gate $position
    }
    lappend keyed [list [dict get $first $gate] $position $flop]
    incr position
  }
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 2}]
}

# Drop a tie or buffer cell and the tie behind it once it drives nothing
proc remove_dangling_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      return
    }
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Wire a chain: the source net into each element's entry pin, each exit pin on to the
# next, and the last exit to the scan output port. An element is {instance entry exit}.
# Tie cells that held an entry or the port low are removed once they drive nothing.
proc connect_chain {block source_net elements port} {
  foreach element $elements {
    lassign $element inst entry exit
    set entry_term [$inst findITerm $entry]
    set tied_net [$entry_term getNet]
    if {$tied_net ne "NULL"} {
      $entry_term disconnect
      remove_dangling_driver $tied_net
    }
    $entry_term connect $source_net
    set exit_term [$inst findITerm $exit]
    set source_net [$exit_term getNet]
    if {$source_net eq "NULL"} {
      set source_net [odb::dbNet_create $block "scan_[$inst getId]_$exit"]
      $exit_term connect $source_net
    }
  }
  set tied_net [$port getNet]
  $port disconnect
  $port connect $source_net
  remove_dangling_driver $tied_net
}

# Return the net on a port, made if the port has none
proc port_net {block bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}
