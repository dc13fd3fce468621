# setup and hold of one mode at both corners on a routed database and its SPEF
source flow/settings.tcl
source flow/report.tcl
set_thread_count $thread_count
set build $::env(ECO_FLOW_BUILD)
file mkdir $build/reports

read_db $::env(TIMING_DB)
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(TIMING_SPEF)
read_spef -corner fast $::env(TIMING_SPEF)
report_stage $::env(TIMING_STAGE)
