source flow/settings.tcl
source flow/eco_final_common.tcl
source flow/report.tcl
set_thread_count $thread_count

# The last misses of the routed, filled block (6_0_final.odb; in the second pass 6_2_eco_route.odb,
# see flow/eco_final_common.tcl), mended by buffers in front of single pins and by Vt swaps,
# decided here on the block's extracted parasitics and applied to the routed database by the
# route stage (flow/eco_final_route.tcl), which in the first pass also builds the final power
# grid. In this order:
#   - slew: a pin whose slew at the slow corner comes within 40 ps of the 320 ps limit gets a
#     buffer halfway along the line from its driver;
#   - port skew: a port register whose clock arrives more than the specification's port skew limit
#     less 8 ps before the mean arrival of its clock (slow corner, as sign-off measures it) gets
#     one to three buffers in front of its clock pin; one that arrives as late is only reported;
#   - setup: a register that captures a setup path of under 3 ps at the slow corner, and whose
#     own launched paths have slack to give, gets buffers in front of its clock pin (useful skew)
#     for 8 ps, as many as its launched paths allow with 10 ps to spare and the hold at its
#     other inputs at 0 ps or above;
#   - hold: a hold path of under 6 ps at the fast corner gets buffers at the pin of the path
#     nearest its end whose worst setup path at the slow corner keeps 15 ps to spare, so that the
#     padding delays only the short branch, for 8 ps (run closing_g, with under 2 ps for 5 ps:
#     the route stage took an SRAM address pin's path from 2 ps or more to -2.3 ps). Paths that
#     start or end at a port are
#     mended to 12 ps: their budgets refer to a register near the mean clock arrival, which
#     sign-off picks with the fast corner alone and this session with both (run closing_f: 0 ps
#     here, -5.8 ps in sign-off).
# The margins allow for the route stage, which routes every net again.
# Buffers go in one at a time, each in front of the one before, until the pin's target is met or
# the next one would break a bound; the last is then taken out again. A setup change is judged on
# setup alone, and the hold misses it makes are the hold step's, whose log lists what it cannot
# mend. A net whose pins change loses its extracted parasitics in the timer, and an unannotated
# net is timed as a wire of no delay, which hid up to 22 ps of hold at an SRAM in a trial of this
# stage. So each step judges the pins on a list taken with every routed net annotated, the new
# nets get placement estimates, and every step ends by reading the extracted parasitics again.
read_db $build/$::eco_source.odb
source flow/load.tcl
source $tech_build/setRC.tcl
set_wire_rc -clock -layer M5

# The SDC is read with the extracted parasitics in place, as sign-off reads it, since its port
# budgets refer to the register nearest the mean clock arrival when it is read (read with no
# parasitics up to run closing_h, it picked its reference on cell delays alone). It must come
# before the first estimate of the wires, after which a port command of the SDC crashes the timer
# (signal 11 in delaysInvalidFromFanin). Then placement estimates, so that the new nets can be
# estimated, and the extracted parasitics of every routed net again, also for the SDC's loads.
proc refresh {} {
  global build
  read_spef -corner slow $build/$::eco_spef
  read_spef -corner fast $build/$::eco_spef
  foreach name $::new_nets {
    est::estimate_parasitic_net [get_nets $name]
  }
}
set new_nets {}
refresh
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
refresh
report_stage ${::eco_decide}_start

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set delay_cell BUFx2_ASAP7_75t_R
set clock_cell BUFx12_ASAP7_75t_SL
set resolution 0.05
set slew_cell BUFx6f_ASAP7_75t_L

