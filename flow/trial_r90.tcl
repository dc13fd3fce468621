set platform $::env(FLOW_HOME)/platforms/asap7
set tech_build $::env(TECH_BUILD)
set out [expr {[info exists ::env(TRIAL_BUILD)] ? $::env(TRIAL_BUILD) : "build/trial_r90"}]
set shift_sites [expr {[info exists ::env(TRIAL_SHIFT)] ? $::env(TRIAL_SHIFT) : 0}]
file mkdir $out
set_thread_count 4
set start [clock seconds]

# one bank with a flop or buffer on every signal pin: read flops take rd_out,
# write flops feed wd_in from them, and the controls come from the read flops too
set flop DFFHQNx1_ASAP7_75t_L
set netlist [open $out/trial_r90.v w]
puts $netlist "module trial_r90 (clk);"
puts $netlist "  input clk;"
puts $netlist "  wire macro_clk;"
puts $netlist "  wire \[127:0\] read_data, read_q, write_q;"
puts $netlist "  wire \[9:0\] control_q;"
puts $netlist "  BUFx4_ASAP7_75t_L clock_buffer (.A(clk), .Y(macro_clk));"
for {set bit 0} {$bit < 128} {incr bit} {
  puts $netlist "  $flop read_reg_$bit (.CLK(clk), .D(read_data\[$bit\]), .QN(read_q\[$bit\]));"
  puts $netlist "  $flop write_reg_$bit (.CLK(clk), .D(read_q\[$bit\]), .QN(write_q\[$bit\]));"
}
for {set bit 0} {$bit < 10} {incr bit} {
  puts $netlist "  $flop control_reg_$bit (.CLK(clk), .D(read_q\[[expr {127 - $bit}]\]), .QN(control_q\[$bit\]));"
}
puts $netlist "  fakeram_256x128 bank (.clk(macro_clk), .rd_out(read_data), .wd_in(write_q),"
puts $netlist "    .addr_in(control_q\[7:0\]), .we_in(control_q\[8\]), .ce_in(control_q\[9\]));"
puts $netlist "endmodule"
close $netlist

# seven-layer technology, cells and the bank
read_lef $tech_build/asap7_tech_m7.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_verilog $out/trial_r90.v
link_design trial_r90

# core of 2224 sites by 222 rows; the bank then sits 160 rows up, a whole number
# of M6 strap pitches, so the straps cross it as they cross the block's banks
set margin 1.08
set core_width 120.096
set core_height 59.94
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $tech_build/make_tracks.tcl

# bank turned R90 against the north edge, snapped to the site and row grid as
# the block's macro placement does
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set bank [$block findInst bank]
$bank setOrient R90
$bank setLocation 0 0
set box [$bank getBBox]
set bank_width [expr {double([$box getDX]) / $dbu}]
set bank_height [expr {double([$box getDY]) / $dbu}]
set left [expr {$margin + (int(($core_width - $bank_width) / 2 / $site_width) + $shift_sites) * $site_width}]
set bottom [expr {$margin + int(($core_height - $bank_height) / $row_height) * $row_height}]
$bank setLocation [expr {round($left * $dbu) - [$box xMin]}] [expr {round($bottom * $dbu) - [$box yMin]}]
$bank setPlacementStatus FIRM
set box [$bank getBBox]
puts [format "trial: bank R90 at (%.3f %.3f) (%.3f %.3f)" \
  [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
  [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]

# distance of the pin centres from the nearest M5 track, in nm
set pin_box [[$bank findITerm "rd_out\[0\]"] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set track_origin [lindex [$m5_grid getGridX] 0]
set track_pitch [expr {[lindex [$m5_grid getGridX] 1] - $track_origin}]
set phase [expr {($pin_x - $track_origin) % $track_pitch}]
if {$phase > $track_pitch / 2} {
  set phase [expr {$phase - $track_pitch}]
}
puts [format "trial: shift %d sites, pin centre %+d nm from an M5 track" $shift_sites \
  [expr {round($phase * 1000.0 / $dbu)}]]
odb::dbBox_create $bank [expr {round(2.0 * $dbu)}] [expr {round(2.0 * $dbu)}] \
  [expr {round(2.0 * $dbu)}] [expr {round(2.0 * $dbu)}]

place_pin -pin_name clk -layer M5 -pin_size {0.024 0.5} \
  -location [list [expr {$margin + $core_width / 2}] 0.25]

# taps and the grid, as in the block
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name macro_turned -macro -orient {R90 R270 MXR90 MYR90} -halo {2 2 2 2} -voltage_domains CORE -default
add_pdn_connect -grid macro_turned -layers {M4 M6}
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# placement at the block's density and padding
global_placement -density 0.60 -pad_left 1 -pad_right 1
detailed_placement
check_placement -verbose

# routing on M2 to M7
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -guide_file $out/route.guide -congestion_iterations 30 -verbose
detailed_route -output_drc $out/drc.rpt -verbose 1
write_db $out/trial_r90.odb

# result
set violations 0
if {[file exists $out/drc.rpt]} {
  set report [open $out/drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
}
set routed [design_is_routed -verbose]
puts [format "trial: violations %d, all nets routed %s, run time %d s" \
  $violations [expr {$routed ? "yes" : "no"}] [expr {[clock seconds] - $start}]]
