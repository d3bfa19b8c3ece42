--- a/tb/boldo_rsel_tb.sv
+++ b/tb/boldo_rsel_tb.sv
@@ -47,6 +47,8 @@
   // s+2 and BVALID rises at E = s+4, which is WRITE_TO_RESPONSE clk edges after s.
   localparam logic [3:0] TIMED_WRITE  = 4'h0;
   localparam logic [3:0] TIMED_REPEAT = 4'h1;
+  localparam logic [3:0] TIMED_IDLE   = 4'h2;
+  localparam logic [3:0] TIMED_HOLD   = 4'h3;
   localparam int WRITE_TO_RESPONSE    = 8;
   localparam int EVENT_BEAT           = 1;
   localparam int EVENT_RESULT         = 2;
@@ -417,6 +419,11 @@
       if (m_axis_tlast !== 1'b1)
         fail($sformatf("m_axis_tlast is %b on result beat %0d", m_axis_tlast, received));
 
+      // Rank 0 means no allowed candidate, and then every field but ue_index is 0
+      if (got[10:8] === 3'd0 && got[63:11] !== '0)
+        fail($sformatf("result beat %0d has rank 0 and other fields set (%s)", received,
+                       result_fields(got)));
+
       // A result that a reset may have lost is passed over only where the next one matches
       while (exp_ptr < exp_count && exp_mem[exp_ptr][64] && exp_mem[exp_ptr][63:0] !== got) begin
         exp_ptr = exp_ptr + 1;
@@ -980,6 +987,77 @@
     end
   endtask
 
+  // HELD READ
+  // A read whose RREADY stays low for a number of cfg_clk cycles after RVALID rises, while ARADDR
+  // moves to another address from the cycle after the AR handshake. Fields: 119:112 address,
+  // 111:110 rresp, 109 walk (ARADDR steps on by a word each cycle), 103:96 the address moved to,
+  // 95:80 cycles held, 31:0 read data. RDATA and RRESP are checked in every cycle that RVALID is
+  // high, up to and including the handshake.
+  task automatic held_read(input logic [127:0] c);
+    logic [7:0] addr;
+    logic [7:0] behind;
+    logic [3:0] saved_mode;
+    int         hold;
+    int         held;
+    int         moved;
+    int         t;
+    bit         ar_done;
+    bit         r_done;
+
+    addr = c[119:112];
+    behind = c[103:96];
+    hold = int'(c[95:80]);
+    saved_mode = rready_mode;
+    rready_mode = 4'd3;
+    cfg_align();
+    s_axil_araddr = addr;
+    ar_done = 1'b0;
+    r_done = 1'b0;
+    held = 0;
+    moved = 0;
+    t = 0;
+    while (!r_done) begin
+      if (!ar_done) begin
+        s_axil_arvalid = 1'b1;
+        if (s_axil_arready === 1'b1)
+          ar_done = 1'b1;
+      end else begin
+        s_axil_arvalid = 1'b0;
+        s_axil_araddr = c[109] ? behind + 8'(4 * moved) : behind;
+        moved = moved + 1;
+        if (s_axil_rvalid === 1'b1) begin
+          if (s_axil_rdata !== c[31:0] || s_axil_rresp !== c[111:110])
+            fail($sformatf("held read of 0x%02h, %0d cycles held, ARADDR 0x%02h: expected %h resp %0d, got %h resp %b",
+                           addr, held, s_axil_araddr, c[31:0], c[111:110], s_axil_rdata, s_axil_rresp));
+          if (s_axil_rready === 1'b1) begin
+            r_done = 1'b1;
+            if (held < hold)
+              fail($sformatf("held read of 0x%02h taken after %0d cycles, not %0d", addr, held, hold));
+          end else begin
+            held = held + 1;
+            if (held >= hold)
+              rready_mode = 4'd0;
+          end
+        end
+      end
+
+      cfg_step();
+      t = t + 1;
+      if (cfg_rst_n !== 1'b1) begin
+        fail($sformatf("held read of 0x%02h cut short by a reset", addr));
+        break;
+      end
+      if (t > AXIL_TIMEOUT) begin
+        fail($sformatf("held read of 0x%02h got no response", addr));
+        break;
+      end
+    end
+    s_axil_arvalid = 1'b0;
+    rready_mode = saved_mode;
+    if (verbose)
+      $display("cycle %0d: held read 0x%02h gives %h after %0d cycles held", cycle, addr, c[31:0], held);
+  endtask
+
   task automatic timed(input logic [127:0] c, input logic [127:0] beat);
     case (c[123:120])
       TIMED_WRITE: timed_write(c, beat);
@@ -987,6 +1065,14 @@
         for (int i = 0; i < int'(c[119:96]); i = i + 1)
           send_beat(beat);
       end
+      TIMED_IDLE: begin
+        s_axis_tvalid = 1'b0;
+        s_axis_tdata = beat[95:0];
+        s_axis_tuser = beat[122:96];
+        s_axis_tlast = beat[123];
+        repeat (int'(c[119:96])) clk_step();
+      end
+      TIMED_HOLD: held_read(c);
       default: fail($sformatf("unknown timed command %h", c));
     endcase
   endtask
@@ -1294,9 +1380,10 @@
           meet(c);
         end
         OP_TIMED: begin
-          // A timed beat or a repeated beat is the next command word
+          // A timed beat, a repeated beat or an idle pattern is the next command word
           wait_background();
-          if (c[123:120] == TIMED_REPEAT || (c[123:120] == TIMED_WRITE && c[104:103] == 2'(EVENT_BEAT))) begin
+          if (c[123:120] == TIMED_REPEAT || c[123:120] == TIMED_IDLE
+              || (c[123:120] == TIMED_WRITE && c[104:103] == 2'(EVENT_BEAT))) begin
             timed(c, cmd_mem[pc]);
             pc = pc + 1;
           end else begin
