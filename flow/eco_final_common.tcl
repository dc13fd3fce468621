# shared by the final ECO stage (flow/eco_final.tcl) and its route (flow/eco_final_route.tcl)

# A change is one line of reports/6_1_eco_changes.rpt (6_4_eco_changes.rpt in the second pass):
#   kind pin cell count x y
# that puts count cells of the buffer type cell in series in front of the load pin pin, the first at
# (x, y) um and each further one in front of the one before it; legalisation then moves each to the
# nearest free site. kind is clock where pin is a register's clock pin (the new nets are clock nets)
# and data otherwise. kind clockup puts one clock buffer in front of a register's clock pin and
# feeds it from two levels above the leaf buffer that drove the pin, which takes one stage out of
# the register's clock path (as the clock tree stage does for late port registers, flow/cts.tcl). The stage that decides a change and the route stage that applies it to the
# routed database both insert it here, so the cells and nets get the same names in both. A line
# of kind swap gives an instance and the Vt flavour of its cell that it takes (count, x and y 0), and
# one of kind size the same for another drive strength of the cell's function, which the route stage
# legalises. A line of kind drive puts one buffer of type cell at (x, y) between the output pin pin
# and every load of its net, the new net on the driver's side.
set ::eco_final_index 0

# Two passes, both in the build. The first (ECO_PASS 1, the default) starts from the filled,
# routed block (6_0_final), builds the final grid and routes every net again; the second
# (ECO_PASS 2) starts from the first's routed block (6_2_eco_route, extracted as 6_3_eco.spef) and
# routes only the nets that its own changes touch, so that it moves no other wire (the full
# route of the first moved run closing_l's worst path from +0.2 ps to -19.1 ps).
set ::eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
if {$::eco_pass == 1} {
  set ::eco_source 6_0_final
  set ::eco_spef 6_0_final.spef
  set ::eco_decide 6_1_eco
  set ::eco_route 6_2_eco_route
  set ::eco_prefix eco_final
} elseif {$::eco_pass == 2} {
  set ::eco_source 6_2_eco_route
  set ::eco_spef 6_3_eco.spef
  set ::eco_decide 6_4_eco
  set ::eco_route 6_5_eco_route
  set ::eco_prefix eco_fix
} else {
  error "eco_final: ECO_PASS is 1 or 2, not $::eco_pass"
}

proc eco_final_insert {kind pin_name cell count x y} {
  set block [ord::get_db_block]
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1} {
    error "eco_final: no single pin $pin_name"
  }
  if {$kind eq "drive"} {
    set name ${::eco_prefix}_$::eco_final_index
    incr ::eco_final_index
    insert_buffer -buffer_cell [lindex [get_lib_cells *_SS_*/$cell] 0] -net [get_nets -of_objects $pin] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[llength $loads] != 1} {
      error "eco_final: $pin_name drives [llength $loads] pins after its buffer went in, not one"
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $loads]]
    if {[[$inst getMaster] getName] ne $cell} {
      error "eco_final: the cell behind $pin_name is [[$inst getMaster] getName], not $cell"
    }
    return [list $inst]
  }
  set inserted {}
  for {set step 0} {$step < $count} {incr step} {
    set name ${::eco_prefix}_$::eco_final_index
    incr ::eco_final_index
    insert_buffer -buffer_cell [lindex [get_lib_cells *_SS_*/$cell] 0] -load_pins $pin -location [list $x $y] \
      -buffer_name ${name} -net_name ${name}_net
    # the new cell drives the pin; it is found from the pin, whatever number insert_buffer appended
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[[$inst getMaster] getName] ne $cell} {
      error "eco_final: the cell in front of $pin_name is [[$inst getMaster] getName], not $cell"
    }
    if {$kind eq "clock"} {
      [sta::sta_to_db_net [get_nets -of_objects $pin]] setSigType CLOCK
    }
    lappend inserted $inst
    # the next cell goes in front of this one
    set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  }
  if {$kind eq "clock" || $kind eq "clockup"} {
    [sta::sta_to_db_net [get_nets -of_objects $pin]] setSigType CLOCK
  }
  if {$kind eq "clockup"} {
    set first [lindex $inserted end]
    set up [eco_final_up_net [[$first findITerm A] getNet]]
    if {$up eq "NULL"} {
      error "eco_final: the clock of $pin_name has no buffer two levels above its leaf"
    }
    [$first findITerm A] disconnect
    [$first findITerm A] connect $up
  }
  return $inserted
}

# the net two levels above a leaf clock net: the input net of the buffer that drives the leaf
# driver's input net, or NULL where either driver is not a buffer
proc eco_final_up_net {leaf_net} {
  set net $leaf_net
  for {set level 0} {$level < 2} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return NULL
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return NULL
    }
  }
  return $net
}

# undo of the latest eco_final_insert: the load pin goes back to the net in front of the first
# cell, the cells and their output nets are removed, and their numbers are free again
proc eco_final_remove {pin_name inserted} {
  set ::eco_final_index [expr {$::eco_final_index - [llength $inserted]}]
  set first [lindex $inserted end]
  set source [[$first findITerm A] getNet]
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  $iterm disconnect
  foreach inst $inserted {
    set net [[$inst findITerm Y] getNet]
    foreach term [$inst getITerms] {
      $term disconnect
    }
    odb::dbInst_destroy $inst
    if {[$net getITermCount] + [$net getBTermCount] == 0} {
      odb::dbNet_destroy $net
    }
  }
  $iterm connect $source
}

# undo of an eco_final_insert of kind drive: the driver takes the loads' net back, and the buffer
# and the driver's new net are removed
proc eco_final_remove_drive {pin_name inserted} {
  set ::eco_final_index [expr {$::eco_final_index - 1}]
  set inst [lindex $inserted 0]
  set loads_net [[$inst findITerm Y] getNet]
  set driver_net [[$inst findITerm A] getNet]
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  $iterm disconnect
  foreach term [$inst getITerms] {
    $term disconnect
  }
  odb::dbInst_destroy $inst
  if {[$driver_net getITermCount] + [$driver_net getBTermCount] == 0} {
    odb::dbNet_destroy $driver_net
  }
  $iterm connect $loads_net
}
