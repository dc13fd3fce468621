source flow/settings.tcl
source flow/report.tcl
set_thread_count $thread_count
set eco_build $::env(ECO_FLOW_BUILD)

read_db $eco_build/7_2_netlist.odb
source flow/load.tcl
set block [ord::get_db_block]

# the added cells, which the netlist stage named after their lane
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(u_slice\d/u_lane/(eco_\d+|copy_counts|early_|select_(q|prior)\$)|eco_(tap|hold)_\d+$)} $name]} {
    lappend added $inst
  }
}
puts "eco_place: [llength $added] added cells"

# fill out, every cell of release 1.0 held, the added cells legalised from their first places
remove_fillers
set first {}
foreach inst $added {
  dict set first [$inst getName] [$inst getLocation]
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $first [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
check_placement -verbose

# timing from placement parasitics, then repair by sizes and Vt swaps of the added cells alone:
# every cell of release 1.0 is dont_touch, and no buffer is added, cloned or removed
set build $eco_build
file mkdir $build/reports
source $tech_build/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock M4-$top_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL* ASYNC*}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 7_3_placed
foreach inst $held {
  $inst setDoNotTouch 1
}
set masters {}
foreach inst $added {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -skip_last_gasp
set resized 0
foreach inst $added {
  if {[[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} {
    incr resized
  }
}

# Hold by buffers in front of the added cells' inputs alone: every other net is dont_touch, and
# so is every cell of release 1.0, so a buffer goes only between a driver and the added loads of
# a net that an added cell drives or reads (in run eco_e an added register read a frozen
# inverter's net and missed hold at placement by 5.7 ps). The placement estimate read run eco_d's
# worst hold 6 ps below its routed database (-16.0 against -9.8 ps, a scan row's start link), so
# a small margin here leaves some at sign-off. The buffers take the names eco_hold_N, which the
# later stages match.
set own_nets {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set own_nets [$net getName] 1
    }
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $own_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin 3 -skip_last_gasp
set hold_buffers 0
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      error "eco_place: hold repair added [$inst getName], a [[$inst getMaster] getName]"
    }
    $inst rename eco_hold_$hold_buffers
    lappend added $inst
    dict set first [$inst getName] [$inst getLocation]
    incr hold_buffers
  }
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
puts "eco_place: $hold_buffers hold buffers on the added cells' nets"
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 7_3_place
puts "eco_place: $resized added cells resized or swapped at placement"
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# displacement from the first places
set total 0
set worst 0
foreach inst $added {
  lassign [dict get $first [$inst getName]] x y
  lassign [$inst getLocation] new_x new_y
  set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / 1000.0}]
  set total [expr {$total + $distance}]
  set worst [expr {max($worst, $distance)}]
}
puts [format "eco_place: legalisation moved the added cells by %.1f um on average, %.1f um at most" \
  [expr {$total / [llength $added]}] $worst]
write_db $eco_build/7_3_place.odb
