# ice_tile pins

source [file join [file dirname [info script]] .. common pin_groups.tcl]

set block [ord::get_db_block]
set die_width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]

# Group the pins by interface
set slot_pins [pins_matching $block {slot_*}]
set avg_pins [pins_matching $block {avg_*}]
set middle_pins [concat \
  [pins_matching $block {bcast_*}] \
  [pins_matching $block {clk rst_n tile_index* scan_*}] \
  [pins_matching $block {cmd_*}] \
  [pins_matching $block {part_*}]]
set left_out [pins_left_out $block [list $slot_pins $avg_pins $middle_pins]]
if {[llength $left_out]} {
  utl::error FLW 921 "pins: no group for [lrange $left_out 0 9]"
}

# Place every pin on the south edge, which faces the spine: slot bank pins over the
# slot banks' channel, broadcast, commands and partials in the middle, averaged bank
# pins over the averaged banks' channel. M3 every third track, M5 every second.
set layers {M3 3 M5 2}
foreach {group names share} [list slot $slot_pins 0.25 middle $middle_pins 0.55 avg $avg_pins 0.76] {
  set span [place_group $block $layers south $names [expr {$share * $die_width}]]
  utl::report [format "pins: %s group from x = %.2f to %.2f um" $group {*}$span]
}
