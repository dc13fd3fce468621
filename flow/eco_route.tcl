source flow/settings.tcl
source flow/eco_common.tcl
set_thread_count $thread_count
read_db $build/5_route.odb
source flow/load.tcl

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

# Vt swaps first; this database is what the stage gives where there is no size, or where the
# resized cells do not route clean
puts "eco_route: [apply_changes {setup hold}] Vt swaps applied"
set vt_db $build/5_4_eco_vt.odb
write_db $vt_db
if {![llength $resized] && ![llength $moves]} {
  file rename -force $vt_db $build/5_4_eco_route.odb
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

global_route -start_incremental
puts "eco_route: [apply_changes size] sizes and [apply_changes clock] clock moves applied"
detailed_placement
check_placement -verbose
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# the nets on every pin of a resized cell, and both nets of a moved clock pin, lose their wires,
# which the incremental global route then routes again, with guides for the detailed router
set nets {}
foreach change $moves {
  lassign $change round check name from to
  foreach net_name [list $from $to] {
    if {[lsearch -exact $nets $net_name] < 0} {
      lappend nets $net_name
      set wire [[$block findNet $net_name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
set moved 0
dict for {db_name entry} $before {
  lassign $entry name location
  set inst [$block findInst $db_name]
  if {[$inst getLocation] ne $location} {
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets [$net getName]] < 0} {
      lappend nets [$net getName]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
puts "eco_route: [llength $resized] cells resized, $moved moved by legalisation, [llength $moves] clock pins moved, [llength $nets] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/5_4_eco_route_congestion.rpt

# Every signal net then loses its wire, and the detailed router routes the block again on the
# guides in the database: the global route's for the nets the ECO left alone, the incremental
# global route's for the rest. Routing only the changed nets on the routed block stopped in
# run closing_c, twice, on a scan enable pin of a net the ECO had not touched that had no access
# point (DRT-1231), and each retry in the same session began with the markers of the one before.
# Routing all nets on the kept guides repeats the block's own clean route.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco_route: wires of $cleared signal nets taken off, routed again on the kept guides"
detailed_route -output_drc $build/reports/5_4_eco_route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $build/reports/5_4_eco_route_antenna.rpt]
set handle [open $build/reports/5_4_eco_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "eco_route: $markers router markers, $antennas antenna violations, $unrouted signal nets with two or more pins and no wire"

# only a clean route stands; otherwise the stage gives the database with the Vt swaps alone
if {$markers == 0 && $antennas == 0 && $unrouted == 0} {
  write_db $build/5_4_eco_route.odb
  file delete $vt_db
  puts "eco_route: sizes and clock moves stand"
} else {
  file rename -force $vt_db $build/5_4_eco_route.odb
  puts "eco_route: the sizes and clock moves did not route clean, the database with the Vt swaps alone stands"
}
