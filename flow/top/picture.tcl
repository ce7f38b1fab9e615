read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(XBAR_BANK_LEF)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The viewer gets its size from the first image, which fails and writes
# nothing, so draw once before fitting the view.
save_image $::env(PICTURE)
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set die [[ord::get_db_block] getDieArea]
set margin 5.0
set area [list [expr {-$margin}] [expr {-$margin}] \
  [expr {[ord::dbu_to_microns [$die xMax]] + $margin}] [expr {[ord::dbu_to_microns [$die yMax]] + $margin}]]
save_image -area $area -resolution 0.12 $::env(PICTURE)
