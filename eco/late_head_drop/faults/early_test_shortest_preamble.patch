deliberate test bug: the early test takes every head as P = 1 (the shortest preamble) instead of the
lane's copy of its control word, so a late head with a longer preamble whose arrival is still ahead of
pos is fetched before it is dropped (design review, DR-25). Applies to the patched copy of the sources.

diff -ruN a/rtl/bg_lane.sv b/rtl/bg_lane.sv
--- a/rtl/bg_lane.sv
+++ b/rtl/bg_lane.sv
@@ -353,7 +353,7 @@
 
   // PROFILE_SEL is taken into a register beside the lane first, since its own register sits by
   // the burst-start unit
-  assign early_count = copy_counts[4*{select_q, head_profile} +: 4];
+  assign early_count = 4'd0;
   assign early_offset = {1'b0, early_count, 1'b0} + 6'd4;
   assign head_front = head_valid & front_valid & front_first & (head_slot == front_slot);
   assign early_steady = front_ok & head_ok & ~fetch_event_q & ~phase_event_q & (select_q == select_prior);
