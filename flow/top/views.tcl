source flow/top/settings.tcl

# The driving cell of the clock port would be counted into every arc of the
# model, so the views are timed from a copy of the SDC without drivers.
# The copy is kept beside the logs, out of the views for the parent.
set views $::env(XBAR_DIR)/views
file mkdir $views $::env(XBAR_DIR)/views_sdc
set liberty_sdc $::env(XBAR_DIR)/views_sdc/xbar_liberty_$::env(XBAR_VIEWS_CORNER).sdc
set source [open $::env(XBAR_SDC)]
set copy [open $liberty_sdc w]
foreach line [split [read $source] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::env(XBAR_SDC) $liberty_sdc

# one corner a session, since a model written with several corners loaded
# takes the slow clock-to-output at every corner
set tag $::env(XBAR_VIEWS_CORNER)
set corners [dict get {ss slow tt typical ff fast} $tag]
set previous final.odb
set ::clock_tree_built 1
source flow/top/open.tcl
# The SDC picks its reference register from clock arrivals with wires, and a
# load that it sets is timed wrongly until the parasitics are read again.
read_spef $::env(XBAR_DIR)/final.spef
read_constraints
read_spef $::env(XBAR_DIR)/final.spef

if {$tag eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/xbar.lef
}

# The abstract's obstructions cover the die's bounding box. Each is cut to
# the L, so that the notch stays open to the parent.
if {$tag eq "ss"} {
  set die [$block getDieArea]
  set notch_x [$die xMax]
  set notch_top 0
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$y == 0 && $x > 0} {
      set notch_x [expr {min($notch_x, $x)}]
    }
    if {$x == [$die xMax] && $y < [$die yMax]} {
      set notch_top [expr {max($notch_top, $y)}]
    }
  }
  set microns {value {format %.3f [expr {$value / double($::dbu)}]}}
  set width [apply $microns [$die xMax]]
  set height [apply $microns [$die yMax]]
  set file [open $views/xbar.lef]
  set lines [split [read $file] \n]
  close $file
  set file [open $views/xbar.lef w]
  foreach line $lines {
    if {[regexp {^(\s*)RECT\s+0 0 ([0-9.]+) ([0-9.]+) ;$} $line -> indent x y]
        && $x == $width && $y == $height && $notch_top > 0} {
      puts $file "${indent}RECT 0 0 [apply $microns $notch_x] $height ;"
      puts $file "${indent}RECT [apply $microns $notch_x] [apply $microns $notch_top] $width $height ;"
    } else {
      puts $file $line
    }
  }
  close $file
}
write_timing_model -library_name xbar_$tag $views/xbar_$tag.lib
