# ice_top tiles and banks

source [file join [file dirname [info script]] bays.tcl]
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set bays [tile_bays $block]
set tile_master [[lindex $bays 0 0] getMaster]
lassign [size_um $tile_master] tile_width tile_height
set spine_bottom $tile_height
set spine_top [expr {$tile_height + [spine_height $block $bank_room]}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set slot_window [pin_window $tile_master slot_*]
set avg_window [pin_window $tile_master avg_*]

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Place each bay's north tile above the spine (R0) and its south tile below it (MX),
# both with their pins on the spine. The bay between them holds their banks: the two
# slot banks face each other across a channel under the tiles' slot pins, and the two
# averaged banks are stacked east of the averaged pins, facing west.
set tiles [concat {*}$bays]
foreach tile $tiles index [lsearch -all $tiles *] {
  set column [expr {$index / 2}]
  set north [expr {$index % 2 == 0}]
  set x [expr {$end_margin + $column * [column_pitch $tile_width $tile_channel $column_grid]}]
  if {$north} {
    place_fixed $tile $x $spine_top R0
  } else {
    place_fixed $tile $x 0 MX
  }

  set banks [tile_banks $tile]
  if {[llength $banks] != 2} {
    utl::error FLW 934 "macros: [$tile getName] reaches [llength $banks] banks, 2 expected"
  }

  # Take the taller bank as the slot bank, centred in the spine height
  lassign $banks slot_bank avg_bank
  if {[[$slot_bank getMaster] getHeight] < [[$avg_bank getMaster] getHeight]} {
    lassign $banks avg_bank slot_bank
  }
  lassign [size_um [$slot_bank getMaster]] bank_width bank_height
  set y [expr {$spine_middle - $bank_height / 2}]
  if {$north} {
    place_fixed $slot_bank [expr {$x + [lindex $slot_window 0] - $channel_room - $bank_width}] $y MY
  } else {
    place_fixed $slot_bank [expr {$x + [lindex $slot_window 1] + $channel_room}] $y R0
  }

  # Stack the averaged banks on the spine's middle, east of the averaged pins
  lassign [size_um [$avg_bank getMaster]] bank_width bank_height
  set west [expr {$x + [lindex $avg_window 1] + $channel_room}]
  if {$north} {
    place_fixed $avg_bank $west [expr {$spine_middle + $bank_gap / 2}] R0
  } else {
    place_fixed $avg_bank $west [expr {$spine_middle - $bank_gap / 2 - $bank_height}] MX
  }
}

# Stop on macros that overlap or leave the die
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach first $macros {
  set a [$first getBBox]
  if {[$a xMin] < [$die xMin] || [$a yMin] < [$die yMin] || [$a xMax] > [$die xMax] || [$a yMax] > [$die yMax]} {
    utl::error FLW 935 "macros: [$first getName] leaves the die"
  }
  foreach second $macros {
    set b [$second getBBox]
    if {$first ne $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      utl::error FLW 936 "macros: [$first getName] overlaps [$second getName]"
    }
  }
}
utl::report "macros: [llength $tiles] tiles and [expr {[llength $macros] - [llength $tiles]}] banks placed"
