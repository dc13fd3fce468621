run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
place_scan_en_case,place,-6.220,-14.475,-0.016,0,not run,16851
place_first_pass,place,-0.044,-0.223,-0.016,0,not run,18884
place_lanes_2bytes,place,-0.012,-0.080,-0.016,0,not run,18352
cts_macro_and_port_clocks,cts,-0.094,-1.892,-0.007,not run,not run,19682
cts_macro_and_port_clocks,global_route,-0.174,-23.346,-0.059,0,not run,19682
be_r90_pin_access,cts,-0.121,-2.033,-0.008,not run,not run,19704
be_r90_pin_access,global_route,-0.167,-25.072,-0.047,0,not run,19704
be_r90_pin_access,global_route_repair,-0.140,-3.114,0.006,not printed,not run,19815
be_r90_pin_access,detailed_route,stopped,stopped,stopped,stopped,stopped (DRT-0073),not run
floorplan_r0,place,-0.004,-0.006,-0.012,0,not run,18566
route_first_pass,cts_tree,-0.111,-2.652,-0.085,not run,not run,19353
route_first_pass,cts,-0.056,-0.427,-0.071,not run,not run,20266
route_first_pass,global_route,-0.116,-4.567,-0.068,0,not run,20266
route_first_pass,global_route_repair,-0.087,-0.943,0.003,0,not run,20805
route_first_pass,detailed_route_iteration_1,not run,not run,not run,0,5147 (run still converging),20266
cts_gate_clones,cts_tree,-0.224,-6.353,-0.062,not run,not run,19429
cts_gate_clones,cts,-0.043,-0.311,-0.047,not run,not run,20294
full_pass_a,cts_tree,-0.082,-1.530,-0.072,not run,not run,19568
full_pass_a,cts,-0.034,-0.280,-0.059,not run,not run,20536
full_pass_a,global_route,-0.183,-40.629,-0.064,0,not run,20536
full_pass_a,global_route_repair,-0.082,-0.977,-0.019,0,not run,21000
full_pass_a,final,-0.075,-0.781,-0.012,0,0,21000
full_pass_b,cts_tree,-0.323,-4.499,-0.079,not run,not run,19633
full_pass_b,cts,-0.065,-0.651,-0.060,not run,not run,20530
full_pass_b,global_route,-0.182,-28.224,-0.063,0,not run,20530
full_pass_b,global_route_repair,-0.100,-0.868,-0.011,0,not run,20963
full_pass_b,detailed_route_extracted,-0.111,-0.891,-0.011,0,0,20963
full_pass_b,eco,stopped (RSZ-0074),stopped,stopped,stopped,stopped,not run
cts_tree_variant_A,cts_tree,-0.113,-5.539,-0.087,not run,not run,19809
cts_tree_variant_A,cts,-0.059,-0.596,-0.074,not run,not run,20782
cts_tree_variant_B,cts_tree,-0.106,-5.671,-0.097,not run,not run,19798
cts_tree_variant_B,cts,-0.075,-1.288,-0.082,not run,not run,20793
cts_tree_variant_C,cts_tree,-0.457,-62.869,-0.093,not run,not run,20419
cts_tree_variant_C,cts,-0.088,-0.848,-0.079,not run,not run,21309
cts_tree_variant_D,cts_tree,-0.137,-36.646,-0.111,not run,not run,19481
cts_tree_variant_D,cts,-0.075,-2.639,-0.096,not run,not run,20459
cts_tree_variant_E,cts_tree,-0.099,-16.854,-0.104,not run,not run,19480
cts_tree_variant_E,cts,-0.029,-0.292,-0.090,not run,not run,20369
cts_tree_variant_G,cts_tree,-0.099,-17.943,-0.103,not run,not run,19474
cts_tree_variant_G,cts,-0.025,-0.308,-0.008,not run,not run,20004
cts_tree_variant_B_margin5,cts,-0.075,-0.775,-0.016,not run,not run,20748
place_fanout_24,place,-0.054,-0.646,-0.012,not run,not run,18571
place_fanout_32,place,-0.029,-0.210,-0.012,not run,not run,18538
closing_reorder,cts_tree,-0.089,-6.918,-0.070,not run,not run,19387
closing_reorder,cts,-0.066,-0.445,-0.000,not run,not run,19764
closing_reorder,global_route,-0.128,-8.684,-0.006,0,not run,19764
closing_reorder,global_route_repair,-0.102,-1.020,0.005,0,not run,19808
closing_a,place,-0.018,-0.110,-0.012,not run,not run,18339
closing_a,cts_tree,-0.089,-6.478,-0.076,not run,not run,19389
closing_a,cts,-0.066,-0.569,-0.002,not run,not run,20186
closing_a,global_route,-0.114,-11.672,-0.011,0,not run,20186
closing_a,global_route_repair,-0.104,-1.030,0.004,0,not run,20270
closing_a,final,-0.071,-0.631,-0.003,0,0,20270
closing_b,cts_tree,-0.089,-6.882,-0.070,not run,not run,19387
closing_b,cts,-0.069,-0.480,-0.001,not run,not run,19763
closing_b,global_route,-0.082,-5.841,-0.025,0,not run,19766
closing_b,global_route_repair,-0.061,-0.389,0.005,0,not run,19820
closing_b,eco,-0.021,-0.040,0.000,0,0,19820
closing_b,final,-0.021,-0.040,0.000,0,0,19820
closing_c,global_route_repair,-0.061,-0.389,0.005,0,not run,19820
closing_c,eco_start,-0.041,-0.162,-0.004,not run,0,19820
closing_c,eco,0.002,0.000,0.000,not run,not run,19821
closing_d,eco_route_final,-0.001,-0.001,-0.000,not run,0,19821
closing_d,eco_vt,0.002,0.000,0.000,not run,not run,19821
closing_d,final,0.002,0.000,0.000,not run,0,19821
closing_e,global_route_repair,-0.061,-0.389,0.005,0,not run,19820
closing_e,eco_start,-0.041,-0.162,-0.004,not run,0,19820
closing_e,eco_vt_start,-0.001,-0.001,-0.000,not run,0,19821
closing_e,final,0.002,0.000,0.000,not run,0,19821
eco_route_incremental,trial_eco_route,not run,not run,not run,not run,4395 (stopped: DRT-1231),19821
eco_route_incremental,trial_eco_route_3,-0.002,-0.002,-0.000,not run,0,19821
eco_route_incremental,trial_eco_vt_swaps_only,-0.0015,-0.0015,0.000,not run,not run,19821
eco_a,eco_7_4_route,-0.534,-115.373,-0.013,not run,0,20072
eco_a,eco_7_final,-0.098,-5.587,-0.012,not run,not run,20072
eco_b,eco_7_4_route,-0.220,-20.085,-0.013,not run,0,20075
eco_b,eco_7_final,-0.055,-0.840,-0.013,not run,not run,20075
eco_c,eco_7_3_place,-0.053,-3.085,-0.018,not run,not run,20092
eco_c,eco_7_4_route,-0.041,-0.917,-0.018,not run,0,20092
eco_c,eco_7_final,-0.014,-0.019,-0.014,not run,not run,20092
eco_d,eco_7_3_place,-0.053,-2.793,-0.016,not run,not run,20092
eco_d,eco_7_4_route,-0.033,-0.749,-0.010,not run,0,20092
eco_d,eco_7_final,-0.000,-0.000,-0.010,not run,not run,20092
eco_d,signoff,-0.00005,-0.00005,-0.0098,not run,0,20092
eco_e,eco_7_3_place,-0.053,-2.781,-0.006,not run,not run,20092
eco_e,eco_7_4_route,-0.036,-0.767,-0.003,not run,0,20092
eco_e,eco_7_final,0.001,0.000,-0.003,not run,not run,20092
eco_f,eco_7_3_place,-0.053,-2.781,0.001,not run,not run,20092
eco_f,eco_7_4_route,-0.040,-0.904,-0.001,not run,0,20092
eco_f,eco_7_final,0.001,0.000,-0.001,not run,not run,20092
eco_f,signoff,0.0012,0.000,-0.00104,not run,28 (routing check; trial route),20092
eco_g,eco_7_3_place,-0.053,-2.673,0.002,not run,not run,20093
eco_g,eco_7_4_route,-0.042,-0.639,-0.001,not run,0,20093
eco_g,eco_7_final,-0.002,-0.002,-0.001,not run,not run,20093
eco_g,signoff,-0.001665,-0.002,-0.000625,not run,10 (routing check),20093
eco_k_no_weak_tap,eco_7_3_place,-0.079,-5.649,0.002,not run,not run,20101
eco_k,eco_7_3_place,-0.051,-0.723,0.002,not run,not run,20101
eco_k,eco_7_4_route_round3,-0.031,-0.243,-0.002,not run,55 (route check),20101
eco_k,eco_7_5_vt_round3,0.0003,0.000,-0.0023,not run,55 (route check),20101
eco_l,eco_7_4_route_round3,-0.034,-0.305,-0.002,not run,1 (router),20101
eco_m,eco_7_4_restore_round3,-0.032,-0.597,-0.001,not run,1 (router),20101
eco_o,eco_7_4_route,-0.031,-0.621,-0.0000,not run,0 (router),20101
eco_o,eco_7_final,0.003,0.000,-0.0001,not run,0 (router),20101
eco_o,signoff,0.002882,0.000,-0.000065,not run,0 (routing check),20101
closing_f,cts,-0.209,-2.647,-0.011,not run,not run,20201
closing_f,global_route_repair,-0.117,-1.726,-0.003,0,not run,20392
closing_f,eco_start,-0.093,-1.084,-0.006,not run,0,20392
closing_f,eco_vt_start,-0.046,-0.198,-0.001,not run,0,20396
closing_f,final,-0.032,-0.142,0.000,not run,0,20396
closing_g,filled_final,-0.032,-0.142,0.000,not run,0,20396
closing_g,eco_final_decided,0.004,0.000,0.000,not run,not run,20410
closing_g,eco_final_route_m7_1um,0.001,0.000,-0.003,not run,0,20410
closing_g,final,0.002,0.000,-0.002,not run,0,20410
closing_h,cts,-0.178,-1.892,-0.010,not run,not run,20380
closing_h,global_route,-0.526,-176.145,-0.230,0,not run,20388
closing_h,global_route_repair,-0.306,-27.781,-0.068,0,not run,20886
closing_h,filled_final,-0.269,-25.614,-0.039,not run,0,20886
closing_h,eco_final_decided,-0.258,-8.413,-0.026,not run,not run,20935
closing_h,final,-0.260,-7.481,-0.028,not run,0,20935
closing_i,cts,-0.127,-1.203,-0.002,not run,not run,20500
closing_i,global_route,-0.092,-26.173,-0.061,0,not run,20508
closing_i,global_route_repair,-0.059,-0.284,0.000,0,not run,20594
closing_i,filled_final,-0.039,-0.092,-0.004,not run,0,20594
closing_i,eco_final_decided,-0.018,-0.034,-0.003,not run,not run,20648
closing_i,final,-0.024,-0.036,-0.003,not run,0,20648
closing_j,cts,-0.196,-2.553,-0.023,not run,not run,20393
closing_k,cts,-0.122,-1.509,-0.008,not run,not run,20455
closing_k,global_route,-0.117,-4.756,-0.070,0,not run,20461
closing_k,global_route_repair,-0.103,-0.851,0.004,0,not run,20505
closing_k,filled_final,-0.081,-0.525,-0.003,not run,0,20505
closing_l,eco_final_decided,0.000,0.000,0.003,not run,not run,20650
closing_l,eco_final_routed,-0.019,-0.037,-0.001,not run,0,20650
closing_l,eco_final_pass2_decided,-0.016,-0.016,0.002,not run,not run,20650
closing_l,final,-0.016,-0.016,0.002,not run,0,20650
