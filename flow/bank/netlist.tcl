source flow/bank/settings.tcl
set previous $::env(BANK_NETLIST_STAGE).odb
source flow/bank/open.tcl

# ports that the reference leaves out go from the copy too, with the wires to them
set block [ord::get_db_block]
foreach name $::env(BANK_NETLIST_REMOVE) {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "netlist: no port $name"
  }
  $port disconnect
  odb::dbBTerm_destroy $port
}

set fill {}
foreach flavour {R L SL} {
  lappend fill FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells [concat $fill TAPCELL_ASAP7_75t_R] $::env(BANK_NETLIST)
