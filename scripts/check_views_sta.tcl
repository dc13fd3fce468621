# The hand-off netlist, SPEF and one mode's SDC read in OpenSTA as a chip reads them.
# Any warning while the SDC is read (an object not found, above all) is a fault, and so
# are more loaded drivers without parasitics than VIEWS_UNANNOTATED.
# Run in sta with FLOW_HOME, FLOW_BUILD, TECH_BUILD, VIEWS_DIR, VIEWS_MODE and VIEWS_UNANNOTATED set.
source flow/settings.tcl
set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set faults 0

proc fail {message} {
  global faults
  incr faults
  puts "views: FAIL $message"
}

# the kit's liberty at the slow corner and the memories
sta::redirect_string_begin
foreach lib [concat $libs(SS) $macro_libs] {
  read_liberty $lib
}
sta::redirect_string_end

# physical cells such as taps have no liberty, so they link as black boxes
sta::redirect_string_begin
read_verilog $views/ajaccio_bg.v
link_design $top
set messages [sta::redirect_string_end]
set boxes [lsort -unique [regexp -all -inline -line {module \S+ not found} $messages]]
puts "views: netlist [llength [get_cells *]] cells, [llength [get_nets *]] nets, [llength [get_ports *]] ports,\
  black boxes: [join [lmap box $boxes { lindex $box 1 }] {, }]"

sta::redirect_string_begin
read_sdc $views/ajaccio_bg_$mode.sdc
set messages [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^.*(?:Warning|Error|not found).*$} $messages]
foreach warning $warnings {
  fail "sdc $mode: $warning"
}
puts "views: sdc $mode [llength [all_clocks]] clocks ([join [lsort [lmap clock [all_clocks] { get_name $clock }]] {, }]), [llength $warnings] warnings"

sta::redirect_string_begin
read_spef $views/ajaccio_bg.spef
set messages [sta::redirect_string_end]
foreach warning [regexp -all -inline -line {^.*(?:Warning|Error).*$} $messages] {
  fail "spef: $warning"
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> count listed partial]} {
  error "unparsed parasitic annotation report: $annotation"
}

# a driver with no load has no wire to extract, so only loaded drivers count against the limit
set unloaded {}
set loaded {}
foreach name [split [string trim $listed] \n] {
  set name [string trim $name]
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -of_objects [get_pins $name]]
    set loads [expr {[llength [get_pins -of_objects $net]] - 1 + [llength [get_ports -quiet -of_objects $net]]}]
  } else {
    # an input port drives the net of its own name
    set net [get_nets $name]
    set loads [llength [get_pins -of_objects $net]]
  }
  if {$loads > 0} { lappend loaded $name } else { lappend unloaded $name }
}
if {[llength $loaded] + [llength $unloaded] != $count} {
  error "parasitic annotation report lists [expr {[llength $loaded] + [llength $unloaded]}] of $count unannotated drivers"
}
puts "views: spef [llength $loaded] unannotated drivers with loads (at most $::env(VIEWS_UNANNOTATED)),\
  [llength $unloaded] with none ([join [lrange $unloaded 0 9] {, }]), $partial partially unannotated"
if {[llength $loaded] > $::env(VIEWS_UNANNOTATED) || $partial} {
  fail "spef leaves [llength $loaded] loaded drivers unannotated ([join [lrange $loaded 0 9] {, }]) and $partial in part"
}

puts [format "views: %s at the slow corner on the SPEF, setup wns %.1f ps, hold wns %.1f ps" $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

if {$faults} {
  puts "views: $mode FAIL, $faults faults"
  exit 1
}
puts "views: $mode pass"
