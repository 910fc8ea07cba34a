# Release 1.2 RTL change, applied by make to a copy of rtl/ (patch -p1)
diff -ru a/rtl/foe_fit.sv b/rtl/foe_fit.sv
--- a/rtl/foe_fit.sv
+++ b/rtl/foe_fit.sv
@@ -2,7 +2,8 @@
 // in a short pipeline, then the determinant and the two numerators on three sequential
 // multipliers, and divide on the peak unit's two dividers. One weighted carrier keeps the
 // last spacing and solves for the origin alone, and none leaves the comb as it was.
-// New NCO words and the laser request follow every fit.
+// New NCO words follow every fit, and the laser request every fit of two or more
+// carriers (release 1.2).
 module foe_fit (
     input  logic         clk,
     input  logic         rst,
@@ -387,7 +388,8 @@
             las_drop <= 1'b0;
         end else begin
             nco_update <= state == Publish;
-            las_req_valid <= state == Publish;
+            // Release 1.2: a fit of one carrier makes no laser request
+            las_req_valid <= (state == Publish) & ~single_fit;
             las_drop <= las_req_valid & ~las_req_ready;
             if (state == Publish) begin
                 lane_origin <= -fit_origin;
diff -ru a/rtl/foe_registers.sv b/rtl/foe_registers.sv
--- a/rtl/foe_registers.sv
+++ b/rtl/foe_registers.sv
@@ -34,7 +34,7 @@
     input  logic         ret_tready
 );
 
-    localparam logic [31:0] IdValue = 32'h464F_4501;
+    localparam logic [31:0] IdValue = 32'h464F_4502;  // release 1.2
 
     localparam logic [7:0] AddrId = 8'h00;
     localparam logic [7:0] AddrPeriod = 8'h01;
