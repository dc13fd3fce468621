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
