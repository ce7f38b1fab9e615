# one corner a session, since a model written with several corners loaded
# takes the slow clock-to-output at every corner
set corner $::env(BANK_VIEWS_CORNER)
set libraries [dict get {ss SLOW_LIBS tt TYPICAL_LIBS ff FAST_LIBS} $corner]
foreach library [concat $::env($libraries) $::env(MACRO_LIBS)] {
  read_liberty $library
}
read_db $::env(BANK_DIR)/final.odb

# The SPEF is read again after the constraints, whose loads are timed wrongly until it is.
# The clock port's driving cell would be counted into every arc of the model,
# so the views are timed from a copy of the SDC without drivers.
# The copy is kept beside the logs, out of the views for the parent.
set views $::env(BANK_DIR)/views
file mkdir $::env(BANK_DIR)/views_sdc
set liberty_sdc $::env(BANK_DIR)/views_sdc/xbar_bank_liberty_$corner.sdc
set source [open $::env(BANK_SDC)]
set copy [open $liberty_sdc w]
foreach line [split [read $source] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::clock_tree_built 1
read_spef $views/xbar_bank.spef
read_sdc $liberty_sdc
set_propagated_clock [all_clocks]
read_spef $views/xbar_bank.spef

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/xbar_bank.lef
}
write_timing_model -library_name xbar_bank_$corner $views/xbar_bank_$corner.lib
