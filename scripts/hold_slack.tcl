# Hold slack under 20 ps at FF after the tree, one path per endpoint, counted by slack band and
# endpoint pin. Run as: DB=X.odb FLOW_BUILD=... TECH_BUILD=... FLOW_HOME=... FLOW_SDC=... openroad -exit scripts/hold_slack.tcl
source flow/settings.tcl
set_thread_count 4
read_db $::env(DB)
source flow/load.tcl
source $tech_build/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set fast [sta::find_scene fast]
set hist {}
set pins {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max 20 -group_path_count 200000 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  set pin [get_property $path endpoint]
  set name [get_property $pin lib_pin_name]
  set bin [expr {$slack < 0 ? "neg" : ($slack < 10 ? "0-10" : "10-20")}]
  dict incr hist "$bin $name"
}
foreach key [lsort [dict keys $hist]] { puts "holdhist $key [dict get $hist $key]" }
