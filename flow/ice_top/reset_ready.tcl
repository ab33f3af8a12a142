# ice_top reset-to-ready path

# smp_ready is the registered ready gated by rst_n, so one path runs from pin to pin in
# the cycle less both port budgets, 58 ps. The repair cannot see that budget, since the
# timer counts both budgets from one reference register whose clock it takes late at one
# end and early at the other, and synthesis and the repair shape the path differently in
# each build. Build the port's gate and buffer anew from the ready register and the pin,
# size them for the pins' loads, stand them beside the two pins and keep them from the
# repair. The logic that drove the port before keeps its other loads.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    utl::error FLW 950 "reset to ready: no cell $name"
  }
  return $found
}

proc loads {net} {
  return [lsearch -all -inline -not [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
}

# Find the ready register and its output
set ready_flops [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] {unpacker.ready_q*}]
if {[llength $ready_flops] != 1} {
  utl::error FLW 951 "reset to ready: [llength $ready_flops] instances named unpacker.ready_q*"
}
set ready_flop [$block findInst [lindex $ready_flops 0]]
set ready_output [lsearch -all -inline -not [lmap iterm [$ready_flop getITerms] {
  expr {[$iterm isOutputSignal] ? $iterm : ""}}] {}]
if {[llength $ready_output] != 1} {
  utl::error FLW 952 "reset to ready: [$ready_flop getName] has [llength $ready_output] outputs"
}
set ready_net [$ready_output getNet]
set inverted [expr {[[$ready_output getMTerm] getName] eq "QN"}]

# Build the gate, a buffer on each pin's side, since sign-off wants one at every port, and,
# behind a QN, an inverter off the rst_n side
set reset_net [[$block findBTerm rst_n] getNet]
set port [$block findBTerm smp_ready]
set old_net [$port getNet]
set gate [odb::dbInst_create $block [master $::env(RESET_READY_GATE)] reset_ready_gate]
set buffer [odb::dbInst_create $block [master $::env(RESET_READY_BUFFER)] reset_ready_buffer]
set gate_net [odb::dbNet_create $block reset_ready]
set port_net [odb::dbNet_create $block port_smp_ready]
set built [list $gate $buffer]
if {$inverted} {
  set inverter [odb::dbInst_create $block [master $::env(RESET_READY_INVERTER)] reset_ready_inverter]
  set true_net [odb::dbNet_create $block reset_ready_q]
  [$inverter findITerm A] connect $ready_net
  [$inverter findITerm Y] connect $true_net
  [$gate findITerm A] connect $true_net
  lappend built $inverter
} else {
  [$gate findITerm A] connect $ready_net
}
set input_buffer [odb::dbInst_create $block [master $::env(RESET_READY_INPUT)] reset_ready_input]
set input_net [odb::dbNet_create $block reset_ready_n_pin]
[$input_buffer findITerm A] connect $reset_net
[$input_buffer findITerm Y] connect $input_net
[$gate findITerm B] connect $input_net
lappend built $input_buffer
[$gate findITerm Y] connect $gate_net
[$buffer findITerm A] connect $gate_net
[$buffer findITerm Y] connect $port_net
$port disconnect
$port connect $port_net

# Remove the cells that drove the port before and now drive nothing. Nets go by name, since
# a net can be reached twice.
set removed 0
set names [list [$old_net getName]]
while {[llength $names]} {
  set net [$block findNet [lindex $names 0]]
  set names [lrange $names 1 end]
  if {$net eq "NULL" || [llength [loads $net]] || [llength [$net getBTerms]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend names [[$input getNet] getName]
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  odb::dbNet_destroy $net
}

# The pin's net also feeds the reset tree through a buffer, whose wire would load the gate
set reset_buffers [lsearch -all -inline -not [lmap iterm [loads $reset_net] {
  expr {[$iterm getInst] ne $input_buffer ? [$iterm getInst] : ""}}] {}]
if {[llength $reset_buffers] > 2} {
  utl::error FLW 955 "reset to ready: the rst_n pin's net has [llength $reset_buffers] loads beside the gate"
}

# Stand the cells at the core's edge beside the pins in the ready register's placement region,
# legalize them there and fix them
set group [$ready_flop getGroup]
foreach inst [concat $built $reset_buffers] {
  if {$group ne "NULL" && [$inst getGroup] ne $group} {
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
    $group addInst $inst
  }
}
proc pin_y {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set edge [[$block getCoreArea] xMin]
foreach inst [concat $built $reset_buffers] {
  $inst setLocation $edge [pin_y [expr {$inst eq $buffer ? "smp_ready" : "rst_n"}]]
  $inst setPlacementStatus PLACED
}
foreach inst $built {
  $inst setDoNotTouch 1
}

# Keep the repair's buffers off the path's nets: in the derivative it put one on the pin's
# net in front of the gate, to part the gate from the reset tree
foreach net [list $reset_net $input_net $gate_net $port_net] {
  $net setDoNotTouch 1
}
detailed_placement
foreach inst [concat $built $reset_buffers] {
  $inst setPlacementStatus FIRM
}
utl::report "reset to ready: gate and buffer built from [$ready_flop getName]/[[$ready_output getMTerm] getName],\
 $removed cells that drove the port before removed"
foreach inst [concat $built $reset_buffers] {
  utl::report [format "reset to ready: %s (%s) at (%.2f, %.2f) um" [$inst getName] [[$inst getMaster] getName] \
    {*}[lmap coordinate [$inst getLocation] {expr {$coordinate / double($dbu)}}]]
}
