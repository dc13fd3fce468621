# Trial of an ECO route stage that routes only the changed nets on the routed block (make
# trial-eco-route, runs/eco_route_incremental.rst). It reads the routed database and the ECO
# stage's list from the flow's build folder and writes only to TRIAL_BUILD; the flow's own ECO
# route stage (flow/eco_route.tcl) is not changed by it. Its reading and applying of the ECO list
# repeats the stage's own lines rather than moving them into a file that both source, since that
# would change the inputs of the signed-off ECO and ECO route stages.
source flow/settings.tcl
source flow/eco_common.tcl
set_thread_count $thread_count
set trial $::env(TRIAL_BUILD)
# the router's marker, antenna and unrouted-net counts after a detailed route whose markers went
# to reports/<stage>_drc.rpt
proc route_result {block stage} {
  global trial
  set antennas [check_antennas -report_file $trial/${stage}_antenna.rpt]
  set handle [open $trial/${stage}_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  return [list $markers $antennas $unrouted]
}

# the preferred access points of every signal pin, by value (layer and position), since pin access
# replaces the database's access point objects
proc preferred_access_points {block} {
  set points {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set aps {}
      foreach ap [$iterm getPrefAccessPoints] {
        lappend aps [list [[$ap getLayer] getName] [$ap getPoint]]
      }
      dict set points "[$inst getName]/[[$iterm getMTerm] getName]" $aps
    }
  }
  return $points
}

# the signal pins whose preferred access points differ from the ones given, or that had none
proc access_points_changed {block stored} {
  set changed {}
  dict for {key aps} [preferred_access_points $block] {
    if {![dict exists $stored $key] || [dict get $stored $key] ne $aps} {
      set slash [string last / $key]
      set inst [$block findInst [string range $key 0 [expr {$slash - 1}]]]
      lappend changed [$inst findITerm [string range $key [expr {$slash + 1}] end]]
    }
  }
  return $changed
}

read_db $build/5_route.odb
source flow/load.tcl
# the preferred access points that the block's own route stored, which its wires end on
set stored_access [preferred_access_points [ord::get_db_block]]

# The ECO stage's list (reports/5_3_eco_swaps.rpt), applied to the routed database, which keeps
# the router's patches that the ECO stage's extraction dropped. Vt swaps keep outline, pins and
# wiring. Sizes change the outline: the resized cells are legalised with every other cell held
# where it is, and the nets on their pins lose their wires and are routed again, globally and in
# detail. A clock move takes a register's clock pin to another net of the clock tree, and both
# nets are routed again. Each change must find the cell or pin as the ECO stage found it.
set block [ord::get_db_block]
set handle [open $build/reports/5_3_eco_swaps.rpt]
gets $handle
set changes {}
while {[gets $handle line] >= 0} {
  lappend changes $line
}
close $handle
set resized {}
set moves {}
foreach change $changes {
  lassign $change round check name from to
  if {$check eq "size" && [lsearch -exact $resized $name] < 0} {
    lappend resized $name
  }
  if {$check eq "clock"} {
    lappend moves $change
  }
}
puts "eco_route: [llength $changes] changes, [llength $resized] cells resized, [llength $moves] clock pins moved"


proc apply_changes {checks} {
  global changes block
  set applied 0
  foreach change $changes {
    lassign $change round check name from to
    if {[lsearch -exact $checks $check] < 0} continue
    # by the timer's name, since the database escapes the brackets of bus registers
    set inst [sta::sta_to_db_inst [get_cells $name]]
    if {$check eq "clock"} {
      set iterm [expr {$inst eq "NULL" ? "NULL" : [clock_pin $inst]}]
      if {$iterm eq "NULL" || [[$iterm getNet] getName] ne $from || [$block findNet $to] eq "NULL"} {
        error "eco_route: the clock pin of $name is not on $from as the ECO stage found it"
      }
      $iterm disconnect
      $iterm connect [$block findNet $to]
      incr applied
      continue
    }
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
      error "eco_route: $name is not $from as the ECO stage found it"
    }
    $inst swapMaster [[ord::get_db] findMaster $to]
    incr applied
  }
  return $applied
}

# Vt swaps first; where there is no size or clock move, this database is the trial's result
puts "eco_route: [apply_changes {setup hold}] Vt swaps applied"
set vt_db $trial/5_4_eco_vt.odb
write_db $vt_db
if {![llength $resized] && ![llength $moves]} {
  file rename -force $vt_db $trial/5_4_eco_route.odb
  puts "eco_route: no size or clock move to route"
  exit
}

