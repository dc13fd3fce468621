source flow/settings.tcl
set_thread_count $thread_count

# technology, cells and macros on the seven-layer stack
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
source flow/load.tcl

read_verilog $build/1_synth.v
link_design $top
read_sdc $::env(FLOW_SDC)

# Synthesis buffers on paths that keep 100 ps of setup at the slow corner, timed without wires,
# go before the area is measured, and the placement repair buffers those nets again where they lie.
# Removing every one of them, as the stock flow does ahead of timing-driven placement, left
# placement at -147 ps against -61 ps (runs closing_j and closing_i). remove_buffers takes no
# list of its own here: given one, it removed every buffer or none.
set unneeded {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ BUF*"] {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set path_end [lindex [find_timing_paths -path_delay max -scenes slow -through $output] 0]
  if {$path_end eq "" || [sta::time_sta_ui [$path_end slack]] > 100.0} {
    lappend unneeded [sta::sta_to_db_inst $cell]
  }
}
set removed 0
foreach inst $unneeded {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  # one that drives a port stays
  if {$input_net eq "NULL" || $output_net eq "NULL" || [$output_net getBTermCount]} continue
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
  incr removed
}
puts "floorplan: $removed synthesis buffers removed, [llength [get_cells -hierarchical -filter {ref_name =~ BUF*}]] kept"

# the outline of the RTL freeze, held fixed so that synthesis and repair settings no longer
# move it: core 371.52 x 92.88 um (6,880 sites of 0.054 um by 344 rows of 0.27 um),
# die 373.68 x 95.04 um with four rows of margin. It was sized at freeze for 52% starting
# utilization, every flop counted as its scan twin; the utilization is still printed here
set core_width 371.52
set core_height 92.88
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach lib [$db getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin [expr {4 * $row_height}]
puts [format "floorplan: instances %.1f um2, core %.3f x %.3f um, starting utilization %.1f%%" \
  $area $core_width $core_height [expr {100.0 * $area / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $tech_build/make_tracks.tcl

write_db $build/2_1_floorplan.odb
