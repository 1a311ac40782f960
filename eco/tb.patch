The testbench reads the cases that the patched model generates into the copy.
--- a/tb/pucch_rx_tb.sv
+++ b/tb/pucch_rx_tb.sv
@@ -131,7 +131,7 @@
   endtask
 
   function automatic string case_path(string file);
-    return $sformatf("tests/cases/%s/%s", test_name, file);
+    return $sformatf("build/pucch_rx/eco_copy/tests/cases/%s/%s", test_name, file);
   endfunction
 
   // options and clocks
