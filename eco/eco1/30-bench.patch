diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-21 10:09:14.305959188 +0000
+++ b/design.json	2026-12-21 10:09:14.321485963 +0000
@@ -73,7 +73,7 @@
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
-      "+test=model",
+      "+test=model +cases=tests/cases/eco1",
       "+test=random",
       "+test=commands",
       "+test=events_full",
@@ -83,7 +83,7 @@
       "+test=align",
       "+test=straddle",
       "+test=ring_full",
-      "+test=restart,command_stream,burst_no_eop,axil_reset,straddle_rate"
+      "+test=restart,command_stream,burst_no_eop,burst_open_line,axil_reset,straddle_rate"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN a/tb/erx_tb.sv b/tb/erx_tb.sv
--- a/tb/erx_tb.sv	2026-12-21 10:09:14.311427218 +0000
+++ b/tb/erx_tb.sv	2026-12-21 10:09:14.326988587 +0000
@@ -9,7 +9,7 @@
   localparam int CREDITS         = 16;
   localparam int EVENT_SLOTS     = 64;
   localparam int SETTLE          = 16;  // cycles for a register write or a packet to reach the core
-  localparam logic [31:0] BLOCK_ID = 32'h4552_5801;
+  localparam logic [31:0] BLOCK_ID = 32'h4552_5802;
 
   // Resets act synchronously, so a divided-clock output may stay high until the
   // second edge of its clock after the reset is asserted.
