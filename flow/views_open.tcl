# A level's routed database with its parasitics at one corner, for the sessions that write and
# check its constraints for the parent. The caller sets views_sdc to the SDC that the session reads.
#   VIEWS_LEVEL  xbar_bank or xbar          VIEWS_CORNER  ss, tt or ff
#   VIEWS_DB     the routed database         VIEWS_SPEF    its parasitics
#   XBAR_BANK_LIB the partition's slow view, for the top (its other corners beside it)
set level $::env(VIEWS_LEVEL)
set corner $::env(VIEWS_CORNER)
set libraries [dict get {ss SLOW_LIBS tt TYPICAL_LIBS ff FAST_LIBS} $corner]
foreach library [concat $::env($libraries) $::env(MACRO_LIBS)] {
  read_liberty $library
}
if {$level eq "xbar"} {
  read_liberty [string map [list _ss.lib _$corner.lib] $::env(XBAR_BANK_LIB)]
}
read_db $::env(VIEWS_DB)

# The SDC picks its reference register from clock arrivals with wires, and a
# load that it sets is timed wrongly until the parasitics are read again.
set ::clock_tree_built 1
read_spef $::env(VIEWS_SPEF)
read_sdc $views_sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

# {port {setup hold}} of every port that a clock does not enter, with the
# clock reconvergence credit as the timer gives it (crpr 1) or without it (crpr 0)
proc port_slacks {crpr} {
  set ::sta_crpr_enabled $crpr
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set slacks {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    dict set slacks $name [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  set ::sta_crpr_enabled 1
  return $slacks
}
