foreach library [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $library
}
if {$::env(XBAR_BANK_LIB) ne ""} {
  read_liberty $::env(XBAR_BANK_LIB)
} else {
  puts "note: xbar_bank has no timing view yet, so paths into the partitions are not timed"
}

if {$previous eq "1_synth.v"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(XBAR_BANK_LEF)] {
    read_lef $lef
  }
  read_verilog $::env(XBAR_DIR)/$previous
  link_design xbar
} else {
  read_db $::env(XBAR_DIR)/$previous
}

read_sdc $::env(XBAR_SDC)
source $::env(RC_TCL)
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(SLVT_CELLS)]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
