yosys -import

source flow/settings.tcl
set reports $build/reports
file mkdir $reports

# cells and macros, slow corner
foreach lib [concat $libs(SS) $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# rtl
set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top]
foreach macro [concat $macros ICGx1_ASAP7_75t_R] {
  lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# keep each port slice and every module under it, so that equal registers of the
# four lanes are not merged and the lanes keep their own names
set keep [tee -q -s result.string select -list-mod bg_port_slice*]
if {![llength $keep]} {
  error "no bg_port_slice module in the design"
}
set pending $keep
while {[llength $pending]} {
  set below [tee -q -s result.string select -list-mod [lindex $pending 0] %M]
  set pending [lrange $pending 1 end]
  foreach module $below {
    if {[regexp {_ASAP7_|^fake} $module] || $module in $keep} continue
    lappend keep $module
    lappend pending $module
  }
}
foreach module $keep {
  setattr -mod -set keep_hierarchy 1 $module
}
log "kept hierarchy: [lsort $keep]"

# coarse synthesis, flattened outside the slices
synth -top $top -flatten -run :fine -noabc
synth -top $top -flatten -run fine: -noabc
opt -purge

# flop names for equivalence
splitnets
yosys rename -wire t:*DFF*

# flip-flops: no DFFHQx4, which has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL* ASYNC*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# logic mapping for delay at the core period
setundef -zero
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach lib $libs(SS) {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $core_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports and netlist
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat -top $top {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
