# nets routed again with the touched ones, by name or pattern (flow/eco_late_head_drop_route.py)
# The scan enable tree is no longer listed: the route that kept the block's other wires in place
# (runs eco_a to eco_e) stopped with DRT-1231 on an SE pin of a kept net unless the whole tree was
# routed again (runs/eco_route_incremental.rst), but the held route's first round routes without
# it, and a repair round that stops so holds that pin's net instead.
# DRT-1231 on u_slice3/u_queue/g_slot[4].desc_q[97]/SI, 3.6 um from an added cell (run eco_d)
net13241
# DRT-1231 on u_slice0/u_queue/g_slot[4].desc_q[86]/D (run eco_d)
u_slice0/u_queue/arrive_desc\[86\]
