source flow/settings.tcl
set_thread_count $thread_count
set eco_build $::env(ECO_FLOW_BUILD)

read_db $eco_build/7_3_clear.odb
source flow/load.tcl

# Pin access on the placed block with its wires in place, kept in the database. It must go ahead
# of the incremental global route, which would otherwise route every net again.
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock M4-$top_routing_layer
pin_access
write_db $eco_build/7_4_access.odb
