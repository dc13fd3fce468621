source flow/settings.tcl
read_db $::env(VIEWS_DB)
source flow/load.tcl

# the port budgets name the register nearest the mean clock arrival, so the mode's
# constraints are written out with those registers fixed, as the final stage reads them
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]
set written $::env(VIEWS_WORK)/[file tail $::env(VIEWS_SDC)]
write_sdc -no_timestamp $written

# the supply ports take the loads of [get_ports *] here, but a netlist has no
# supply ports, so their lines are left out
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { lappend supplies [$bterm getName] }
}
set source [open $written]
set target [open $::env(VIEWS_SDC) w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[regexp {^set_load .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $supplies} {
    incr dropped
    continue
  }
  foreach supply $supplies {
    if {[regexp "\\m$supply\\M" $line]} { error "supply port $supply in: $line" }
  }
  puts $target $line
}
close $source
close $target
puts "views_sdc: $dropped supply port loads left out"
