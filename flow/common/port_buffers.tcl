# Output port buffers

# Give every output port a buffer of its own where its net also feeds logic or comes
# straight from a gate. Scan stitching puts the last flop of each chain on its scan_out
# port after placement has buffered the ports, and sign-off wants a buffer at each one.
# The buffers are kept from later repairs, which would take them out again.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
set added {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$driver ne "NULL" && $loads == 0 && [string match BUF* [[$driver getMaster] getName]]} {
    continue
  }

  # Move the port onto a new net behind a buffer at the port's pin. The names keep no
  # brackets, which parasitics files would read as a bus bit, and the buffer and the net
  # get names of their own, which a netlist needs.
  set name [string trim [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _] _]
  set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$name"]
  set port_net [odb::dbNet_create $block "port_$name"]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [expr {min(max([$box xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - [$port_buffer getWidth])}] \
    [expr {min(max([$box yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - [$port_buffer getHeight])}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  lappend added [$bterm getName]
}
global_connect
utl::report "port buffers: [llength $added] added, on [join $added {, }]"
