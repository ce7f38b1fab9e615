# one corner a session, since a model written with several corners loaded
# takes the slow clock-to-output at every corner
set corner $::env(BANK_VIEWS_CORNER)
set libraries [dict get {ss SLOW_LIBS tt TYPICAL_LIBS ff FAST_LIBS} $corner]
foreach library [concat $::env($libraries) $::env(MACRO_LIBS)] {
  read_liberty $library
}
read_db $::env(BANK_VIEWS_DB)

# The clock port's driving cell would be counted into every arc of the model,
# so the views are timed from a copy of the SDC without drivers.
set views $::env(XBAR_DIR)/bank
file mkdir $views
set source [open $::env(BANK_SDC)]
set copy [open $views/xbar_bank_views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $views/xbar_bank_views.sdc
source $::env(RC_TCL)

# A placed partition has no clock tree, so its clk pin would load the top's
# tree with every flop (1.1 pF) at no insertion delay. A trial tree, never
# saved, gives the pin and the latency that the routed partition will have.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -max_skew 25
set ::clock_tree_built 1
read_sdc $views/xbar_bank_views.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/xbar_bank.lef
}
write_timing_model -library_name xbar_bank_$corner $views/xbar_bank_$corner.lib
