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
proc read_parasitics {tiles} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
  }
}
read_parasitics $tiles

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

# Read the mode's constraints behind a built tree, as sign-off does.
#
# Port budgets count from the mean clock arrival at the top's own registers, as in the
# top's sign-off and its hand-off constraints, where each tile is a macro and the banks are
# left out. Here at_mean_arrival would count the tiles' registers too, and take another pin.
# So the constraints are read first up to the procedures' source line, the register nearest
# the top's own mean is taken as at_mean_arrival takes it, and the constraints are then read
# whole with that pin written in. The parasitics are read again after, since a load set once
# the first arrival was asked for is otherwise timed on the reduced nets of the first read.
set ::clock_tree_built 1
set stream [open $::env(FLAT_SDC)]
set lines [split [read $stream] "\n"]
close $stream
set budget_line [lsearch -all -regexp $lines {^\s*set\s+outside\s+\[at_mean_arrival\s+clk\]\s*$}]
set source_line [lsearch -all -regexp $lines {^\s*source\s+\S+/sdc\.tcl\s*$}]
if {[llength $budget_line] != 1 || [llength $source_line] != 1 || $source_line > $budget_line} {
  error "$::env(FLAT_SDC): expected one 'source .../sdc.tcl' and after it one 'set outside \[at_mean_arrival clk\]'"
}
set clock_sdc [file join $::env(FLAT_WORK) [file tail $::env(FLAT_SDC)].clock]
set stream [open $clock_sdc w]
puts $stream [join [lrange $lines 0 [expr {$source_line - 1}]] "\n"]
close $stream
read_sdc $clock_sdc
set_propagated_clock [all_clocks]
uplevel #0 [lindex $lines $source_line]
if {[info commands ::clock_arrival::sinks] eq ""} {
  error "the SDC procedures give this timer no ::clock_arrival::sinks, which the reference pin is taken from"
}
set arrivals [::clock_arrival::sinks clk]
if {[dict size $arrivals] != 1} {
  error "expected the clock's register arrivals at one corner, found [dict size $arrivals]"
}
set prefixes [lmap tile $tiles { string cat [get_full_name $tile] / }]
set top_pins {}
dict for {pin time} [lindex $arrivals 1] {
  set name [get_full_name $pin]
  set inside 0
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} {
      set inside 1
      break
    }
  }
  if {!$inside && [get_property [$pin instance] ref_name] ni $::env(FLAT_MACROS)} {
    dict set top_pins $pin $time
  }
}
if {![dict size $top_pins]} {
  error "no register of the top's own has a clock arrival"
}
set mean [expr {[tcl::mathop::+ {*}[dict values $top_pins]] / [dict size $top_pins]}]
set ranked [lmap {pin time} $top_pins { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin }]
lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] - reference_name reference_pin
set pattern [string map {[ \\[ ] \\]} $reference_name]
puts "reference pin: $reference_name, nearest the mean [format %.2f $mean] ps of the top's own\
  [dict size $top_pins] registers, of [dict size [lindex $arrivals 1]] in the session"
set pinned_sdc [file join $::env(FLAT_WORK) [file tail $::env(FLAT_SDC)].pinned]
set stream [open $pinned_sdc w]
puts $stream [join [lreplace $lines $budget_line $budget_line \
  "set outside \[list -clock clk -reference_pin \[get_pins {$pattern}\]\]"] "\n"]
close $stream
read_sdc $pinned_sdc
if {[llength [get_pins $pattern]] != 1} {
  error "reference pin $reference_name: its pattern matches [llength [get_pins $pattern]] pins"
}
set_propagated_clock [all_clocks]
read_parasitics $tiles

# Functional mode holds each tile copy's scan_in at 0, as sign-off's functional mode of the
# top does (its [[inserted]] entry). The reason: with scan_en at 0 every scan flop takes D,
# so scan_in reaches no register and no output. The tile's equivalence proof shows it, with
# scan_en held at 0 and scan_in left free in the routed netlist against the RTL, which
# reads no scan_in. Each scan_in is driven by a lockup latch on the falling edge, a path
# that only scan shift uses and that the shift sessions time.
if {$::env(FLAT_MODE) eq "func"} {
  foreach tile $tiles {
    set chain_inputs [get_pins [get_full_name $tile]/scan_in*]
    if {![llength $chain_inputs]} {
      error "[get_full_name $tile] has no scan_in pin to hold in functional mode"
    }
    set_case_analysis 0 $chain_inputs
  }
}
