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

# core sized for the starting utilization, with every flop already counted as
# its scan twin because the swap follows in this stage
set utilization 0.52
set aspect 0.25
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
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_height [expr {round(sqrt($area / $utilization * $aspect) / $row_height) * $row_height}]
set core_width [expr {round($core_height / $aspect / $site_width) * $site_width}]
set margin [expr {4 * $row_height}]
puts [format "floorplan: instances %.1f um2, core %.3f x %.3f um" $area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $tech_build/make_tracks.tcl

write_db $build/2_1_floorplan.odb