proc ps {time} {
  sta::time_sta_ui $time
}
# setup wns and tns at the slow corner, hold wns and tns at the fast one, ps
proc timing_state {} {
  global slow fast
  list [ps [sta::worst_slack_scene $slow max]] [ps [sta::total_negative_slack_scene_cmd $slow max]] \
    [ps [sta::worst_slack_scene $fast min]] [ps [sta::total_negative_slack_scene_cmd $fast min]]
}
# no wns worse than it was or below zero, whichever is lower, and no tns worse
proc no_worse {before after} {
  foreach index [lsearch -all $before *] {
    set old [lindex $before $index]
    set new [lindex $after $index]
    if {$new < min($old, 0.0) - $::resolution || ($index % 2 && $new < $old - $::resolution)} {
      return 0
    }
  }
  return 1
}
proc report_state {step} {
  lassign [timing_state] setup_wns setup_tns hold_wns hold_tns
  puts [format "eco_final: after %s, parasitics read again: setup wns %.1f ps, tns %.1f ps (slow); hold wns %.1f ps, tns %.1f ps (fast)" \
    $step $setup_wns $setup_tns $hold_wns $hold_tns]
}
# the middle of a pin's shape, um
proc pin_location_um {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc clock_pin_of {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}
# worst slack of a path to, from or through a pin, ps; 1e6 where there is none
proc worst_slack {check side pin} {
  set scene [expr {$check eq "setup" ? "slow" : "fast"}]
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set path_end [lindex [find_timing_paths -path_delay $delay -scenes $scene -$side $pin -group_path_count 1] 0]
  expr {$path_end eq "" ? 1e6 : [ps [$path_end slack]]}
}
# a path's end or start by name: a port or a pin
proc terminal {name} {
  set port [get_ports -quiet $name]
  expr {[llength $port] ? $port : [get_pins $name]}
}
proc arrival_slow {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $times {
    return [ps [dict get $corners slow]]
  }
  return ""
}
# endpoints under a slack, worst first, with the pins of their worst paths from the end back; at
# most the count given, so that a block far from closure keeps the stage's time bounded (each try
# is timed again incrementally)
proc failing_ends {check below {most 5000}} {
  set scene [expr {$check eq "setup" ? "slow" : "fast"}]
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set ends {}
  # names at once, since path ends live only until the next search
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count $most \
      -endpoint_path_count 1 -slack_max $below -sort_by_slack] {
    set pins [[$path_end path] pins]
    lappend ends [list [get_full_name [$path_end pin]] [ps [$path_end slack]] [lmap pin $pins { get_full_name $pin }]]
  }
  return $ends
}

# the changes, each one buffer or one Vt swap, in the order they stand
set changes {}
set counts [dict create slew 0 port_skew 0 setup 0 hold 0 drive 0 size 0 hold_swap 0]
# (the second pass leaves the new nets, each a few um from its buffer to its pin, without
# parasitics)
proc add_buffer {kind pin_name cell x y what} {
  global changes counts new_nets
  set inserted [eco_final_insert $kind $pin_name $cell 1 $x $y]
  set net [get_nets -of_objects [get_pins $pin_name]]
  if {$::eco_pass == 1} {
    lappend new_nets [get_full_name $net]
    est::estimate_parasitic_net $net
  }
  lappend changes [list $kind $pin_name $cell 1 [format %.3f $x] [format %.3f $y]]
  dict incr counts $what
  return $inserted
}
proc take_back {pin_name inserted what} {
  global changes counts new_nets
  eco_final_remove $pin_name $inserted
  set changes [lrange $changes 0 end-1]
  if {$::eco_pass == 1} {
    set new_nets [lrange $new_nets 0 end-1]
  }
  dict incr counts $what -1
}

# slew: pins within 40 ps of the limit, each with a buffer halfway from its driver
set_max_transition 280 [current_design]
set report [file join $build reports ${::eco_decide}_slew.rpt]
report_check_types -max_slew -violators > $report
# back to the library's limit, which sign-off judges
set_max_transition 320 [current_design]
set handle [open $report]
set slew_pins {}
while {[gets $handle line] >= 0} {
  if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name slew]} {
    lappend slew_pins [list $name $slew]
  }
}
close $handle
foreach entry $slew_pins {
  lassign $entry name slew
  set pin [get_pins $name]
  if {[get_property $pin direction] ne "input"} {
    puts "eco_final: slew at $name ($slew ps) is not at an input, left"
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  lassign [pin_location_um $pin] lx ly
  lassign [pin_location_um $driver] dx dy
  add_buffer data $name $slew_cell [expr {($lx + $dx) / 2}] [expr {($ly + $dy) / 2}] slew
  puts [format "eco_final: slew %s %.0f ps, driver %.0f um away, buffer halfway" $name $slew \
    [expr {abs($lx - $dx) + abs($ly - $dy)}]]
}
refresh
report_state slew

# port skew: the registers on port paths, scan ports included, against the mean clock arrival of
# all registers of their clock at the slow corner, as sign-off's clocks check reports them (run
# closing_f: 98 port registers of clk_core, mean 403.6 ps)
set data_inputs [get_ports {alloc_valid alloc_port[*] alloc_data[*] ring_in_* scan_in[*]}]
set data_outputs [get_ports {alloc_ready alloc_credit[*] port*_data[*] ring_out_* scan_out[*]}]
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
# and the registers that the port budgets refer to, whose clock must stay where it was when the
# SDC was read
foreach key [array names ::clock_arrival::chosen] {
  dict set port_registers [get_full_name [$::clock_arrival::chosen($key) instance]] 1
}
# {mean limit {pin arrival}...} of one clock at the slow corner, ps
proc port_band {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means slow]} {
    return {}
  }
  set arrivals {}
  dict for {pin corners} $pins {
    if {[dict exists $::port_registers [get_full_name [$pin instance]]]} {
      lappend arrivals [list [get_full_name $pin] [ps [dict get $corners slow]]]
    }
  }
  if {![llength $arrivals]} {
    return {}
  }
  set mean [ps [dict get $means slow]]
  set limit [expr {0.05 * [get_property [get_clocks $name] period]}]
  list $mean $limit $arrivals
}
set port_spare 8.0

