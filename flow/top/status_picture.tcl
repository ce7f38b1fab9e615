read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(XBAR_BANK_LEF)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the viewer gets its size from the first image, so draw once before fitting the view
save_image $::env(PICTURE)
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# cells that the ECO added, in the first highlight colour, over dimmed layers
set added [open $::env(PICTURE_CELLS)]
set block [ord::get_db_block]
foreach name [split [string trim [read $added]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "status picture: no instance $name"
  }
  gui::highlight_inst [$inst getName] 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      gui::highlight_net [$net getName] 1
    }
  }
}
close $added
gui::set_display_controls "Layers/*" visible false

save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
