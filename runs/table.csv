run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
place_scan_en_case,place,-6.220,-14.475,-0.016,0,not run,16851
place_first_pass,place,-0.044,-0.223,-0.016,0,not run,18884
place_lanes_2bytes,place,-0.012,-0.080,-0.016,0,not run,18352
