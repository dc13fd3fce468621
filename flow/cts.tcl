source flow/settings.tcl
set_thread_count $thread_count
read_db $build/3_place.odb
source flow/load.tcl
read_sdc $::env(FLOW_SDC)
source $tech_build/setRC.tcl

# test controls free, as in placement
unset_case_analysis [get_ports {scan_en scan_mode}]

# the platform's clock estimate is for a thin layer, far too resistive for a tree on M5
set_wire_rc -clock -layer M5
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock M4-$top_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL* ASYNC*}
# SLVT clock buffers: the same tree in LVT sat 60 ps later on average at SS (469 against
# 410 ps), and the 5% derate past the common point grows with the latency (run cts_tree_variants)
set clock_buffer BUFx12_ASAP7_75t_SL
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macro clock pins leave their nets until the tree is built, so that the
# builder neither puts the macros on a tree of their own nor a 25 fF pin on a leaf
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins held out of the tree"

# tree, without the builder's dummy loads, for which it finds no master (CTS-0118)
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load

# every register must hang from a leaf whose sinks lie close together: a clock net
# whose register sinks span more than 24 um (half perimeter) is cut in halves across
# its longer extent until each group fits, and each group gets the driver or a copy of it at
# its centre, fed from the driver's own input. The builder left 47
# leaves of 35 to 119 um below the upper buffers of small gated subtrees and of
# clk_ring (run full_pass_a), whose register clock pins then broke the slew limit.
proc span {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc split_by_span {points limit} {
  if {[llength $points] < 2 || [span $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_by_span [lrange $sorted $half end] $limit]
}

set leaf_limit [expr {24 * $dbu}]
set split_nets 0
set leaf_copies 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set points {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  if {[llength $points] < 2 || [span $points] <= $leaf_limit} continue
  set source [[[$driver getInst] findITerm A] getNet]
  set master [[$driver getInst] getMaster]
  set groups [split_by_span $points $leaf_limit]
  foreach group $groups {
    set x 0
    set y 0
    foreach point $group {
      incr x [lindex $point 1]
      incr y [lindex $point 2]
    }
    if {$group eq [lindex $groups 0]} {
      [$driver getInst] setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      continue
    }
    set copy [odb::dbInst_create $block $master clkleaf_$leaf_copies]
    $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $copy setPlacementStatus PLACED
    set output [odb::dbNet_create $block clkleaf_net_$leaf_copies]
    $output setSigType CLOCK
    [$copy findITerm A] connect $source
    [$copy findITerm Y] connect $output
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $output
    }
    incr leaf_copies
  }
  incr split_nets
}
puts "cts: $split_nets leaf nets over 24 um split, $leaf_copies driver copies"

# every leaf driver stands at the centre of its loads: the split above moves only the
# drivers of the nets it splits, and the closing run's worst clock pin slew (84.2 ps at TT)
# was a leaf of 7 registers within 10 um whose driver stood 85 um away (run closing_a)
set moved_drivers 0
set moved_distance 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set registers 0
  set x 0
  set y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} continue
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
      incr registers
    }
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
    incr loads
  }
  if {!$registers} continue
  set x [expr {$x / $loads}]
  set y [expr {$y / $loads}]
  lassign [[$driver getInst] getLocation] dx dy
  set far [expr {abs($dx - $x) + abs($dy - $y)}]
  if {$far <= 10 * $dbu} continue
  [$driver getInst] setLocation $x $y
  incr moved_drivers
  set moved_distance [expr {max($moved_distance, $far)}]
}
puts [format "cts: %d leaf drivers moved to the centre of their loads, the furthest %.1f um" \
  $moved_drivers [expr {double($moved_distance) / $dbu}]]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# buffers below a clock net that drive registers, never through a clock gate:
# {buffer input_net output_net}
proc leaf_buffers {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      set registers 0
      foreach sink [$output getITerms] {
        if {[$sink isInputSignal] && ![regexp {^(BUF|ICG)} [[[$sink getInst] getMaster] getName]]} {
          incr registers
        }
      }
      if {$registers} {
        lappend leaves [list $inst $net $output]
      } else {
        lappend pending $output
      }
    }
  }
  return $leaves
}

proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  expr {abs($ix - $x) + abs($iy - $y)}
}

# clock latency of a pin at each corner, ps, midway between early and late
proc pin_latency {pin clock} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock]} {
    return {}
  }
  dict map {corner time} [dict get $times $clock] { sta::time_sta_ui $time }
}

proc mean_latency {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict map {corner time} $means { sta::time_sta_ui $time }
}

# each macro clock pin gets its own buffer just outside the keep-out, beside
# the leaf buffers nearest to it, so that it arrives with their registers
set db [ord::get_db]
set buffer_master [$db findMaster $clock_buffer]
set offset [expr {int(3.0 * $dbu)}]
set index 0
set macro_buffers {}
foreach entry $macro_clocks {
  lassign $entry iterm clock
  set macro [$iterm getInst]
  set pin [$iterm getBBox]
  set box [$macro getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {$x - [$box xMin] < $dbu} {
    set x [expr {[$box xMin] - $offset - [$buffer_master getWidth]}]
  } elseif {[$box xMax] - $x < $dbu} {
    set x [expr {[$box xMax] + $offset}]
  } elseif {$y - [$box yMin] < $dbu} {
    set y [expr {[$box yMin] - $offset - [$buffer_master getHeight]}]
  } else {
    set y [expr {[$box yMax] + $offset}]
  }
  set leaves [lsort -integer -index 0 [lmap leaf [leaf_buffers [$block findNet $clock]] {
    list [distance [lindex $leaf 0] $x $y] {*}$leaf
  }]]
  lassign [lindex $leaves 0] -> leaf parent_net
  set buffer [odb::dbInst_create $block $buffer_master macro_clkbuf_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block macro_clknet_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend macro_buffers [list $buffer $iterm $clock $leaf]
  incr index
}
estimate_parasitics -placement

# balance: a macro pin more than 10 ps off its registers' mean at the slow
# corner moves its buffer up a level when late, or onto the leaf net when
# early, and goes back where the move made it worse
proc macro_offsets {macro_buffers} {
  set means {}
  foreach clock {clk_core clk_line} {
    dict set means $clock [mean_latency $clock]
  }
  set offsets {}
  foreach entry $macro_buffers {
    lassign $entry buffer iterm clock leaf
    set sink [lindex [get_pins -of_objects [get_nets [[$iterm getNet] getName]] -filter "direction == input"] 0]
    set latency [pin_latency $sink $clock]
    set mean [dict get $means $clock]
    lappend offsets [dict map {corner time} $latency { expr {$time - [dict get $mean $corner]} }]
  }
  return $offsets
}

set before [macro_offsets $macro_buffers]
set moves {}
foreach entry $macro_buffers offsets $before {
  lassign $entry buffer iterm clock leaf
  set input [$buffer findITerm A]
  set old [$input getNet]
  set output [$old getFirstOutput]
  set off [dict get $offsets slow]
  if {$off > 10 && $output ne "NULL" && [string match BUF* [[[$output getInst] getMaster] getName]]} {
    set new [[[$output getInst] findITerm A] getNet]
  } elseif {$off < -10} {
    set new [[$leaf findITerm Y] getNet]
  } else {
    set new $old
  }
  $input disconnect
  $input connect $new
  lappend moves [list $old $new]
}
estimate_parasitics -placement
set after [macro_offsets $macro_buffers]
foreach entry $macro_buffers move $moves first $before second $after {
  lassign $entry buffer iterm clock leaf
  lassign $move old new
  set kept [expr {abs([dict get $second slow]) <= abs([dict get $first slow])}]
  if {!$kept} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $old
  }
  puts [format "cts: macro %s/%s on %s, %+.1f ps from the mean beside the leaf, %+.1f ps on %s, %s" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $clock [dict get $first slow] \
    [dict get $second slow] [$new getName] [expr {$kept ? "kept" : "put back"}]]
}
estimate_parasitics -placement
foreach entry $macro_buffers offsets [macro_offsets $macro_buffers] {
  lassign $entry buffer iterm clock leaf
  puts [format "cts: macro %s/%s on %s, %+.1f ps (slow) and %+.1f ps (fast) from the mean" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $clock [dict get $offsets slow] [dict get $offsets fast]]
}

# registers on port paths more than 20 ps late: those under one leaf buffer
# get a buffer of their own, fed from two levels above it, which saves one
# stage of the tree without loading the net above the leaf. A group that ends
# further from the mean than it started goes back onto its leaf.
set port_registers {}
foreach pin [get_fanout -from [get_ports {alloc_valid alloc_port[*] alloc_data[*] ring_in_*}] -endpoints_only -flat] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [get_ports {alloc_ready alloc_credit[*] port*_data[*] ring_out_*}] -startpoints_only -flat] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
proc port_offsets {clock port_registers} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [sta::time_sta_ui [dict get $means slow]]
  set offsets {}
  dict for {pin corners} $pins {
    if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
      dict set offsets [sta::sta_to_db_pin $pin] [expr {[sta::time_sta_ui [dict get $corners slow]] - $mean}]
    }
  }
  return $offsets
}

