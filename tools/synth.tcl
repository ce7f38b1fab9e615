foreach name {SYNTH_TOP SYNTH_RTL SYNTH_SDC SYNTH_LIBS SYNTH_LEFS SYNTH_DONT_USE SYNTH_NETLIST SYNTH_REPORTS SIGNOFF_MODE THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth.tcl: $name is not set"
  }
}
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)

# libraries: the first sets the units, macros come last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers stay as written, each storing the value of its source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
  }
}
read_rtl -top $::env(SYNTH_TOP) {*}$blackboxes {*}$::env(SYNTH_RTL)

# constraints; an SDC line that fails is only a warning here, so check that the clocks arrived
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
if {[llength [all_clocks]] == 0} {
  error "synth.tcl: $::env(SYNTH_SDC) created no clock"
}

synthesize -stages $reports/stages

report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_design_area > $reports/area.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
write_register_record $reports/registers.tsv
write_netlist $::env(SYNTH_NETLIST)
