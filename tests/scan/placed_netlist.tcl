# Placed netlist from a DEF

foreach lef $env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $env(NETLIST_DEF)

# Leave out cells with no logic, which have no simulation model
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lappend physical [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $env(NETLIST_OUT)
puts "netlist: [[ord::get_db_block] getName] written to $env(NETLIST_OUT)"
