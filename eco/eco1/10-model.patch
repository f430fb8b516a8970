diff -ruN -x __pycache__ a/model/erx_model.py b/model/erx_model.py
--- a/model/erx_model.py	2026-12-21 06:55:27.440942369 +0000
+++ b/model/erx_model.py	2026-12-21 06:55:35.628884228 +0000
@@ -22,7 +22,7 @@
 REASON_RING = 11
 REASON_MISMATCH = 12
 
-ID_VALUE = 0x45525801
+ID_VALUE = 0x45525802
 CONTROL_RESET = 0x40
 RING_REGION = 0x1000
 RING_STRIDE = 0x20
@@ -284,6 +284,8 @@
         packet.route = "discard"
         packet.reason = reason
         self.counters.add("discards")
+        if reason == REASON_RING:
+            self.counters.add("ring_discards")
         if reason == REASON_CRC:
             event = packet_event(KIND_DISCARD, reason)
         else:
@@ -389,6 +391,7 @@
             0x1C: self.counters.range("discards")[0],
             0x20: self.counters.range("direct")[0],
             0x24: self.counters.range("eager")[0],
+            0x28: self.counters.range("ring_discards")[0],
         }
         if address in fixed:
             return fixed[address], OKAY
@@ -409,7 +412,7 @@
             self.control = merge(self.control)
             return OKAY
         if address < RING_REGION:
-            return OKAY if address <= 0x24 and address % 4 == 0 else SLVERR
+            return OKAY if address <= 0x28 and address % 4 == 0 else SLVERR
         ring, offset = self.ring_register(address)
         if ring is None:
             return SLVERR
@@ -425,7 +428,8 @@
 
     def counter_range(self, address):
         names = {0x10: "crc", 0x14: "ecc_corrected", 0x18: "ecc_uncorrectable",
-                 0x1C: "discards", 0x20: "direct", 0x24: "eager"}
+                 0x1C: "discards", 0x20: "direct", 0x24: "eager",
+                 0x28: "ring_discards"}
         return self.counters.range(names[address])
 
 
@@ -659,13 +663,13 @@
     for flow in list(flows) + [7, 8, 12, 13, 14]:
         scenario.flow_read(flow)
     scenario.barrier(20)
-    for address in (0x10, 0x14, 0x18, 0x1C, 0x20, 0x24):
+    for address in (0x10, 0x14, 0x18, 0x1C, 0x20, 0x24, 0x28):
         scenario.read_counter(address)
     for context in range(6):
         scenario.read(RING_REGION + RING_STRIDE * context + 0x10)
     scenario.read(0x00)
     scenario.read_context_count()
-    scenario.read(0x28)
+    scenario.read(0x2C)
     return scenario
 
 
diff -ruN -x __pycache__ a/model/test_erx_model.py b/model/test_erx_model.py
--- a/model/test_erx_model.py	2026-12-21 06:55:27.441423681 +0000
+++ b/model/test_erx_model.py	2026-12-21 06:55:48.155022994 +0000
@@ -96,9 +96,13 @@
     def test_registers(self):
         for contexts in (8, 16, 20):
             engine = model.Engine(contexts)
-            assert engine.register_read(0x0) == (0x45525801, 0)
+            assert engine.register_read(0x0) == (0x45525802, 0)
             assert engine.register_read(0xC) == (contexts, 0)
-            assert engine.register_read(0x28) == (0, 2)
+            assert engine.register_read(0x28) == (0, 0)
+            assert engine.register_write(0x28, 0x1234_5678) == 0
+            assert engine.register_read(0x28) == (0, 0)
+            assert engine.register_read(0x2C) == (0, 2)
+            assert engine.register_write(0x2C, 0) == 2
             assert engine.register_read(0x1000 + 0x20 * (contexts - 1) + 0x10) == (0, 0)
             for context in (contexts, 31):
                 assert engine.register_write(0x1000 + 0x20 * context + 8, 0x8000_0004) == 2
@@ -115,6 +119,26 @@
         assert engine.events[-1] == model.packet_event(3, 11, 4, 8, 0, 0, 40, 1)
         assert engine.memory == {}
 
+    def test_ring_discards_count_reason_11_only(self):
+        engine = model.Engine(8)
+        engine.command(2 | (4 << 16) | (0xF << 24) | (1 << 56) | (1 << 61) | (1 << 62))
+
+        # ring disabled, then ring of 16 slots for a packet of 20
+        engine.flit(model.make_header(4, 1, 0, 0, 0, 40), 1, 1)
+        engine.register_write(0x1000 + 0x20 * 1 + 8, (1 << 31) | 4)
+        engine.flit(model.make_header(4, 1, 0, 0, 0, 600), 1, 1)
+
+        # CRC, length and disabled flow
+        engine.flit(model.make_header(4, 1, 0, 0, 0, 40, crc_flip=1), 1, 1)
+        engine.flit(model.make_header(4, 1, 0, 0, 0, 0), 1, 1)
+        engine.flit(model.make_header(5, 1, 0, 0, 0, 40), 1, 1)
+
+        reasons = [(event >> 4) & 0xF for event in engine.events if event & 0xF == 3]
+        assert reasons == [11, 11, 8, 9, 10]
+        assert engine.register_read(0x1C) == (5, 0)
+        assert engine.register_read(0x28) == (2, 0)
+        assert engine.counter_range(0x28) == (2, 2)
+
     def test_scenario_same_for_every_context_count(self):
         first = model.build_scenario(7, 8)
         for contexts in (16, 20):
