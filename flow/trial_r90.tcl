proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform $::env(FLOW_HOME)/platforms/asap7
set tech_build $::env(TECH_BUILD)
set out [setting TRIAL_BUILD build/trial_r90]
set orient [setting TRIAL_ORIENT R90]
set shift_sites [setting TRIAL_SHIFT 1]
set drop_rows [setting TRIAL_DROP 0]
set halo [setting TRIAL_HALO 2.0]
set signal_layers [setting TRIAL_LAYERS M2-M7]
set floorplan [setting TRIAL_FLOORPLAN ""]
set pattern [setting TRIAL_INST ""]
set move_nm [setting TRIAL_MOVE "0 0"]
file mkdir $out
set_thread_count 4
set start [clock seconds]

# a macro of the block's floorplan, found by a pattern on its instance name,
# brings its master, orientation, position and the block's outline
set macro fakeram_256x128
if {$pattern ne ""} {
  set source [odb::dbDatabase_create]
  odb::read_db $source $floorplan
  set source_block [[$source getChip] getBlock]
  set found {}
  foreach inst [$source_block getInsts] {
    if {[$inst isBlock] && [regexp -- $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    puts "trial: $floorplan has [llength $found] macros matching $pattern, not one"
    exit 1
  }
  set inst [lindex $found 0]
  set macro [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set source_dbu [$source_block getDbUnitsPerMicron]
  set position [list [expr {double([[$inst getBBox] xMin]) / $source_dbu}] \
    [expr {double([[$inst getBBox] yMin]) / $source_dbu}]]
  set die [$source_block getDieArea]
  set core [$source_block getCoreArea]
  set die_area [list [expr {double([$die xMin]) / $source_dbu}] [expr {double([$die yMin]) / $source_dbu}] \
    [expr {double([$die xMax]) / $source_dbu}] [expr {double([$die yMax]) / $source_dbu}]]
  set core_area [list [expr {double([$core xMin]) / $source_dbu}] [expr {double([$core yMin]) / $source_dbu}] \
    [expr {double([$core xMax]) / $source_dbu}] [expr {double([$core yMax]) / $source_dbu}]]
  puts "trial: [$inst getName] ($macro) from $floorplan"
  odb::dbDatabase_destroy $source
}
set macro_lef [setting TRIAL_MACRO_LEF $platform/lef/$macro.lef]

# seven-layer technology, cells and the macro
read_lef $tech_build/asap7_tech_m7.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $macro_lef

# a flop or buffer on every signal pin of the macro: read flops take its
# outputs, write flops drive its inputs from the read flops, and the clock pins
# share one buffer
set flop DFFHQNx1_ASAP7_75t_L
set buses {}
foreach mterm [[[ord::get_db] findMaster $macro] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  if {![info exists probe] && [$mterm getIoType] eq "OUTPUT"} {
    set probe $name
  }
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    set bus $name
    set bit 0
  }
  if {![info exists width($bus)]} {
    lappend buses $bus
    set width($bus) 0
    set direction($bus) [$mterm getIoType]
  }
  set width($bus) [expr {max($width($bus), $bit + 1)}]
}
set netlist [open $out/trial_r90.v w]
puts $netlist "module trial_r90 (clk);"
puts $netlist "  input clk;"
puts $netlist "  wire macro_clk;"
puts $netlist "  BUFx4_ASAP7_75t_L clock_buffer (.A(clk), .Y(macro_clk));"
set read_q {}
foreach bus $buses {
  if {$direction($bus) eq "OUTPUT"} {
    puts $netlist "  wire \[[expr {$width($bus) - 1}]:0\] ${bus}_net, ${bus}_q;"
    for {set bit 0} {$bit < $width($bus)} {incr bit} {
      puts $netlist "  $flop read_${bus}_$bit (.CLK(clk), .D(${bus}_net\[$bit\]), .QN(${bus}_q\[$bit\]));"
      lappend read_q "${bus}_q\[$bit\]"
    }
  }
}
set connections {}
set next_read 0
foreach bus $buses {
  if {[regexp {^[rw]?clk$} $bus]} {
    lappend connections ".$bus\(macro_clk)"
    continue
  }
  lappend connections ".$bus\(${bus}_net)"
  if {$direction($bus) eq "INPUT"} {
    puts $netlist "  wire \[[expr {$width($bus) - 1}]:0\] ${bus}_net;"
    for {set bit 0} {$bit < $width($bus)} {incr bit} {
      set data [lindex $read_q [expr {$next_read % [llength $read_q]}]]
      puts $netlist "  $flop write_${bus}_$bit (.CLK(clk), .D($data), .QN(${bus}_net\[$bit\]));"
      incr next_read
    }
  }
}
puts $netlist "  $macro macro ([join $connections {, }]);"
puts $netlist "endmodule"
close $netlist
read_verilog $out/trial_r90.v
link_design trial_r90

# the block's outline, else a core about 120 x 62 um, taller for the upright control
set margin 1.08
set site_width 0.054
set row_height 0.27
if {$pattern eq ""} {
  set core_width 120.096
  set core_height [expr {$orient eq "R0" ? 86.94 : 62.1}]
  set die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
  set core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
}
initialize_floorplan -site asap7sc7p5t -die_area $die_area -core_area $core_area
source $tech_build/make_tracks.tcl

# the macro where the block's floorplan has it; otherwise the bank against the
# north edge on the site and row grid, or for the R0 control at the east edge
# with its pins facing west
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_inst [$block findInst macro]
$macro_inst setOrient $orient
$macro_inst setLocation 0 0
set box [$macro_inst getBBox]
if {$pattern ne ""} {
  lassign $position left bottom
  set left [expr {$left + [lindex $move_nm 0] / 1000.0}]
  set bottom [expr {$bottom + [lindex $move_nm 1] / 1000.0}]
} else {
  set macro_width [expr {double([$box getDX]) / $dbu}]
  set macro_height [expr {double([$box getDY]) / $dbu}]
  set left_sites [expr {$orient eq "R0" ? int(($core_width - $macro_width) / $site_width)
    : int(($core_width - $macro_width) / 2 / $site_width)}]
  set left [expr {$margin + ($left_sites + $shift_sites) * $site_width}]
  set bottom [expr {$margin + (int(($core_height - $macro_height) / $row_height) - $drop_rows) * $row_height}]
}
$macro_inst setLocation [expr {round($left * $dbu) - [$box xMin]}] [expr {round($bottom * $dbu) - [$box yMin]}]
$macro_inst setPlacementStatus FIRM
set box [$macro_inst getBBox]
puts [format "trial: %s %s at (%.3f %.3f) (%.3f %.3f)" $macro $orient \
  [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
  [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]

# where the pins fall against the tracks of their own layer and the one above
set tech [ord::get_db_tech]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
set m4_origin [lindex [$m4_grid getGridY] 0]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - $m4_origin}]
set m5_origin [lindex [$m5_grid getGridX] 0]
set m5_pitch [expr {[lindex [$m5_grid getGridX] 1] - $m5_origin}]
set m4_offsets {}
set m5_offsets {}
foreach iterm [$macro_inst getITerms] {
  if {[$iterm getSigType] ni {POWER GROUND}} {
    set pin_box [$iterm getBBox]
    lappend m4_offsets [expr {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $m4_origin) % $m4_pitch}]
    lappend m5_offsets [expr {(([$pin_box xMin] + [$pin_box xMax]) / 2 - $m5_origin) % $m5_pitch}]
  }
}
set pin_box [[$macro_inst findITerm $probe] getBBox]
set moved [expr {$pattern ne "" ? "moved $move_nm nm" : "shift $shift_sites sites, drop $drop_rows rows"}]
puts [format "trial: pin %s (%.3f %.3f) (%.3f %.3f), %s" $probe \
  [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu)}] \
  [expr {[$pin_box xMax] / double($dbu)}] [expr {[$pin_box yMax] / double($dbu)}] $moved]
