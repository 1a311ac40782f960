Report word 0 bit 7 (n_floor) is set when the detector's step 1 takes the noise floor, from release 1.4 on.
--- a/rtl/detector.sv
+++ b/rtl/detector.sv
@@ -113,6 +113,7 @@
   logic [3:0] entry_npm;
   logic [9:0] entry_k;
   logic [7:0] floor_n;
+  logic n_floor;
   logic [31:0] entry_n;
   logic [32:0] entry_m2;
   logic [22:0] magnitude_re;
@@ -354,7 +355,8 @@
     end else begin
       floor_n = wide_interlace ? 8'd88 : 8'd80;
     end
-    entry_n = (entry_nocc[31:8] != '0 || entry_nocc[7:0] >= floor_n) ? entry_nocc : 32'(floor_n);
+    n_floor = entry_nocc[31:8] == '0 && entry_nocc[7:0] < floor_n;
+    entry_n = n_floor ? 32'(floor_n) : entry_nocc;
     entry_m2 = use_double ? {entry_e, 1'b0} : 33'(entry_n);
     magnitude_re = entry_z_re[22:0] ^ {23{entry_z_re[23]}};
     magnitude_im = entry_z_im[22:0] ^ {23{entry_z_im[23]}};
@@ -546,7 +548,7 @@
   always_ff @(posedge clk) begin
     if (state == ROOM) begin
       det_push_last <= 1'b0;
-      det_push_data <= {entry_n[31:8], entry_e[31:8], 4'd0, sym_num, 1'b0, snd_prior_valid[index], occupied && status == 2'd0, status, index};
+      det_push_data <= {entry_n[31:8], entry_e[31:8], 4'd0, sym_num, n_floor, snd_prior_valid[index], occupied && status == 2'd0, status, index};
     end else if (state == PUSH) begin
       det_push_last <= 1'b1;
       det_push_data <= {h_field, entry_z_im, entry_z_re};
