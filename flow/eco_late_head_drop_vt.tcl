source flow/settings.tcl
source flow/report.tcl
set_thread_count $thread_count
set build $::env(ECO_FLOW_BUILD)
file mkdir $build/reports

read_db $build/7_4_restore.odb
source flow/load.tcl
set block [ord::get_db_block]

# extracted timing of the functional mode. Extraction drops the router's patches from the
# database, so this session only chooses the swaps, and the final stage applies them to the routed
# database as read.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_4_route.spef
read_spef -corner slow $build/7_4_route.spef
read_spef -corner fast $build/7_4_route.spef
report_stage 7_4_route

# Vt swaps of the added cells and of the cells on their nets, the only cells the ECO may change.
# A swap keeps footprint, pins and wires, so the extraction stands.
set allowed {}
foreach inst [$block getInsts] {
  if {![regexp {^(u_slice\d/u_lane/(eco_\d+|copy_counts|early_|select_(q|prior)\$)|eco_(tap|hold)_\d+$)} [$inst getName]]} continue
  dict set allowed [$inst getName] 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    foreach other [$net getITerms] {
      dict set allowed [[$other getInst] getName] 1
    }
  }
}
puts "eco_final: [dict size $allowed] cells may take a Vt swap"

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
proc state {} {
  global slow fast
  list [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]
}
set lib_cells {}
foreach cell [get_lib_cells *_SS_*/*_ASAP7_75t_*] {
  dict set lib_cells [get_name $cell] $cell
}
# the masters one flavour faster (setup) or slower (hold), from R, L, SL
proc other_flavour {master direction} {
  global lib_cells
  if {![regexp {^(.+_ASAP7_75t_)(SL|L|R)$} $master -> base flavour]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $flavour] + ($direction eq "setup" ? 1 : -1)}]
  if {$index < 0 || $index > 2 || ![dict exists $lib_cells $base[lindex $order $index]]} {
    return ""
  }
  return $base[lindex $order $index]
}
# A swap stays when its own check's wns or tns gains and neither check gets worse.
proc better {before after check} {
  lassign $before setup_wns setup_tns hold_wns hold_tns
  lassign $after new_setup_wns new_setup_tns new_hold_wns new_hold_tns
  set own [expr {$check eq "setup" ? ($new_setup_wns - $setup_wns > 0.001 || $new_setup_tns - $setup_tns > 0.001)
                                   : ($new_hold_wns - $hold_wns > 0.001 || $new_hold_tns - $hold_tns > 0.001)}]
  expr {$own && $new_setup_tns - $setup_tns > -0.001 && $new_hold_tns - $hold_tns > -0.001
        && $new_setup_wns - min($setup_wns, 0) > -0.001 && $new_hold_wns - min($hold_wns, 0) > -0.001}
}
set swaps {}
foreach round {1 2 3 4 5} {
  set kept 0
  foreach check {setup hold} {
    set paths [find_timing_paths -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
      -scenes [expr {$check eq "setup" ? "slow" : "fast"}] -group_path_count 200 -endpoint_path_count 1 -slack_max 0]
    set names {}
    foreach path_end $paths {
      foreach pin [[$path_end path] pins] {
        set name [get_full_name [$pin instance]]
        if {[dict exists $allowed $name] && [lsearch -exact $names $name] < 0} {
          lappend names $name
        }
      }
    }
    foreach name $names {
      set inst [get_cells $name]
      set master [get_name [$inst liberty_cell]]
      set other [other_flavour $master $check]
      if {$other eq "" || [string match ICG* $master]} continue
      set before [state]
      replace_cell $inst [dict get $lib_cells $other]
      if {[better $before [state] $check]} {
        lappend swaps [list $round $check $name $master $other]
        incr kept
      } else {
        replace_cell $inst [dict get $lib_cells $master]
      }
    }
  }
  puts [format "eco_final: round %d, %d swaps kept; setup wns %.1f ps, tns %.1f ps; hold wns %.1f ps, tns %.1f ps" \
    $round $kept {*}[state]]
  if {!$kept} break
}
set handle [open $build/reports/7_5_vt_swaps.rpt w]
puts $handle "round check cell from to"
foreach swap $swaps {
  puts $handle $swap
}
close $handle
puts "eco_final: [llength $swaps] Vt swaps"