puts [format "trial: pin centres %s nm above an M4 track, %s nm east of an M5 track" \
  [join [lsort -integer -unique $m4_offsets] /] [join [lsort -integer -unique $m5_offsets] /]]

set halo_dbu [expr {round($halo * $dbu)}]
odb::dbBox_create $macro_inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu

# clock input on an M5 track at the south edge, below the core's centre or,
# in the block's outline, below the macro's
if {$pattern ne ""} {
  set clock_centre [expr {([$box xMin] + [$box xMax]) / 2}]
} else {
  set clock_centre [expr {round(($margin + $core_width / 2) * $dbu)}]
}
set clock_x [expr {$m5_origin + ($clock_centre - $m5_origin) / $m5_pitch * $m5_pitch}]
place_pin -pin_name clk -layer M5 -pin_size {0.024 0.5} \
  -location [list [expr {double($clock_x) / $dbu}] 0.25]

# taps and the grid, as in the block
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo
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

set macro_halo [list $halo $halo $halo $halo]
define_pdn_grid -name macro_upright -macro -orient {R0 R180 MX MY} -halo $macro_halo -voltage_domains CORE -default
add_pdn_connect -grid macro_upright -layers {M4 M5}
# the block has no turned macro any more; this grid serves the r90 runs
define_pdn_grid -name macro_turned -macro -orient {R90 R270 MXR90 MYR90} -halo $macro_halo -voltage_domains CORE -default
add_pdn_connect -grid macro_turned -layers {M4 M6}
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# placement at the block's density and padding
global_placement -density 0.60 -pad_left 1 -pad_right 1
detailed_placement
check_placement -verbose
write_db $out/trial_r90_placed.odb

# routing
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -guide_file $out/route.guide -congestion_iterations 30 -verbose

# the router stops with an error when a pin has no access point; the trial
# then ends as a failure with that message
file delete -force $out/drc.rpt
set routed_ok [expr {![catch {detailed_route -output_drc $out/drc.rpt -verbose 1} route_error]}]
if {!$routed_ok} {
  puts "trial: detailed route stopped: $route_error"
  puts [format "trial: FAIL, run time %d s" [expr {[clock seconds] - $start}]]
  exit 1
}
write_db $out/trial_r90.odb

# violations from the router's own report, and unrouted nets
set violations 0
set report [open $out/drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $report
set all_routed [design_is_routed -verbose]
set verdict [expr {$violations == 0 && $all_routed ? "PASS" : "FAIL"}]
puts [format "trial: %s, violations %d, every net routed %s, run time %d s" \
  $verdict $violations [expr {$all_routed ? "yes" : "no"}] [expr {[clock seconds] - $start}]]
if {$verdict ne "PASS"} {
  exit 1
}
