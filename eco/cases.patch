--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -35,6 +35,8 @@
 # TIMED COMMANDS AND THEIR EVENTS
 TIMED_WRITE = 0x0
 TIMED_REPEAT = 0x1
+TIMED_IDLE = 0x2
+TIMED_HOLD = 0x3
 EVENT_BEAT = 1
 EVENT_RESULT = 2
 RESET_CORE = 1
@@ -67,6 +69,7 @@
 NON_COHERENT = 0
 PARTIAL = 1
 FULL = 2
+RESERVED = 3
 
 BEATS = 256
 FULL_SCALE = 2048
@@ -205,8 +208,10 @@
         self._collect()
 
     def frame(self, ue_index, coherence=FULL, noise_var=None, restart=0, cut=None,
-              last_at=BEATS - 1, extra=0, elements=None):
-        """One UE. cut stops after that many beats, last_at moves TLAST, extra appends beats."""
+              last_at=BEATS - 1, extra=0, elements=None, later=None, idles=None):
+        """One UE. cut stops after that many beats, last_at moves TLAST, extra appends beats. later
+        is the coherence code on the beats after the first, and idles maps a beat to the idle
+        cycles (count, TUSER) driven before it."""
         channel = self.channel(ue_index)
         if noise_var is None:
             noise_var = self.rng.randint(300, 6000)
@@ -215,19 +220,29 @@
         if elements is None:
             elements = channel.frame(visit)
         tuser = pack_user(ue_index, noise_var, coherence, restart)
-        self.partial[ue_index] = (elements, tuser)
+        later_user = tuser if later is None else pack_user(ue_index, noise_var, later, restart)
+        self.partial[ue_index] = (elements, tuser, later_user)
         count = BEATS + extra
         if cut is not None:
             count = cut
         for n in range(count):
-            self.beat(pack_beat(elements[n % BEATS]), tuser, 1 if n == last_at else 0)
+            if idles and n in idles:
+                self.idle(*idles[n])
+            self.beat(pack_beat(elements[n % BEATS]), tuser if n == 0 else later_user,
+                      1 if n == last_at else 0)
         return elements
 
     def rest_of_frame(self, ue_index, start):
         """The beats of the last frame of this index from start on, as a source that was not reset."""
-        elements, tuser = self.partial[ue_index]
+        elements, tuser, later_user = self.partial[ue_index]
         for n in range(start, BEATS):
-            self.beat(pack_beat(elements[n]), tuser, 1 if n == BEATS - 1 else 0)
+            self.beat(pack_beat(elements[n]), tuser if n == 0 else later_user,
+                      1 if n == BEATS - 1 else 0)
+
+    def idle(self, cycles, tuser, tdata=0, tlast=0):
+        """Idle clk cycles with TVALID low and TDATA, TUSER and TLAST at these values."""
+        self.commands.append((OP_TIMED << 124) | (TIMED_IDLE << 120) | (cycles << 96))
+        self.commands.append((OP_BEAT << 124) | (tlast << 123) | (tuser << 96) | tdata)
 
     def channel(self, ue_index, **options):
         if ue_index not in self.channels:
@@ -254,6 +269,15 @@
                              | (data & mask))
         return data
 
