diff -ruN a/rtl/erx_open_lines.sv b/rtl/erx_open_lines.sv
--- a/rtl/erx_open_lines.sv	2026-12-21 07:41:40.538057041 +0000
+++ b/rtl/erx_open_lines.sv	2026-12-21 07:41:40.542498507 +0000
@@ -49,6 +49,7 @@
   logic         current_fenced;
   logic         in_packet;
   logic         packet_first;      // the next line written is the packet's first
+  logic         shared_line;       // the line still holds an earlier packet's bytes
 
   // OPEN-LINE TABLE
   // Entries always start at byte 0, since only a packet's last line is kept.
@@ -152,7 +153,9 @@
   logic [$clog2(ENTRIES)-1:0] flush_index;
 
   assign pack_write  = header_flush_current | header_flush_entry | header_evict | emit;
-  assign current_due = current_valid & ~in_packet & (current_fenced | (current_age >= flush_cycles));
+  // A line taken by the next packet's header keeps its timed flush, because that
+  // packet's flits can stop with the link idle while steer holds its last one.
+  assign current_due = current_valid & (~in_packet | shared_line) & (current_fenced | (current_age >= flush_cycles));
 
   always_comb begin
     flush_index = '0;
@@ -213,6 +216,7 @@
       current_age    <= '0;
       in_packet      <= 1'b0;
       packet_first   <= 1'b0;
+      shared_line    <= 1'b0;
     end else begin
       current_valid <= current_valid_next;
 
@@ -225,8 +229,15 @@
       if (payload && emit)
         packet_first <= 1'b0;
 
+      if (header)
+        shared_line <= current_joins | header_load_entry;
+      else if ((payload && emit) || flush_current)
+        shared_line <= 1'b0;
+
       if (packet_end)
         current_age <= '0;
+      else if (header_load_entry)
+        current_age <= entry_age[hit_index];
       else if (current_age != 16'hFFFF)
         current_age <= current_age + 16'd1;
 
