# Metal-only ECO of the derivative's routed tile

source $::env(SCRIPTS_DIR)/load.tcl

# Start from the base variant's routed tile, which stands beside this variant's results
load_design ../$::env(ECO_BASE_VARIANT)/6_final.odb ../$::env(ECO_BASE_VARIANT)/6_final.sdc

set block [ord::get_db_block]

# Read the change list
set edits {}
set stream [open $::env(ECO_CHANGES)]
while {[gets $stream line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {![llength $fields] || [string match "#*" [lindex $fields 0]]} {
    continue
  }
  if {[llength $fields] != 4 || [lindex $fields 0] ne "buffer"} {
    utl::error FLW 801 "ECO: cannot read the line '$line' of $::env(ECO_CHANGES)"
  }
  lappend edits [lrange $fields 1 end]
}
close $stream
if {![llength $edits]} {
  utl::error FLW 802 "ECO: $::env(ECO_CHANGES) lists no edit"
}

# Check that each spare is an unused buffer of its cluster before anything changes
set used {}
foreach edit $edits {
  lassign $edit spare_name instance pin
  set spare [$block findInst $spare_name]
  if {$spare eq "NULL" || ![regexp {^(spare_[0-9]+)_[0-9]+$} $spare_name -> cluster]} {
    utl::error FLW 803 "ECO: no spare cell $spare_name in the routed tile"
  }
  if {![string match BUF* [[$spare getMaster] getName]]} {
    utl::error FLW 804 "ECO: $spare_name is a [[$spare getMaster] getName], not a buffer"
  }
  set input [$spare findITerm A]
  set output [$spare findITerm Y]
  set tie_net [$input getNet]
  if {$spare_name in $used || $tie_net eq "NULL" || [$tie_net getName] ne "${cluster}_tie_low"
      || [$output getNet] ne "NULL"} {
    utl::error FLW 805 "ECO: $spare_name is in use already"
  }
  lappend used $spare_name
  set inst [$block findInst $instance]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
    utl::error FLW 806 "ECO: no connected pin $instance/$pin in the routed tile"
  }
}

# Record the cells' places
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}

# Open an incremental global route
global_route -start_incremental

# Put each spare between its pin and the pin's net. The spares and their tie nets are
# dont_touch, which refuses any change of connection (ODB-0370), so the flag comes off for
# the edit and goes back on after it.
set touched [dict create]
foreach edit $edits {
  lassign $edit spare_name instance pin
  set spare [$block findInst $spare_name]
  set input [$spare findITerm A]
  set output [$spare findITerm Y]
  set tie_net [$input getNet]
  set load [[$block findInst $instance] findITerm $pin]
  set net [$load getNet]

  $spare setDoNotTouch 0
  $tie_net setDoNotTouch 0
  $input disconnect
  $input connect $net
  set spare_net [odb::dbNet_create $block "eco_${spare_name}"]
  $output connect $spare_net
  $load disconnect
  $load connect $spare_net
  $tie_net setDoNotTouch 1
  $spare setDoNotTouch 1

  foreach changed [list $net $tie_net $spare_net] {
    dict set touched [$changed getName] $changed
  }
  utl::report "ECO: $spare_name ([[$spare getMaster] getName]) from [$net getName] to $instance/$pin on [$spare_net getName]"
}

# Destroy the wires of the touched nets
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "ECO: [llength $edits] spares rewired, [dict size $touched] nets to route again: [join [dict keys $touched]]"

# Route the touched nets globally
global_route -end_incremental

# Route in detail with the flow's own arguments
set arguments {}
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1 {*}$arguments
if {![design_is_routed]} {
  utl::error FLW 807 "ECO: the tile has unrouted nets after the ECO"
}
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 808 "ECO: $violations routing violations after the ECO"
}

# Check that no cell moved, turned, came or went
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved || [llength [$block getInsts]] != [dict size $places]} {
  utl::error FLW 809 "ECO: $moved cells moved or added, [llength [$block getInsts]] cells against [dict size $places]"
}
utl::report "ECO: routed clean, [dict size $places] cells in place"

# Write the variant's results
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
