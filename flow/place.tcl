source flow/settings.tcl
set_thread_count $thread_count
read_db $build/2_floorplan.odb
source flow/load.tcl
read_sdc $::env(FLOW_SDC)
source $tech_build/setRC.tcl

# the flow leaves the test controls free, unlike the sign-off modes, because
# repair skips a net under case analysis and the unbuffered slew of the
# 18,000-pin scan_en net then reaches every gate that it feeds
unset_case_analysis [get_ports {scan_en scan_mode}]

# the platform's clock wire estimate is for a thin layer; the tree will run on M5 and up
set_wire_rc -clock -layer M5
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment $bottom_routing_layer-$top_routing_layer 0.25

# cells kept out of repair, as in synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL* ASYNC*}

# global placement
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
estimate_parasitics -placement

# electrical and setup repair
repair_design
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement -verbose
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
