source flow/settings.tcl
set_thread_count $thread_count
read_db $build/5_1_grt.odb
source flow/load.tcl

# detailed route on the guides that global routing left in the database
detailed_route -output_drc $build/reports/5_route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $build/reports/5_route_antenna.rpt]
set handle [open $build/reports/5_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "route: $markers router markers, $antennas antenna violations"
write_db $build/5_route.odb
