diff -ruN a/rtl/ajaccio_bg.sv b/rtl/ajaccio_bg.sv
--- a/rtl/ajaccio_bg.sv
+++ b/rtl/ajaccio_bg.sv
@@ -330,7 +330,8 @@
   logic [3:0][63:0] port_data;
 
   bg_port_slice #(
-    .LANE_BYTES (LANE_BYTES)
+    .LANE_BYTES (LANE_BYTES),
+    .PORT       (0)
   ) u_slice0 (
     .clk_core        (clk_core),
     .clk_line        (clk_line),
@@ -349,6 +350,10 @@
     .fetch_count     (fetch_count),
     .fetch_preamble  (fetch_preamble),
     .fetch_delimiter (fetch_delimiter),
+    .profile_sel     (profile_sel[0]),
+    .profile_we      (profile_we),
+    .profile_addr    (profile_addr),
+    .profile_wdata   (profile_wdata[3:0]),
     .phase_write     (phase_write[0]),
     .phase_value     (phase_value),
     .phase_valid     (phase_valid[0]),
@@ -363,7 +368,8 @@
   );
 
   bg_port_slice #(
-    .LANE_BYTES (LANE_BYTES)
+    .LANE_BYTES (LANE_BYTES),
+    .PORT       (1)
   ) u_slice1 (
     .clk_core        (clk_core),
     .clk_line        (clk_line),
@@ -382,6 +388,10 @@
     .fetch_count     (fetch_count),
     .fetch_preamble  (fetch_preamble),
     .fetch_delimiter (fetch_delimiter),
+    .profile_sel     (profile_sel[1]),
+    .profile_we      (profile_we),
+    .profile_addr    (profile_addr),
+    .profile_wdata   (profile_wdata[3:0]),
     .phase_write     (phase_write[1]),
     .phase_value     (phase_value),
     .phase_valid     (phase_valid[1]),
@@ -396,7 +406,8 @@
   );
 
   bg_port_slice #(
-    .LANE_BYTES (LANE_BYTES)
+    .LANE_BYTES (LANE_BYTES),
+    .PORT       (2)
   ) u_slice2 (
     .clk_core        (clk_core),
     .clk_line        (clk_line),
@@ -415,6 +426,10 @@
     .fetch_count     (fetch_count),
     .fetch_preamble  (fetch_preamble),
     .fetch_delimiter (fetch_delimiter),
+    .profile_sel     (profile_sel[2]),
+    .profile_we      (profile_we),
+    .profile_addr    (profile_addr),
+    .profile_wdata   (profile_wdata[3:0]),
     .phase_write     (phase_write[2]),
     .phase_value     (phase_value),
     .phase_valid     (phase_valid[2]),
@@ -429,7 +444,8 @@
   );
 
   bg_port_slice #(
