source flow/settings.tcl
source flow/report.tcl
set_thread_count $thread_count
set build $::env(ECO_FLOW_BUILD)
file mkdir $build/reports

read_db $build/7_4_restore.odb
source flow/load.tcl

# the Vt swaps that flow/eco_late_head_drop_vt.tcl chose on the extracted route
set handle [open $build/reports/7_5_vt_swaps.rpt]
gets $handle
set applied 0
while {[gets $handle line] >= 0} {
  lassign $line round check name from to
  set inst [sta::sta_to_db_inst [get_cells $name]]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    error "eco_final: $name is not $from as the Vt pass found it"
  }
  $inst swapMaster [[ord::get_db] findMaster $to]
  incr applied
}
close $handle
puts "eco_final: $applied Vt swaps applied"

# fill as in the final stage of release 1.0
filler_placement [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/7_final.odb
write_def $build/7_final.def
write_verilog $build/7_final.v

# extracted timing of the functional mode; flow/eco_late_head_drop_timing.tcl times both modes
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_final.spef
read_spef -corner slow $build/7_final.spef
read_spef -corner fast $build/7_final.spef
report_stage 7_final
report_design_area
