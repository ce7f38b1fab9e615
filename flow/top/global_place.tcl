source flow/top/settings.tcl
set previous 4_scan_swap.odb
source flow/top/open.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_placement -timing_driven -density $place_density

write_db $::env(XBAR_DIR)/5_global_place.odb
