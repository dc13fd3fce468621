# clock arrival at the fast corner on each clock net of release 1.0 that reaches a register, which
# the netlist stage reads to choose the leaves of the added registers: the leaves of the core's
# register tree take them, and every net counts for the registers that feed them
source flow/settings.tcl
set_thread_count $thread_count
read_db $build/6_final.odb
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner fast $build/6_final.spef
set block [ord::get_db_block]
# the timer's graph exists once a timing report has run
report_worst_slack -min > /dev/null
set handle [open $::env(ECO_FLOW_BUILD)/7_2_leaves.txt w]
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set total 0.0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
    set pin [get_pins [$iterm getName]]
    set arrival [get_property $pin arrival_min_rise]
    set total [expr {$total + $arrival}]
    incr sinks
  }
  if {!$sinks} continue
  puts $handle [format "%s %.1f %d" [$net getName] [expr {$total / $sinks}] $sinks]
  incr count
}
close $handle
puts "eco_leaves: $count clock nets that reach registers"