foreach clock {clk_core clk_line clk_ring} {
  set band [port_band $clock]
  if {$band eq ""} continue
  lassign $band mean limit arrivals
  puts [format "eco_final: %s port registers %d, mean %.1f ps, limit %.2f ps (slow)" $clock [llength $arrivals] $mean $limit]
  foreach entry $arrivals {
    lassign $entry name arrival
    # a late one gets a clock buffer of its own fed from two levels above its leaf buffer, which
    # takes one stage out of its clock path, and keeps it where the register then lies within the
    # band (a trial that took such a clock pin to another leaf net found none that fits, and left
    # the estimator stopping on EST-0104). Run closing_i's first try left the last register of
    # scan chain 5 (u_slice1/u_queue/order[11]) 60.9 ps after the mean: the tree stage balances
    # the registers of the data ports only, and the chains are ordered after it.
    if {$arrival > $mean + $limit - $port_spare} {
      set pin [get_pins $name]
      set leaf_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {[eco_final_up_net $leaf_net] eq "NULL"} {
        puts [format "eco_final: port register clock %s at %.1f ps arrives late, %.1f ps after the mean; no buffer two levels up, left" \
          $name $arrival [expr {$arrival - $mean}]]
        continue
      }
      lassign [pin_location_um $pin] x y
      set inserted [add_buffer clockup $name $clock_cell $x $y port_skew]
      # the net two levels up has a new pin, so it is estimated too from now on
      set up_net [get_nets -of_objects [get_pins "[[lindex $inserted end] getName]/A"]]
      lappend new_nets [get_full_name $up_net]
      est::estimate_parasitic_net $up_net
      set new [arrival_slow $pin]
      if {$new < $mean - ($limit - $port_spare) || $new >= $arrival} {
        set new_nets [lrange $new_nets 0 end-1]
        [[lindex $inserted end] findITerm A] disconnect
        [[lindex $inserted end] findITerm A] connect $leaf_net
        take_back $name $inserted port_skew
        puts [format "eco_final: port register clock %s at %.1f ps arrives late, %.1f ps after the mean; %.1f ps with a buffer two levels up, left" \
          $name $arrival [expr {$arrival - $mean}] $new]
      } else {
        puts [format "eco_final: port register clock %s from %.1f to %.1f ps by a buffer two levels up, mean %.1f ps" \
          $name $arrival $new $mean]
      }
      continue
    }
    if {$arrival >= $mean - ($limit - $port_spare)} continue
    set pin [get_pins $name]
    lassign [pin_location_um $pin] x y
    set count 0
    set new $arrival
    while {$count < 3 && $new < $mean - ($limit - $port_spare)} {
      set inserted [add_buffer clock $name $delay_cell $x $y port_skew]
      set new [arrival_slow $pin]
      if {$new > $mean + $limit - $port_spare} {
        take_back $name $inserted port_skew
        break
      }
      incr count
    }
    puts [format "eco_final: port register clock %s from %.1f to %.1f ps by %d buffers, mean %.1f ps" $name $arrival [arrival_slow $pin] $count $mean]
  }
}
refresh
report_state "port skew"

