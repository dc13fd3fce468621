name,figure,value
ajaccio_bg,bench_alloc_msps,550.055
ajaccio_bg,bench_line_gbps,9.953
ajaccio_bg,cell_area_um2,15697.3
ajaccio_bg,core_area_um2,34506.8
ajaccio_bg,die_area_um2,35514.5
ajaccio_bg,excepted_endpoints,612
ajaccio_bg,exceptions,24
ajaccio_bg,hold_slack_ns,0.001927
ajaccio_bg,max_delays_ns,0.909
ajaccio_bg,period_ns,0.909
ajaccio_bg,power_mw,80.5937
ajaccio_bg,setup_slack_ns,-0.015786
ajaccio_bg,synth_cells,86416
ajaccio_bg,timed_endpoints,80193
ajaccio_bg,wire_length_um,706304
ajaccio_bg_late_head_drop,bench_alloc_msps,550.055
ajaccio_bg_late_head_drop,bench_line_gbps,9.953
ajaccio_bg_late_head_drop,cell_area_um2,15148.6
ajaccio_bg_late_head_drop,core_area_um2,34506.8
ajaccio_bg_late_head_drop,die_area_um2,35514.5
ajaccio_bg_late_head_drop,excepted_endpoints,604
ajaccio_bg_late_head_drop,exceptions,24
ajaccio_bg_late_head_drop,hold_slack_ns,-6.5e-05
ajaccio_bg_late_head_drop,max_delays_ns,0.909
ajaccio_bg_late_head_drop,period_ns,0.909
ajaccio_bg_late_head_drop,power_mw,78.611
ajaccio_bg_late_head_drop,setup_slack_ns,0.002882
ajaccio_bg_late_head_drop,synth_cells,82563
ajaccio_bg_late_head_drop,timed_endpoints,79273
ajaccio_bg_late_head_drop,wire_length_um,707934
