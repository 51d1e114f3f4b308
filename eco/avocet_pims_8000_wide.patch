diff -ruN a/rtl/pims_vec_ram.sv b/rtl/pims_vec_ram.sv
--- a/rtl/pims_vec_ram.sv
+++ b/rtl/pims_vec_ram.sv
@@ -21,14 +21,15 @@
     .gated_clk  (mem_clk)
   );
 
-  for (genvar i = 0; i < 4; i++) begin : g_macro
-    fakeram_256x128 u_mem (
+  // segment bits 255 to 0 in the first macro, 511 to 256 in the second
+  for (genvar i = 0; i < 2; i++) begin : g_macro
+    fakeram7_256x256 u_mem (
       .clk    (mem_clk),
       .ce_in  (enable),
       .we_in  (write),
       .addr_in(addr),
-      .wd_in  (wdata[128*i +: 128]),
-      .rd_out (rdata[128*i +: 128])
+      .wd_in  (wdata[256*i +: 256]),
+      .rd_out (rdata[256*i +: 256])
     );
   end
 
