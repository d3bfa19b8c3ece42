diff --git a/design.json b/design.json
index aabd098..f447414 100644
--- a/design.json
+++ b/design.json
@@ -73,7 +73,8 @@
       "+test=empty",
       "+test=registers",
       "+test=stress_k3",
-      "+test=stress_k7"
+      "+test=stress_k7",
+      "+test=clear"
     ],
     "timescale": "1ps/1ps"
   },
diff --git a/tb/boldo_rsel_tb.sv b/tb/boldo_rsel_tb.sv
index e32e7e5..841a3d7 100644
--- a/tb/boldo_rsel_tb.sv
+++ b/tb/boldo_rsel_tb.sv
@@ -18,6 +18,7 @@ module boldo_rsel_tb;
   localparam logic [3:0] OP_SYNC     = 4'hB;
   localparam logic [3:0] OP_READ_BG  = 4'hC;
   localparam logic [3:0] OP_MEET     = 4'hD;
+  localparam logic [3:0] OP_TIMED    = 4'hE;
   localparam logic [3:0] OP_HEADER   = 4'hF;
 
   localparam logic [31:0] MAGIC = 32'hB01D_05E1;
@@ -41,6 +42,15 @@ module boldo_rsel_tb;
   localparam int AXIL_TIMEOUT  = 2000;
   localparam int ERROR_LIMIT   = 20;
 
+  // TIMED COMMANDS
+  // A timed write presents AW and W together before rising cfg_clk edge s, so both handshakes are at
+  // s+2 and BVALID rises at E = s+4, which is WRITE_TO_RESPONSE clk edges after s.
+  localparam logic [3:0] TIMED_WRITE  = 4'h0;
+  localparam logic [3:0] TIMED_REPEAT = 4'h1;
+  localparam int WRITE_TO_RESPONSE    = 8;
+  localparam int EVENT_BEAT           = 1;
+  localparam int EVENT_RESULT         = 2;
+
   // DUT PORTS
   logic        clk;
   logic        cfg_clk;
@@ -126,6 +136,7 @@ module boldo_rsel_tb;
 
   // BENCH STATE
   string        test_name;
+  string        cases_dir;
   logic [127:0] cmd_mem [0:CMD_MAX-1];
   logic [71:0]  exp_mem [0:EXP_MAX-1];
   longint       result_cycle [0:EXP_MAX-1];
@@ -759,6 +770,227 @@ module boldo_rsel_tb;
                      c[103:96], bvalid_rose, ar_taken, expected, data, resp));
   endtask
 
