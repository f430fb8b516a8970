--- a/tb/formal/write_error_miter.sv
+++ b/tb/formal/write_error_miter.sv
@@ -1,4 +1,5 @@
 // Register unit against its write-error mutant, each behind its own AXI4-Lite slave.
+// Release 1.1: the ring-discard count pulse is a seventh free input.
 module write_error_miter (
   input  logic        clk,
   input  logic        clk_align,
@@ -18,7 +19,7 @@
 
   input  logic        link_up,
   input  logic        clear_busy,
-  input  logic [5:0]  count_pulses,
+  input  logic [6:0]  count_pulses,
   input  logic [7:0][15:0] ring_write
 );
 
@@ -143,6 +144,7 @@
         .cnt_ecc_corrected     (count_pulses[1]),
         .cnt_ecc_uncorrectable (count_pulses[2]),
         .cnt_discard           (count_pulses[3]),
+        .cnt_ring_discard      (count_pulses[6]),
         .cnt_direct            (count_pulses[4]),
         .cnt_eager             (count_pulses[5]),
         .ring_base             (result[copy].ring_base),
@@ -177,6 +179,7 @@
         .cnt_ecc_corrected     (count_pulses[1]),
         .cnt_ecc_uncorrectable (count_pulses[2]),
         .cnt_discard           (count_pulses[3]),
+        .cnt_ring_discard      (count_pulses[6]),
         .cnt_direct            (count_pulses[4]),
         .cnt_eager             (count_pulses[5]),
         .ring_base             (result[copy].ring_base),
