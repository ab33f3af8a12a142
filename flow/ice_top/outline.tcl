# ice_top outline

source [file join [file dirname [info script]] bays.tcl]
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set bays [tile_bays $block]
if {[llength $bays] != 6} {
  utl::error FLW 932 "outline: [llength $bays] bays found, 6 expected"
}
lassign [size_um [[lindex $bays 0 0] getMaster]] tile_width tile_height
set spine_height [spine_height $block $bank_room]

# Two rows of six tiles about the spine, and room at the ends for the port registers
set pitch [column_pitch $tile_width $tile_channel $column_grid]
set die_width [expr {2 * $end_margin + 5 * $pitch + $tile_width}]
set die_height [expr {2 * $tile_height + $spine_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)

utl::report [format "outline: tiles %.3f x %.3f um, spine %.3f um, die %.3f x %.3f um" \
  $tile_width $tile_height $spine_height $die_width $die_height]
