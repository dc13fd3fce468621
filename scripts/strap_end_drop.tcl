# openroad -exit scripts/strap_end_drop.tcl, with FLOW_BUILD, TECH_BUILD, FLOW_SDC set and DROP_DB naming a placed database
# static drop of VDD and VSS fed along the whole M7 straps and fed only at their ends; the voltage
# files go to FLOW_BUILD/drop_straps and drop_ends, for scripts/ir_map.py
source flow/settings.tcl
set_thread_count $thread_count
read_db $::env(DROP_DB)
source flow/load.tcl
read_sdc $::env(FLOW_SDC)
source $tech_build/setRC.tcl
estimate_parasitics -placement

set supply 0.70
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
report_power -corner slow
set watts [lindex [sta::design_power [sta::cmd_scene]] 3]
puts [format "strap_end_drop: power %.2f mW at the slow corner, default activity, %.1f mA at %.2f V" \
  [expr {$watts * 1e3}] [expr {$watts / $supply * 1e3}] $supply]

foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
}

# fed along every strap, as sign-off feeds the block
file mkdir $::env(FLOW_BUILD)/drop_straps $::env(FLOW_BUILD)/drop_ends
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -voltage_file $::env(FLOW_BUILD)/drop_straps/$net.voltage.csv
}

# fed only at the two ends of every strap: each pin shrinks to a square of the strap's width at each end
foreach net {VDD VSS} {
  set port [$block findBTerm $net]
  foreach pin [$port getBPins] {
    set ends {}
    foreach box [$pin getBoxes] {
      set width [expr {[$box xMax] - [$box xMin]}]
      lappend ends [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $width}]]
      lappend ends [list [$box getTechLayer] [$box xMin] [expr {[$box yMax] - $width}] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $pin
    set end_pin [odb::dbBPin_create $port]
    foreach end $ends {
      odb::dbBox_create $end_pin {*}$end
    }
    $end_pin setPlacementStatus FIRM
  }
  analyze_power_grid -net $net -corner slow -voltage_file $::env(FLOW_BUILD)/drop_ends/$net.voltage.csv
}
