source flow/load.tcl
read_sdc $::env(FLOW_SDC)
source $tech_build/setRC.tcl

# the flow leaves the test controls free, unlike the sign-off modes, because
# repair skips a net under case analysis and the unbuffered slew of the
# 18,000-pin scan_en net then reaches every gate that it feeds
unset_case_analysis [get_ports {scan_en scan_mode}]

# the platform's clock wire estimate is for a thin layer; the tree will run on M5 and up
set_wire_rc -clock -layer M5
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment $bottom_routing_layer-$top_routing_layer 0.25

# cells kept out of repair, as in synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL* ASYNC*}
