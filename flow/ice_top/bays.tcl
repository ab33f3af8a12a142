# Tiles and banks of the top

# Return a tile's number from its tile_index tie-offs, or -1 where they cannot be read
proc tile_number {inst} {
  set number 0
  for {set bit 0} {$bit < 4} {incr bit} {
    set net [[$inst findITerm "tile_index\[$bit\]"] getNet]
    set value -1
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set driver [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] && [string match TIEHI* [$driver getName]]} { set value 1 }
        if {[$iterm isOutputSignal] && [string match TIELO* [$driver getName]]} { set value 0 }
      }
    }
    if {$value < 0} {
      return -1
    }
    incr number [expr {$value << $bit}]
  }
  return $number
}

# Return the register that drives a net, through buffers
proc source_register {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# Return the bays from west to east, each as its north and south tile. The two tiles
# of a bay share the bay's broadcast register; the lower tile number of a bay goes north,
# and bays follow their lowest tile number.
proc tile_bays {block} {
  set bays {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fakeram* [$master getName]]} {
      continue
    }
    set number [tile_number $inst]
    set register [source_register [[$inst findITerm bcast_valid] getNet]]
    if {$number < 0 || $register eq "NULL"} {
      utl::error FLW 931 "tiles: [$inst getName] has no readable tile_index or broadcast register"
    }
    dict lappend bays [$register getName] [list $number $inst]
  }
  set ordered {}
  dict for {register tiles} $bays {
    if {[llength $tiles] != 2} {
      utl::error FLW 937 "tiles: broadcast register $register feeds [llength $tiles] tiles, 2 expected"
    }
    set tiles [lsort -integer -index 0 $tiles]
    lappend ordered [list [lindex $tiles 0 0] [lindex $tiles 0 1] [lindex $tiles 1 1]]
  }
  return [lmap bay [lsort -integer -index 0 $ordered] {lrange $bay 1 2}]
}

# Return the banks that a tile's outputs reach, through at most a few cells
proc tile_banks {inst} {
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set banks {}
  set seen {}
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst || ![$iterm isInputSignal] || [dict exists $seen [$load getName]]} {
          continue
        }
        dict set seen [$load getName] 1
        set master [$load getMaster]
        if {[string match fakeram* [$master getName]]} {
          dict set banks [$load getName] $load
        } elseif {![$master isBlock] && ![regexp {^(DFF|SDF|ICG)} [$master getName]]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [dict values $banks]
}

# Return the x range of a master's pins whose names match a pattern, in um
proc pin_window {master pattern} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set low {}
  set high {}
  foreach mterm [$master getMTerms] {
    if {![string match $pattern [$mterm getName]]} {
      continue
    }
    set box [$mterm getBBox]
    if {$low eq "" || [$box xMin] < $low} { set low [$box xMin] }
    if {$high eq "" || [$box xMax] > $high} { set high [$box xMax] }
  }
  return [list [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}

proc size_um {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
