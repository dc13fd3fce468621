# added cells and a place (lower left, um) that flow/eco_late_head_drop_clear.py does not give them,
# since the route could not mend a marker at their pins there in an earlier run
# run eco_m: corner spacing on M2 between pin B (u_slice3/u_lane/eco_net_501) and the access of
# u_slice2/u_queue/g_slot[1].desc_q[73]/CLK on its clock leaf, through three repair rounds
u_slice3/u_lane/eco_358 300.888 56.97
