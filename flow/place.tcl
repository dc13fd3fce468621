source flow/settings.tcl
set_thread_count $thread_count
read_db $build/3_2_scan.odb
source flow/place_setup.tcl

# every data input and output gets a buffer at its pin, so that no port meets logic
# directly (clock ports are left to the tree); the test controls are free here, so
# buffer_ports takes scan_en and scan_mode too
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# scan_en as a placed tree: the sinks are cut across their longer extent into groups
# of at most 32, each group gets a buffer at its centre, and the buffers are grouped
# the same way by eight, up to the port buffer. Left to repair, the
# 4,800-pin net became a chain of 68 buffers.
proc centre {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 1]
    incr y [lindex $point 2]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc bisect {points size} {
  set count [llength $points]
  if {$count <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $points]
  set groups [expr {($count + $size - 1) / $size}]
  set cut [expr {round(double($count) * (($groups + 1) / 2) / $groups)}]
  concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $size] [bisect [lrange $sorted $cut end] $size]
}

proc buffer_tree {net leaf_size upper_size prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set masters [list [$db findMaster BUFx8_ASAP7_75t_L] [$db findMaster BUFx12_ASAP7_75t_L]]
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  set level 0
  set count 0
  set size $leaf_size
  while {[llength $points] > $size} {
    set next {}
    foreach group [bisect $points $size] {
      lassign [centre $group] x y
      set master [lindex $masters [expr {$level > 0}]]
      set buffer [odb::dbInst_create $block $master ${prefix}_buf_$count]
      set output [odb::dbNet_create $block ${prefix}_net_$count]
      incr count
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm Y] connect $output
      [$buffer findITerm A] connect $net
      lappend next [list [$buffer findITerm A] $x $y]
    }
    set points $next
    set size $upper_size
    incr level
  }
  puts "place: $prefix tree of $count buffers in $level levels"
}

# the placer's own repair has already buffered scan_en: its buffers are taken out
# and every sink goes back on the port buffer's net before the tree is built
proc flatten_buffers {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      lappend sinks {*}[flatten_buffers $output]
      $iterm disconnect
      [$inst findITerm Y] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set block [ord::get_db_block]
set scan_en_net [[$block findBTerm scan_en] getNet]
set port_buffer [lindex [lmap iterm [$scan_en_net getITerms] {
  if {[$iterm isInputSignal]} { $iterm getInst } else continue
}] 0]
set root [[$port_buffer findITerm Y] getNet]
set sinks [flatten_buffers $root]
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $root
}
puts "place: scan_en has [llength $sinks] sinks"
buffer_tree $root 32 8 scan_en_tree
global_connect

# electrical and setup repair on the stitched placement. The slew margin holds data
# slew a fifth under the library's limit, which the routed wires then eat into, and no
# net drives more than 32 loads (run full_pass_a's worst path ran through a 64-load net;
# a limit of 24 left placement 25 ps worse than 32, run place_fanout)
set_max_fanout 32 [current_design]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement -verbose

# repair buffers join the supply nets that the grid stage declared
global_connect
write_db $build/3_place.odb
write_verilog $build/3_place.v

# slow corner for setup, fast for hold, ideal clocks
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $build/reports/3_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $build/reports/3_place_hold.rpt
report_design_area

# congestion estimate, not saved
global_route -allow_congestion -congestion_iterations 20 -congestion_report_file $build/reports/3_place_congestion.rpt -verbose