set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment $bottom_routing_layer-$top_routing_layer 0.25

# every cell but the resized ones held in place while the resized ones are legalised
set before {}
foreach name $resized {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  dict set before [$inst getName] [list $name [$inst getLocation]]
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "eco_route: [apply_changes size] sizes and [apply_changes clock] clock moves applied"
detailed_placement
check_placement -verbose
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set moved 0
dict for {db_name entry} $before {
  lassign $entry name location
  if {[[$block findInst $db_name] getLocation] ne $location} {
    incr moved
  }
}

# Pin access worked out again on the changed block, with its wires in place, gives the changed
# cells access points of their new masters. A pin whose preferred access points it moved, on a
# cell the ECO left alone, may no longer have an access point where its wire ends, so its net is
# routed again with the ECO's. On the block this found none, and the router still stopped with
# DRT-1231 on the scan enable pins of run closing_c (runs/eco_route_incremental.rst).
pin_access
set nets {}
set realigned 0
foreach iterm [access_points_changed [ord::get_db_block] $stored_access] {
  set net_name [[$iterm getNet] getName]
  if {![dict exists $nets $net_name]} {
    dict set nets $net_name 1
    if {![dict exists $before [[$iterm getInst] getName]]} {
      incr realigned
    }
  }
}
# nets named in TRIAL_UNWIRE, such as the net of a pin on which an earlier attempt stopped
if {[info exists ::env(TRIAL_UNWIRE)]} {
  foreach net_name $::env(TRIAL_UNWIRE) {
    if {[$block findNet $net_name] eq "NULL"} {
      error "eco_route: no net $net_name"
    }
    dict set nets $net_name 1
  }
}
# the nets on every pin of a resized cell, and both nets of a moved clock pin
foreach change $moves {
  lassign $change round check name from to
  foreach net_name [list $from $to] {
    dict set nets $net_name 1
  }
}
dict for {db_name entry} $before {
  foreach iterm [[$block findInst $db_name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] 1
    }
  }
}
puts "eco_route: [llength $resized] cells resized, $moved moved by legalisation, [llength $moves] clock pins moved, $realigned nets of untouched cells with moved access points, [dict size $nets] nets to route again"

# The incremental global route routes again the nets it is told have changed (a pin taken off
# and put back on each), takes their wires off and leaves guides for the detailed router.
global_route -start_incremental
foreach net_name [dict keys $nets] {
  set net [$block findNet $net_name]
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental -congestion_report_file $trial/5_4_eco_route_congestion.rpt
set kept 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr kept
  }
}
foreach net_name [dict keys $nets] {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr kept -1
  }
}
puts "eco_route: $kept signal nets keep their wires"

# The prepared database: every change applied, the nets above unwired with new guides. The
# detailed router routes them on the block whose other wires stay in place, on the access points
# of the pin access above (-no_pin_access), and takes the other nets' wires as they are for its
# first iterations. Where that does not end clean, or the router stops, the trial says why in
# 5_4_eco_route.full and fails.
set prep_db $trial/5_4_eco_prep.odb
write_db $prep_db
set full_flag $trial/5_4_eco_route.full
file delete $full_flag
set route_start [clock seconds]
if {[catch {detailed_route -no_pin_access -output_drc $trial/5_4_eco_route_drc.rpt -verbose 1} message]} {
  set reason "the detailed router stopped: $message"
} else {
  puts "eco_route: detailed route took [expr {[clock seconds] - $route_start}] s"
  lassign [route_result $block 5_4_eco_route] markers antennas unrouted
  puts "eco_route: $markers router markers, $antennas antenna violations, $unrouted signal nets with two or more pins and no wire"
  if {$markers == 0 && $antennas == 0 && $unrouted == 0} {
    write_db $trial/5_4_eco_route.odb
    file delete $vt_db $prep_db
    puts "eco_route: sizes and clock moves stand, routed on the block's other wires"
    exit
  }
  set reason "$markers router markers, $antennas antenna violations, $unrouted unrouted nets"
}
puts "eco_route: the route of the changed nets did not end clean ($reason)"
set handle [open $full_flag w]
puts $handle $reason
close $handle
exit 1
