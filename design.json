{
 "top": "ajaccio_bg",
 "files": [
  "rtl/bg_pkg.sv",
  "rtl/ajaccio_bg.sv",
  "rtl/bg_burst_start.sv",
  "rtl/bg_clock_gate.sv",
  "rtl/bg_config.sv",
  "rtl/bg_desc_bus.sv",
  "rtl/bg_divider.sv",
  "rtl/bg_lane.sv",
  "rtl/bg_line_port.sv",
  "rtl/bg_lookup.sv",
  "rtl/bg_parser.sv",
  "rtl/bg_port_slice.sv",
  "rtl/bg_prbs.sv",
  "rtl/bg_queue.sv",
  "rtl/bg_reset_sync.sv",
  "rtl/bg_ring_node.sv",
  "rtl/bg_rs_encoder.sv",
  "rtl/bg_scrambler.sv",
  "rtl/bg_sram_alloc.sv",
  "rtl/bg_sram_onu.sv",
  "rtl/bg_sram_profile.sv",
  "rtl/bg_sram_staging.sv",
  "rtl/bg_staging_fifo.sv",
  "rtl/bg_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "clk_line",
   "period_ns": 6.43,
   "target_ns": 6.43
  },
  {
   "port": "clk_ring",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_line_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_ring_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ajaccio_bg_tb",
  "files": [
   "tb/ajaccio_bg_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=basic,late_run,late_orphan,port_heads",
   "+test=workload",
   "+test=reset_core,late_long",
   "+test=reset_line,late_behind,late_tail",
   "+test=reset_ring,read_stop",
   "+test=errors,fetch_hold,phase_window",
   "+test=same_alloc,long_grant,late_queued",
   "+test=ring_load,late_switch",
   "+test=wrap,late_reuse,phase_burst",
   "+test=credits,queue_full",
   "+test=cont_wait,table",
   "+test=short_reset,stop_reset"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/ajaccio_bg_model.py",
 "macros": [
  {
   "name": "fakeram_256x128"
  },
  {
   "name": "fakeram_256x64"
  },
  {
   "name": "fakeram7_128x64"
  },
  {
   "name": "fakeregfile_64x64"
  }
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile.flow",
  "sdc": [
   "constraints/ajaccio_bg_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
