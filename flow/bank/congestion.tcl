source flow/bank/settings.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# OpenROAD's own global route of the placement, with the flow's layers and capacity cut, drawn as a heat map
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion
save_image -resolution 0.1 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Clock false} \
  -display_option [list "Heat Maps/Routing Congestion" true] $::env(PICTURE)
