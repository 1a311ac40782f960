The capture handshake's core half takes no core reset, from release 1.8 on.
--- a/rtl/ue_list.sv
+++ b/rtl/ue_list.sv
@@ -55,9 +55,11 @@
     .q(upd_req_sync)
   );
 
+  // the capture's core half takes no core reset: it follows the ring's request, which only the ring reset clears,
+  // so that both halves always close together
   sync_2ff u_cap_req_sync (
     .clk(clk),
-    .rst(rst),
+    .rst(1'b0),
     .d(cap_req),
     .q(cap_req_sync)
   );
@@ -80,9 +82,7 @@
   assign cap_take = cap_req_sync && !cap_ack;
 
   always_ff @(posedge clk) begin
-    if (rst) begin
-      cap_ack <= 1'b0;
-    end else if (cap_take) begin
+    if (cap_take) begin
       cap_ack <= 1'b1;
     end else if (!cap_req_sync) begin
       cap_ack <= 1'b0;
