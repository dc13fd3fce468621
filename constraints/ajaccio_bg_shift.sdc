# times in ps, loads in fF

# clocks, every one shifting at 100 MHz
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_line -period 10000 [get_ports clk_line]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks {clk_core clk_line clk_ring}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_line clk_ring}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have typical views only, so they take twice the derate
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */$macro]
}

# scan shift, test mode on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# neighbours abut the block
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports *]

source /opt/signoff/sdc.tcl

# chains by domain: 0 to 12 core, 13 and 14 line, 15 ring
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12}
set line_chains {13 14}
set ring_chains {15}

# core domain
set outside [at_mean_arrival clk_core]
set inputs [get_ports [concat alloc_valid {alloc_port[*]} {alloc_data[*]} [lmap chain $core_chains {string cat scan_in\[$chain\]}]]]
set outputs [get_ports [concat alloc_ready {alloc_credit[*]} [lmap chain $core_chains {string cat scan_out\[$chain\]}]]]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# line domain
set outside [at_mean_arrival clk_line]
set inputs [get_ports [lmap chain $line_chains {string cat scan_in\[$chain\]}]]
set outputs [get_ports [concat {port0_data[*]} {port1_data[*]} {port2_data[*]} {port3_data[*]} [lmap chain $line_chains {string cat scan_out\[$chain\]}]]]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# ring domain
set outside [at_mean_arrival clk_ring]
set inputs [get_ports [concat ring_in_valid {ring_in_data[*]} [lmap chain $ring_chains {string cat scan_in\[$chain\]}]]]
set outputs [get_ports [concat ring_out_valid {ring_out_data[*]} [lmap chain $ring_chains {string cat scan_out\[$chain\]}]]]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# the reset inputs are asynchronous and only clear the reset synchronizers,
# so they are bounded to one core cycle with no hold relation
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_core_n rst_line_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_line_n rst_ring_n}]

# the functional crossings keep their bounds while shifting, since every chain
# stays inside one domain and the clocks are still independent
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_line]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_line]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_line] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_line] -to [get_clocks clk_core]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