-    .LANE_BYTES (LANE_BYTES)
+    .LANE_BYTES (LANE_BYTES),
+    .PORT       (3)
   ) u_slice3 (
     .clk_core        (clk_core),
     .clk_line        (clk_line),
@@ -448,6 +464,10 @@
     .fetch_count     (fetch_count),
     .fetch_preamble  (fetch_preamble),
     .fetch_delimiter (fetch_delimiter),
+    .profile_sel     (profile_sel[3]),
+    .profile_we      (profile_we),
+    .profile_addr    (profile_addr),
+    .profile_wdata   (profile_wdata[3:0]),
     .phase_write     (phase_write[3]),
     .phase_value     (phase_value),
     .phase_valid     (phase_valid[3]),
diff -ruN a/rtl/bg_lane.sv b/rtl/bg_lane.sv
--- a/rtl/bg_lane.sv
+++ b/rtl/bg_lane.sv
@@ -1,7 +1,8 @@
 module bg_lane
   import bg_pkg::*;
 #(
-  parameter int LANE_BYTES = 4
+  parameter int LANE_BYTES = 4,
+  parameter int PORT = 0
 ) (
   input  logic        clk,
   input  logic        rst,
@@ -29,6 +30,11 @@
   input  logic [1:0]  head_profile,
   output logic        pop,
 
+  input  logic        profile_sel,
+  input  logic        profile_we,
+  input  logic [6:0]  profile_addr,
+  input  logic [3:0]  profile_wdata,
+
   output logic        fetch_req,
   output logic [1:0]  fetch_profile,
   input  logic        fetch_done,
@@ -159,6 +165,25 @@
   logic        fetch_event_q;
   logic        phase_event_q;
 
+  // early test of a head whose profile words are not in the lane (release 1.1)
+  logic        copy_write;
+  logic [31:0] copy_counts;
+  logic [3:0]  early_count;
+  logic [5:0]  early_offset;
+  logic [15:0] early_position;
+  logic        early_late;
+  logic        early_now;
+  logic        early_ok;
+  logic [1:0]  early_history;
+  logic        select_q;
+  logic        head_front;
+  logic        fetch_allow;
+  logic        early_steady;
+  logic        early_late_next;
+  logic        early_drop;
+  logic        select_prior;
+  logic        pos_step;
+
   // allocation planner
   logic        plan_flush;
   logic        commit;
@@ -232,7 +257,8 @@
   // profile fetch
 
   assign pattern_busy = (state == PREAMBLE) | (state == DELIMITER);
-  assign fetch_issue = ~fetch_req & head_ok & head_valid & ~pattern_busy & ~(fetched_valid & (fetch_slot == head_slot));
+  assign fetch_issue = ~fetch_req & head_ok & head_valid & fetch_allow & ~pattern_busy &
+                       ~(fetched_valid & (fetch_slot == head_slot));
   assign fetch_match = fetched_valid & (fetch_slot == front_slot);
   assign fetch_event = fetch_issue | fetch_done | pop;
 
@@ -313,6 +339,61 @@
     end
   end
 
+  // early test (release 1.1): S' = A - 2P - 2 of the front head from the lane's copy of P, for
+  // heads whose words are not in the lane, registered and guarded as the compare of a fetched head
+  assign copy_write = profile_we & (profile_addr[6:5] == 2'(PORT)) & (profile_addr[1:0] == 2'd0);
+
+  for (genvar entry = 0; entry < 8; entry++) begin : g_copy
+    always_ff @(posedge clk) begin
+      if (copy_write && profile_addr[4:2] == 3'(entry)) begin
+        copy_counts[4*entry +: 4] <= profile_wdata;
+      end
+    end
+  end
+
+  // PROFILE_SEL is taken into a register beside the lane first, since its own register sits by
+  // the burst-start unit
+  assign early_count = copy_counts[4*{select_q, head_profile} +: 4];
+  assign early_offset = {1'b0, early_count, 1'b0} + 6'd4;
+  assign head_front = head_valid & front_valid & front_first & (head_slot == front_slot);
+  assign early_steady = front_ok & head_ok & ~fetch_event_q & ~phase_event_q & (select_q == select_prior);
+  assign early_now = early_steady & head_front;
+  assign early_ok = early_now & early_history[0] & early_history[1];
+  assign fetch_allow = ~head_front | (early_ok & ~early_late);
+
+  // the test is masked in the cycle after a reset
+  assign pos_step = emit & ~rst;
+  assign early_late_next = pos_step ? (pos_wraps ? (early_position >= pos_far || early_position <= pos)
+                                                 : (early_position >= pos_far && early_position <= pos))
+                                    : (pos_wraps ? (early_position >= pos_far || early_position < pos)
+                                                 : (early_position >= pos_far && early_position < pos));
+
+  always_ff @(posedge clk) begin
+    if (front_arrival >= 16'(early_offset)) begin
+      early_position <= front_arrival - 16'(early_offset);
+    end else begin
+      early_position <= front_arrival + 16'(FRAME_UNITS) - 16'(early_offset);
+    end
+    early_late <= early_late_next;
+  end
+
+  // early_drop is early_ok and early_late with all but the last cycle's guards registered, to keep
+  // the test off pop's path. The front copy and head_front stand still across the history, so only
+  // the steady guards of this cycle are left.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      early_history <= '0;
+      early_drop <= 1'b0;
+      select_q <= 1'b0;
+      select_prior <= 1'b0;
+    end else begin
+      early_history <= {early_history[0], early_now};
+      early_drop <= early_now & early_history[0] & early_late_next;
+      select_q <= profile_sel;
+      select_prior <= select_q;
+    end
+  end
+
   // allocation planner
 
   // segments are planned one at a time: Q0 selects the source, Q1 sizes the segment, the plan
@@ -572,6 +653,12 @@
             next_parity = 1'b1;
           end
         endcase
+
+        // a late head leaves in any state, also behind a burst, unless the compare of its
+        // fetched words decides in the idle branch
+        if (phase_valid && early_drop && early_steady && !(state == IDLE && compare_ok)) begin
+          drop = 1'b1;
+        end
       end
     end
   end
@@ -584,6 +671,7 @@
   always_ff @(posedge clk) begin
     if (!rst) begin
       assert (!missing);
+      assert (!(fetch_issue & pop & (head_slot == front_slot)));
     end
   end
 
diff -ruN a/rtl/bg_port_slice.sv b/rtl/bg_port_slice.sv
--- a/rtl/bg_port_slice.sv
+++ b/rtl/bg_port_slice.sv
@@ -1,7 +1,8 @@
 module bg_port_slice
   import bg_pkg::*;
 #(
-  parameter int LANE_BYTES = 4
+  parameter int LANE_BYTES = 4,
+  parameter int PORT = 0
 ) (
   input  logic        clk_core,
   input  logic        clk_line,
@@ -24,6 +25,11 @@
   input  logic [63:0] fetch_preamble,
   input  logic [63:0] fetch_delimiter,
 
+  input  logic        profile_sel,
+  input  logic        profile_we,
+  input  logic [6:0]  profile_addr,
+  input  logic [3:0]  profile_wdata,
+
   input  logic        phase_write,
   input  logic [15:0] phase_value,
   output logic        phase_valid,
@@ -111,7 +117,8 @@
   );
 
   bg_lane #(
-    .LANE_BYTES (LANE_BYTES)
+    .LANE_BYTES (LANE_BYTES),
+    .PORT       (PORT)
   ) u_lane (
     .clk             (clk_core),
     .rst             (core_line_rst),
@@ -137,6 +144,10 @@
     .head_slot       (head_slot),
     .head_profile    (head_profile),
     .pop             (pop),
+    .profile_sel     (profile_sel),
+    .profile_we      (profile_we),
+    .profile_addr    (profile_addr),
+    .profile_wdata   (profile_wdata),
     .fetch_req       (fetch_req),
     .fetch_profile   (fetch_profile),
     .fetch_done      (fetch_done),