set index 0
set port_buffers {}
set starts {}
foreach clock {clk_core clk_line clk_ring} {
  set groups {}
  dict for {iterm off} [port_offsets $clock $port_registers] {
    if {$off > 20} {
      dict lappend groups [$iterm getNet] $iterm
      dict set starts $iterm $off
    }
  }
  dict for {leaf_net registers} $groups {
    set leaf [$leaf_net getFirstOutput]
    if {$leaf eq "NULL"} continue
    set parent [[[$leaf getInst] findITerm A] getNet]
    set driver [$parent getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set x 0
    set y 0
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] ix iy
      incr x $ix
      incr y $iy
    }
    set buffer [odb::dbInst_create $block $buffer_master port_clkbuf_$index]
    $buffer setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block port_clknet_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $net
    }
    lappend port_buffers [list $clock $buffer $net $leaf_net $registers]
    incr index
  }
}
estimate_parasitics -placement
set offsets {}
foreach clock {clk_core clk_line clk_ring} {
  set offsets [dict merge $offsets [port_offsets $clock $port_registers]]
}
set kept 0
foreach entry $port_buffers {
  lassign $entry clock buffer net leaf_net registers
  set before [tcl::mathfunc::max {*}[lmap iterm $registers { expr {abs([dict get $starts $iterm])} }]]
  set after [tcl::mathfunc::max {*}[lmap iterm $registers { expr {abs([dict get $offsets $iterm])} }]]
  if {$after <= $before} {
    incr kept
    continue
  }
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}
estimate_parasitics -placement
foreach clock {clk_core clk_line clk_ring} {
  set limit [expr {max(30.0, 0.05 * [get_property [get_clocks $clock] period])}]
  lassign [::clock_arrival::measure $clock] name pins means
  foreach corner {slow fast} {
    set mean [sta::time_sta_ui [dict get $means $corner]]
    set worst 0.0
    dict for {pin corners} $pins {
      if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
      set off [expr {[sta::time_sta_ui [dict get $corners $corner]] - $mean}]
      if {abs($off) > abs($worst)} {
        set worst $off
      }
    }
    puts [format "cts: %s port registers at %s, worst %+.1f ps from the mean of %.1f ps (limit %.1f)" \
      $clock $corner $worst $mean $limit]
  }
}
puts "cts: $kept of $index port clock buffers kept"

write_db $build/4_1_tree.odb
