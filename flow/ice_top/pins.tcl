# ice_top pins

source [file join [file dirname [info script]] .. common pin_groups.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_centre [expr {double([[$block getDieArea] dy]) / $dbu / 2}]

# Stream, clock, reset and scan on the west edge, reports on the east edge. smp_ready and
# rst_n stand side by side, since a path joins them.
set west_pins [concat \
  [pins_matching $block {smp_data* smp_kind* smp_valid}] \
  [pins_matching $block {smp_ready}] \
  [pins_matching $block {rst_n}] \
  [pins_matching $block {clk}] \
  [pins_matching $block {scan_*}]]
set east_pins [pins_matching $block {rpt_*}]
set left_out [pins_left_out $block [list $west_pins $east_pins]]
if {[llength $left_out]} {
  utl::error FLW 933 "pins: no edge for [lrange $left_out 0 9]"
}

# Centre both groups on the spine. M4 every third track, M6 every second.
set layers {M4 3 M6 2}
foreach {edge names} [list west $west_pins east $east_pins] {
  set span [place_group $block $layers $edge $names $spine_centre]
  utl::report [format "pins: %s edge from y = %.2f to %.2f um" $edge {*}$span]
}