# setup: later clocks at the registers that capture paths of under 3 ps, up to 8 ps, with 10 ps
# kept on the paths they launch; port registers keep their clocks
# (second pass: under 1.5 ps, up to 5 ps)
# each step takes at most the 400 worst endpoints a round, the Vt step the 100 worst (run
# closing_h entered this stage with setup far from met)
set ends_most 400
set swap_ends_most 100
set setup_below [expr {$::eco_pass == 1 ? 3.0 : 1.5}]
set setup_target [expr {$::eco_pass == 1 ? 8.0 : 5.0}]
set launch_spare 10.0
# worst hold slack at the fast corner at a register's inputs other than its clock, ps. A later
# clock takes hold from each of them, and the hold step mends only paths with a pin that has
# setup to give, so a clock buffer is kept only while this stays at 0 or above (run closing_h:
# without this bound, three buffers took the passed bits of one queue from -55 ps of setup to
# +9 ps and their hold to -67 ps, which the hold step could not mend)
proc data_hold {cell clock_name} {
  set worst 1e6
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_full_name $pin] eq $clock_name} continue
    set worst [expr {min($worst, [worst_slack hold to $pin])}]
  }
  return $worst
}
proc skew_setup {label} {
  global ends_most setup_below setup_target port_registers delay_cell launch_spare
  for {set round 1} {$round <= 2} {incr round} {
    set kept 0
    foreach end [failing_ends setup $setup_below $ends_most] {
      lassign $end name slack
      if {[llength [get_ports -quiet $name]]} continue
      set pin [get_pins $name]
      set cell [get_cells -of_objects $pin]
      if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
      if {[dict exists $port_registers [get_full_name $cell]]} continue
      set clock_pin [clock_pin_of $cell]
      if {$clock_pin eq ""} continue
      set clock_name [get_full_name $clock_pin]
      set launched [worst_slack setup from $clock_pin]
      lassign [pin_location_um $clock_pin] x y
      set count 0
      set new_slack $slack
      set new_launched $launched
      while {$count < 4 && $new_slack < $setup_target} {
        set inserted [add_buffer clock $clock_name $delay_cell $x $y setup]
        set after_launched [worst_slack setup from [get_pins $clock_name]]
        if {$after_launched < $launch_spare || [data_hold $cell $clock_name] < 0.0} {
          take_back $clock_name $inserted setup
          break
        }
        incr count
        set new_launched $after_launched
        set new_slack [worst_slack setup to $pin]
      }
      if {$count} {
        incr kept
        puts [format "eco_final: setup %s %.1f to %.1f ps, %d buffers at its clock (launched %.1f to %.1f ps)" \
          $name $slack $new_slack $count $launched $new_launched]
      }
    }
    refresh
    report_state "$label round $round"
    if {!$kept} break
  }
}
skew_setup setup

