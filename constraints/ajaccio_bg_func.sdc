# times in ps, loads in fF

# clocks, mutually asynchronous
create_clock -name clk_core -period 909 [get_ports clk_core]
create_clock -name clk_line -period 6430 [get_ports clk_line]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -setup 190 [get_clocks clk_line]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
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

# test controls held off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# neighbours abut the block
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports *]

source /opt/signoff/sdc.tcl

# allocation link
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 380 [get_ports {alloc_valid alloc_port[*] alloc_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {alloc_valid alloc_port[*] alloc_data[*]}]
set_output_delay {*}$outside -max 400 [get_ports {alloc_ready alloc_credit[*]}]
set_output_delay {*}$outside -min 0 [get_ports {alloc_ready alloc_credit[*]}]

# port outputs
set outside [at_mean_arrival clk_line]
set_output_delay {*}$outside -max 2900 [get_ports {port0_data[*] port1_data[*] port2_data[*] port3_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {port0_data[*] port1_data[*] port2_data[*] port3_data[*]}]

# register ring
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 5000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan ports with their chain's clock, as in shift mode; scan_en is 0 here, so the
# conditional SI checks of the scan flops are off and these budgets time no path
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12}
set line_chains {13 14}
set ring_chains {15}

set outside [at_mean_arrival clk_core]
set inputs [get_ports [lmap chain $core_chains {string cat scan_in\[$chain\]}]]
set outputs [get_ports [lmap chain $core_chains {string cat scan_out\[$chain\]}]]
set_input_delay {*}$outside -max 380 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 400 $outputs
set_output_delay {*}$outside -min 0 $outputs

set outside [at_mean_arrival clk_line]
set inputs [get_ports [lmap chain $line_chains {string cat scan_in\[$chain\]}]]
set outputs [get_ports [lmap chain $line_chains {string cat scan_out\[$chain\]}]]
set_input_delay {*}$outside -max 2900 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2900 $outputs
set_output_delay {*}$outside -min 0 $outputs

set outside [at_mean_arrival clk_ring]
set inputs [get_ports [lmap chain $ring_chains {string cat scan_in\[$chain\]}]]
set outputs [get_ports [lmap chain $ring_chains {string cat scan_out\[$chain\]}]]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# the reset inputs are asynchronous and only clear the reset synchronizers,
# so they are bounded to one core cycle with no hold relation
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_core_n rst_line_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_line_n rst_ring_n}]

# core to line: the staging FIFO write pointer, in Gray code, and core_line_rst,
# which tells the FIFO's line side that the core side has left its reset, through
# two-flop synchronizers. One core cycle keeps the pointer bits within one
# line-clock sample of each other, and the clocks have no hold relation.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_line]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_line]

# line to core: the staging FIFO read pointer in Gray code, with the same bound
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_line] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_line] -to [get_clocks clk_core]

# core to ring: the handshake acknowledge, and read data held until the request
# falls. One core cycle is well inside the ring synchronizer's two cycles.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# ring to core: the handshake request, and the command held until acknowledged
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
