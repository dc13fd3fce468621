# clock arrival at the fast corner on each clock net of release 1.0 that reaches a register, which
# the netlist stage reads to choose the leaves of the added registers: the leaves of the core's
# register tree take them, and every net counts for the registers that feed them. Beside it, the
# worst hold slack into the net's registers and the worst setup slack of the paths that they launch,
# since an added register makes its leaf a little later for the leaf's other registers: in run eco_d
# clkbuf_leaf_208_clk_core_regs, with two added registers, was 3.3 ps later and turned a launch with
# 4.4 ps of setup into a miss of 0.05 ps.
source flow/settings.tcl
set_thread_count $thread_count
read_db $build/6_final.odb
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
set block [ord::get_db_block]
# the timer's graph exists once a timing report has run
report_worst_slack -min > /dev/null
report_worst_slack -max > /dev/null
# a pin's slack in ps, 1e6 where no path is timed
proc pin_slack {pin kind} {
  set value [get_property $pin $kind]
  if {![string is double -strict $value] || $value > 1e6} {
    return 1e6
  }
  return $value
}
set handle [open $::env(ECO_FLOW_BUILD)/7_2_leaves.txt w]
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set total 0.0
  set sinks 0
  set hold 1e6
  set setup 1e6
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
    set pin [get_pins [$iterm getName]]
    set arrival [get_property $pin arrival_min_rise]
    set total [expr {$total + $arrival}]
    incr sinks
    set inst [$iterm getInst]
    foreach data {D SI} {
      set hold [expr {min($hold, [pin_slack [get_pins [[$inst findITerm $data] getName]] slack_min])}]
    }
    set setup [expr {min($setup, [pin_slack [get_pins [[$inst findITerm QN] getName]] slack_max])}]
  }
  if {!$sinks} continue
  puts $handle [format "%s %.1f %d %.1f %.1f" [$net getName] [expr {$total / $sinks}] $sinks $hold $setup]
  incr count
}
close $handle
puts "eco_leaves: $count clock nets that reach registers"
