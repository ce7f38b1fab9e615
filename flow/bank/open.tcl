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

# Behind the clock tree the SDC takes its port budgets from the mean arrival at the registers,
# and the reference register that it picks depends on the clock wires. A stage behind the tree
# reads the SDC again once its parasitics are in, and then the parasitics once more, since a
# load set after them is timed wrongly.
proc read_constraints {} {
  read_sdc $::env(BANK_SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
read_constraints
source $::env(RC_TCL)
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(SLVT_CELLS)]

# SLVT is freed behind the tree. The cells barred in every flavour stay barred, except that a
# scan flop may move to SLVT on a setup miss.
proc free_slvt {} {
  unset_dont_use $::env(SLVT_CELLS)
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use SDFH*_ASAP7_75t_SL
}
