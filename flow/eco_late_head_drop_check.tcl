# The detailed router's DRC check of a whole routed database ($::env(CHECK_DB)) into
# $::env(CHECK_OUT). The ECO's route (flow/eco_late_head_drop_route.py) runs it on release 1.0's
# database once, and counts as the ECO's only the markers that this one lacks.
source flow/settings.tcl
set_thread_count $thread_count
read_db $::env(CHECK_DB)
source flow/load.tcl
set started [clock seconds]
drt::check_drc -output_file $::env(CHECK_OUT)
set handle [open $::env(CHECK_OUT)]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "eco_check: $markers markers on $::env(CHECK_DB) in [expr {[clock seconds] - $started}] s"
