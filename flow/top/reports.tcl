# paths, limits and a line a corner of worst setup, TNS and worst hold, in ps
proc report_stage {stage} {
  set reports $::env(XBAR_DIR)/reports
  set summary [open $reports/${stage}_summary.txt w]
  foreach scene [sta::scenes] {
    set name [$scene name]
    report_checks -corner $name -path_delay max -group_path_count 20 -sort_by_slack \
      -fields {slew capacitance fanout} > $reports/${stage}_setup_$name.txt
    report_checks -corner $name -path_delay min -group_path_count 20 -sort_by_slack > $reports/${stage}_hold_$name.txt
    set figures {}
    foreach {kind side} {setup max tns max hold min} {
      if {$kind eq "tns"} {
        set value [sta::total_negative_slack_scene_cmd $scene $side]
      } else {
        set value [sta::worst_slack_scene $scene $side]
      }
      lappend figures $kind [format %.1f [sta::time_sta_ui $value]]
    }
    puts $summary "$name $figures"
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
  report_clock_skew -digits 1 > $reports/${stage}_clock.txt
  report_clock_latency -include_internal_latency -digits 1 >> $reports/${stage}_clock.txt
  close $summary
}
