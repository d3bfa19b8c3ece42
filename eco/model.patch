diff --git a/model/test_top.py b/model/test_top.py
index f73a0f4..457ce74 100644
--- a/model/test_top.py
+++ b/model/test_top.py
@@ -133,7 +133,7 @@ class Registers(unittest.TestCase):
         self.block = top.Boldo(process=False)
 
     def test_reset_values(self):
-        expected = {0x00: 0x52534C01, 0x04: 4, 0x08: 0xFFFFFFFF, 0x0C: 0x3FFFFFFF,
+        expected = {0x00: 0x52534C02, 0x04: 4, 0x08: 0xFFFFFFFF, 0x0C: 0x3FFFFFFF,
                     0x10: 0, 0x14: 0, 0x18: 0, 0x1C: 0x20}
         for address, value in expected.items():
             self.assertEqual(self.block.read(address), (value, top.OKAY))
@@ -155,11 +155,61 @@ class Registers(unittest.TestCase):
     def test_errors(self):
         self.assertEqual(self.block.read(0x20), (0, top.SLVERR))
         self.assertEqual(self.block.read(0xFC), (0, top.SLVERR))
-        for address in (0x00, 0x10, 0x14, 0x18, 0x1C, 0x40):
+        for address in (0x00, 0x1C, 0x20, 0x40):
             self.assertEqual(self.block.write(address, 1), top.SLVERR)
         self.assertEqual(self.block.read(0x05), (4, top.OKAY))
 
 
+class CounterClear(unittest.TestCase):
+
+    def setUp(self):
+        self.block = top.Boldo(process=False)
+        for n in range(3):
+            self.block.send(make_beats(n, 1), make_user(n))
+        self.block.send(make_beats(5), make_user(5))
+        self.block.result_count = 7
+
+    def counts(self):
+        return tuple(self.block.read(address)[0] for address in (0x10, 0x14, 0x18))
+
+    def test_each_counter_alone(self):
+        self.assertEqual(self.counts(), (3, 1, 7))
+        self.assertEqual(self.block.write(top.REG_UE_COUNT, 0, strobe=0x1), top.OKAY)
+        self.assertEqual(self.counts(), (3, 0, 7))
+        self.assertEqual(self.block.write(top.REG_RESULT_COUNT, 0x1234, strobe=0x8), top.OKAY)
+        self.assertEqual(self.counts(), (3, 0, 0))
+        self.assertEqual(self.block.write(0x13, 0xFFFFFFFF), top.OKAY)
+        self.assertEqual(self.counts(), (0, 0, 0))
+
+    def test_no_strobe_changes_nothing(self):
+        for address in (0x10, 0x14, 0x18):
+            self.assertEqual(self.block.write(address, 0xFFFFFFFF, strobe=0), top.OKAY)
+        self.assertEqual(self.counts(), (3, 1, 7))
+
+    def test_counts_again_after_clear(self):
+        self.block.write(top.REG_DROP_COUNT, 0)
+        self.block.send(make_beats(9, 1), make_user(9))
+        self.assertEqual(self.counts()[0], 1)
+
+    def test_saturates_again_after_clear(self):
+        for _ in range(65536):
+            self.block.send(make_beats(1, 1), make_user(1))
+        self.assertEqual(self.block.drop_count, 0xFFFF)
+        self.block.write(top.REG_DROP_COUNT, 0)
+        self.assertEqual(self.block.drop_count, 0)
+        for _ in range(65536):
+            self.block.send(make_beats(1, 1), make_user(1))
+        self.assertEqual(self.block.drop_count, 0xFFFF)
+
+    def test_resets(self):
+        self.block.write(top.REG_DROP_COUNT, 0)
+        self.block.send(make_beats(9, 1), make_user(9))
+        self.block.cfg_reset()
+        self.assertEqual(self.counts(), (1, 1, 7))
+        self.block.core_reset()
+        self.assertEqual(self.counts(), (0, 0, 0))
+
+
 class Resets(unittest.TestCase):
 
     def test_core_reset_mid_frame(self):
diff --git a/model/top.py b/model/top.py
index fe5169b..d407837 100644
--- a/model/top.py
+++ b/model/top.py
@@ -1,6 +1,6 @@
 """UE-level model of boldo_rsel: framing, registers, resets and results."""
 
-BLOCK_ID = 0x52534C01
+BLOCK_ID = 0x52534C02
 
 OKAY = 0
 SLVERR = 2
@@ -130,8 +130,21 @@ class Boldo:
                     self.cand_mask = (self.cand_mask & ~bits) | (value & bits)
             self.cand_mask &= MASK_ALL
             return OKAY
+        if word in (REG_DROP_COUNT, REG_UE_COUNT, REG_RESULT_COUNT):
+            if strobe & 0xF:
+                self.clear(word)
+            return OKAY
         return SLVERR
 
+    def clear(self, address):
+        """Counter clear, in the order of events that the caller gives."""
+        if address == REG_DROP_COUNT:
+            self.drop_count = 0
+        elif address == REG_UE_COUNT:
+            self.ue_count = 0
+        else:
+            self.result_count = 0
+
     def read(self, address):
         """(data, response). STATUS is read as for an idle block."""
         word = address & 0xFC
