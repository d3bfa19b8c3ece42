diff --git a/rtl/boldo_rsel.v b/rtl/boldo_rsel.v
index 6a1c39e..4b6dc17 100644
--- a/rtl/boldo_rsel.v
+++ b/rtl/boldo_rsel.v
@@ -94,6 +94,7 @@ module boldo_rsel #(
   wire [15:0]   result_count;
   wire [1:0]    bank_busy;
   wire          result_pending;
+  wire [2:0]    clear_toggle;
 
   // HISTORY BUFFER WRITE
   wire          hb_wr_en;
@@ -152,6 +153,8 @@ module boldo_rsel #(
     .rst            (core_rst),
     .rst_early      (core_rst_early),
     .cfg_reset      (cfg_in_reset),
+    .cfg_rst        (cfg_rst),
+    .clear_toggle   (clear_toggle[1:0]),
     .s_axis_tdata   (s_axis_tdata),
     .s_axis_tuser   (s_axis_tuser),
     .s_axis_tvalid  (s_axis_tvalid),
@@ -326,6 +329,8 @@ module boldo_rsel #(
     .clk            (clk),
     .rst            (core_rst),
     .rst_early      (core_rst_early),
+    .cfg_rst        (cfg_rst),
+    .clear_toggle   (clear_toggle[2]),
     .res_valid      (res_valid),
     .res_ready      (res_ready),
     .res_data       (res_data),
@@ -368,7 +373,8 @@ module boldo_rsel #(
     .bank_busy      (bank_busy),
     .result_pending (result_pending),
     .cfg_forget_k   (cfg_forget_k),
-    .cfg_cand_mask  (cfg_cand_mask)
+    .cfg_cand_mask  (cfg_cand_mask),
+    .clear_toggle   (clear_toggle)
   );
 
 endmodule
diff --git a/rtl/cfg_regs.v b/rtl/cfg_regs.v
index 883c018..300172c 100644
--- a/rtl/cfg_regs.v
+++ b/rtl/cfg_regs.v
@@ -32,10 +32,11 @@ module cfg_regs #(
   input  wire        result_pending,
 
   output reg  [2:0]  cfg_forget_k,
-  output reg  [61:0] cfg_cand_mask
+  output reg  [61:0] cfg_cand_mask,
+  output reg  [2:0]  clear_toggle       // drop, UE, result
 );
 
-  localparam [31:0] BLOCK_ID = 32'h5253_4C01;
+  localparam [31:0] BLOCK_ID = 32'h5253_4C02;
   localparam [1:0]  RESP_OKAY = 2'b00;
   localparam [1:0]  RESP_SLVERR = 2'b10;
 
@@ -145,13 +146,17 @@ module cfg_regs #(
   wire       write_forget;
   wire       write_mask_lo;
   wire       write_mask_hi;
+  wire [2:0] write_clear;
   wire       write_ok;
   wire [2:0] forget_clamped;
 
   assign write_forget = write_go & (aw_word == REG_FORGET);
   assign write_mask_lo = write_go & (aw_word == REG_MASK_LO);
   assign write_mask_hi = write_go & (aw_word == REG_MASK_HI);
