--- a/model/codebook.py
+++ b/model/codebook.py
@@ -86,8 +86,11 @@
 
 
 def coherence_mask(code):
-    """62-bit candidate mask for a coherence code (3 counts as 0)."""
-    counts = _COHERENT_TPMIS[code if code in (0, 1, 2) else 0]
+    """62-bit candidate mask for a coherence code. Release 3.2: the reserved code 3 allows no
+    candidate (release 3.0 and 3.1 count it as 0)."""
+    if code not in (0, 1, 2):
+        return 0
+    counts = _COHERENT_TPMIS[code]
     mask = 0
     for rank, count in counts.items():
         for tpmi in range(count):
--- a/model/test_evaluator.py
+++ b/model/test_evaluator.py
@@ -129,7 +129,7 @@
     def test_masks(self):
         counts = [bin(codebook.coherence_mask(code)).count("1")
                   for code in (0, 1, 2, 3)]
-        self.assertEqual(counts, [12, 32, 62, 12])
+        self.assertEqual(counts, [12, 32, 62, 0])
         non = codebook.coherence_mask(0)
         partial = codebook.coherence_mask(1)
         full = codebook.coherence_mask(2)
--- a/model/test_top.py
+++ b/model/test_top.py
@@ -101,7 +101,7 @@
 
     def test_coherence_masks(self):
         for code, mask in ((0, NONCOHERENT_MASK), (1, PARTIAL_MASK), (2, top.MASK_ALL),
-                           (3, NONCOHERENT_MASK)):
+                           (3, 0)):
             self.block.send(make_beats(code), make_user(code, coherence=code))
             self.assertEqual(top.ctx_fields(self.block.contexts[-1])["cand_mask"], mask)
 
@@ -133,7 +133,7 @@
         self.block = top.Boldo(process=False)
 
     def test_reset_values(self):
-        expected = {0x00: 0x52534C02, 0x04: 4, 0x08: 0xFFFFFFFF, 0x0C: 0x3FFFFFFF,
+        expected = {0x00: 0x52534C03, 0x04: 4, 0x08: 0xFFFFFFFF, 0x0C: 0x3FFFFFFF,
                     0x10: 0, 0x14: 0, 0x18: 0, 0x1C: 0x20}
         for address, value in expected.items():
             self.assertEqual(self.block.read(address), (value, top.OKAY))
@@ -265,6 +265,22 @@
         results = block.send(make_beats(21), make_user(9, coherence=0))
         self.assertEqual(results, [9])
 
+    def test_reserved_coherence_allows_nothing(self):
+        # Release 3.2: code 3 gives the result of an all-zero mask, whatever the registers allow,
+        # and the UE's RLS state is written back as for any good UE.
+        block = top.Boldo()
+        empty = top.Boldo()
+        empty.write(top.REG_MASK_LO, 0)
+        empty.write(top.REG_MASK_HI, 0)
+        self.assertEqual(block.send(make_beats(23), make_user(0x5C, coherence=3)), [0x5C])
+        self.assertEqual(empty.send(make_beats(23), make_user(0x5C, coherence=0)), [0x5C])
+        empty.write(top.REG_MASK_LO, 0xFFFFFFFF)
+        empty.write(top.REG_MASK_HI, 0x3FFFFFFF)
+        self.assertEqual(block.send(make_beats(24), make_user(0x5C)),
+                         empty.send(make_beats(24), make_user(0x5C)))
+        self.assertEqual(block.ue_count, 2)
+        self.assertEqual(block.result_count, 2)
+
     def test_dropped_frame_leaves_state(self):
         beats = make_beats(22)
         reference = top.Boldo()
--- a/model/top.py
+++ b/model/top.py
@@ -1,6 +1,6 @@
 """UE-level model of boldo_rsel: framing, registers, resets and results."""
 
-BLOCK_ID = 0x52534C02
+BLOCK_ID = 0x52534C03
 
 OKAY = 0
 SLVERR = 2
