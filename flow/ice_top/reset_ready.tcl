# ice_top reset-to-ready path

# smp_ready is the registered ready gated by rst_n, so one path runs from pin to pin in
# the cycle less both port budgets, 58 ps. The repair cannot see that budget, since the
# timer counts both budgets from one reference register whose clock it takes late at one
# end and early at the other, so it leaves the path as out of reach. Size the gate and the
# output buffer for the pins' loads, stand them beside the two pins and keep them from the
# repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Find the output buffer and the gate behind it
set reset_net [[$block findBTerm rst_n] getNet]
set output_buffer [net_driver [[$block findBTerm smp_ready] getNet]]
if {$output_buffer eq "NULL" || ![string match BUF* [[[$output_buffer getInst] getMaster] getName]]} {
  utl::error FLW 951 "reset to ready: smp_ready has no buffer at its pin"
}
set output_buffer [$output_buffer getInst]
set gate [net_driver [[$output_buffer findITerm A] getNet]]
if {$gate eq "NULL"} {
  utl::error FLW 952 "reset to ready: the buffer at smp_ready has no driver"
}
set gate [$gate getInst]

# Find the gate's input that buffers alone join to the rst_n pin
set reset_input NULL
foreach iterm [$gate getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set net [$iterm getNet]
  while {$net ne "NULL" && $net ne $reset_net} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set net NULL
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq $reset_net} {
    set reset_input $iterm
  }
}
if {$reset_input eq "NULL"} {
  utl::error FLW 953 "reset to ready: no input of [$gate getName] comes from rst_n through buffers"
}

# Take the gate's input straight from the pin's net, past the reset tree's buffers
$reset_input disconnect
$reset_input connect $reset_net

# Hand the gate's other loads, such as the port register's reset-gated input that synthesis
# takes from the same gate, to a small buffer beside it, so that their wire leaves the path
set ready_net [[$output_buffer findITerm A] getNet]
set others [lsearch -all -inline -not [lmap iterm [$ready_net getITerms] {
  expr {[$iterm isInputSignal] && [$iterm getInst] ne $output_buffer ? $iterm : ""}}] {}]
if {[llength $others]} {
  set split [odb::dbInst_create $block [[ord::get_db] findMaster $::env(RESET_READY_SPLIT)] reset_ready_split]
  set split_net [odb::dbNet_create $block reset_ready_loads]
  [$split findITerm A] connect $ready_net
  [$split findITerm Y] connect $split_net
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $split_net
  }
  $split setLocation [[$block getCoreArea] xMin] [lindex [$gate getLocation] 1]
  $split setPlacementStatus PLACED
  if {[$gate getGroup] ne "NULL"} {
    [$gate getGroup] addInst $split
  }
}

# Size the two cells and hold them
set gate_master [[$gate getMaster] getName]
if {![string match AND2x* $gate_master]} {
  utl::error FLW 954 "reset to ready: the gate [$gate getName] is a $gate_master, not an AND2"
}
$gate swapMaster [[ord::get_db] findMaster $::env(RESET_READY_GATE)]
$output_buffer swapMaster [[ord::get_db] findMaster $::env(RESET_READY_BUFFER)]

# Stand the two cells at the core's edge beside the pins, legalize them there and fix them.
# The buffer joins the gate's placement region, which kept it 32 um from its pin.
set group [$gate getGroup]
if {$group ne "NULL" && [$output_buffer getGroup] ne $group} {
  if {[$output_buffer getGroup] ne "NULL"} {
    [$output_buffer getGroup] removeInst $output_buffer
  }
  $group addInst $output_buffer
}
proc pin_y {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set edge [[$block getCoreArea] xMin]
foreach inst [list $gate $output_buffer] name {rst_n smp_ready} {
  $inst setLocation $edge [pin_y $name]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
}
detailed_placement
foreach inst [list $gate $output_buffer] {
  $inst setPlacementStatus FIRM
}
utl::report "reset to ready: [llength $others] other loads of the gate moved behind a buffer"
utl::report [format "reset to ready: %s (%s) at x = %.2f um and %s (%s) at x = %.2f um, beside rst_n and smp_ready" \
  [$gate getName] $::env(RESET_READY_GATE) [expr {[lindex [$gate getLocation] 0] / double($dbu)}] \
  [$output_buffer getName] $::env(RESET_READY_BUFFER) [expr {[lindex [$output_buffer getLocation] 0] / double($dbu)}]]
