source flow/settings.tcl
source flow/eco_final_common.tcl
source flow/report.tcl
set_thread_count $thread_count
# the routed, filled block before the pass's repairs (flow/eco_final_common.tcl)
read_db $build/$::eco_source.odb
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers

# The final power grid. Fed only at both ends of its M7 straps, the floorplan's grid dropped 4.4%
# on VDD and 4.6% on VSS in run closing_f, against 3%, worst at the register file of slice 1: its
# M4 supply pins reached the M5 straps at one or two vias each, and the middle rows' current ran
# up to 47 um along straps of 0.544 um on a 10.8 um pitch. The grid is therefore built again here,
# equal to the floorplan's (flow/pdn.tcl) but for two changes: M7 straps of 0.64 um, the widest
# that the deck allows (M7.W.2), on a 7.2 um pitch, the first VSS strap on its old centre and the
# ends where they were, and M5 straps at a 2.16 um pitch over each macro, which meet each of its M4 supply pins
# about every 2 um. On closing_f's final database with sign-off's powers, fed at the strap ends,
# this grid gave 2.60% on VDD and 2.38% on VSS in OpenROAD's solver as sign-off runs it; 0.544 um
# straps on the same pitch gave 2.56% on VSS, 0.64 um straps on the old pitch 3.09%, and the macro
# straps alone 3.32%. Straps of 1.0 um on the old pitch gave 2.60% and 2.49% in sign-off (run
# closing_g, first pass) and broke M7.W.2.
# The first pass builds it; the second finds it built.
if {$::eco_pass == 1} {
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name core -voltage_domains CORE -pins M7
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.64 -spacing 0.096 -pitch 7.2 -offset 2.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # the default V6 arrays stand closer than the deck's cut spacing allows
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  define_pdn_grid -name macro -macro -orient {R0 R180 MX MY} -halo {2 2 2 2} -voltage_domains CORE -default
  add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
  add_pdn_connect -grid macro -layers {M4 M5}
  add_pdn_connect -grid macro -layers {M5 M6}
  pdngen
  check_power_grid -net VDD
  check_power_grid -net VSS
}

set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment $bottom_routing_layer-$top_routing_layer 0.25

