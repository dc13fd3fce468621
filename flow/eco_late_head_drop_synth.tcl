yosys -import

source flow/settings.tcl
set eco_build $::env(ECO_FLOW_BUILD)

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL* ASYNC*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $libs(SS) {
  lappend liberty_args -liberty $lib
}
set constraints $eco_build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

# the frozen synthesis script's mapping, one lane at a time, so that the added registers take
# their names and the logic its cells as in the patched design
foreach port {0 1 2 3} {
  design -reset
  foreach lib $libs(SS) {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
  }
  read_slang -D SYNTHESIS --ignore-assertions --top eco_lane$port \
    eco/late_head_drop/early_test.sv $eco_build/7_1_logic.v
  setattr -unset init
  hierarchy -check -top eco_lane$port

  synth -top eco_lane$port -flatten -run :fine -noabc
  synth -top eco_lane$port -flatten -run fine: -noabc
  opt -purge
  splitnets
  yosys rename -wire t:*DFF*
  dfflibmap -liberty $flop_lib {*}$dont_use_args
  opt

  setundef -zero
  abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
    -constr $constraints -D $core_period_ps
  splitnets
  opt_clean -purge
  hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
  insbuf -buf BUFx2_ASAP7_75t_L A Y

  tee -o $eco_build/7_1_cells_lane$port.txt stat {*}$liberty_args
  check -assert -mapped
  write_verilog -noattr -noexpr -nohex -nodec $eco_build/7_1_cells_lane$port.v
}
