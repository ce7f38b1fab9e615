# usage: ESTIMATE_DB=level.odb ESTIMATE_OUT=folder/level <layout tool> tests/measure_estimate.tcl
# Netlist and estimated parasitics of a placed level, for the measurements
# until the routed views exist. Writes ESTIMATE_OUT.v and ESTIMATE_OUT.spef.

foreach name {ESTIMATE_DB ESTIMATE_OUT SLOW_LIBS MACRO_LIBS RC_TCL PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "measure_estimate: $name is not set"
  }
}

# Liberty is read first, because the wire values are taken in its units.
foreach library [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $library
}
read_db $::env(ESTIMATE_DB)
source $::env(RC_TCL)
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
estimate_parasitics -placement -spef_file $::env(ESTIMATE_OUT).spef

# cells without signal pins (taps, fill) carry no timing and have no model
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0 && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(ESTIMATE_OUT).v
