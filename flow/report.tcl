# setup at the slow corner and hold at the fast one, one line per stage for
# runs/table.csv, with the worst paths beside it
proc report_stage {stage} {
  global build
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
  set hold_slow [sta::time_sta_ui [sta::worst_slack_scene $slow min]]
  set area [expr {[rsz::design_area] * 1e12}]
  puts [format "stage %s: setup wns %.3f ns, tns %.3f ns (slow); hold wns %.3f ns (fast), %.3f ns (slow); area %.0f um2" \
    $stage [expr {$setup / 1000}] [expr {$total / 1000}] [expr {$hold / 1000}] [expr {$hold_slow / 1000}] $area]
  report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $build/reports/${stage}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $build/reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${stage}_electrical.rpt
}