# setup, second means: faster Vt flavours of the cells on the paths still under 8 ps, up to 10 ps,
# nearest the end first, each kept where the path gains and hold at the fast corner is no worse;
# a flavour keeps the cell's outline, pins and wiring. These steps and the two after them work on
# paths that the skew step leaves alone, since the route stage moved run closing_i's paths by up
# to 5 ps (u_config.command_addr[5] to ring_rdata[4] went from over 3 ps here to -4.0 ps).
set path_below [expr {$::eco_pass == 1 ? 8.0 : 1.5}]
set path_target [expr {$::eco_pass == 1 ? 10.0 : 5.0}]
set flavours {R L SL}
set lib_cells {}
foreach cell [get_lib_cells *_SS_*/*_ASAP7_75t_*] {
  dict set lib_cells [get_name $cell] $cell
}
proc faster_master {master} {
  if {![regexp {^(.+_ASAP7_75t_)(SL|L|R)$} $master -> base flavour]} {
    return ""
  }
  set next [lindex $::flavours [expr {[lsearch -exact $::flavours $flavour] + 1}]]
  expr {$next ne "" && [dict exists $::lib_cells $base$next] ? "$base$next" : ""}
}
proc slower_master {master} {
  if {![regexp {^(.+_ASAP7_75t_)(SL|L|R)$} $master -> base flavour]} {
    return ""
  }
  set index [lsearch -exact $::flavours $flavour]
  if {$index < 1} {
    return ""
  }
  set next [lindex $::flavours [expr {$index - 1}]]
  expr {[dict exists $::lib_cells $base$next] ? "$base$next" : ""}
}
proc swap_cell {name master} {
  replace_cell [get_cells $name] [dict get $::lib_cells $master]
}
set swapped 0
proc vt_swaps {label} {
  global path_below swap_ends_most path_target changes resolution counts swapped
  foreach end [failing_ends setup $path_below $swap_ends_most] {
    lassign $end name slack pins
    set before [timing_state]
    foreach pin_name [lrange $pins 1 end] {
      if {$slack >= $path_target} break
      if {[llength [get_ports -quiet $pin_name]]} break
      set pin [get_pins $pin_name]
      if {[get_property $pin is_register_clock]} break
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      set master [get_name [get_lib_cells -of_objects $cell]]
      if {[string match ICG* $master] || [string match *DFF* $master] || [string match SDF* $master]} continue
      set faster [faster_master $master]
      if {$faster eq ""} continue
      swap_cell $cell_name $faster
      set new_slack [worst_slack setup to [terminal $name]]
      set after [timing_state]
      if {$new_slack > $slack + $resolution && [lindex $after 2] >= min([lindex $before 2], 0.0) - $resolution
          && [lindex $after 3] >= [lindex $before 3] - $resolution} {
        lappend changes [list swap $cell_name $faster 0 0 0]
        incr swapped
        puts [format "eco_final: setup %s %.1f to %.1f ps, %s from %s to %s" $name $slack $new_slack $cell_name $master $faster]
        set slack $new_slack
        set before $after
      } else {
        swap_cell $cell_name $master
      }
    }
  }
  dict set counts swap $swapped
  refresh
  report_state "$label"
}

# setup, third means: other drive strengths of the cells on those paths, of the same function and
# flavour, nearest the end first; the one that gains most on the path is kept where the block's
# timing is no worse. The route stage lets a resized cell move to the nearest free sites and routes
# its nets again. The Vt swaps, the sizes and the driver buffers run in up to three rounds, until
# one keeps nothing, since each change moves the worst path of its endpoint.
proc size_of {master} {
  if {[regexp {^(.+?)x(p?[0-9]+f?)_ASAP7_75t_(SL|L|R)$} $master -> function size flavour]} {
    return [list $function $size $flavour]
  }
  return {}
}
proc pin_names {master} {
  lsort [lmap term [[[ord::get_db] findMaster $master] getMTerms] { $term getName }]
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL* ASYNC*}
proc other_sizes {master} {
  lassign [size_of $master] function size flavour
  if {$function eq ""} {
    return {}
  }
  set pins [pin_names $master]
  set sizes {}
  foreach name [lsort [dict keys $::lib_cells ${function}x*_ASAP7_75t_$flavour]] {
    if {$name eq $master || [lindex [size_of $name] 0] ne $function} continue
    if {[lsearch -exact [lmap pattern $::dont_use { string match $pattern $name }] 1] >= 0} continue
    if {[[ord::get_db] findMaster $name] eq "NULL" || [pin_names $name] ne $pins} continue
    lappend sizes $name
  }
  return $sizes
}
set resized 0
set drives 0
for {set size_round 1} {$size_round <= 3} {incr size_round} {
  set kept_before [expr {$swapped + $resized + $drives}]
  vt_swaps "Vt swaps round $size_round"
  set sized {}
  foreach end [failing_ends setup $path_below $swap_ends_most] {
    lassign $end name slack pins
    foreach pin_name [lrange $pins 1 end] {
      if {$slack >= $path_target} break
      if {[llength [get_ports -quiet $pin_name]]} break
      set pin [get_pins $pin_name]
      if {[get_property $pin is_register_clock]} break
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      if {[dict exists $sized $cell_name]} continue
      dict set sized $cell_name 1
      if {[[sta::sta_to_db_inst $cell] getMaster] eq "NULL" || [[[sta::sta_to_db_inst $cell] getMaster] isSequential]} continue
      set master [get_name [get_lib_cells -of_objects $cell]]
      set before [timing_state]
      set best ""
      set best_slack $slack
      foreach other [other_sizes $master] {
        swap_cell $cell_name $other
        set new_slack [worst_slack setup to [terminal $name]]
        if {$new_slack > $best_slack + $resolution} {
          set best $other
          set best_slack $new_slack
        }
        swap_cell $cell_name $master
      }
      if {$best eq ""} continue
      swap_cell $cell_name $best
      if {[no_worse $before [timing_state]]} {
        lappend changes [list size $cell_name $best 0 0 0]
        incr resized
        puts [format "eco_final: setup %s %.1f to %.1f ps, %s from %s to %s" $name $slack $best_slack $cell_name $master $best]
        set slack $best_slack
      } else {
        swap_cell $cell_name $master
      }
    }
  }
  dict set counts size $resized
  refresh
  report_state "sizes round $size_round"

  # setup, fourth means: a buffer at the driver of a net on those paths whose load there sees an edge
  # slower than 45 ps at the slow corner, which then drives the net's wire (run closing_i: an
  # AOI211x1 drove 8.4 fF to one load with a 135 ps edge on the two worst paths)
  set drive_cell BUFx4f_ASAP7_75t_SL
  set drive_slew 45.0
  set driven {}
  foreach end [failing_ends setup $path_below $swap_ends_most] {
    lassign $end name slack pins
    foreach pin_name [lrange $pins 1 end] {
      if {$slack >= $path_target} break
      if {[llength [get_ports -quiet $pin_name]]} break
      set pin [get_pins $pin_name]
      if {[get_property $pin is_register_clock]} break
      if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] < $drive_slew} continue
      set net [get_nets -of_objects $pin]
      if {[[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} continue
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1 || [llength [get_ports -quiet -of_objects $net]]} continue
      set driver_name [get_full_name $driver]
      if {[dict exists $driven $driver_name]} continue
      dict set driven $driver_name 1
      set before [timing_state]
      lassign [pin_location_um $driver] x y
      set inserted [eco_final_insert drive $driver_name $drive_cell 1 $x $y]
      set buffer_net [get_nets -of_objects [get_pins $driver_name]]
      foreach touched [list $buffer_net $net] {
        est::estimate_parasitic_net $touched
      }
      set new_slack [worst_slack setup to [terminal $name]]
      if {$new_slack > $slack + 1.0 && [no_worse $before [timing_state]]} {
        lappend new_nets [get_full_name $buffer_net] [get_full_name $net]
        lappend changes [list drive $driver_name $drive_cell 1 [format %.3f $x] [format %.3f $y]]
        incr drives
        puts [format "eco_final: setup %s %.1f to %.1f ps, buffer at %s (load edge %.0f ps)" $name $slack $new_slack \
          $driver_name [get_property $pin slew_max]]
        set slack $new_slack
      } else {
        eco_final_remove_drive $driver_name $inserted
        est::estimate_parasitic_net [get_nets -of_objects [get_pins $driver_name]]
      }
    }
  }
  dict set counts drive $drives
  refresh
  report_state "driver buffers round $size_round"
  if {$swapped + $resized + $drives == $kept_before} break
}
skew_setup "setup after sizes"

# setup, fifth means: an earlier clock at the register that launches a path still under 3 ps. It
# gets a clock buffer of its own fed from two levels above its leaf buffer (clockup, one stage
# fewer), kept where the path gains, the paths the register captures keep 10 ps of setup and the
# paths it launches keep hold at the fast corner at 0 ps or above, or at -3 ps or above where the
# hold step can pad the worst of them. Run closing_i's worst family
# after the steps above (u_config.g_access[9].copy_q to acc_wdata, -18.3 ps) was launched 94 ps
# after the mean clock arrival, with its captures delayed as far as their hold allowed.
proc data_setup {cell clock_name} {
  set worst 1e6
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_full_name $pin] eq $clock_name} continue
    set worst [expr {min($worst, [worst_slack setup to $pin])}]
  }
  return $worst
}
# hold figures of the hold step below, set here since the step before it asks them too
set hold_below [expr {$::eco_pass == 1 ? 6.0 : 1.0}]
set hold_target [expr {$::eco_pass == 1 ? 8.0 : 4.0}]
set port_hold_target 12.0
set setup_spare 15.0
# whether the worst hold path that a clock pin launches has a pin that the hold step can pad up to
# its target
proc hold_paddable {clock_pin} {
  set path_end [lindex [find_timing_paths -path_delay min -scenes fast -from $clock_pin -group_path_count 1] 0]
  if {$path_end eq ""} {
    return 1
  }
  set slack [ps [$path_end slack]]
  set names [lmap pin [[$path_end path] pins] { get_full_name $pin }]
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    if {[get_property $pin is_register_clock]} break
    if {[worst_slack setup through $pin] >= $::setup_spare + 2.0 * ($::hold_target - $slack)} {
      return 1
    }
  }
  return 0
}
set early 0
set tried {}
for {set round 1} {$round <= 2} {incr round} {
  set kept 0
  foreach end [failing_ends setup $setup_below $swap_ends_most] {
    lassign $end name slack pins
    # the launch register's clock pin, the first register clock pin from the end back (the pins
    # behind it are the clock network's)
    set clock_name ""
    foreach pin_name [lrange $pins 1 end] {
      if {[llength [get_ports -quiet $pin_name]]} break
      if {[get_property [get_pins $pin_name] is_register_clock]} {
        set clock_name $pin_name
        break
      }
    }
    if {$clock_name eq ""} continue
    set clock_pin [get_pins $clock_name]
    set cell [get_cells -of_objects $clock_pin]
    if {[dict exists $tried $clock_name]} continue
    dict set tried $clock_name 1
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    if {[dict exists $port_registers [get_full_name $cell]]} continue
    set leaf_net [sta::sta_to_db_net [get_nets -of_objects $clock_pin]]
    if {[eco_final_up_net $leaf_net] eq "NULL"} continue
    set captured [data_setup $cell $clock_name]
    set launched_hold [worst_slack hold from $clock_pin]
    lassign [pin_location_um $clock_pin] x y
    set inserted [add_buffer clockup $clock_name $clock_cell $x $y setup]
    set up_net [get_nets -of_objects [get_pins "[[lindex $inserted end] getName]/A"]]
    lappend new_nets [get_full_name $up_net]
    est::estimate_parasitic_net $up_net
    set new_slack [worst_slack setup to [terminal $name]]
    set new_captured [data_setup $cell $clock_name]
    set new_hold [worst_slack hold from [get_pins $clock_name]]
    if {$new_slack > $slack + $resolution && $new_captured >= min($captured, $launch_spare)
        && ($new_hold >= 0.0 || ($new_hold >= -3.0 && [hold_paddable [get_pins $clock_name]]))} {
      incr kept
      incr early
      puts [format "eco_final: setup %s %.1f to %.1f ps, launch clock %s two levels up (captured %.1f to %.1f ps, launched hold %.1f to %.1f ps)" \
        $name $slack $new_slack $clock_name $captured $new_captured $launched_hold $new_hold]
    } else {
      set new_nets [lrange $new_nets 0 end-1]
      set first [lindex $inserted end]
      [$first findITerm A] disconnect
      [$first findITerm A] connect $leaf_net
      take_back $clock_name $inserted setup
      puts [format "eco_final: setup %s %.1f ps, launch clock %s two levels up left (%.1f ps, captured %.1f ps, launched hold %.1f ps)" \
        $name $slack $clock_name $new_slack $new_captured $new_hold]
    }
  }
  refresh
  report_state "earlier launch round $round"
  if {!$kept} break
}

# setup, sixth means: an earlier clock at the clock gate in front of the launch register of a path
# still under 3 ps, by the same move at the gate's clock pin, which takes every register behind the
# gate earlier. The tree builder balances a gate's clock pin with the registers, so the registers
# behind it come the gate and its own buffers later (run closing_l: salt behind
# u_config.g_port[2].u_gate_salt about 65 ps after the mean clock arrival). The move is kept where
# the path gains, setup gets no worse anywhere and hold at the fast corner stays at -3 ps or above,
# for the hold step to pad. It runs in the second pass only, on what the first leaves, since it
# moves every register behind the gate.
proc gate_clock_pin {clock_pin} {
  set net [sta::sta_to_db_net [get_nets -of_objects $clock_pin]]
  for {set level 0} {$level < 8} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return "[[$driver getInst] getName]/CLK"
    }
    if {![string match BUF* [$master getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
if {$::eco_pass == 2} {
  set gates_moved 0
  set gates_tried {}
  foreach end [failing_ends setup $setup_below $swap_ends_most] {
    lassign $end name slack pins
    set clock_name ""
    foreach pin_name [lrange $pins 1 end] {
      if {[llength [get_ports -quiet $pin_name]]} break
      if {[get_property [get_pins $pin_name] is_register_clock]} {
        set clock_name $pin_name
        break
      }
    }
    if {$clock_name eq ""} continue
    set gate_pin [gate_clock_pin [get_pins $clock_name]]
    if {$gate_pin eq "" || [dict exists $gates_tried $gate_pin]} continue
    dict set gates_tried $gate_pin 1
    set leaf_net [sta::sta_to_db_net [get_nets -of_objects [get_pins $gate_pin]]]
    if {[eco_final_up_net $leaf_net] eq "NULL"} continue
    set before [timing_state]
    lassign [pin_location_um [get_pins $gate_pin]] x y
    set inserted [add_buffer clockup $gate_pin $clock_cell $x $y setup]
    set up_net [get_nets -of_objects [get_pins "[[lindex $inserted end] getName]/A"]]
    lappend new_nets [get_full_name $up_net]
    est::estimate_parasitic_net $up_net
    set new_slack [worst_slack setup to [terminal $name]]
    set after [timing_state]
    if {$new_slack > $slack + $resolution && [lindex $after 0] >= min([lindex $before 0], 0.0) - $resolution
        && [lindex $after 1] >= [lindex $before 1] - $resolution && [lindex $after 2] >= -3.0} {
      incr gates_moved
      puts [format "eco_final: setup %s %.1f to %.1f ps, clock gate %s two levels up (hold wns %.1f to %.1f ps)" \
        $name $slack $new_slack $gate_pin [lindex $before 2] [lindex $after 2]]
    } else {
      set new_nets [lrange $new_nets 0 end-1]
      set first [lindex $inserted end]
      [$first findITerm A] disconnect
      [$first findITerm A] connect $leaf_net
      take_back $gate_pin $inserted setup
      puts [format "eco_final: setup %s %.1f ps, clock gate %s two levels up left (%.1f ps; setup wns %.1f, tns %.1f, hold wns %.1f ps)" \
        $name $slack $gate_pin $new_slack [lindex $after 0] [lindex $after 1] [lindex $after 2]]
    }
  }
  refresh
  report_state "earlier clock gates"
}

# hold: padding at the pin of the path nearest its end whose worst setup path keeps 15 ps to spare
# once padded, for paths under 6 ps up to 8 ps, and at ports under and up to 12 ps
# (second pass: under 1 ps, up to 4 ps)
set fine_delay_cell BUFx2_ASAP7_75t_SL
set fine_target 2.0
# the first pin of a path from its end whose setup allows the padding, by a rough cost of twice the
# hold gained
proc pad_candidate {pins target slack} {
  foreach pin_name $pins {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    if {[get_property $pin is_register_clock]} break
    if {[worst_slack setup through $pin] >= $::setup_spare + 2.0 * ($target - $slack)} {
      return $pin_name
    }
  }
  return ""
}
# buffers in front of a pin until the path's hold reaches the target, each kept while the pin's
# setup keeps its spare; the count and the hold slack that result
proc pad {name candidate cell target slack {most 4}} {
  lassign [pin_location_um [get_pins $candidate]] x y
  set count 0
  set new_slack $slack
  while {$count < $most && $new_slack < $target} {
    set inserted [add_buffer data $candidate $cell $x $y hold]
    if {[worst_slack setup through [get_pins $candidate]] < $::setup_spare} {
      take_back $candidate $inserted hold
      break
    }
    incr count
    set new_slack [worst_slack hold to [terminal $name]]
  }
  list $count $new_slack
}
for {set round 1} {$round <= 4} {incr round} {
  set kept 0
  set tried 0
  foreach end [failing_ends hold $port_hold_target $ends_most] {
    lassign $end name slack pins
    # a path at a port ends there or starts at one before it reaches a register's clock pin
    set at_port [expr {[llength [get_ports -quiet $name]] > 0}]
    foreach pin_name [lrange $pins 1 end] {
      if {[llength [get_ports -quiet $pin_name]]} {
        set at_port 1
        break
      }
      if {[get_property [get_pins $pin_name] is_register_clock]} break
    }
    set target [expr {$at_port ? $port_hold_target : $hold_target}]
    if {$slack >= ($at_port ? $port_hold_target : $hold_below)} continue
    incr tried
    set candidate [pad_candidate $pins $target $slack]
    set count 0
    if {$candidate ne ""} {
      lassign [pad $name $candidate $delay_cell $target $slack] count new_slack
    }
    if {$count} {
      incr kept
      puts [format "eco_final: hold %s %.1f to %.1f ps, %d buffers at %s" $name $slack $new_slack $count $candidate]
      continue
    }
    if {$at_port} {
      puts [format "eco_final: hold %s %.1f ps, no pin on its path with setup to give" $name $slack]
      continue
    }
    if {$slack >= $fine_target} continue
    # Where no pin has the setup for the full target, slower Vt flavours of the path's cells, from
    # the end back, each kept where its own worst setup path keeps 15 ps, and then one faster pad
    # at the pin with the most setup, for 2 ps (run closing_i ended with -3.0 ps at two such paths,
    # u_slice0/u_queue/front_arrival to u_slice0/u_lane/early_position)
    foreach pin_name [lrange $pins 1 end] {
      if {$slack >= $fine_target} break
      set pin [get_pins -quiet $pin_name]
      if {$pin eq "" || [get_property $pin is_register_clock]} break
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      set master [get_name [get_lib_cells -of_objects $cell]]
      if {[string match ICG* $master] || [[[sta::sta_to_db_inst $cell] getMaster] isSequential]} continue
      set slower [slower_master $master]
      if {$slower eq ""} continue
      set before [timing_state]
      swap_cell $cell_name $slower
      set new_slack [worst_slack hold to [terminal $name]]
      set after [timing_state]
      if {$new_slack > $slack + $resolution && [worst_slack setup through $pin] >= $setup_spare
          && [lindex $after 0] >= min([lindex $before 0], 0.0) - $resolution && [lindex $after 1] >= [lindex $before 1] - $resolution} {
        lappend changes [list swap $cell_name $slower 0 0 0]
        dict incr counts hold_swap
        incr kept
        puts [format "eco_final: hold %s %.1f to %.1f ps, %s from %s to %s" $name $slack $new_slack $cell_name $master $slower]
        set slack $new_slack
      } else {
        swap_cell $cell_name $master
      }
    }
    if {$slack >= $fine_target} continue
    set candidate ""
    set most $setup_spare
    foreach pin_name $pins {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq "" || [get_property $pin direction] ne "input"} continue
      if {[get_property $pin is_register_clock]} break
      set setup [worst_slack setup through $pin]
      if {$setup > $most} {
        set candidate $pin_name
        set most $setup
      }
    }
    if {$candidate ne ""} {
      lassign [pad $name $candidate $fine_delay_cell $fine_target $slack 1] count new_slack
    }
    if {$count} {
      incr kept
      puts [format "eco_final: hold %s %.1f to %.1f ps, %d fine buffers at %s" $name $slack $new_slack $count $candidate]
    } else {
      puts [format "eco_final: hold %s %.1f ps, no pin on its path with setup to give" $name $slack]
    }
  }
  refresh
  report_state "hold round $round, $kept of $tried paths padded"
  if {!$kept} break
}

# the changes, in the order they stand, for the route stage
set handle [open $build/reports/${::eco_decide}_changes.rpt w]
puts $handle "kind pin cell count x_um y_um"
foreach change $changes {
  puts $handle [join $change " "]
}
close $handle
puts "eco_final: [llength $changes] changes: [dict get $counts slew] buffers for slew, [dict get $counts port_skew] for port skew, [dict get $counts setup] for setup, [dict get $counts drive] at drivers for setup, [dict get $counts hold] for hold, [dict get $counts swap] Vt swaps for setup, [dict get $counts size] sizes for setup and [dict get $counts hold_swap] Vt swaps for hold"
report_stage $::eco_decide
