# one corner, the slow one, unless the stage names several; the macros have one view for all
if {[info exists corners]} {
  define_corners {*}$corners
  foreach corner $corners {
    set libraries [dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]
    foreach library [concat $::env($libraries) $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $library
    }
  }
} else {
  foreach library [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
  }
}

if {$previous eq "1_synth.v"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(BANK_DIR)/$previous
  link_design xbar_bank
} else {
  read_db $::env(BANK_DIR)/$previous
}

read_sdc $::env(BANK_SDC)
source $::env(RC_TCL)
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(SLVT_CELLS)]
