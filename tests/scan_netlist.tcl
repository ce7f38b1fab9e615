# usage: SCAN_DB=stitched.odb SCAN_NETLIST=out.v <layout tool> tests/scan_netlist.tcl

foreach name {SCAN_DB SCAN_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "scan_netlist: $name is not set"
  }
}
read_db $::env(SCAN_DB)

# cells without signal pins (taps, fill) have no model and carry no chain
set block [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0 && [lsearch -exact $physical [$master getName]] < 0} {
    lappend physical [$master getName]
  }
}
puts "scan_netlist: leaving out [join $physical {, }]"

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
