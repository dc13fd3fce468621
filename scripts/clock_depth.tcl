# Latency and depth of every clk_core register clock pin, binned by 50 ps at the slow corner:
# gated or not, stages from the port, and how many balancing (delaybuf) stages are on the path.
# Run as: DB=X.odb FLOW_BUILD=... TECH_BUILD=... FLOW_HOME=... FLOW_SDC=... openroad -exit scripts/clock_depth.tcl
source flow/settings.tcl
set_thread_count 4
read_db $::env(DB)
source flow/load.tcl
source $tech_build/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [::clock_arrival::measure clk_core] name pins means
puts "mean $means"
set block [ord::get_db_block]
set hist {}
dict for {pin corners} $pins {
  set lat [sta::time_sta_ui [dict get $corners slow]]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set levels 0; set gated 0; set delays 0; set chain {}
  while {$net ne "NULL"} {
    set drv [$net getFirstOutput]
    if {$drv eq "NULL"} break
    set m [[$drv getInst] getMaster]
    if {[string match ICG* [$m getName]]} { set gated 1 }
    if {[string match delaybuf* [[$drv getInst] getName]]} { incr delays }
    lappend chain [[$drv getInst] getName]
    incr levels
    set inp [lindex [lmap it [[$drv getInst] getITerms] { if {[$it isInputSignal] && [[$it getMTerm] getName] in {A CLK}} {set it} else continue }] 0]
    if {$inp eq ""} break
    set net [$inp getNet]
  }
  set bin [expr {int($lat/50)*50}]
  dict incr hist "g$gated l$levels b$bin"
  dict incr dh "d$delays"
  if {$delays == 0} { dict set zero [join [lrange $chain 0 3] " "] "$lat [get_full_name $pin] [join $chain { < }]" }
}
foreach k [lsort [dict keys $hist]] { puts "$k [dict get $hist $k]" }
puts $dh
dict for {k v} $zero { puts "ZERO $v" }
