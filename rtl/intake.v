// Stream intake: framing on TLAST, context capture and history bank filling.
module intake (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         rst_early,
  input  wire         cfg_reset,
  input  wire         cfg_rst,
  input  wire [1:0]   clear_toggle,     // drop, UE

  input  wire [95:0]  s_axis_tdata,
  input  wire [26:0]  s_axis_tuser,
  input  wire         s_axis_tvalid,
  input  wire         s_axis_tlast,
  output wire         s_axis_tready,

  input  wire [2:0]   cfg_forget_k,
  input  wire [61:0]  cfg_cand_mask,

  output reg          hb_wr_en,
  output reg          hb_wr_bank,
  output reg  [7:0]   hb_wr_addr,
  output reg  [95:0]  hb_wr_data,

  output wire [1:0]   bank_full,
  output wire [89:0]  bank_ctx0,
  output wire [89:0]  bank_ctx1,
  input  wire [1:0]   bank_take,
  input  wire [1:0]   bank_release,
  output wire [1:0]   bank_busy,

  output reg  [15:0]  drop_count,
  output reg  [15:0]  ue_count
);

  localparam [1:0] BANK_FREE = 2'd0;
  localparam [1:0] BANK_FILL = 2'd1;
  localparam [1:0] BANK_FULL = 2'd2;
  localparam [1:0] BANK_BUSY = 2'd3;

  // Coherence masks: nonCoherent, partialAndNonCoherent, fully coherent,
  // and none for the reserved code 3 (release 3.2)
  localparam [61:0] MASK_NONCOHERENT = 62'h0204_0003_F000_000F;
  localparam [61:0] MASK_PARTIAL     = 62'h0E1C_03FF_F000_0FFF;
  localparam [61:0] MASK_FULL        = {62{1'b1}};
  localparam [61:0] MASK_RESERVED    = 62'd0;

  // PORT REGISTERS
  // Every input is captured unconditionally, and the handshake is rebuilt
  // from the registered valid and a delayed copy of the ready flop.
  reg          tready_q;
  reg          tready_d;
  reg          port_valid;
  reg  [95:0]  port_data;
  reg  [26:0]  port_user;
  reg          port_last;
  reg  [2:0]   port_forget;
  reg  [61:0]  port_mask;
  wire         port_fire;

  assign s_axis_tready = tready_q;

  always @(posedge clk) begin
    port_data <= s_axis_tdata;
    port_user <= s_axis_tuser;
    port_last <= s_axis_tlast;
    port_forget <= cfg_forget_k;
    port_mask <= cfg_cand_mask;
  end

  always @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      tready_d <= 1'b0;
    end else begin
      port_valid <= s_axis_tvalid;
      tready_d <= tready_q;
    end
  end

  assign port_fire = port_valid & tready_d;

  // SKID QUEUE
  // Two entries, because the ready flop and the port register each let one
  // more beat in after the head stalls.
  reg  [1:0]   skid_count;
  reg  [95:0]  skid0_data;
  reg  [26:0]  skid0_user;
  reg          skid0_last;
  reg  [2:0]   skid0_forget;
  reg  [61:0]  skid0_mask;
  reg  [95:0]  skid1_data;
  reg  [26:0]  skid1_user;
  reg          skid1_last;
  reg  [2:0]   skid1_forget;
  reg  [61:0]  skid1_mask;

  wire         skid_empty;
  wire         head_valid;
  wire [95:0]  head_data;
  wire [26:0]  head_user;
  wire         head_last;
  wire [2:0]   head_forget;
  wire [61:0]  head_mask;

  assign skid_empty = (skid_count == 2'd0);
  assign head_valid = ~skid_empty | port_fire;
  assign head_data = skid_empty ? port_data : skid0_data;
  assign head_user = skid_empty ? port_user : skid0_user;
  assign head_last = skid_empty ? port_last : skid0_last;
  assign head_forget = skid_empty ? port_forget : skid0_forget;
  assign head_mask = skid_empty ? port_mask : skid0_mask;

  // FRAMING STATE
  reg  [7:0]   beat_count;
  reg          discard;
  reg          fill_bank;
  reg  [1:0]   bank0_state;
  reg  [1:0]   bank1_state;
  reg  [89:0]  ctx0;
  reg  [89:0]  ctx1;
  reg          done_pending;
  reg          done_bank;

  wire         head_first;
  wire         fill_bank_free;
  wire         go;
  wire         skid_pop;
  wire         skid_push;
  wire         write_beat;
  wire         frame_good;
  wire         frame_early;
  wire         frame_overrun;
  wire         frame_single;
  wire         frame_drop;

  assign head_first = ~discard & (beat_count == 8'd0);
  assign fill_bank_free = fill_bank ? (bank1_state == BANK_FREE) : (bank0_state == BANK_FREE);

  // A first beat waits for a free bank, except a one-beat frame that is
  // dropped without ever claiming one.
  assign go = head_valid & (~head_first | head_last | fill_bank_free);

  assign skid_pop = ~skid_empty & go;
  assign skid_push = port_fire & ~(skid_empty & go);

  assign frame_single = head_first & head_last;
  assign write_beat = go & ~discard & ~frame_single;
  assign frame_good = write_beat & head_last & (beat_count == 8'd255);
  assign frame_early = write_beat & head_last & (beat_count != 8'd255);
  assign frame_overrun = write_beat & ~head_last & (beat_count == 8'd255);
  assign frame_drop = frame_early | frame_overrun | (go & ~discard & frame_single);

  // Skid entries hold data only; skid_count qualifies them. They load only on a push or a pop, so they
  // take a clock of their own.
  wire clk_skid;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_pop | skid_push),
    .test_enable (scan_en),
    .rst         (rst),
    .gated_clk   (clk_skid)
  );

  always @(posedge clk_skid) begin
    if (skid_pop & skid_push & (skid_count == 2'd2)) begin
      skid0_data <= skid1_data;
      skid0_user <= skid1_user;
      skid0_last <= skid1_last;
      skid0_forget <= skid1_forget;
      skid0_mask <= skid1_mask;
      skid1_data <= port_data;
      skid1_user <= port_user;
      skid1_last <= port_last;
      skid1_forget <= port_forget;
      skid1_mask <= port_mask;
    end else if (skid_pop & skid_push) begin
      skid0_data <= port_data;
      skid0_user <= port_user;
      skid0_last <= port_last;
      skid0_forget <= port_forget;
      skid0_mask <= port_mask;
    end else if (skid_pop) begin
      skid0_data <= skid1_data;
      skid0_user <= skid1_user;
      skid0_last <= skid1_last;
      skid0_forget <= skid1_forget;
      skid0_mask <= skid1_mask;
    end else if (skid_push & (skid_count == 2'd0)) begin
      skid0_data <= port_data;
      skid0_user <= port_user;
      skid0_last <= port_last;
      skid0_forget <= port_forget;
      skid0_mask <= port_mask;
    end else if (skid_push) begin
      skid1_data <= port_data;
      skid1_user <= port_user;
      skid1_last <= port_last;
      skid1_forget <= port_forget;
      skid1_mask <= port_mask;
    end
  end

  // READY
  reg          cfg_reset_q;
  wire [1:0]   skid_count_next;

  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      cfg_reset_q <= 1'b1;
    end else begin
      skid_count <= skid_count_next;
      cfg_reset_q <= cfg_reset;
    end
  end

  // The ready flop closes on the early reset so that no beat is accepted in
  // a cycle whose edge resets the logic behind the port.
  always @(posedge clk) begin
    if (rst | rst_early) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= (skid_count_next == 2'd0) & ~cfg_reset_q;
    end
  end

  // CONTEXT WORD
  wire [61:0]  coherence_mask;
  wire [89:0]  head_ctx;

  // Code 3 allows no candidate, so its UE gives the result of an all-zero
  // mask; the shared loaded value changes, not the banks' hold.
  assign coherence_mask = (head_user[25:24] == 2'd2) ? MASK_FULL : ((head_user[25:24] == 2'd1) ? MASK_PARTIAL :
                          ((head_user[25:24] == 2'd3) ? MASK_RESERVED : MASK_NONCOHERENT));
  assign head_ctx = {head_mask & coherence_mask, head_forget, head_user[23:8], head_user[26], head_user[7:0]};

  always @(posedge clk) begin
    if (write_beat & head_first & ~fill_bank) begin
      ctx0 <= head_ctx;
    end
    if (write_beat & head_first & fill_bank) begin
      ctx1 <= head_ctx;
    end
  end

  assign bank_ctx0 = ctx0;
  assign bank_ctx1 = ctx1;

  // FRAMING
  always @(posedge clk) begin
    if (rst) begin
      beat_count <= 8'd0;
      discard <= 1'b0;
      fill_bank <= 1'b0;
    end else if (go) begin
      if (discard) begin
        discard <= ~head_last;
      end else if (frame_single | frame_early | frame_good) begin
        beat_count <= 8'd0;
      end else if (frame_overrun) begin
        beat_count <= 8'd0;
        discard <= 1'b1;
      end else begin
        beat_count <= beat_count + 8'd1;
      end
      if (frame_good) begin
        fill_bank <= ~fill_bank;
      end
    end
  end

  // BANK OWNERSHIP
  // A completed bank turns full one cycle after its last write is presented,
  // so the engine's first read can never meet that write in the macro.
  always @(posedge clk) begin
    if (rst) begin
      done_pending <= 1'b0;
      done_bank <= 1'b0;
    end else begin
      done_pending <= frame_good;
      done_bank <= fill_bank;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      bank0_state <= BANK_FREE;
    end else if (write_beat & head_first & ~fill_bank) begin
      bank0_state <= BANK_FILL;
    end else if ((frame_early | frame_overrun) & ~fill_bank) begin
      bank0_state <= BANK_FREE;
    end else if (done_pending & ~done_bank) begin
      bank0_state <= BANK_FULL;
    end else if (bank_take[0] & (bank0_state == BANK_FULL)) begin
      bank0_state <= BANK_BUSY;
    end else if (bank_release[0] & (bank0_state == BANK_BUSY)) begin
      bank0_state <= BANK_FREE;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      bank1_state <= BANK_FREE;
    end else if (write_beat & head_first & fill_bank) begin
      bank1_state <= BANK_FILL;
    end else if ((frame_early | frame_overrun) & fill_bank) begin
      bank1_state <= BANK_FREE;
    end else if (done_pending & done_bank) begin
      bank1_state <= BANK_FULL;
    end else if (bank_take[1] & (bank1_state == BANK_FULL)) begin
      bank1_state <= BANK_BUSY;
    end else if (bank_release[1] & (bank1_state == BANK_BUSY)) begin
      bank1_state <= BANK_FREE;
    end
  end

  assign bank_full[0] = (bank0_state == BANK_FULL);
  assign bank_full[1] = (bank1_state == BANK_FULL);
  assign bank_busy[0] = (bank0_state != BANK_FREE);
  assign bank_busy[1] = (bank1_state != BANK_FREE);

  // HISTORY WRITE
  always @(posedge clk) begin
    if (rst) begin
      hb_wr_en <= 1'b0;
      hb_wr_bank <= 1'b0;
      hb_wr_addr <= 8'd0;
    end else begin
      hb_wr_en <= write_beat;
      hb_wr_bank <= fill_bank;
      hb_wr_addr <= beat_count;
    end
  end

  always @(posedge clk) begin
    hb_wr_data <= head_data;
  end

  // COUNTER CLEAR
  // The copy is cleared with the configuration flops, under the registered
  // configuration reset, so that reset makes no clear. It follows the toggle
  // during the core reset, which clears the counters anyway.
  reg  [1:0]   clear_seen;
  wire [1:0]   clear;

  assign clear = (clear_toggle ^ clear_seen) & {2{~rst & ~cfg_rst}};

  always @(posedge clk) begin
    if (cfg_rst) begin
      clear_seen <= 2'd0;
    end else begin
      clear_seen <= clear_toggle;
    end
  end

  // COUNTERS
  // An event in the cycle of a clear is counted after it.
  always @(posedge clk) begin
    if (rst) begin
      drop_count <= 16'd0;
      ue_count <= 16'd0;
    end else begin
      if (clear[0]) begin
        drop_count <= {15'd0, frame_drop};
      end else if (frame_drop & (drop_count != 16'hFFFF)) begin
        drop_count <= drop_count + 16'd1;
      end
      if (clear[1]) begin
        ue_count <= {15'd0, frame_good};
      end else if (frame_good) begin
        ue_count <= ue_count + 16'd1;
      end
    end
  end

endmodule
