# Clock latency of the routed tile

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Time the clock with the slew that the top's tree gives the tile's clk pin
set_input_transition $::env(TILE_CLOCK_SLEW) [get_ports clk]

# Average the rising arrival at every flop's clock pin, late and early
set corner $::env(CORNERS)
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend pins [get_pins [$inst getName]/CLK]
  }
}
set stream [open $::env(LATENCY_FILE) w]
puts $stream "# corner registers mean_late_ps mean_early_ps earliest_ps latest_ps"
set late [lmap pin $pins {get_property $pin arrival_max_rise}]
set early [lmap pin $pins {get_property $pin arrival_min_rise}]
set sum_late [tcl::mathop::+ {*}$late]
set sum_early [tcl::mathop::+ {*}$early]
set count [llength $pins]
puts $stream [format "%s %d %.2f %.2f %.2f %.2f" $corner $count [expr {$sum_late / $count}] \
  [expr {$sum_early / $count}] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
close $stream
utl::report "tile latency: [exec cat $::env(LATENCY_FILE)]"
