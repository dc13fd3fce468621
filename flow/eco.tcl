source flow/settings.tcl
source flow/eco_common.tcl
source flow/report.tcl
set_thread_count $thread_count

# the routed block; ECO_SOURCE names an earlier database for trials, which is
# then timed on placement estimates and leaves its results under its own name
set source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_route"}]
set stage [expr {$source eq "5_route" ? "5_3_eco" : "5_3_eco_$source"}]
read_db $build/$source.odb
source flow/load.tcl
source $tech_build/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]

# parasitics, each corner reading the extracted ones
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
proc read_parasitics {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
set spef $build/${stage}_routed.spef
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_parasitics $spef
} else {
  puts "eco: $source.odb has no detailed routes, timed on placement estimates"
  estimate_parasitics -placement
}
report_stage ${stage}_start

# Vt flavours of one cell share footprint, pins and wiring, so a swap needs no
# new routing. Flavours from the slowest to the fastest.
set flavours {R L SL}
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]

proc flavour_of {master} {
  if {[regexp {^(.+_ASAP7_75t_)(SL|L|R)$} $master -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

# cells from the slow corner's libraries, which the netlist is linked to; the
# fast corner's copies of a cell are found from these, while a cell taken from
# a fast library would be timed as fast at both corners
set lib_cells {}
foreach cell [get_lib_cells *_SS_*/*_ASAP7_75t_*] {
  dict set lib_cells [get_name $cell] $cell
}

# A swap drops the wire of the nets on the cell's inputs from the timer (in a
# trial on placement estimates, the pin's wire delay went to zero and stayed so
# after the swap back), so each swap estimates the cell's nets again, and on
# extracted parasitics every round ends by reading them again.
proc renew_parasitics {inst} {
  global routed
  if {$routed} return
  foreach pin [get_pins -of_objects $inst] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      est::estimate_parasitic_net $net
    }
  }
}
proc swap {inst master} {
  global lib_cells
  replace_cell $inst [dict get $lib_cells $master]
  renew_parasitics $inst
}

# wns and tns of one check at its corner: setup at the slow, hold at the fast
proc check_state {check} {
  global slow fast
  if {$check eq "setup"} {
    list [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
  } else {
    list [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]
  }
}

proc timing_state {} {
  concat [check_state setup] [check_state hold]
}

# path ends live until the next search, so callers take names from them at once
proc failing_paths {check} {
  if {$check eq "setup"} {
    find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack
  } else {
    find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack
  }
}

# cells along each failing path, worst path first: the capturing flop, the data
# path back to the launching flop, and the flop itself. The path's pins run from
# its end, and the clock network behind the launching flop stays as it is, like
# clock gates, which drive clock nets.
proc path_cells {path_ends} {
  set cells {}
  foreach path_end $path_ends {
    set pins [[$path_end path] pins]
    foreach pin $pins {
      if {[$pin is_top_level_port] || [get_property $pin is_register_clock]} break
      if {![$pin is_driver] && $pin ne [lindex $pins 0]} continue
      set inst [$pin instance]
      set name [get_full_name $inst]
      set cell [$inst liberty_cell]
      if {$cell eq "NULL" || [lsearch -exact $cells $name] >= 0} continue
      set master [get_name $cell]
      if {[string match ICG* $master] || [flavour_of $master] eq ""} continue
      lappend cells $name
    }
  }
  return $cells
}

# the flavour one step faster or slower; the capturing flop also tries the
# other way, since its setup and hold times move with it
proc next_masters {master direction is_endpoint} {
  global flavours lib_cells
  lassign [flavour_of $master] base flavour
  set index [lsearch -exact $flavours $flavour]
  set steps [expr {$direction eq "faster" ? {1 -1} : {-1 1}}]
  if {!$is_endpoint} {
    set steps [lrange $steps 0 0]
  }
  set masters {}
  foreach step $steps {
    set other [lindex $flavours [expr {$index + $step}]]
    if {$other eq "" || $index + $step < 0} continue
    if {[dict exists $lib_cells $base$other]} {
      lappend masters $base$other
    }
  }
  return $masters
}

# A swap stays only if it gains on its own check and leaves the other no
# worse: hold wns and tns at the fast corner after a setup swap, setup wns and
# tns at the slow corner after a hold swap. The other check is timed only for
# swaps that gain, since each timing update costs up to seconds.
set resolution 0.001
proc gains {before after} {
  global resolution
  lassign $before wns tns
  lassign $after new_wns new_tns
  expr {($new_wns - $wns > $resolution || $new_tns - $tns > $resolution)
    && $new_wns - $wns > -$resolution && $new_tns - $tns > -$resolution}
}
proc no_worse {before after} {
  global resolution
  lassign $before wns tns
  lassign $after new_wns new_tns
  expr {$new_tns - $tns > -$resolution && $new_wns - min($wns, 0) > -$resolution}
}

# the worst endpoints of each check give the cells tried in a round
set paths_per_round 100
set swaps {}
proc try_swaps {check round direction} {
  global swaps lib_cells
  set path_ends [failing_paths $check]
  set failing [llength $path_ends]
  set path_ends [lrange $path_ends 0 [expr {$::paths_per_round - 1}]]
  set endpoints [lmap path_end $path_ends { get_full_name [[$path_end pin] instance] }]
  set cells [path_cells $path_ends]
  set kept 0
  set tried 0
  set other [expr {$check eq "setup" ? "hold" : "setup"}]
  set own_before [check_state $check]
  set other_before [check_state $other]
  foreach name $cells {
    if {[clock seconds] > $::limit} break
    set inst [get_cells $name]
    set master [get_name [$inst liberty_cell]]
    foreach alternative [next_masters $master $direction [expr {[lsearch -exact $endpoints $name] >= 0}]] {
      swap $inst $alternative
      incr tried
      set own_after [check_state $check]
      if {[gains $own_before $own_after]} {
        set other_after [check_state $other]
        if {[no_worse $other_before $other_after]} {
          lappend swaps [list $round $check $name $master $alternative \
            [format %.2f [expr {[lindex $own_after 0] - [lindex $own_before 0]}]] \
            [format %.2f [expr {[lindex $own_after 1] - [lindex $own_before 1]}]]]
          set own_before $own_after
          set other_before $other_after
          incr kept
          break
        }
      }
      swap $inst $master
    }
  }
  return [list $kept $tried $failing]
}

# rounds until one keeps no swap, twenty at most, and none begun after the time limit
# (ECO_MINUTES, 60 by default, for the Vt swaps and the sizes together), since a flop swap on the
# routed block re-times its clock
set start [timing_state]
set limit [expr {[clock seconds] + 60 * ([info exists ::env(ECO_MINUTES)] ? $::env(ECO_MINUTES) : 60)}]
set round 0
while {$round < 20} {
  if {[clock seconds] > $limit} {
    puts "eco: time limit reached before round [expr {$round + 1}]"
    break
  }
  incr round
  set started [clock seconds]
  lassign [try_swaps setup $round faster] setup_kept setup_tried setup_failing
  lassign [try_swaps hold $round slower] hold_kept hold_tried hold_failing
  if {$routed} {
    set before [timing_state]
    read_parasitics $spef
    puts [format "eco round %d: parasitics read again, setup wns/tns and hold wns/tns moved by %s ps" $round \
      [join [lmap old $before new [timing_state] { format %.2f [expr {$new - $old}] }] /]]
  }
  lassign [timing_state] setup_wns setup_tns hold_wns hold_tns
  puts [format "eco round %d: setup wns %.1f ps, tns %.1f ps, %d failing (slow); hold wns %.1f ps, tns %.1f ps, %d failing (fast); %d setup and %d hold swaps kept of %d tried, %d s" \
    $round $setup_wns $setup_tns [llength [failing_paths setup]] $hold_wns $hold_tns [llength [failing_paths hold]] \
    $setup_kept $hold_kept [expr {$setup_tried + $hold_tried}] [expr {[clock seconds] - $started}]]
  if {$setup_kept + $hold_kept == 0} break
}

puts "eco: [llength $swaps] cells swapped"

# Sizes, once the Vt swaps stop gaining: each combinational cell on the failing setup paths tries
# the other drive strengths of its own function and flavour, and takes the one that gains most on
# setup with hold no worse. A size changes the cell's outline, so the ECO route stage
# (flow/eco_route.tcl) legalises the resized cells and routes their nets again. Here the nets keep
# their extracted wiring, with the new pin capacitances from the library. Cells that the repair
# stages may not use stay out, as do clock gates and the clock network; scan flops take the other
# sizes of the scan flop (SDFHx1 to SDFHx4, same pins).
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL* ASYNC*}
proc size_of {master} {
  if {[regexp {^(.+?)x(p?[0-9]+f?)_ASAP7_75t_(SL|L|R)$} $master -> function size flavour]} {
    return [list $function $size $flavour]
  }
  return {}
}
proc pin_names {master} {
  lsort [lmap term [[[ord::get_db] findMaster $master] getMTerms] { $term getName }]
}
proc other_sizes {master} {
  global lib_cells dont_use
  lassign [size_of $master] function size flavour
  if {$function eq ""} {
    return {}
  }
  set pins [pin_names $master]
  set sizes {}
  foreach name [lsort [dict keys $lib_cells ${function}x*_ASAP7_75t_$flavour]] {
    if {$name eq $master || [lindex [size_of $name] 0] ne $function} continue
    # a scan flop may take another size of its own kind, which the repair stages may not insert
    if {$function ne "SDFH" && [lsearch -exact [lmap pattern $dont_use { string match $pattern $name }] 1] >= 0} continue
    if {[[ord::get_db] findMaster $name] eq "NULL" || [pin_names $name] ne $pins} continue
    lappend sizes $name
  }
  return $sizes
}
proc try_sizes {round} {
  global swaps
  set path_ends [failing_paths setup]
  set failing [llength $path_ends]
  set path_ends [lrange $path_ends 0 [expr {$::paths_per_round - 1}]]
  set cells [path_cells $path_ends]
  set kept 0
  set tried 0
  set own_before [check_state setup]
  set other_before [check_state hold]
  foreach name $cells {
    if {[clock seconds] > $::limit} break
    set inst [get_cells $name]
    set master [get_name [$inst liberty_cell]]
    if {[string match ICG* $master] || ([[[sta::sta_to_db_inst $inst] getMaster] isSequential] && ![string match SDFH* $master])} continue
    set best {}
    foreach alternative [other_sizes $master] {
      swap $inst $alternative
      incr tried
      set own_after [check_state setup]
      # best by tns, then by wns; best holds the cell, wns and tns
      if {[gains $own_before $own_after] && ($best eq "" || [lindex $own_after 1] > [lindex $best 2] + $::resolution
          || (abs([lindex $own_after 1] - [lindex $best 2]) <= $::resolution && [lindex $own_after 0] > [lindex $best 1] + $::resolution))} {
        set other_after [check_state hold]
        if {[no_worse $other_before $other_after]} {
          set best [list $alternative {*}$own_after $other_after]
        }
      }
      swap $inst $master
    }
    if {$best ne ""} {
      lassign $best alternative wns tns other_after
      swap $inst $alternative
      lappend swaps [list $round size $name $master $alternative \
        [format %.2f [expr {$wns - [lindex $own_before 0]}]] [format %.2f [expr {$tns - [lindex $own_before 1]}]]]
      set own_before [check_state setup]
      set other_before [check_state hold]
      incr kept
    }
  }
  return [list $kept $tried $failing]
}

# rounds of sizes until one keeps none, ten at most, within the same time limit
set size_round 0
while {$size_round < 10 && [lindex [check_state setup] 0] < 0} {
  if {[clock seconds] > $limit} {
    puts "eco: time limit reached before size round [expr {$size_round + 1}]"
    break
  }
  incr size_round
  set started [clock seconds]
  lassign [try_sizes [expr {$round + $size_round}]] size_kept size_tried size_failing
  if {$routed} {
    read_parasitics $spef
  }
  lassign [timing_state] setup_wns setup_tns hold_wns hold_tns
  puts [format "eco size round %d: setup wns %.1f ps, tns %.1f ps, %d failing (slow); hold wns %.1f ps, tns %.1f ps (fast); %d sizes kept of %d tried, %d s" \
    $size_round $setup_wns $setup_tns [llength [failing_paths setup]] $hold_wns $hold_tns $size_kept $size_tried [expr {[clock seconds] - $started}]]
  if {$size_kept == 0} break
}
set resized [llength [lsearch -all -index 1 $swaps size]]
puts "eco: $resized cells resized"

# Clock moves, once sizes stop gaining: a register that launches a failing setup path may take
# its clock pin to another net of the same tree nearby, where the clock arrives earlier. A
# candidate net is driven by a buffer, has a load within 15 um of the register, and its path up
# to the clock port passes the same clock gates as the register's own net; the delay chains of the
# tree builder and of useful skew are left out. The move stays if setup gains with hold no worse, and a
# register on a port path must stay within the port skew limit of the specification's clock
# tree section (5% of the period from the mean of the port registers) with 5 ps to spare. In
# this session the moved pin has no extracted wire, so the timer places it at its driver's
# output, up to the leaf's wire delay early: the register's own launched paths gain a little
# less than timed, and the hold of the paths it captures is a little better than timed. The ECO
# route stage routes both nets again. To allow for that, the clock at the nearest load counts:
# the wire delay from the driver to that load at the slow corner is added to the register's new
# arrival in the port check and taken off the slack of the paths it launches, and the worst setup
# slack so corrected must still gain.
set port_registers {}
foreach pin [get_fanout -from [get_ports {alloc_valid alloc_port[*] alloc_data[*] ring_in_*}] -endpoints_only -flat] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [get_ports {alloc_ready alloc_credit[*] port*_data[*] ring_out_*}] -startpoints_only -flat] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
proc gate_key {net} {
  for {set step 0} {$step < 64} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? "port [[lindex $bterms 0] getName]" : "none"}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      return "gate [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return none
    }
  }
  return none
}
proc is_leaf {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
    && ![regexp {^(delaynet|skewnet)_} [$net getName]]}]
}
set block [ord::get_db_block]
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [string first "\\" [$net getName]] < 0 && [is_leaf $net]} {
    lappend leaf_nets $net
  }
}
proc nearby_leaves {inst own} {
  global leaf_nets
  lassign [$inst getLocation] x y
  set limit [expr {15 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set key [gate_key $own]
  set found {}
  foreach net $leaf_nets {
    if {$net eq $own} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] lx ly
      if {abs($lx - $x) + abs($ly - $y) <= $limit} {
        if {[gate_key $net] eq $key} {
          lappend found [list $net $iterm]
        }
        break
      }
    }
  }
  return $found
}
# arrival at a register's clock pin at the slow corner, ps, and the port mean and limit
proc sta_pin {iterm} {
  set end "/[[$iterm getMTerm] getName]"
  foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] {
    if {[string match *$end [get_full_name $pin]]} {
      return $pin
    }
  }
  error "eco: no timing pin for [[$iterm getInst] getName]$end"
}
proc slow_arrival {iterm} {
  sta::worst_slack_cmd max
  set pin [sta_pin $iterm]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set values {}
  dict for {clock corners} $times {
    lappend values [sta::time_sta_ui [dict get $corners slow]]
  }
  return [lindex $values 0]
}
proc port_band {} {
  set name clk_core
  lassign [::clock_arrival::measure $name] name pins means
  set mean_sum 0.0
  set count 0
  dict for {pin corners} $pins {
    if {[dict exists $::port_registers [get_full_name [$pin instance]]]} {
      set mean_sum [expr {$mean_sum + [sta::time_sta_ui [dict get $corners slow]]}]
      incr count
    }
  }
  set limit [expr {0.05 * [get_property [get_clocks $name] period]}]
  return [list [expr {$count ? $mean_sum / $count : 0.0}] $limit]
}
proc try_clock_moves {round} {
  global swaps port_registers
  set path_ends [failing_paths setup]
  set path_ends [lrange $path_ends 0 [expr {$::paths_per_round - 1}]]
  set launchers {}
  foreach path_end $path_ends {
    # the path's pins run from its end back through the launching register into the clock tree
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} break
      if {[get_property $pin is_register_clock]} {
        set name [get_full_name [$pin instance]]
        if {[lsearch -exact $launchers $name] < 0} {
          lappend launchers $name
        }
        break
      }
    }
  }
  set kept 0
  set tried 0
  foreach name $launchers {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set iterm [clock_pin $inst]
    if {$iterm eq "NULL" || [$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} continue
    set own [$iterm getNet]
    # the list of changes is read back as Tcl words, which drop the escapes of bus names
    if {[string first "\\" [$own getName]] >= 0} continue
    set is_port [dict exists $port_registers $name]
    if {$is_port} {
      lassign [port_band] mean limit
    }
    set own_before [check_state setup]
    set other_before [check_state hold]
    set best {}
    foreach candidate [nearby_leaves $inst $own] {
      lassign $candidate net nearest
      set at_load [slow_arrival $nearest]
      set at_driver [slow_arrival [$net getFirstOutput]]
      if {$at_load eq "" || $at_driver eq ""} continue
      set wire [expr {$at_load - $at_driver}]
      $iterm disconnect
      $iterm connect $net
      incr tried
      set own_after [check_state setup]
      # the worst setup slack of the paths the register launches, less the wire, bounds the gain
      set path_end [lindex [find_timing_paths -path_delay max -scenes slow -from [sta_pin $iterm] -group_path_count 1] 0]
      set launched [expr {$path_end eq "" ? 1e9 : [sta::time_sta_ui [$path_end slack]]}]
      set fits [expr {min([lindex $own_after 0], $launched - $wire) > [lindex $own_before 0] + $::resolution}]
      if {$is_port} {
        set fits [expr {$fits && abs([slow_arrival $iterm] + $wire - $mean) <= $limit - 5.0}]
      }
      if {$fits && [gains $own_before $own_after] && ($best eq "" || [lindex $own_after 1] > [lindex $best 2] + $::resolution
          || (abs([lindex $own_after 1] - [lindex $best 2]) <= $::resolution && [lindex $own_after 0] > [lindex $best 1] + $::resolution))} {
        set other_after [check_state hold]
        if {[no_worse $other_before $other_after]} {
          set best [list $net {*}$own_after]
        }
      }
      $iterm disconnect
      $iterm connect $own
    }
    if {$best ne ""} {
      lassign $best net wns tns
      $iterm disconnect
      $iterm connect $net
      lappend swaps [list $round clock $name [$own getName] [$net getName] \
        [format %.2f [expr {$wns - [lindex $own_before 0]}]] [format %.2f [expr {$tns - [lindex $own_before 1]}]]]
      incr kept
    }
  }
  return [list $kept $tried [llength $launchers]]
}
# one round, after the time limit too, since it takes about a minute, and since a moved pin's
# missing wire would mislead any later round
set clock_round 0
if {[lindex [check_state setup] 0] < 0} {
  incr clock_round
  set started [clock seconds]
  lassign [try_clock_moves [expr {$round + $size_round + $clock_round}]] clock_kept clock_tried launchers
  lassign [timing_state] setup_wns setup_tns hold_wns hold_tns
  puts [format "eco clock round %d: setup wns %.1f ps, tns %.1f ps, %d failing (slow); hold wns %.1f ps, tns %.1f ps (fast); %d moves kept of %d tried for %d launching registers, %d s" \
    $clock_round $setup_wns $setup_tns [llength [failing_paths setup]] $hold_wns $hold_tns $clock_kept $clock_tried $launchers [expr {[clock seconds] - $started}]]
}
puts "eco: [llength [lsearch -all -index 1 $swaps clock]] clock pins moved"


# each Vt swap must keep the cell's outline and pins, each size its height and pins (a cell may
# take a Vt swap and then a size, so each entry is judged by its own two cells)
foreach swap $swaps {
  lassign $swap round check name from to
  if {$check eq "clock"} continue
  set master [[ord::get_db] findMaster $to]
  set old [[ord::get_db] findMaster $from]
  if {($check ne "size" && [$master getWidth] != [$old getWidth]) || [$master getHeight] != [$old getHeight]
      || [pin_names $to] ne [pin_names $from]} {
    error "eco: $name changed its outline or pins from $from to $to"
  }
}
# and the cells end as the last entry for each left them
set last {}
foreach swap $swaps {
  lassign $swap round check name from to
  if {$check ne "clock"} {
    dict set last $name $to
  }
}
dict for {name to} $last {
  if {[[[sta::sta_to_db_inst [get_cells $name]] getMaster] getName] ne $to} {
    error "eco: $name is not $to as its last change left it"
  }
}

# Timing of the result on parasitics annotated afresh: the SPEF again, since the
# wiring is unchanged (final extracts it anew), or new placement estimates.
# Where either check ends worse than it began, every swap is undone and the
# block goes on as routed.
if {$routed} {
  read_parasitics $spef
} else {
  estimate_parasitics -placement
}
set undone 0
lassign $start setup_wns setup_tns hold_wns hold_tns
lassign [timing_state] new_setup_wns new_setup_tns new_hold_wns new_hold_tns
puts [format "eco: setup wns %.1f to %.1f ps, tns %.1f to %.1f ps (slow); hold wns %.1f to %.1f ps, tns %.1f to %.1f ps (fast)" \
  $setup_wns $new_setup_wns $setup_tns $new_setup_tns $hold_wns $new_hold_wns $hold_tns $new_hold_tns]
if {$new_setup_wns < $setup_wns - $resolution || $new_setup_tns < $setup_tns - $resolution
    || $new_hold_wns < $hold_wns - $resolution || $new_hold_tns < $hold_tns - $resolution} {
  puts "eco: timing after the swaps is worse than before them, all [llength $swaps] swaps undone"
  set undone 1
  foreach swap [lreverse $swaps] {
    lassign $swap round check name from to
    if {$check eq "clock"} {
      set iterm [clock_pin [sta::sta_to_db_inst [get_cells $name]]]
      $iterm disconnect
      $iterm connect [$block findNet $from]
    } else {
      swap [get_cells $name] $from
    }
  }
  if {$routed} {
    read_parasitics $spef
  }
}
# the list of swaps that stand, in the order they were kept, which the final stage applies to
# the routed database: this session's database has been extracted, and extraction drops the
# router's patches (25 M2 shapes were missing from the GDS of run closing_b when the final
# stage read this database)
set handle [open $build/reports/${stage}_swaps.rpt w]
puts $handle "round check instance from to wns_gain_ps tns_gain_ps"
if {!$undone} {
  foreach swap $swaps {
    puts $handle [join $swap " "]
  }
}
close $handle
report_stage $stage
write_db $build/$stage.odb
