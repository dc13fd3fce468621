# nets routed again with the touched ones, by name or pattern
# the scan enable tree: the incremental route stopped with DRT-1231 on an SE pin of a kept net in
# each attempt (runs/eco_route_incremental.rst, and u_lookup.disp[204] on scan_en_tree_net_261 here)
scan_en_tree_net_*
# DRT-1231 on u_slice3/u_queue/g_slot[4].desc_q[97]/SI, 3.6 um from an added cell
net13241
# DRT-1231 on u_slice0/u_queue/g_slot[4].desc_q[86]/D
u_slice0/u_queue/arrive_desc\[86\]
