source flow/settings.tcl
set_thread_count $thread_count
read_db $build/2_floorplan.odb
source flow/place_setup.tcl

# the scan chains are stitched on this placement, before repair
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# the timing-driven repair inside the placer adds buffers with no supply
global_connect
write_db $build/3_1_gplace.odb
