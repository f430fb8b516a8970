diff -ruN a/rtl/erx.sv b/rtl/erx.sv
--- a/rtl/erx.sv	2026-12-21 06:55:27.441586556 +0000
+++ b/rtl/erx.sv	2026-12-21 06:56:05.216556102 +0000
@@ -149,6 +149,7 @@
   logic [127:0]                  evt_post_data;
   logic                          evt_release;
   logic                          cnt_discard;
+  logic                          cnt_ring_discard;
   logic                          cnt_direct;
   logic                          cnt_eager;
 
@@ -180,6 +181,7 @@
     .evt_post_data  (evt_post_data),
     .evt_release    (evt_release),
     .cnt_discard    (cnt_discard),
+    .cnt_ring_discard (cnt_ring_discard),
     .cnt_direct     (cnt_direct),
     .cnt_eager      (cnt_eager)
   );
@@ -239,6 +241,7 @@
     .cnt_ecc_corrected     (cnt_ecc_corrected),
     .cnt_ecc_uncorrectable (cnt_ecc_uncorrectable),
     .cnt_discard           (cnt_discard),
+    .cnt_ring_discard      (cnt_ring_discard),
     .cnt_direct            (cnt_direct),
     .cnt_eager             (cnt_eager),
     .ring_base             (ring_base),
diff -ruN a/rtl/erx_cmd_event.sv b/rtl/erx_cmd_event.sv
--- a/rtl/erx_cmd_event.sv	2026-12-21 06:55:27.441935691 +0000
+++ b/rtl/erx_cmd_event.sv	2026-12-21 06:56:05.218942465 +0000
@@ -70,6 +70,7 @@
   input  logic                          cnt_ecc_corrected,
   input  logic                          cnt_ecc_uncorrectable,
   input  logic                          cnt_discard,
+  input  logic                          cnt_ring_discard,
   input  logic                          cnt_direct,
   input  logic                          cnt_eager,
 
@@ -204,6 +205,7 @@
     .cnt_ecc_corrected     (cnt_ecc_corrected),
     .cnt_ecc_uncorrectable (cnt_ecc_uncorrectable),
     .cnt_discard           (cnt_discard),
+    .cnt_ring_discard      (cnt_ring_discard),
     .cnt_direct            (cnt_direct),
     .cnt_eager             (cnt_eager),
     .ring_base             (ring_base),
diff -ruN a/rtl/erx_place.sv b/rtl/erx_place.sv
--- a/rtl/erx_place.sv	2026-12-21 06:55:27.442724239 +0000
+++ b/rtl/erx_place.sv	2026-12-21 06:56:05.213428509 +0000
@@ -36,6 +36,7 @@
   output logic [127:0]                  evt_post_data,
   output logic                          evt_release,
   output logic                          cnt_discard,
+  output logic                          cnt_ring_discard,
   output logic                          cnt_direct,
   output logic                          cnt_eager
 );
@@ -310,6 +311,7 @@
       evt_post    <= 1'b0;
       evt_release <= 1'b0;
       cnt_discard <= 1'b0;
+      cnt_ring_discard <= 1'b0;
       cnt_direct  <= 1'b0;
       cnt_eager   <= 1'b0;
       near_full   <= 1'b0;
@@ -317,6 +319,7 @@
       evt_post    <= discard_post | eager_event_valid;
       evt_release <= direct_end & ~aligned_length_error;
       cnt_discard <= discard_post;
+      cnt_ring_discard <= discard_post & (discard_reason == RS_RING_FULL);
       cnt_direct  <= direct_end;
       cnt_eager   <= eager_event_taken;
       near_full   <= staging_short | eager_short;
diff -ruN a/rtl/erx_registers.sv b/rtl/erx_registers.sv
--- a/rtl/erx_registers.sv	2026-12-21 06:55:27.442911730 +0000
+++ b/rtl/erx_registers.sv	2026-12-21 06:56:05.221803368 +0000
@@ -29,6 +29,7 @@
   input  logic                          cnt_ecc_corrected,
   input  logic                          cnt_ecc_uncorrectable,
   input  logic                          cnt_discard,
+  input  logic                          cnt_ring_discard,
   input  logic                          cnt_direct,
   input  logic                          cnt_eager,
 
@@ -41,8 +42,8 @@
   output logic [15:0]                   flush_cycles
 );
 
-  localparam logic [31:0] BLOCK_ID       = 32'h45525801;
-  localparam int          COUNTERS       = 6;
+  localparam logic [31:0] BLOCK_ID       = 32'h45525802;  // [7:0] revision
+  localparam int          COUNTERS       = 7;
   localparam int          GLOBAL_WORDS   = 4 + COUNTERS;
   localparam int          CONTEXT_WORDS  = 5;
   localparam logic [3:0]  CONTEXT_REGION = 4'h1;
@@ -217,7 +218,7 @@
     if (!rst_n)
       count_pulse <= '0;
     else
-      count_pulse <= {cnt_eager, cnt_direct, cnt_discard, cnt_ecc_uncorrectable, cnt_ecc_corrected, cnt_crc};
+      count_pulse <= {cnt_ring_discard, cnt_eager, cnt_direct, cnt_discard, cnt_ecc_uncorrectable, cnt_ecc_corrected, cnt_crc};
   end
 
   always_ff @(posedge clk) begin
@@ -248,6 +249,7 @@
       4'd7:    global_word = {count_high[3], count_low[3]};
       4'd8:    global_word = {count_high[4], count_low[4]};
       4'd9:    global_word = {count_high[5], count_low[5]};
+      4'd10:   global_word = {count_high[6], count_low[6]};
       default: global_word = 32'd0;
     endcase
   end