+    def held_read(self, addr, hold, behind, walk=False):
+        """A read whose RREADY stays low for hold cfg_clk cycles after RVALID rises, while ARADDR
+        moves to behind from the cycle after the AR handshake, a word further each cycle with walk."""
+        data, resp = self.reference.read(addr)
+        self.commands.append((OP_TIMED << 124) | (TIMED_HOLD << 120) | (addr << 112)
+                             | (resp << 110) | (int(walk) << 109) | (behind << 96) | (hold << 80)
+                             | data)
+        return data
+
     def read_expect(self, addr, data, mask=0xFFFFFFFF, resp=OKAY):
         """A read whose value the interface fixes where the UE-level model has no say (reset levels)."""
         self.commands.append((OP_READ << 124) | (addr << 88) | (resp << 86) | (mask << 32)
@@ -933,7 +957,7 @@
 
 
 def last_beat(run, ue_index):
-    elements, tuser = run.partial[ue_index]
+    elements, tuser, _ = run.partial[ue_index]
     return (pack_beat(elements[BEATS - 1]), tuser, 1)
 
 
@@ -1103,6 +1127,113 @@
     run.read(REG_UE_COUNT)
 
 
+# RESERVED COHERENCE CODE
+IDLE_USER = pack_user(0xFF, 0xFFFF, RESERVED, 1)
+
+
+def run_reserved():
+    """Code 3 allows no candidate: alone, beside the other codes, on later beats and idle cycles
+    while other UEs' contexts are held, between mask writes, under held reads and a
+    configuration reset."""
+    run = Run("reserved", 12)
+    run.read(REG_ID)
+    run.held_read(REG_ID, hold=6, behind=REG_FORGET, walk=True)
+
+    # Alone, with and without restart, then the same index with every candidate
+    run.frame(80, coherence=RESERVED)
+    run.drain()
+    counters(run)
+    run.frame(80, coherence=RESERVED, restart=1)
+    run.frame(80, coherence=FULL)
+    run.drain()
+    counters(run)
+
+    # Back to back beside codes 0, 1 and 2. From the third UE on each first beat waits for a bank
+    # while the source offers the next beat, whose code differs in some UEs.
+    plan = [
+        (FULL, None, 0), (RESERVED, None, 0), (NON_COHERENT, None, 0), (RESERVED, FULL, 0),
+        (PARTIAL, None, 1), (RESERVED, None, 1), (RESERVED, NON_COHERENT, 0), (FULL, None, 1),
+        (PARTIAL, RESERVED, 0), (NON_COHERENT, RESERVED, 1), (RESERVED, PARTIAL, 0),
+        (FULL, RESERVED, 0), (PARTIAL, RESERVED, 1), (RESERVED, RESERVED, 0),
+    ]
+    for n, (code, later, restart) in enumerate(plan):
+        run.frame(81 + n % 5, coherence=code, later=later, restart=restart)
+    run.drain()
+    counters(run)
+
+    # Code 3 on idle cycles and on later beats while the contexts of earlier UEs of codes 0 and 2
+    # are held, first waiting for the engine and then in it, in each bank in turn
+    run.frame(100, coherence=FULL)
+    run.frame(101, coherence=NON_COHERENT, later=RESERVED)
+    run.idle(600, IDLE_USER)
+    gaps = {n: (12, pack_user(102, 500, RESERVED, 0)) for n in range(1, BEATS, 32)}
+    run.frame(102, coherence=FULL, later=RESERVED, idles=gaps)
+    run.idle(300, IDLE_USER, tdata=(1 << 96) - 1)
+    run.frame(103, coherence=NON_COHERENT, idles={n: (20, IDLE_USER) for n in (1, 64, 128, 255)})
+    run.idle(400, IDLE_USER)
+    run.frame(104, coherence=FULL, later=RESERVED, idles={1: (40, IDLE_USER)})
+    run.frame(105, coherence=NON_COHERENT, later=RESERVED)
+    run.idle(900, IDLE_USER)
+    run.drain()
+    counters(run)
+
+    # Mask writes before, between and after code 3 UEs, some inside a UE
+    run.write(REG_MASK_LO, 0)
+    run.write(REG_MASK_HI, 0)
+    run.frame(110, coherence=RESERVED)
+    run.frame(111, coherence=FULL)
+    run.write(REG_MASK_LO, 0x0000_0001)             # candidate 0
+    run.write(REG_MASK_HI, 1 << (50 - 32))          # and candidate 50
+    run.frame(112, coherence=RESERVED)
+    run.frame(113, coherence=NON_COHERENT)
+    run.frame(114, coherence=RESERVED, cut=100)
+    run.write(REG_MASK_LO, 0xFFFF_FFFF)
+    run.write(REG_MASK_HI, 0x3FFF_FFFF)
+    run.rest_of_frame(114, start=100)
+    run.frame(115, coherence=PARTIAL, cut=50)
+    run.write(REG_MASK_HI, 0, strb=0x3)
+    run.rest_of_frame(115, start=50)
+    run.frame(116, coherence=RESERVED)
+    run.frame(117, coherence=FULL)
+    run.write(REG_MASK_HI, 0x3FFF_FFFF)
+    run.frame(118, coherence=RESERVED)
+    run.frame(119, coherence=FULL)
+    run.drain()
+    run.read(REG_MASK_LO)
+    run.read(REG_MASK_HI)
+
+    # Held reads with ARADDR moving to another register behind them, ID among them
+    run.write(REG_FORGET, 6)
+    run.held_read(REG_FORGET, hold=8, behind=REG_ID)
+    run.held_read(REG_ID, hold=3, behind=0xFC)
+    run.held_read(REG_MASK_HI, hold=5, behind=REG_ID)
+    run.held_read(0x20, hold=4, behind=REG_ID)
+    run.held_read(REG_ID, hold=12, behind=REG_ID, walk=True)
+
+    # Configuration reset inside a code 3 UE and inside a code 2 UE whose later beats carry code 3
+    run.write(REG_MASK_LO, 0x0F0F_0F0F)
+    run.write(REG_FORGET, 7)
+    run.frame(120, coherence=FULL)
+    run.frame(121, coherence=RESERVED, cut=60)
+    run.reset(core=False, cfg=True, phase=1, concurrent=True)
+    run.rest_of_frame(121, start=60)
+    run.read(REG_ID)
+    run.frame(122, coherence=FULL)
+    run.write(REG_MASK_LO, 0x0F0F_0F0F)
+    run.frame(123, coherence=FULL, later=RESERVED, cut=30)
+    run.reset(core=False, cfg=True, phase=0, concurrent=True)
+    run.rest_of_frame(123, start=30)
+    run.frame(124, coherence=RESERVED)
+    run.frame(125, coherence=FULL)
+    run.read(REG_ID)
+    run.read(REG_FORGET)
+    run.read(REG_MASK_LO)
+    run.held_read(REG_ID, hold=4, behind=REG_MASK_LO)
+    run.drain()
+    counters(run)
+    run.write_files(watchdog=150000)
+
+
 RUNS = {
     "workload": run_workload,
     "resets": run_resets,
@@ -1115,6 +1246,7 @@
     "stress_k3": lambda: run_stress(3, "stress_k3", 9, limits=True),
     "stress_k7": lambda: run_stress(7, "stress_k7", 10),
     "clear": run_clear,
+    "reserved": run_reserved,
 }
 
 def main():
