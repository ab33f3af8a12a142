# Spare cells held in place

if {[info exists ::env(SPARE_PLACE_TCL)]} {
  source $::env(SPARE_PLACE_TCL)
}

# Hold the spares where placement left them (FIRM). The repairs after the tree place cells again and
# moved whole clusters up to 16 um, and two clusters apart.
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
utl::report "spare cells: $fixed held in place"