# the changes of the pass's ECO stage (reports/6_1_eco_changes.rpt or 6_4_eco_changes.rpt), with
# every other cell held in place
set handle [open $build/reports/${::eco_decide}_changes.rpt]
gets $handle
set changes {}
while {[gets $handle line] >= 0} {
  lappend changes $line
}
close $handle
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_route -start_incremental
set added {}
set swaps 0
set sizes 0
foreach change $changes {
  lassign $change kind pin cell count x y
  if {$kind eq "swap"} {
    # a Vt flavour keeps the outline, the pins and the wiring
    set inst [sta::sta_to_db_inst [get_cells $pin]]
    $inst swapMaster [[ord::get_db] findMaster $cell]
    incr swaps
    continue
  }
  if {$kind eq "size"} {
    # another size may be wider and its pins lie elsewhere, so it is legalised and its nets are
    # routed again like a new cell's
    set inst [sta::sta_to_db_inst [get_cells $pin]]
    if {![$inst swapMaster [[ord::get_db] findMaster $cell]]} {
      error "eco_final_route: $pin does not take $cell"
    }
    $inst setPlacementStatus PLACED
    lappend added $inst
    incr sizes
    continue
  }
  lappend added {*}[eco_final_insert $kind $pin $cell $count $x $y]
}
puts "eco_final_route: [llength $changes] changes, [expr {[llength $added] - $sizes}] cells added, $swaps Vt swaps, $sizes cells resized"
detailed_placement
check_placement -verbose
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# nets to route again: those on the new cells' pins, and in the first pass those with signal wires
# where the new grid has metal: on M7, and on M5 or M6 over a macro and its halo
set again {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set again [$net getName] $net
    }
  }
}
set macro_boxes {}
set halo [expr {2 * $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc over_macro {shape} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
      return 1
    }
  }
  return 0
}
# In the second pass the nets of the cells beside each new cell, clock nets aside, are routed again
# too: their pins' access points move with the new neighbour, and the router stopped on such pins
# of untouched nets (DRT-1231, scan enables of two flops beside new hold buffers) in closing_g.
set beside 0
if {$::eco_pass == 2} {
  set reach_x [expr {2 * $dbu}]
  set reach_y [expr {$dbu / 2}]
  foreach inst $added {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach_x}]
    set x1 [expr {[$box xMax] + $reach_x}]
    set y0 [expr {[$box yMin] - $reach_y}]
    set y1 [expr {[$box yMax] + $reach_y}]
    foreach other [$block getInsts] {
      set obox [$other getBBox]
      if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $again [$net getName]]} continue
        dict set again [$net getName] $net
        incr beside
      }
    }
  }
}
set on_grid 0
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [expr {$::eco_pass == 1 ? [$block getNets] : {}}] {
  if {[$net isSpecial] || [dict exists $again [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set hit 0
  $itr begin $wire
  while {!$hit && [$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set layer [odb::dbWirePathShape_layer_get $path_shape]
      set names [list [$layer getName]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via ne "NULL"} {
          set names [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
        }
      }
      if {"M7" in $names || (("M5" in $names || "M6" in $names) && [over_macro $shape])} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    dict set again [$net getName] $net
    incr on_grid
  }
}
dict for {name net} $again {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_final_route: [dict size $again] nets to route again, $on_grid of them for the new grid and $beside beside new cells"
global_route -end_incremental -congestion_report_file $build/reports/${::eco_route}_congestion.rpt

# In the first pass every signal net loses its wire and the detailed router routes the block again
# on the guides in the database, as the ECO route stage does (flow/eco_route.tcl): routing only the
# changed nets on a routed block stopped on pins without access points in run closing_c. That
# moved slack by up to 3 ps either way in run closing_g, so the second pass, with few changes,
# routes only the nets that lost their wires and keeps every other wire.
if {$::eco_pass == 1} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "eco_final_route: wires of $cleared signal nets taken off, routed again on the kept guides"
}
# In the second pass the router can stop on a pin of an untouched net that finds no access point
# among the kept wires (DRT-1231, two scan enable pins far from any new cell in closing_g). Each
# such stop takes the wires off every net that passes within 2 um of that pin's cell, and the
# router runs again on the kept guides, five times at most.
proc clear_around {pin_name} {
  global block dbu
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco_final_route: no cell $inst_name for the pin the router named"
  }
  set box [$inst getBBox]
  set reach [expr {2 * $dbu}]
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set wbox [$wire getBBox]
    if {$wbox eq "NULL"} continue
    if {[$wbox xMax] < [$box xMin] - $reach || [$wbox xMin] > [$box xMax] + $reach
        || [$wbox yMax] < [$box yMin] - $reach || [$wbox yMin] > [$box yMax] + $reach} continue
    odb::dbWire_destroy $wire
    incr cleared
  }
  puts "eco_final_route: no access point at $pin_name, wires of $cleared nets around it taken off"
}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $build/reports/${::eco_route}_drc.rpt -verbose 1} message]} break
  if {$::eco_pass != 2 || $attempt >= 5 || ![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
    error $message
  }
  clear_around $pin_name
}
set antennas [check_antennas -report_file $build/reports/${::eco_route}_antenna.rpt]
set handle [open $build/reports/${::eco_route}_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "eco_final_route: $markers router markers, $antennas antenna violations, $unrouted signal nets with two or more pins and no wire"
if {$markers || $antennas || $unrouted} {
  error "eco_final_route: the route is not clean"
}

# fill, supplies and views, as the final stage (flow/final.tcl) gives them
filler_placement [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
# the routed block, which the report stage (flow/eco_final_report.tcl) extracts and times in a
# session of its own: in run closing_g the timer crashed (signal 11 in delaysInvalidFromFanin) when
# this session read the SDC after the route
write_db $build/$::eco_route.odb
write_def $build/$::eco_route.def
write_verilog $build/$::eco_route.v
