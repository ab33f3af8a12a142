# Flat layout of ice_top and its tile copies

# Read the corner's cell libraries and the banks
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}

# Link the top with every tile copy as an instance of the tile's own netlist
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -no_black_boxes ice_top]} {
  error "a cell of the netlists is in none of the libraries read"
}

set tiles [get_cells -filter "ref_name == ice_tile" *]
if {![llength $tiles]} {
  error "ice_top has no instance of ice_tile"
}

# Take each copy's orientation from the top's DEF
set database_names {N R0 S R180 E R270 W R90 FN MY FS MX FE MYR90 FW MXR90}
set orientation {}
set stream [open $::env(FLAT_TOP_DEF)]
while {[gets $stream line] >= 0} {
  if {[string match "END COMPONENTS*" $line]} {
    break
  }
  if {[regexp {^\s*-\s+(\S+)\s+ice_tile\s.*\)\s+([NSEWF]+)\s*;} $line -> name placed]} {
    dict set orientation [string map {\\ {}} $name] [dict get $database_names $placed]
  }
}
close $stream
foreach tile $tiles {
  if {![dict exists $orientation [get_full_name $tile]]} {
    error "[get_full_name $tile] is not placed in $::env(FLAT_TOP_DEF)"
  }
}

# Read the top's parasitics, then the tile's once for each copy
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

# Count the drivers left without parasitics. Outputs that drive no pin, such as unused
# full-adder carries, have no net in the SPEF, so only nets with loads count as missing.
with_output_to_variable text {
  report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split $text "\n"] {
  set pin [string trim $line]
  if {$pin ne "" && ![string match "Found *" $pin]} {
    lappend unannotated $pin
  }
}
set missing 0
if {[llength $unannotated]} {
  foreach net [get_nets -quiet -of_objects [get_pins $unannotated]] {
    if {[get_property $net pin_capacitance] > 0} {
      incr missing
    }
  }
}

# Read the mode's constraints behind a built tree, as sign-off does. Note that the mean
# clock arrival that the port budgets count from then takes in the tiles' registers too.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
