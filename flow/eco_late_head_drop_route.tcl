source flow/settings.tcl
source flow/report.tcl
set_thread_count $thread_count
set eco_build $::env(ECO_FLOW_BUILD)

read_db $eco_build/7_4_access.odb
source flow/load.tcl
set block [ord::get_db_block]

# The nets to route: every net on an added cell, which takes in the moved pins of pop, late and
# head_ok, the clock leaves, scan enables and resets that gained loads. Then the nets that
# eco/late_head_drop/unwire.txt names or matches, since the detailed router stops with DRT-1231 on
# a pin of a kept net whose wire reaches it from outside the worker's box that holds its access
# points (runs/eco_route_incremental.rst).
set nets {}
foreach inst [$block getInsts] {
  if {![regexp {^(u_slice\d/u_lane/(eco_\d+|copy_counts|early_|select_(q|prior)\$)|eco_(tap|hold)_\d+$)} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] 1
    }
  }
}
set touched [dict size $nets]
set handle [open eco/late_head_drop/unwire.txt]
set patterns {}
foreach line [split [string trim [read $handle]] \n] {
  if {$line ne "" && ![string match #* $line]} {
    dict set patterns $line 0
  }
}
close $handle
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set net_name [$net getName]
  dict for {pattern count} $patterns {
    if {$net_name eq $pattern || [string match $pattern $net_name]} {
      dict set nets $net_name 1
      dict incr patterns $pattern
    }
  }
}
dict for {pattern count} $patterns {
  if {!$count} {
    error "eco_route: no net matches $pattern"
  }
}
puts "eco_route: $touched nets touched by the ECO, [dict size $nets] nets to route"

set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment $bottom_routing_layer-$top_routing_layer 0.25

# The global route leaves the nets with wires alone, so it gives guides to the added nets only,
# and the touched nets of the block keep theirs. An incremental global route would need a global
# route earlier in its session. With new guides for every touched net, the detailed route began
# at 25,794 markers against 5,550 (runs/eco_late_head_drop.rst).
global_route -congestion_iterations 30 -congestion_report_file $eco_build/reports/7_4_route_congestion.rpt -verbose
foreach net_name [dict keys $nets] {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# the touched nets on the block whose other wires stay in place
set started [clock seconds]
if {[catch {detailed_route -no_pin_access -output_drc $eco_build/reports/7_4_route_drc.rpt -verbose 1} message]} {
  if {[regexp {Pin (\S+) does not have access point} $message -> pin]} {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    puts "eco_route: DRT-1231 on $pin; add [$net getName] to eco/late_head_drop/unwire.txt"
  }
  error "eco_route: the detailed router stopped: $message"
}
puts "eco_route: detailed route took [expr {[clock seconds] - $started}] s"

set antennas [check_antennas -report_file $eco_build/reports/7_4_route_antenna.rpt]
set handle [open $eco_build/reports/7_4_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "eco_route: $markers router markers, $antennas antenna violations, $unrouted signal nets with two or more pins and no wire"
if {$markers || $antennas || $unrouted} {
  write_db $eco_build/7_4_route_failed.odb
  error "eco_route: the route of the touched nets did not end clean"
}
write_db $eco_build/7_4_route.odb
