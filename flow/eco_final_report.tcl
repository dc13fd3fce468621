source flow/settings.tcl
source flow/eco_final_common.tcl
source flow/report.tcl
set_thread_count $thread_count
# The block as the route stage (flow/eco_final_route.tcl) left it, extracted and timed in the
# sign-off mode, with each corner reading the parasitics itself and after the SDC's loads, in a
# session of its own. The first pass's report writes the parasitics that the second pass starts from
# (6_3_eco.spef, where FINAL_FROM_PASS is 2), and the second pass's report is the final database.
set final [expr {![info exists ::env(FINAL_FROM_PASS)] || $::env(FINAL_FROM_PASS) == $::eco_pass}]
set stage [expr {$final ? "6_final" : "6_3_eco"}]
set spef $build/[expr {$final ? "6_final.spef" : "6_3_eco.spef"}]
read_db $build/$::eco_route.odb
source flow/load.tcl
# the SDC is read with the parasitics in place, since its port budgets refer to the register
# nearest the mean clock arrival when it is read, and they are read again after it, for its loads
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $spef
read_spef -corner fast $spef
report_stage $stage
report_clock_skew -setup
report_clock_skew -hold
report_design_area

# the final database, netlist and DEF are the route stage's files, copied as they were written,
# since extraction drops the router's patches from the database in this session (dated now, since
# a copy keeps the date of its source, which make would take as out of date)
if {$final} {
  foreach suffix {odb def v} {
    file copy -force $build/$::eco_route.$suffix $build/6_final.$suffix
    file mtime $build/6_final.$suffix [clock seconds]
  }
}