+  // TIMED WRITE
+  // A write placed on known edges, with at most one counter event, one read and one reset placed on
+  // clk edges counted from the edge E at which its BVALID rises. Fields:
+  //   119:112 address, 111:108 wstrb, 107:106 bresp, 105 answered (BVALID rises at E),
+  //   104:103 event (1 beat from the next word, 2 result handshake), 102:95 its handshake edge,
+  //   94 read, 93:91 read cfg_clk edge (RVALID rises at E plus that many cfg_clk edges),
+  //   90:83 read address, 82:67 read data, 66:65 reset (1 core, 2 configuration),
+  //   64:57 its E0 in edges of its own clock, 56:49 edges sampled low, 31:0 write data.
+  // Edge offsets are signed. Every edge is checked, so a port that is not ready where the interface
+  // says it is fails the run.
+  // Offset from E, counted in clk edges
+  function automatic string from_e(input int offset);
+    return offset < 0 ? $sformatf("clk edge E-%0d", -offset) : $sformatf("clk edge E+%0d", offset);
+  endfunction
+
+  task automatic timed_write(input logic [127:0] c, input logic [127:0] beat);
+    logic [7:0]  addr;
+    bit          answered;
+    int          event_kind;
+    int          event_edge;
+    bit          reading;
+    int          read_edge;
+    int          ar_edge;
+    int          reset_kind;
+    int          reset_from;
+    int          reset_until;
+    int          respond;
+    int          first;
+    int          last;
+    int          n;
+    bit          presenting;
+    bit          aw_done;
+    bit          w_done;
+    bit          b_seen;
+    bit          b_done;
+    bit          b_closed;
+    bit          ar_done;
+    bit          r_seen;
+    bit          r_done;
+    logic [31:0] r_data;
+    logic [1:0]  r_resp;
+
+    addr = c[119:112];
+    answered = c[105];
+    event_kind = int'(c[104:103]);
+    event_edge = int'($signed(c[102:95]));
+    reading = c[94];
+    read_edge = 2 * int'($signed(c[93:91]));
+    reset_kind = int'(c[66:65]);
+    reset_from = int'($signed(c[64:57]));
+    reset_until = reset_from + int'(c[56:49]);
+    if (reset_kind == 2) begin
+      reset_from = 2 * reset_from;
+      reset_until = 2 * reset_until;
+    end
+
+    // Edges from here on are counted from the first edge that samples AW and W, which comes early
+    // enough for the earliest planned edge
+    ar_edge = read_edge - 6;
+    first = WRITE_TO_RESPONSE;
+    if (event_kind != 0 && event_edge + WRITE_TO_RESPONSE < first)
+      first = event_edge + WRITE_TO_RESPONSE;
+    if (reading && ar_edge + WRITE_TO_RESPONSE < first)
+      first = ar_edge + WRITE_TO_RESPONSE;
+    if (reset_kind != 0 && reset_from + WRITE_TO_RESPONSE < first)
+      first = reset_from + WRITE_TO_RESPONSE;
+    respond = WRITE_TO_RESPONSE;
+    if (first < 0)
+      respond = respond + ((1 - first) & ~1);
+    event_edge = event_edge + respond;
+    read_edge = read_edge + respond;
+    ar_edge = ar_edge + respond;
+    reset_from = reset_from + respond;
+    reset_until = reset_until + respond;
+    last = answered ? respond + 2 : respond + 12;
+    if (event_kind != 0 && event_edge + 2 > last)
+      last = event_edge + 2;
+    if (reading && read_edge + 2 > last)
+      last = read_edge + 2;
+    if (reset_kind != 0 && reset_until + 12 > last)
+      last = reset_until + 12;
+
+    if (verbose)
+      $display("cycle %0d: timed write 0x%02h strobe %h, E at cycle %0d", cycle, addr, c[111:108],
+               cycle + longint'(respond) + 1);
+    cfg_align();
+    s_axil_awaddr = addr;
+    s_axil_wdata = c[31:0];
+    s_axil_wstrb = c[111:108];
+    aw_done = 1'b0;
+    w_done = 1'b0;
+    b_seen = 1'b0;
+    b_done = 1'b0;
+    b_closed = 1'b0;
+    ar_done = 1'b0;
+    r_seen = 1'b0;
+    r_done = 1'b0;
+    r_data = '0;
+    r_resp = '0;
+    n = 0;
+
+    // Each pass drives what rising edge n samples
+    while (n <= last || (answered && !b_done && !b_closed && bready_mode != 4'd3)
+           || (reading && !r_done)) begin
+      if (n > last + 2 * AXIL_TIMEOUT) begin
+        fail($sformatf("timed write to 0x%02h: no response", addr));
+        break;
+      end
+
+      // Resets
+      if (reset_kind == 1) begin
+        if (n == reset_from)
+          rst_n = 1'b0;
+        if (n == reset_until)
+          rst_n = 1'b1;
+      end else if (reset_kind == 2) begin
+        if (n == reset_from)
+          cfg_rst_n = 1'b0;
+        if (n == reset_until)
+          cfg_rst_n = 1'b1;
+      end
+
+      // Counter event
+      if (event_kind == EVENT_BEAT) begin
+        if (n == event_edge) begin
+          s_axis_tdata = beat[95:0];
+          s_axis_tuser = beat[122:96];
+          s_axis_tlast = beat[123];
+          s_axis_tvalid = 1'b1;
+          if (s_axis_tready !== 1'b1)
+            fail($sformatf("timed beat not taken at %s: s_axis_tready is %b", from_e(n - respond),
+                           s_axis_tready));
+        end else if (n == event_edge + 1) begin
+          s_axis_tvalid = 1'b0;
+        end
+      end else if (event_kind == EVENT_RESULT && n == event_edge) begin
+        m_axis_tready = 1'b1;
+        if (m_axis_tvalid !== 1'b1)
+          fail($sformatf("no result waiting for the handshake at %s", from_e(n - respond)));
+      end
+
+      if (cfg_clk === 1'b0) begin
+        // Response to the write, seen from the edge before
+        if (!b_seen && s_axil_bvalid === 1'b1) begin
+          b_seen = 1'b1;
+          if (!answered)
+            fail($sformatf("timed write to 0x%02h answered at %s, expected no response", addr,
+                           from_e(n - 2 - respond)));
+          else if (n - 2 != respond)
+            fail($sformatf("timed write to 0x%02h: BVALID rose at %s", addr, from_e(n - 2 - respond)));
+          if (s_axil_bresp !== c[107:106])
+            fail($sformatf("timed write to 0x%02h: bresp expected %0d, got %b", addr, c[107:106],
+                           s_axil_bresp));
+        end else if (b_seen && !b_done && s_axil_bvalid !== 1'b1) begin
+          if (reset_kind != 2)
+            fail($sformatf("timed write to 0x%02h: BVALID fell with no handshake", addr));
+          b_closed = 1'b1;
+        end
+        if (answered && n == respond + 2 && !b_seen)
+          fail($sformatf("timed write to 0x%02h: no BVALID at E", addr));
+
+        // Read data, seen from the edge before
+        if (reading && ar_done && !r_seen && s_axil_rvalid === 1'b1) begin
+          r_seen = 1'b1;
+          r_data = s_axil_rdata;
+          r_resp = s_axil_rresp;
+          if (n - 2 != read_edge)
+            fail($sformatf("read of 0x%02h: RVALID rose at %s, expected %s", c[90:83],
+                           from_e(n - 2 - respond), from_e(read_edge - respond)));
+        end
+
+        // Handshakes at the coming edge. The master is reset with the port, so it offers nothing
+        // after E0.
+        presenting = n >= respond - WRITE_TO_RESPONSE && !(reset_kind == 2 && n > reset_from);
+        s_axil_awvalid = !aw_done && presenting;
+        s_axil_wvalid = !w_done && presenting;
+        if (s_axil_awvalid && s_axil_awready === 1'b1)
+          aw_done = 1'b1;
+        if (s_axil_wvalid && s_axil_wready === 1'b1)
+          w_done = 1'b1;
+        if (b_seen && s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1)
+          b_done = 1'b1;
+        if (reading) begin
+          s_axil_araddr = c[90:83];
+          s_axil_arvalid = n >= ar_edge && !ar_done && !(reset_kind == 2 && n > reset_from);
+          if (s_axil_arvalid && s_axil_arready === 1'b1)
+            ar_done = 1'b1;
+          if (r_seen && s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1)
+            r_done = 1'b1;
+        end
+      end
+
+      clk_step();
+      n = n + 1;
+    end
+    s_axil_awvalid = 1'b0;
+    s_axil_wvalid = 1'b0;
+    s_axil_arvalid = 1'b0;
+    s_axis_tvalid = 1'b0;
+
+    if (reading) begin
+      if (r_resp !== 2'b00 || r_data !== {16'h0000, c[82:67]})
+        fail($sformatf("read of 0x%02h with RVALID at %s: expected %h, got %h resp %b", c[90:83],
+                       from_e(read_edge - respond), {16'h0000, c[82:67]}, r_data, r_resp));
+      else if (verbose)
+        $display("cycle %0d: read 0x%02h at %s gives %h", cycle, c[90:83], from_e(read_edge - respond),
+                 r_data);
+    end
+  endtask
+
+  task automatic timed(input logic [127:0] c, input logic [127:0] beat);
+    case (c[123:120])
+      TIMED_WRITE: timed_write(c, beat);
+      TIMED_REPEAT: begin
+        for (int i = 0; i < int'(c[119:96]); i = i + 1)
+          send_beat(beat);
+      end
+      default: fail($sformatf("unknown timed command %h", c));
+    endcase
+  endtask
+
   task automatic wait_background();
     while (background_busy)
       clk_step();
@@ -1008,8 +1240,10 @@ module boldo_rsel_tb;
     verbose = $test$plusargs("verbose");
     test_name = "workload";
     void'($value$plusargs("test=%s", test_name));
-    $readmemh({"tests/cases/", test_name, ".cmd.hex"}, cmd_mem);
-    $readmemh({"tests/cases/", test_name, ".exp.hex"}, exp_mem);
+    cases_dir = "tests/cases/";
+    void'($value$plusargs("cases=%s", cases_dir));
+    $readmemh({cases_dir, test_name, ".cmd.hex"}, cmd_mem);
+    $readmemh({cases_dir, test_name, ".exp.hex"}, exp_mem);
     c = cmd_mem[0];
     if (c[127:124] !== OP_HEADER || c[95:64] !== MAGIC) begin
       $display("BENCH ERROR: no command file for test %s", test_name);
@@ -1059,6 +1293,16 @@ module boldo_rsel_tb;
           wait_background();
           meet(c);
         end
+        OP_TIMED: begin
+          // A timed beat or a repeated beat is the next command word
+          wait_background();
+          if (c[123:120] == TIMED_REPEAT || (c[123:120] == TIMED_WRITE && c[104:103] == 2'(EVENT_BEAT))) begin
+            timed(c, cmd_mem[pc]);
+            pc = pc + 1;
+          end else begin
+            timed(c, '0);
+          end
+        end
         OP_RESET: begin
           // A reset may run beside the following commands, so that a beat waits through it
           if (c[3]) begin
diff --git a/tests/cases/generate.py b/tests/cases/generate.py
index 9db606b..910131d 100644
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -29,8 +29,17 @@ OP_FIGURE = 0xA
 OP_SYNC = 0xB
 OP_READ_BG = 0xC
 OP_MEET = 0xD
+OP_TIMED = 0xE
 OP_HEADER = 0xF
 
+# TIMED COMMANDS AND THEIR EVENTS
+TIMED_WRITE = 0x0
+TIMED_REPEAT = 0x1
+EVENT_BEAT = 1
+EVENT_RESULT = 2
+RESET_CORE = 1
+RESET_CFG = 2
+
 # READY POLICY CHANNELS AND MODES
 TREADY = 0
 BREADY = 1
@@ -175,11 +184,20 @@ class Run:
         self.visits = {}
         self.partial = {}
         self.drained = 0
+        self.holding = False
+        self.held = 0
 
     def _collect(self, optional=False):
         for beat in self.reference.new_results():
             self.expected.append((optional, beat))
 
+            # The model counts a result when it is made. While the bench holds the result port
+            # closed, the count waits for the handshake instead.
+            if self.holding:
+                model = self.reference.model
+                model.result_count = (model.result_count - 1) & 0xFFFF
+                self.held += 1
+
     # Stream
     def beat(self, tdata, tuser, tlast):
         self.commands.append((OP_BEAT << 124) | (tlast << 123) | (tuser << 96) | tdata)
@@ -255,6 +273,87 @@ class Run:
     def sync(self):
         self.commands.append(OP_SYNC << 124)
 
+    def timed(self, addr, data=0xFFFFFFFF, strb=0xF, event=None, at=0, beat=None, read=None,
+              reset=None, answered=True):
+        """A write whose BVALID rises at cfg_clk edge E, with one counter event, one read and one
+        reset placed around it. at is the event's handshake in clk edges from E, read is
+        (cfg_clk edges from E to RVALID, address), reset is (RESET_CORE or RESET_CFG, E0 from E
+        in edges of its clock, edges sampled low). answered is False for a write that the
+        configuration reset abandons. The model takes them in the order of their clk edges, and
+        at one edge the read first, then the clear, then the event."""
+        model = self.reference.model
+        actions = []
+        if answered:
+            actions.append((1, 1, "write"))
+        if event == EVENT_BEAT:
+            assert model.beat_count == 0 or beat[2]
+            actions.append((at + 1, 2, "beat"))
+        elif event == EVENT_RESULT:
+            assert self.holding and self.held > 0
+            actions.append((at, 2, "result"))
+        if read is not None:
+            actions.append((2 * read[0], 0, "read"))
+        if reset is not None:
+            kind, first, length = reset
+            if kind == RESET_CORE:
+                assert self.drained == len(self.expected)
+                actions.append((first + 3, 1, "core"))
+            else:
+                actions.append((2 * first, 1, "cfg"))
+
+        resp = OKAY
+        value = 0
+        for _, _, action in sorted(actions):
+            if action == "write":
+                resp = model.write(addr, data, strb)
+            elif action == "beat":
+                self.reference.beat(*beat)
+                self._collect()
+            elif action == "result":
+                model.result_count = (model.result_count + 1) & 0xFFFF
+                self.held -= 1
+            elif action == "read":
+                value, read_resp = model.read(read[1])
+                assert read_resp == OKAY and value <= 0xFFFF
+            elif action == "core":
+                self.reference.reset(True, False)
+            else:
+                self.reference.reset(False, True)
+
+        word = ((OP_TIMED << 124) | (TIMED_WRITE << 120) | (addr << 112) | (strb << 108)
+                | (resp << 106) | (int(answered) << 105) | field(data, 32))
+        if event is not None:
+            word |= (event << 103) | (field(at, 8) << 95)
+        if read is not None:
+            word |= (1 << 94) | (field(read[0], 3) << 91) | (read[1] << 83) | (value << 67)
+        if reset is not None:
+            word |= (reset[0] << 65) | (field(reset[1], 8) << 57) | (reset[2] << 49)
+        self.commands.append(word)
+        if event == EVENT_BEAT:
+            tdata, tuser, tlast = beat
+            self.commands.append((OP_BEAT << 124) | (tlast << 123) | (tuser << 96) | tdata)
+        return value
+
+    def repeat_beat(self, count, tdata, tuser, tlast):
+        """One beat sent count times, on consecutive clk cycles while the intake is ready."""
+        self.commands.append((OP_TIMED << 124) | (TIMED_REPEAT << 120) | (count << 96))
+        self.commands.append((OP_BEAT << 124) | (tlast << 123) | (tuser << 96) | tdata)
+        for _ in range(count):
+            self.reference.beat(tdata, tuser, tlast)
+        self._collect()
+
+    def hold_results(self):
+        self.policy(TREADY, LOW)
+        self.holding = True
+
+    def release_results(self):
+        self.policy(TREADY, HIGH)
+        self.drain()
+        model = self.reference.model
+        model.result_count = (model.result_count + self.held) & 0xFFFF
+        self.held = 0
+        self.holding = False
+
     # Resets
     def reset(self, core=True, cfg=False, phase=0, core_length=None, cfg_length=None, offset=0,
               cfg_first=False, concurrent=False, lose_pending=True):
@@ -822,6 +921,188 @@ def run_stress(k, name, seed, limits=False):
     run.write_files(watchdog=120000)
 
 
+# COUNTER CLEAR
+DROP_LIMIT = 0xFFFF
+COUNTERS = (REG_DROP_COUNT, REG_UE_COUNT, REG_RESULT_COUNT)
+RESULT_WAIT = 4000              # clk cycles from a UE's last beat until its result waits on the port
+
+
+def one_beat(ue_index=90):
+    """A frame with TLAST on its first beat, dropped at once."""
+    return (0, pack_user(ue_index, 1000, FULL, 0), 1)
+
+
+def last_beat(run, ue_index):
+    elements, tuser = run.partial[ue_index]
+    return (pack_beat(elements[BEATS - 1]), tuser, 1)
+
+
+def run_clear():
+    """Counter clears mid-traffic, at saturation, beside events, reads and each reset."""
+    run = Run("clear", 11)
+    run.read(REG_ID)
+
+    # Mid-traffic, between the beats of a UE and while results leave
+    run.frame(1)
+    run.frame(2, last_at=40, cut=41)
+    run.frame(3, cut=120)
+    run.write(REG_UE_COUNT, 0x1234)
+    counters_without_result(run)
+    run.write(REG_DROP_COUNT, 0, strb=0x2)
+    counters_without_result(run)
+    run.rest_of_frame(3, start=120)
+    run.frame(4, last_at=0, cut=1)
+    run.frame(5)
+    run.drain()
+    counters(run)
+
+    # Results held on the port while the result count is cleared, then sent
+    run.hold_results()
+    run.frame(6)
+    run.frame(7, cut=90)
+    run.write(REG_RESULT_COUNT, 0, strb=0x8)
+    run.rest_of_frame(7, start=90)
+    run.wait(RESULT_WAIT)
+    counters(run)
+    run.release_results()
+    counters(run)
+
+    # Each counter with its event at C1 and one edge before, read at E and at E+1
+    cases = ((0, 1), (0, 0), (-1, 0), (-1, 1))
+    for at, read_at in cases:
+        run.frame(9, last_at=0, cut=1)
+        run.timed(REG_DROP_COUNT, event=EVENT_BEAT, at=at, beat=one_beat(),
+                  read=(read_at, REG_DROP_COUNT))
+        counters(run)
+    run.hold_results()
+    for n, (at, read_at) in enumerate(cases):
+        run.frame(20 + n, cut=BEATS - 1)
+        run.timed(REG_UE_COUNT, event=EVENT_BEAT, at=at, beat=last_beat(run, 20 + n),
+                  read=(read_at, REG_UE_COUNT))
+        counters_without_result(run)
+        run.wait(RESULT_WAIT)
+        run.timed(REG_RESULT_COUNT, event=EVENT_RESULT, at=at + 1, read=(read_at, REG_RESULT_COUNT))
+        counters(run)
+    run.release_results()
+
+    # No strobe, and the addresses that still return SLVERR, beside an event at C1
+    for addr in COUNTERS:
+        run.frame(10, last_at=0, cut=1)
+        run.timed(addr, strb=0, event=EVENT_BEAT, at=0, beat=one_beat(), read=(1, addr))
+        counters(run)
+    for addr in (REG_ID, REG_STATUS, 0x20, 0xFC):
+        run.timed(addr, event=EVENT_BEAT, at=0, beat=one_beat(), read=(1, REG_DROP_COUNT))
+        counters(run)
+    run.read(REG_ID)
+
+    # Back to back, the second clearing what came after the first
+    run.frame(11, last_at=0, cut=1)
+    run.timed(REG_DROP_COUNT, event=EVENT_BEAT, at=0, beat=one_beat(), read=(0, REG_DROP_COUNT))
+    run.timed(REG_DROP_COUNT, event=EVENT_BEAT, at=-1, beat=one_beat(), read=(1, REG_DROP_COUNT))
+    run.timed(REG_DROP_COUNT, event=EVENT_BEAT, at=0, beat=one_beat(), read=(0, REG_DROP_COUNT))
+    counters(run)
+    run.frame(12)
+    run.drain()
+    run.timed(REG_UE_COUNT, read=(0, REG_UE_COUNT))
+    run.timed(REG_UE_COUNT, read=(1, REG_UE_COUNT))
+    counters(run)
+
+    # The clear acts once BVALID has risen, before the B handshake
+    run.policy(BREADY, LOW)
+    run.timed(REG_DROP_COUNT, event=EVENT_BEAT, at=0, beat=one_beat(), read=(1, REG_DROP_COUNT))
+    run.wait(40)
+    run.read(REG_DROP_COUNT)
+    run.policy(BREADY, HIGH)
+    run.wait(8)
+    counters(run)
+
+    # DROP_COUNT at saturation from one-beat frames on consecutive cycles, cleared with a drop at C1
+    model = run.reference.model
+    run.repeat_beat(DROP_LIMIT - model.drop_count, *one_beat())
+    run.read(REG_DROP_COUNT)
+    run.repeat_beat(3, *one_beat())
+    run.read(REG_DROP_COUNT)
+    run.timed(REG_DROP_COUNT, event=EVENT_BEAT, at=0, beat=one_beat(), read=(0, REG_DROP_COUNT))
+    run.read(REG_DROP_COUNT)
+    run.repeat_beat(2, *one_beat())
+    run.read(REG_DROP_COUNT)
+
+    # It saturates again, and is cleared there with no event
+    run.repeat_beat(DROP_LIMIT - model.drop_count, *one_beat())
+    run.read(REG_DROP_COUNT)
+    run.repeat_beat(1, *one_beat())
+    run.timed(REG_DROP_COUNT, read=(0, REG_DROP_COUNT))
+    run.read(REG_DROP_COUNT)
+    run.frame(13, last_at=0, cut=1)
+    counters(run)
+
+    # Configuration reset alone at its minimum length, E0 from E-2 to E+2 of a clear
+    for first in (-2, -1, 0, 1, 2):
+        run.frame(30 + first, last_at=0, cut=1)
+        run.timed(REG_DROP_COUNT, reset=(RESET_CFG, first, CFG_RESET_CLEAN), answered=first >= -1)
+        counters(run)
+        run.frame(14)
+        run.drain()
+        run.timed(REG_UE_COUNT, reset=(RESET_CFG, first, CFG_RESET_CLEAN), answered=first >= -1)
+        counters(run)
+        run.timed(REG_RESULT_COUNT, reset=(RESET_CFG, first, CFG_RESET_CLEAN), answered=first >= -1)
+        counters(run)
+        run.frame(40 + first, last_at=0, cut=1)
+        counters(run)
+
+    # BVALID at E falls at E+1 under the configuration reset with no B handshake, and the clear acts
+    run.policy(BREADY, LOW)
+    run.timed(REG_DROP_COUNT, reset=(RESET_CFG, -1, CFG_RESET_CLEAN))
+    run.policy(BREADY, HIGH)
+    counters(run)
+
+    # A configuration reset with no write changes no counter, whatever the toggles hold
+    for repeats in (1, 2, 3):
+        run.frame(15, last_at=0, cut=1)
+        run.frame(16)
+        run.drain()
+        for addr in COUNTERS:
+            for _ in range(repeats):
+                run.write(addr, 0)
+        run.frame(17, last_at=0, cut=1)
+        run.frame(18)
+        run.drain()
+        counters(run)
+        run.reset(core=False, cfg=True, cfg_length=CFG_RESET_MIN if repeats == 3 else CFG_RESET_CLEAN,
+                  phase=repeats & 1)
+        counters(run)
+        run.frame(19, last_at=0, cut=1)
+        counters(run)
+
+    # Core reset alone at its minimum length around a clear, with a drop at the first edge that
+    # takes a beat after it (F0+5)
+    for first in (-12, -10, -9, -8, -6, -4, -3, -2, -1, 0, 2):
+        run.frame(50, last_at=0, cut=1)
+        run.timed(REG_DROP_COUNT, event=EVENT_BEAT, at=first + CORE_RESET_CLEAN + 5,
+                  beat=one_beat(), reset=(RESET_CORE, first, CORE_RESET_CLEAN))
+        counters(run)
+        run.frame(51, last_at=0, cut=1)
+        counters(run)
+    for first in (-9, -2, 0, 2):
+        run.frame(52)
+        run.drain()
+        run.timed(REG_UE_COUNT, reset=(RESET_CORE, first, CORE_RESET_CLEAN))
+        counters(run)
+        run.frame(53)
+        run.drain()
+        run.timed(REG_RESULT_COUNT, reset=(RESET_CORE, first, CORE_RESET_CLEAN))
+        counters(run)
+        run.frame(54)
+        run.drain()
+        counters(run)
+    run.write_files(watchdog=400000)
+
+
+def counters_without_result(run):
+    run.read(REG_DROP_COUNT)
+    run.read(REG_UE_COUNT)
+
+
 RUNS = {
     "workload": run_workload,
     "resets": run_resets,
@@ -833,6 +1114,7 @@ RUNS = {
     "registers": run_registers,
     "stress_k3": lambda: run_stress(3, "stress_k3", 9, limits=True),
     "stress_k7": lambda: run_stress(7, "stress_k7", 10),
+    "clear": run_clear,
 }
 
 def main():
