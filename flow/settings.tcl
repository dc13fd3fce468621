set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set tech_build $::env(TECH_BUILD)
set top ajaccio_bg
set core_period_ps 909
# runs repeat exactly only at a fixed thread count
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# libraries by corner, lvt first
set macros {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}
set vts {LVT RVT SLVT}
foreach corner {SS FF TT} {
  set libs($corner) {}
  foreach vt $vts {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      lappend libs($corner) {*}[glob $build/lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2201*.lib \
        $build/lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib]
    }
  }
}
set flop_lib $build/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs {}
foreach macro $macros {
  lappend macro_libs $platform/lib/NLDM/$macro.lib
}

# physical views on the seven-layer stack
set tech_lef $tech_build/asap7_tech_m7.lef
set cell_lefs {}
foreach vt {L R SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs {}
foreach macro $macros {
  lappend macro_lefs $platform/lef/$macro.lef
}
set top_routing_layer M7
set bottom_routing_layer M2
