# one corner, the slow one, unless the stage names several; the macros have one view for all
if {![info exists corners]} {
  set corners slow
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  set libraries [dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]
  foreach library [concat $::env($libraries) $::env(MACRO_LIBS)] {
    read_liberty {*}$scene $library
  }
  set tag [dict get {slow ss typical tt fast ff} $corner]
  set bank_lib [string map [list _ss.lib _$tag.lib] $::env(XBAR_BANK_LIB)]
  if {$bank_lib ne ""} {
    read_liberty {*}$scene $bank_lib
  }
}
if {$::env(XBAR_BANK_LIB) eq ""} {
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

# Behind the clock tree the SDC takes its port budgets from the mean arrival
# at the registers, which it measures only once the tree is declared built.
# The reference register that it picks then depends on the clock wires, so a
# stage behind the tree reads the SDC again once its parasitics are in, and
# once more the parasitics, since a load set after them is timed wrongly.
proc read_constraints {} {
  read_sdc $::env(XBAR_SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
read_constraints
source $::env(RC_TCL)
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(SLVT_CELLS)]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
