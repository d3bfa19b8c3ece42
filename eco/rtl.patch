--- a/rtl/cfg_regs.v
+++ b/rtl/cfg_regs.v
@@ -36,7 +36,7 @@
   output reg  [2:0]  clear_toggle       // drop, UE, result
 );
 
-  localparam [31:0] BLOCK_ID = 32'h5253_4C02;
+  localparam [31:0] BLOCK_ID = 32'h5253_4C03;
   localparam [1:0]  RESP_OKAY = 2'b00;
   localparam [1:0]  RESP_SLVERR = 2'b10;
 
--- a/rtl/intake.v
+++ b/rtl/intake.v
@@ -38,10 +38,12 @@
   localparam [1:0] BANK_FULL = 2'd2;
   localparam [1:0] BANK_BUSY = 2'd3;
 
-  // Coherence masks: nonCoherent, partialAndNonCoherent, fully coherent
+  // Coherence masks: nonCoherent, partialAndNonCoherent, fully coherent,
+  // and none for the reserved code 3 (release 3.2)
   localparam [61:0] MASK_NONCOHERENT = 62'h0204_0003_F000_000F;
   localparam [61:0] MASK_PARTIAL     = 62'h0E1C_03FF_F000_0FFF;
   localparam [61:0] MASK_FULL        = {62{1'b1}};
+  localparam [61:0] MASK_RESERVED    = 62'd0;
 
   // PORT REGISTERS
   // Every input is captured unconditionally, and the handshake is rebuilt
@@ -230,7 +232,10 @@
   wire [61:0]  coherence_mask;
   wire [89:0]  head_ctx;
 
-  assign coherence_mask = (head_user[25:24] == 2'd2) ? MASK_FULL : ((head_user[25:24] == 2'd1) ? MASK_PARTIAL : MASK_NONCOHERENT);
+  // Code 3 allows no candidate, so its UE gives the result of an all-zero
+  // mask; the shared loaded value changes, not the banks' hold.
+  assign coherence_mask = (head_user[25:24] == 2'd2) ? MASK_FULL : ((head_user[25:24] == 2'd1) ? MASK_PARTIAL :
+                          ((head_user[25:24] == 2'd3) ? MASK_RESERVED : MASK_NONCOHERENT));
   assign head_ctx = {head_mask & coherence_mask, head_forget, head_user[23:8], head_user[26], head_user[7:0]};
 
   always @(posedge clk) begin
