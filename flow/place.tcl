source flow/settings.tcl
set_thread_count $thread_count
read_db $build/3_2_scan.odb
source flow/place_setup.tcl

# electrical and setup repair on the stitched placement
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement -verbose

# repair buffers join the supply nets that the grid stage declared
global_connect
write_db $build/3_place.odb
write_verilog $build/3_place.v

# slow corner for setup, fast for hold, ideal clocks
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $build/reports/3_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $build/reports/3_place_hold.rpt
report_design_area

# congestion estimate, not saved
global_route -allow_congestion -congestion_iterations 20 -congestion_report_file $build/reports/3_place_congestion.rpt -verbose
