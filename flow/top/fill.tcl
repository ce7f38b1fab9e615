source flow/top/settings.tcl
set previous $::env(XBAR_ROUTED)
source flow/top/open.tcl

# Plain fillers only: decap cells put in after routing can break spacing to
# the wires. Each gap takes the threshold flavour of its neighbours' implant.
set fillers {}
foreach cell $filler_cells {
  foreach flavour {R L SL} {
    lappend fillers [regsub {_R$} $cell _$flavour]
  }
}
filler_placement $fillers
global_connect
check_placement

write_db $::env(XBAR_DIR)/12_fill.odb
