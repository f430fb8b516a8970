diff -ruN a/tb/erx_align_tb.sv b/tb/erx_align_tb.sv
--- a/tb/erx_align_tb.sv	2026-12-21 08:39:21.651040350 +0000
+++ b/tb/erx_align_tb.sv	2026-12-21 08:39:21.659040350 +0000
@@ -397,7 +397,7 @@
   localparam logic [10:0] TOKEN       = 11'd5;
   localparam logic [7:0]  GENERATION  = 8'h21;
   localparam logic [35:0] PAGE_FRAME  = 36'h0_1234_5;
-  localparam logic [31:0] ID_VALUE    = 32'h4552_5801;
+  localparam logic [31:0] ID_VALUE    = 32'h4552_5802;
 
   bit      traffic_started = 0;
   bit      traffic_stop = 0;