@@ -612,6 +612,8 @@
       packet.route = ROUTE_DISCARD;
       packet.reason = reason;
       tally(COUNT_DISCARDS, 1'b1);
+      if (reason == REASON_RING)
+        tally(COUNT_RING_DISCARDS, 1'b1);
       if (reason == REASON_CRC)
         expect_packet_event(packet, packet_event(KIND_DISCARD, reason, 0, 0, 0, 0, 0, 0, 0));
       else
@@ -1533,6 +1535,40 @@
       end
     endtask
 
+    // RING_DISCARDS against the count of reason 11 discards since the last reset.
+    static task check_ring_discards(input string what);
+      logic [31:0] value;
+      logic [1:0] response;
+      axil_read(16'h0028, value, response);
+      if (response !== 2'b00 || $isunknown(value) || int'(value) < count_low[COUNT_RING_DISCARDS] ||
+          int'(value) > count_high[COUNT_RING_DISCARDS])
+        fail($sformatf("%s: RING_DISCARDS reads %0d response %0d, expected %0d to %0d", what, value, response,
+                       count_low[COUNT_RING_DISCARDS], count_high[COUNT_RING_DISCARDS]));
+    endtask
+
+    // Discards for other reasons leave RING_DISCARDS alone.
+    static task read_discards(output logic [31:0] discards, output logic [31:0] ring_discards);
+      logic [1:0] response;
+      axil_read(16'h001C, discards, response);
+      if (response !== 2'b00)
+        fail("DISCARDS read failed");
+      axil_read(16'h0028, ring_discards, response);
+      if (response !== 2'b00)
+        fail("RING_DISCARDS read failed");
+    endtask
+
+    static task check_other_discards(input logic [31:0] discards_before, input logic [31:0] ring_before,
+                                     input string what);
+      logic [31:0] discards;
+      logic [31:0] ring_discards;
+      read_discards(discards, ring_discards);
+      if (discards == discards_before)
+        fail($sformatf("bench: %s discarded nothing", what));
+      if (ring_discards !== ring_before)
+        fail($sformatf("%s: RING_DISCARDS moved from %0d to %0d while DISCARDS moved from %0d to %0d", what,
+                       ring_before, ring_discards, discards_before, discards));
+    endtask
+
     // COMMANDS
     static task run_command(input logic [127:0] data, output Command command, input bit wait_done = 1'b1);
       int waited;
@@ -1817,6 +1853,7 @@
       context_count = int'(value);
       check_register(16'h0004, 32'h0000_0040);
       check_register(16'h0008, 32'h0000_0001, 32'h0000_0003);
+      check_register(16'h0028, 32'd0);
     endtask
 
     // ALIGNMENT IN MID-TRAFFIC
@@ -2317,10 +2354,10 @@
     static task register_rules();
       logic [31:0] value;
       logic [1:0] response;
-      axil_write(16'h0028, 32'h1234_5678, 4'hF, response);
+      axil_write(16'h002C, 32'h1234_5678, 4'hF, response);
       if (response !== 2'b10)
-        fail($sformatf("write to unmapped address 0x0028 answered %0d, expected SLVERR", response));
-      check_register(16'h0028, 32'd0, 32'hFFFF_FFFF, 2'b10);
+        fail($sformatf("write to unmapped address 0x002C answered %0d, expected SLVERR", response));
+      check_register(16'h002C, 32'd0, 32'hFFFF_FFFF, 2'b10);
       check_register(16'h1014, 32'd0, 32'hFFFF_FFFF, 2'b10);
 
       // contexts without ring registers
@@ -2347,8 +2384,10 @@
       // read-only registers keep their value
       write_register(16'h0000, 32'hFFFF_FFFF);
       write_register(16'h000C, 32'h0000_0000);
+      write_register(16'h0028, 32'hFFFF_FFFF);
       check_register(16'h0000, BLOCK_ID);
       check_register(16'h000C, 32'(context_count));
+      check_ring_discards("after a write to RING_DISCARDS");
 
       // byte strobes and the ring base low bits
       axil_write(16'h0004, 32'h0000_1234, 4'b0010, response);
@@ -2652,6 +2691,8 @@
     static task test_events_full();
       Command command;
       longint stalled;
+      logic [31:0] discards_before;
+      logic [31:0] ring_before;
       watchdog_cycles = 20000;
       start_block();
       fork
@@ -2660,6 +2701,7 @@
       ring_setup(3, ring_alloc(10), 10, 1'b1);
       token_setup(310, page_alloc(0), 0, 8'h01, 3, 1'b1, 7, 30);
       flow_setup(50, 3, 8'h01, 16'd0);
+      read_discards(discards_before, ring_before);
       evt_ready_percent = 0;
       owed_watch = 1'b1;
       stalled = zero_credit_cycles;
@@ -2684,6 +2726,7 @@
       wait_idle();
       if (events_owed_max > EVENT_SLOTS + 1)
         fail($sformatf("%0d events owed while the queue holds %0d", events_owed_max, EVENT_SLOTS));
+      check_other_discards(discards_before, ring_before, "error traffic with evt_ready low");
       finish_run();
     endtask
 
@@ -2824,6 +2867,10 @@
       direct_flow(60, 320, 1, 4, 8'h03);
       eager_flow(61, 1);
       write_register(16'h0004, 32'h0000_0100);
+      eager_flow(63, 7);
+      packet = send_eager(63, 40);
+      wait_idle();
+      check_ring_discards("before the core reset");
 
       // RESET IN MID-TRAFFIC WITH A BEAT HELD AT THE HOST PORT
       for (int index = 0; index < 160; index++)
@@ -2847,6 +2894,7 @@
       wait_cycles(60);
       if (credits != CREDITS)
         fail($sformatf("%0d credits returned after rx_link_up rose, expected exactly %0d", credits, CREDITS));
+      check_register(16'h0028, 32'd0);
       check_register(16'h0004, 32'h0000_0040);
       check_register(16'h000C, 32'(context_count));
       check_register(ring_register(1, 8), 32'h0000_0000);
@@ -3237,6 +3285,8 @@
       int rate;
       int context_id;
       logic [1:0] response;
+      logic [31:0] discards_before;
+      logic [31:0] ring_before;
       watchdog_cycles = 20000;
       start_block();
       ring_setup(3, ring_alloc(4), 4, 1'b1);
@@ -3251,6 +3301,7 @@
       wait_idle();
       if (packet.route != ROUTE_DISCARD)
         fail("bench: expected the ring to be full");
+      check_ring_discards("after a ring filled");
 
       // DIRECT TRAFFIC BESIDE THE FULL RING
       token_cursor[350] = 48;
@@ -3299,7 +3350,9 @@
         wait_idle();
         if (packet.route != ROUTE_DISCARD || packet.reason != REASON_RING || packet.context_id != 5'(context_id))
           fail("bench: expected a context without a ring to discard");
+        check_ring_discards($sformatf("after packets of context %0d, which has no ring", context_id));
       end
+      read_discards(discards_before, ring_before);
 
       // THREE HEADERS IN CONSECUTIVE CYCLES
       direct_flow(95, 353, 1, 4);
@@ -3354,6 +3407,7 @@
       wait_idle();
       flow_read(93, command);
       flow_read(94, command);
+      check_other_discards(discards_before, ring_before, "short, bad-CRC and bad-length packets");
       finish_run();
     endtask
 
@@ -3451,6 +3505,7 @@
       wait_idle();
       check_ring_discard(trigger, gen, "out-of-sequence packet with its ring full");
       check_ring_discard(packet, gen, "in-order packet of the diverting flow with its ring full");
+      check_ring_discards("after reason 11 with the ring full");
       flow_read(100, read);
       check_flow_result(read, gen, 1'b1, "after reason 11");
 
@@ -3472,6 +3527,7 @@
       check_ring_discard(stale, gen - 8'd1, "stale packet of the old generation");
       check_placed(first, page, "first packet of the new generation");
       check_placed(packet, page, "last packet of the new generation");
+      check_ring_discards("after the restart");
       flow_read(100, read);
       check_flow_result(read, gen, 1'b0, "after the restart");
       if (read.result[47:32] != 16'd11)
@@ -3488,6 +3544,7 @@
       wait_idle();
       check_ring_discard(trigger, gen, "out-of-sequence packet with its ring disabled");
       check_ring_discard(packet, gen, "in-order packet of the diverting flow with its ring disabled");
+      check_ring_discards("after reason 11 with the ring disabled");
       gen = gen + 8'd1;
       restart_flow(100, 400, 3, gen, 4);
       page = token_page(400);
diff -ruN a/tb/erx_tb_pkg.sv b/tb/erx_tb_pkg.sv
--- a/tb/erx_tb_pkg.sv	2026-12-21 10:09:14.311662519 +0000
+++ b/tb/erx_tb_pkg.sv	2026-12-21 10:09:14.327282999 +0000
@@ -31,7 +31,8 @@
   localparam int COUNT_DISCARDS      = 3;
   localparam int COUNT_DIRECT        = 4;
   localparam int COUNT_EAGER         = 5;
-  localparam int COUNTERS            = 6;
+  localparam int COUNT_RING_DISCARDS = 6;
+  localparam int COUNTERS            = 7;
 
   // CRC-32 OF IEEE 802.3
   function automatic logic [31:0] crc32_header(input logic [255:0] flit);
