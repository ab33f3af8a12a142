# Placed netlist in functional mode

foreach lef $env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $env(NETLIST_DEF)
set block [ord::get_db_block]

# Tie the tiles' chain inputs low, as in the RTL. The lockup latches then drive nothing
# and go too. The chain outputs still reach the SI pins of the top's own flops.
set tied 0
set tie_net NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ice_tile"} {
    continue
  }
  if {$tie_net eq "NULL"} {
    set tie_net [odb::dbNet_create $block scan_tie_low]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_tie_low_cell]
    [$tie findITerm L] connect $tie_net
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match {scan_in\[*\]} $pin]} {
      $iterm disconnect
      $iterm connect $tie_net
      incr tied
    }
  }
}
set lockups 0
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr lockups
  }
}
puts "netlist: $tied tile chain inputs tied low, $lockups lockup latches removed"

# Turn the first AND gate into an OR in a copy when asked, to see the check fail
if {[info exists env(NETLIST_BREAK)] && $env(NETLIST_BREAK) ne ""} {
  set target NULL
  foreach inst [$block getInsts] {
    if {[string match AND2x* [[$inst getMaster] getName]]} {
      set target $inst
      break
    }
  }
  if {$target eq "NULL"} {
    error "netlist: no AND2 gate to change"
  }
  set master [[$target getMaster] getName]
  regsub {^AND2} $master OR2 changed
  set nets {}
  foreach pin {A B Y} {
    dict set nets $pin [[$target findITerm $pin] getNet]
  }
  set name [$target getName]
  odb::dbInst_destroy $target
  set target [odb::dbInst_create $block [[ord::get_db] findMaster $changed] $name]
  dict for {pin net} $nets {
    [$target findITerm $pin] connect $net
  }
  puts "netlist: $name changed from $master to $changed"
}

# Leave out cells with no logic
set physical {}
foreach inst [$block getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lappend physical [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $env(NETLIST_OUT)
puts "netlist: [$block getName] written to $env(NETLIST_OUT)"
