source flow/settings.tcl
source flow/report.tcl
set_thread_count $thread_count
read_db $build/5_route.odb
source flow/load.tcl
source $tech_build/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL* ASYNC*}
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock M4-$top_routing_layer

# nets the repair touches are estimated from their placement: trees built from global routes
# fail on the routed block (RSZ-0074 on acc_strobe's net, found route to 1 pins, expected 3,
# whether the routes are the kept guides or rebuilt), so the incremental global route starts
# only after the repair and routes its new and changed nets
estimate_parasitics -placement

# timing of the routed block on its extracted parasitics, each corner reading them;
# these replace the estimates on every net the repair leaves alone
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco_routed.spef
read_spef -corner slow $build/5_3_eco_routed.spef
read_spef -corner fast $build/5_3_eco_routed.spef
report_stage 5_3_eco_routed

set block [ord::get_db_block]

# each net's pins and each cell's master and place before the repair, so that
# only what the repair touched is placed and routed again
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins [$net getName] [net_pins $net]
}

repair_timing -setup -hold -hold_margin 5 -skip_last_gasp
global_route -start_incremental

# new and resized cells are legalized around the others, which stay where they are
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [lindex [dict get $masters $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of nets whose pins changed, or whose cells moved or were resized, are routed again
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $moved] cells new, moved or resized; $rerouted routed nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/5_3_eco_congestion.rpt
detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -verbose 1
set handle [open $build/reports/5_3_eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "eco: $markers router markers after the repair"
write_db $build/5_3_eco.odb