-  assign write_ok = write_forget | write_mask_lo | write_mask_hi;
+  assign write_clear[0] = write_go & (aw_word == REG_DROP_COUNT);
+  assign write_clear[1] = write_go & (aw_word == REG_UE_COUNT);
+  assign write_clear[2] = write_go & (aw_word == REG_RESULT_COUNT);
+  assign write_ok = write_forget | write_mask_lo | write_mask_hi | (|write_clear);
 
   // Byte 0 is the whole exponent, clamped to the supported 3 to 7
   assign forget_clamped = (w_data[7:0] < 8'd3) ? 3'd3 : ((w_data[7:0] > 8'd7) ? 3'd7 : w_data[2:0]);
@@ -212,6 +217,23 @@ module cfg_regs #(
     end
   end
 
+  // COUNTER CLEAR
+  // A toggle flips at the edge at which BVALID rises, with the same
+  // condition as that flop, so a clear is sent exactly when OKAY is.
+  wire       response_rise;
+  wire       strobe_any;
+
+  assign response_rise = ~(rst | rst_early) & ~s_axil_bvalid & write_go;
+  assign strobe_any = |w_strb;
+
+  always @(posedge clk) begin
+    if (rst) begin
+      clear_toggle <= 3'd0;
+    end else begin
+      clear_toggle <= clear_toggle ^ ({3{response_rise & strobe_any}} & write_clear);
+    end
+  end
+
   // READ
   reg  [31:0] read_value;
   reg         read_mapped;
diff --git a/rtl/intake.v b/rtl/intake.v
index d487459..c953b0f 100644
--- a/rtl/intake.v
+++ b/rtl/intake.v
@@ -4,6 +4,8 @@ module intake (
   input  wire         rst,
   input  wire         rst_early,
   input  wire         cfg_reset,
+  input  wire         cfg_rst,
+  input  wire [1:0]   clear_toggle,     // drop, UE
 
   input  wire [95:0]  s_axis_tdata,
   input  wire [26:0]  s_axis_tuser,
@@ -321,16 +323,38 @@ module intake (
     hb_wr_data <= head_data;
   end
 
+  // COUNTER CLEAR
+  // The copy is cleared with the configuration flops, under the registered
+  // configuration reset, so that reset makes no clear. It follows the toggle
+  // during the core reset, which clears the counters anyway.
+  reg  [1:0]   clear_seen;
+  wire [1:0]   clear;
+
+  assign clear = (clear_toggle ^ clear_seen) & {2{~rst & ~cfg_rst}};
+
+  always @(posedge clk) begin
+    if (cfg_rst) begin
+      clear_seen <= 2'd0;
+    end else begin
+      clear_seen <= clear_toggle;
+    end
+  end
+
   // COUNTERS
+  // An event in the cycle of a clear is counted after it.
   always @(posedge clk) begin
     if (rst) begin
       drop_count <= 16'd0;
       ue_count <= 16'd0;
     end else begin
-      if (frame_drop & (drop_count != 16'hFFFF)) begin
+      if (clear[0]) begin
+        drop_count <= {15'd0, frame_drop};
+      end else if (frame_drop & (drop_count != 16'hFFFF)) begin
         drop_count <= drop_count + 16'd1;
       end
-      if (frame_good) begin
+      if (clear[1]) begin
+        ue_count <= {15'd0, frame_good};
+      end else if (frame_good) begin
         ue_count <= ue_count + 16'd1;
       end
     end
diff --git a/rtl/result_out.v b/rtl/result_out.v
index 02bdf87..a00a9d2 100644
--- a/rtl/result_out.v
+++ b/rtl/result_out.v
@@ -3,6 +3,8 @@ module result_out (
   input  wire        clk,
   input  wire        rst,
   input  wire        rst_early,
+  input  wire        cfg_rst,
+  input  wire        clear_toggle,
 
   input  wire        res_valid,
   output wire        res_ready,
@@ -80,11 +82,32 @@ module result_out (
     end
   end
 
+  // COUNTER CLEAR
+  // Masked as in the intake: cleared with the configuration flops, followed
+  // during the core reset.
+  reg          clear_seen;
+  wire         clear;
+  wire         result_sent;
+
+  assign clear = (clear_toggle ^ clear_seen) & ~rst & ~cfg_rst;
+  assign result_sent = m_axis_tvalid & m_axis_tready;
+
+  always @(posedge clk) begin
+    if (cfg_rst) begin
+      clear_seen <= 1'b0;
+    end else begin
+      clear_seen <= clear_toggle;
+    end
+  end
+
   // STATUS
+  // A result sent in the cycle of a clear is counted after it.
   always @(posedge clk) begin
     if (rst) begin
       result_count <= 16'd0;
-    end else if (m_axis_tvalid & m_axis_tready) begin
+    end else if (clear) begin
+      result_count <= {15'd0, result_sent};
+    end else if (result_sent) begin
       result_count <= result_count + 16'd1;
     end
   end
