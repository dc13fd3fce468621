# Trial, not part of the flow: leaf balance after the tree. Late leaves are fed from one level up,
# early ones get one more SLVT buffer, three rounds. Run from a variant's folder as
# BALANCE_WINDOW=20 FLOW_BUILD=... TECH_BUILD=... FLOW_HOME=... FLOW_SDC=... openroad -exit flow/trial_leaf_balance.tcl
source flow/settings.tcl
set_thread_count 4
file copy -force $build/4_1_tree.odb $build/4_1_tree_orig.odb
read_db $build/4_1_tree_orig.odb
source flow/load.tcl
source $tech_build/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set db [ord::get_db]
set master [$db findMaster BUFx12_ASAP7_75t_SL]
set window $::env(BALANCE_WINDOW)

proc leaf_offsets {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [sta::time_sta_ui [dict get $means slow]]
  set sums {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    dict lappend sums [$net getName] [sta::time_sta_ui [dict get $corners slow]]
  }
  set offsets {}
  set spread {}
  dict for {net values} $sums {
    set avg [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set offsets $net [expr {$avg - $mean}]
  }
  set all [dict values $offsets]
  puts [format "balance: %s mean %.1f ps, %d leaves, offsets %.1f to %.1f ps, over +%s: %d, under -%s: %d" $clock $mean \
    [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $::window \
    [llength [lmap v $all {if {$v > $::window} {set v} else continue}]] $::window \
    [llength [lmap v $all {if {$v < -$::window} {set v} else continue}]]]
  return $offsets
}

set count 0
foreach round {1 2 3} {
  set moved 0
  set padded 0
  dict for {name off} [leaf_offsets clk_core] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set input [$inst findITerm A]
    set parent [$input getNet]
    if {$off > $window} {
      set upper [$parent getFirstOutput]
      if {$upper eq "NULL" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} continue
      set grand [[[$upper getInst] findITerm A] getNet]
      $input disconnect
      $input connect $grand
      incr moved
    } elseif {$off < -$window} {
      set pad [odb::dbInst_create $block $master clkpad_$count]
      set padnet [odb::dbNet_create $block clkpad_net_$count]
      $padnet setSigType CLOCK
      lassign [$inst getLocation] x y
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      [$pad findITerm A] connect $parent
      [$pad findITerm Y] connect $padnet
      $input disconnect
      $input connect $padnet
      incr count
      incr padded
    }
  }
  puts "balance: round $round, $moved leaves moved up, $padded padded"
  estimate_parasitics -placement
}
leaf_offsets clk_core
detailed_placement
write_db $build/4_1_tree.odb
