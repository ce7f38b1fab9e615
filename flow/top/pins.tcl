proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# interfaces on the outer edges
foreach station {host cpu nand0 nand1 ldpc} {
  lassign [dict get $pin_stretches $station] edge from to
  set_io_pin_constraint -pin_names [port_names ${station}_*] -region [format "%s:%.3f-%.3f" $edge $from $to]
}
lassign [dict get $pin_stretches left] edge from to
set left_ports [concat [port_names apb_*] [port_names scan_*] [port_names {clk rst_n}]]
set_io_pin_constraint -pin_names $left_ports -region [format "left:%.3f-%.3f" $from $to]

# The dram pins sit on the notch's top edge, which place_pins takes for an
# inner edge of the die, so they are put by hand: every second track,
# alternating between the vertical pin layers.
lassign [dict get $pin_stretches dram] edge from to
set slots [dict create]
foreach layer $pin_layers_vertical {
  set tracks {}
  foreach x [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX] {
    set x [expr {$x / double($dbu)}]
    if {$x > $from + 0.5 && $x < $to} {
      lappend tracks $x
    }
  }
  set every_other {}
  foreach {x skipped} $tracks {
    lappend every_other $x
  }
  dict set slots $layer $every_other
}
set count 0
foreach name [port_names dram_*] {
  set layer [lindex $pin_layers_vertical [expr {$count % [llength $pin_layers_vertical]}]]
  set free [dict get $slots $layer]
  if {[llength $free] == 0} {
    error "no room for $name on the notch's top edge"
  }
  dict set slots $layer [lrange $free 1 end]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  place_pin -pin_name $name -layer $layer -location [list [lindex $free 0] [expr {$notch_height + 0.1}]] \
    -pin_size [list $width 0.2]
  incr count
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks
