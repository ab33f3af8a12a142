# Routed block views for the top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# Give scan_en its true arcs, without the layout's multicycle, since the top times them
# against its own shift clock
unset_path_exceptions -from [get_ports scan_en]

# Leave the source latency out, which the model would otherwise count into every arc
set_clock_latency -source 0 [all_clocks]

# Write this corner's timing model, and the abstract once
set corner $::env(CORNERS)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
