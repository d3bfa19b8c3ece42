`timescale 1ps/1ps

module control_tb;

  // CLOCKS
  reg clk = 1'b0;
  reg cfg_clk = 1'b0;

  initial begin
    #470;
    forever begin
      clk = 1'b1;
      #470;
      clk = 1'b0;
      #470;
    end
  end

  initial begin
    #470;
    forever begin
      cfg_clk = 1'b1;
      #940;
      cfg_clk = 1'b0;
      #940;
    end
  end

  // RESETS
  // The pins pass the same synchroniser and reset flop as in the top level.
  reg  rst_n = 1'b0;
  reg  cfg_rst_n = 1'b0;
  wire core_rst_n_sync;
  wire cfg_rst_n_sync;
  wire core_rst_early;
  wire cfg_rst_early;
  reg  core_rst = 1'b1;
  reg  cfg_rst = 1'b1;

  sync_cell u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n_sync)
  );

  sync_cell u_cfg_rst_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_rst_n_sync)
  );

  assign core_rst_early = ~core_rst_n_sync;
  assign cfg_rst_early = ~cfg_rst_n_sync;

  always @(posedge clk) begin
    core_rst <= core_rst_early;
  end

  always @(posedge cfg_clk) begin
    cfg_rst <= cfg_rst_early;
  end

  // Edge counters for the reset timing checks. They update after each
  // rising edge, so a process woken by that edge still reads the number of
  // the edge before.
  integer clk_edge = 0;
  integer cfg_edge = 0;

  always @(posedge clk) begin
    clk_edge <= clk_edge + 1;
  end

  always @(posedge cfg_clk) begin
    cfg_edge <= cfg_edge + 1;
  end

  // DUT SIGNALS
  reg  [95:0]  s_tdata = 96'd0;
  reg  [26:0]  s_tuser = 27'd0;
  reg          s_tvalid = 1'b0;
  reg          s_tlast = 1'b0;
  wire         s_tready;

  wire [2:0]   cfg_forget_k;
  wire [61:0]  cfg_cand_mask;
  wire         hb_wr_en;
  wire         hb_wr_bank;
  wire [7:0]   hb_wr_addr;
  wire [95:0]  hb_wr_data;
  wire [1:0]   bank_full;
  wire [89:0]  bank_ctx0;
  wire [89:0]  bank_ctx1;
  reg  [1:0]   bank_take = 2'b00;
  reg  [1:0]   bank_release = 2'b00;
  wire [1:0]   bank_busy;
  wire [15:0]  drop_count;
  wire [15:0]  ue_count;

  reg          rls_rd_en = 1'b0;
  reg          rls_rd_bank = 1'b0;
  reg  [7:0]   rls_rd_addr = 8'd0;
  wire [95:0]  rls_rd_data;
  reg          pred_rd_en = 1'b0;
  reg          pred_rd_bank = 1'b0;
  reg  [7:0]   pred_rd_addr = 8'd0;
  wire [63:0]  pred_rd_data;

  reg          res_valid = 1'b0;
  wire         res_ready;
  reg  [63:0]  res_data = 64'd0;
  wire [63:0]  m_tdata;
  wire         m_tvalid;
  wire         m_tlast;
  reg          m_tready = 1'b0;
  wire [15:0]  result_count;
  wire         result_pending;

  reg  [7:0]   awaddr = 8'd0;
  reg          awvalid = 1'b0;
  wire         awready;
  reg  [31:0]  wdata = 32'd0;
  reg  [3:0]   wstrb = 4'd0;
  reg          wvalid = 1'b0;
  wire         wready;
  wire [1:0]   bresp;
  wire         bvalid;
  reg          bready = 1'b0;
  reg  [7:0]   araddr = 8'd0;
  reg          arvalid = 1'b0;
  wire         arready;
  wire [31:0]  rdata;
  wire [1:0]   rresp;
  wire         rvalid;
  reg          rready = 1'b0;

  // DUT
  intake u_intake (
    .clk           (clk),
    .rst           (core_rst),
    .rst_early     (core_rst_early),
    .cfg_reset     (cfg_rst_early | cfg_rst),
    .s_axis_tdata  (s_tdata),
    .s_axis_tuser  (s_tuser),
    .s_axis_tvalid (s_tvalid),
    .s_axis_tlast  (s_tlast),
    .s_axis_tready (s_tready),
    .cfg_forget_k  (cfg_forget_k),
    .cfg_cand_mask (cfg_cand_mask),
    .hb_wr_en      (hb_wr_en),
    .hb_wr_bank    (hb_wr_bank),
    .hb_wr_addr    (hb_wr_addr),
    .hb_wr_data    (hb_wr_data),
    .bank_full     (bank_full),
    .bank_ctx0     (bank_ctx0),
    .bank_ctx1     (bank_ctx1),
    .bank_take     (bank_take),
    .bank_release  (bank_release),
    .bank_busy     (bank_busy),
    .drop_count    (drop_count),
    .ue_count      (ue_count)
  );

  history_buffer u_history_buffer (
    .clk          (clk),
    .rst          (core_rst),
    .hb_wr_en     (hb_wr_en),
    .hb_wr_bank   (hb_wr_bank),
    .hb_wr_addr   (hb_wr_addr),
    .hb_wr_data   (hb_wr_data),
    .rls_rd_en    (rls_rd_en),
    .rls_rd_bank  (rls_rd_bank),
    .rls_rd_addr  (rls_rd_addr),
    .rls_rd_data  (rls_rd_data),
    .pred_rd_en   (pred_rd_en),
    .pred_rd_bank (pred_rd_bank),
    .pred_rd_addr (pred_rd_addr),
    .pred_rd_data (pred_rd_data)
  );

  result_out u_result_out (
    .clk            (clk),
    .rst            (core_rst),
    .rst_early      (core_rst_early),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .m_axis_tdata   (m_tdata),
    .m_axis_tvalid  (m_tvalid),
    .m_axis_tlast   (m_tlast),
    .m_axis_tready  (m_tready),
    .result_count   (result_count),
    .result_pending (result_pending)
  );

  cfg_regs #(
    .LANES (2)
  ) u_cfg_regs (
    .clk            (cfg_clk),
    .rst            (cfg_rst),
    .rst_early      (cfg_rst_early),
    .core_reset     (core_rst_early | core_rst),
    .s_axil_awaddr  (awaddr),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_bresp   (bresp),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_araddr  (araddr),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .drop_count     (drop_count),
    .ue_count       (ue_count),
    .result_count   (result_count),
    .bank_busy      (bank_busy),
    .result_pending (result_pending),
    .cfg_forget_k   (cfg_forget_k),
    .cfg_cand_mask  (cfg_cand_mask)
  );

  integer errors = 0;

  task automatic fail(input string message);
    begin
      errors = errors + 1;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // COHERENCE MASKS
  function automatic [61:0] coherence_mask(input [1:0] code);
    reg [61:0] mask;
    integer c;
    integer limit1;
    integer limit2;
    integer limit3;
    integer limit4;
    begin
      if (code == 2'd2) begin
        limit1 = 28;
        limit2 = 22;
        limit3 = 7;
        limit4 = 5;
      end else if (code == 2'd1) begin
        limit1 = 12;
        limit2 = 14;
        limit3 = 3;
        limit4 = 3;
      end else begin
        limit1 = 4;
        limit2 = 6;
        limit3 = 1;
        limit4 = 1;
      end
      mask = 62'd0;
      for (c = 0; c < 62; c = c + 1) begin
        if (c < 28 && c < limit1) mask[c] = 1'b1;
        if (c >= 28 && c < 50 && c - 28 < limit2) mask[c] = 1'b1;
        if (c >= 50 && c < 57 && c - 50 < limit3) mask[c] = 1'b1;
        if (c >= 57 && c - 57 < limit4) mask[c] = 1'b1;
      end
      coherence_mask = mask;
    end
  endfunction

  // INTAKE REFERENCE
  // The monitor frames every accepted beat as the interface document says and
  // queues each good UE with its context and beats.
  reg  [95:0]  frame_beats [0:255];
  reg  [89:0]  frame_ctx;
  integer      ref_count = 0;
  reg          ref_discard = 1'b0;
  integer      expected_drops = 0;
  integer      expected_good = 0;
  integer      accepted_beats = 0;

  reg  [95:0]  good_beats [0:15][0:255];
  reg  [89:0]  good_ctx [0:15];
  integer      good_head = 0;
  integer      good_tail = 0;

  integer      i;

  always @(posedge clk) begin
    if (s_tvalid & s_tready) begin
      if (core_rst) begin
        fail("stream beat accepted while the core is in reset");
      end
      accepted_beats = accepted_beats + 1;
      if (ref_discard) begin
        if (s_tlast) begin
          ref_discard = 1'b0;
        end
      end else begin
        if (ref_count == 0) begin
          frame_ctx = {cfg_cand_mask & coherence_mask(s_tuser[25:24]), cfg_forget_k, s_tuser[23:8], s_tuser[26], s_tuser[7:0]};
        end
        frame_beats[ref_count] = s_tdata;
        if (s_tlast && ref_count == 255) begin
          for (i = 0; i < 256; i = i + 1) begin
            good_beats[good_tail % 16][i] = frame_beats[i];
          end
          good_ctx[good_tail % 16] = frame_ctx;
          good_tail = good_tail + 1;
          expected_good = expected_good + 1;
          ref_count = 0;
        end else if (s_tlast) begin
          expected_drops = expected_drops + 1;
          ref_count = 0;
        end else if (ref_count == 255) begin
          expected_drops = expected_drops + 1;
          ref_discard = 1'b1;
          ref_count = 0;
        end else begin
          ref_count = ref_count + 1;
        end
      end
    end
    if (core_rst) begin
      ref_count = 0;
      ref_discard = 1'b0;
      expected_drops = 0;
      expected_good = 0;
      good_head = good_tail;
    end
  end

  // Port rules during reset
  always @(negedge clk) begin
    if (core_rst & (s_tready | m_tvalid)) begin
      fail("core port open while in reset");
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_rst & (awready | wready | arready | bvalid | rvalid)) begin
      fail("configuration port open while in reset");
    end
  end

  // BANK CONSUMER
  // Stands in for the engine and predictor: takes banks in order, reads every
  // element back through both read ports and releases the bank.
  reg          consumer_enable = 1'b1;
  integer      consumer_delay = 0;
  integer      next_bank = 0;
  integer      consumed = 0;
  reg  [1:0]   owned = 2'b00;
  integer      address;
  integer      wait_cycles;
  reg  [95:0]  expected_word;

  always @(negedge clk) begin
    if (hb_wr_en & owned[hb_wr_bank]) begin
      fail("intake wrote a bank owned by the consumer");
    end
  end

  // Bench signals of the clk domain change on falling clk edges. A falling
  // cfg_clk edge is a rising clk edge, so each task first waits for one.
  task automatic consume_one;
    begin
      @(negedge clk);
      while (!(bank_full[next_bank] && consumer_enable && !core_rst)) begin
        @(negedge clk);
      end
      if (good_head == good_tail) begin
        fail("bank full without a good UE in the reference");
      end
      if ((next_bank == 0 ? bank_ctx0 : bank_ctx1) !== good_ctx[good_head % 16]) begin
        fail($sformatf("context mismatch on bank %0d: %h expected %h", next_bank, next_bank == 0 ? bank_ctx0 : bank_ctx1, good_ctx[good_head % 16]));
      end
      wait_cycles = ($urandom_range(0, 2) == 0) ? 0 : $urandom_range(0, consumer_delay);
      repeat (wait_cycles) @(negedge clk);
      // The first read goes out in the take cycle, as the engine may do
      bank_take[next_bank] = 1'b1;
      owned[next_bank] = 1'b1;
      for (address = 0; address < 256; address = address + 1) begin
        rls_rd_en = 1'b1;
        rls_rd_bank = next_bank[0];
        rls_rd_addr = address[7:0];
        @(negedge clk);
        bank_take = 2'b00;
        if (address == 0 && bank_full[next_bank]) begin
          fail("bank still full after take");
        end
        expected_word = good_beats[good_head % 16][address];
        if (rls_rd_data !== expected_word) begin
          fail($sformatf("port A bank %0d element %0d: %h expected %h", next_bank, address, rls_rd_data, expected_word));
        end
      end
      rls_rd_en = 1'b0;
      for (address = 0; address < 256; address = address + 1) begin
        pred_rd_en = 1'b1;
        pred_rd_bank = next_bank[0];
        pred_rd_addr = address[7:0];
        @(negedge clk);
        expected_word = good_beats[good_head % 16][address];
        if (pred_rd_data !== expected_word[95:32]) begin
          fail($sformatf("port B bank %0d element %0d mismatch", next_bank, address));
        end
      end
      pred_rd_en = 1'b0;
      wait_cycles = $urandom_range(0, consumer_delay);
      repeat (wait_cycles) @(negedge clk);
      bank_release[next_bank] = 1'b1;
      owned[next_bank] = 1'b0;
      @(negedge clk);
      bank_release = 2'b00;
      good_head = good_head + 1;
      consumed = consumed + 1;
      next_bank = 1 - next_bank;
    end
  endtask

  // STREAM SOURCE
  integer gap_percent = 0;

  task automatic send_beat(input [95:0] data, input [26:0] user, input last);
    begin
      while ($urandom_range(0, 99) < gap_percent) begin
        s_tvalid = 1'b0;
        @(negedge clk);
      end
      s_tvalid = 1'b1;
      s_tdata = data;
      s_tuser = user;
      s_tlast = last;
      @(posedge clk);
      while (!s_tready) begin
        @(posedge clk);
      end
      @(negedge clk);
      s_tvalid = 1'b0;
    end
  endtask

  // Sends a frame of the given length with TLAST on its last beat, or none
  task automatic send_frame(input integer length, input with_last, input [26:0] user);
    integer beat;
    reg [95:0] data;
    begin
      @(negedge clk);
      for (beat = 0; beat < length; beat = beat + 1) begin
        data = {$urandom, $urandom, $urandom};
        send_beat(data, (beat == 0) ? user : {$urandom} % (1 << 27), with_last && (beat == length - 1));
      end
    end
  endtask

  function automatic [26:0] random_user;
    begin
      random_user = {$urandom} % (1 << 27);
    end
  endfunction

  // AXI4-LITE MASTER
  task automatic axil_write(input [7:0] address, input [31:0] data, input [3:0] strobe, input integer order, output [1:0] response);
    reg aw_hit;
    reg w_hit;
    begin
      @(negedge cfg_clk);
      if (order != 2) begin
        awvalid = 1'b1;
        awaddr = address;
      end
      if (order != 1) begin
        wvalid = 1'b1;
        wdata = data;
        wstrb = strobe;
      end
      while (awvalid || wvalid) begin
        @(posedge cfg_clk);
        aw_hit = awvalid && awready;
        w_hit = wvalid && wready;
        @(negedge cfg_clk);
        if (aw_hit) begin
          awvalid = 1'b0;
          if (order == 1) begin
            wvalid = 1'b1;
            wdata = data;
            wstrb = strobe;
          end
        end
        if (w_hit) begin
          wvalid = 1'b0;
          if (order == 2) begin
            awvalid = 1'b1;
            awaddr = address;
          end
        end
      end
      @(posedge cfg_clk);
      while (!(bvalid && bready)) begin
        @(posedge cfg_clk);
      end
      response = bresp;
      @(negedge cfg_clk);
    end
  endtask

  task automatic axil_read(input [7:0] address, output [31:0] data, output [1:0] response);
    begin
      @(negedge cfg_clk);
      arvalid = 1'b1;
      araddr = address;
      @(posedge cfg_clk);
      while (!arready) begin
        @(posedge cfg_clk);
      end
      @(negedge cfg_clk);
      arvalid = 1'b0;
      @(posedge cfg_clk);
      while (!(rvalid && rready)) begin
        @(posedge cfg_clk);
      end
      data = rdata;
      response = rresp;
      @(negedge cfg_clk);
    end
  endtask

  // AXI4-Lite response counting with BREADY and RREADY held high
  integer b_handshakes = 0;
  integer r_handshakes = 0;
  integer aw_handshakes = 0;
  integer ar_handshakes = 0;
  reg     bvalid_before = 1'b0;
  reg     rvalid_before = 1'b0;

  always @(posedge cfg_clk) begin
    if (bvalid & bready) b_handshakes = b_handshakes + 1;
    if (rvalid & rready) r_handshakes = r_handshakes + 1;
    if (awvalid & awready) aw_handshakes = aw_handshakes + 1;
    if (arvalid & arready) ar_handshakes = ar_handshakes + 1;
    bvalid_before = bvalid & ~bready;
    rvalid_before = rvalid & ~rready;
  end

  always @(negedge cfg_clk) begin
    if (bvalid_before & ~bvalid & ~cfg_rst) fail("BVALID fell before its handshake");
    if (rvalid_before & ~rvalid & ~cfg_rst) fail("RVALID fell before its handshake");
  end

  // RESULT PORT CHECKER
  reg  [63:0] sent_results [0:255];
  integer     results_sent = 0;
  integer     results_seen = 0;
  integer     ready_mode = 0;
  reg         held_valid = 1'b0;
  reg  [63:0] held_data = 64'd0;

  always @(posedge clk) begin
    if (res_valid & res_ready) begin
      sent_results[results_sent % 256] = res_data;
      results_sent = results_sent + 1;
    end
    if (m_tvalid & m_tready) begin
      if (m_tdata !== sent_results[results_seen % 256]) begin
        fail($sformatf("result %0d: %h expected %h", results_seen, m_tdata, sent_results[results_seen % 256]));
      end
      if (m_tlast !== 1'b1) begin
        fail("TLAST low on a result beat");
      end
      results_seen = results_seen + 1;
    end
    held_valid = m_tvalid & ~m_tready;
    held_data = m_tdata;
  end

  always @(negedge clk) begin
    if (held_valid & ~core_rst & ~core_rst_early & ((m_tvalid !== 1'b1) || (m_tdata !== held_data))) begin
      fail("result beat withdrawn or changed before its handshake");
    end
    case (ready_mode)
      0: m_tready = 1'b1;
      1: m_tready = ($urandom_range(0, 1) == 1);
      2: m_tready = ($urandom_range(0, 99) < 3);
      default: m_tready = 1'b0;
    endcase
  end

  task automatic produce_results(input integer count, input integer valid_percent);
    integer n;
    begin
      n = 0;
      while (n < count) begin
        @(negedge clk);
        if (!res_valid && $urandom_range(0, 99) < valid_percent) begin
          res_valid = 1'b1;
          res_data = {$urandom, $urandom};
        end
        @(posedge clk);
        if (res_valid && res_ready) begin
          n = n + 1;
          @(negedge clk);
          res_valid = 1'b0;
        end
      end
      @(negedge clk);
      res_valid = 1'b0;
    end
  endtask

  // CORE RESET
  // The pin is sampled low at exactly the given number of edges, E0 being
  // the first and F0 the first edge that samples it high again.
  integer core_e0 = 0;
  integer core_f0 = 0;
  integer last_beat_edge = 0;
  integer first_beat_after = 0;

  always @(posedge clk) begin
    if (s_tvalid & s_tready) begin
      last_beat_edge = clk_edge + 1;
      if (core_f0 != 0 && first_beat_after == 0 && clk_edge + 1 > core_f0 + 2) begin
        first_beat_after = clk_edge + 1;
      end
    end
  end

  task automatic core_reset(input integer cycles);
    begin
      @(negedge clk);
      rst_n = 1'b0;
      core_e0 = clk_edge + 1;
      core_f0 = 0;
      first_beat_after = 0;
      repeat (cycles) @(negedge clk);
      rst_n = 1'b1;
      core_f0 = clk_edge + 1;
    end
  endtask

  // Intake ready around a configuration reset, as clk edge numbers after
  // which the ready flop has its new value
  integer cfg_e0 = 0;
  integer cfg_f0 = 0;
  integer cfg_e0_clk = 0;
  integer cfg_f0_clk = 0;
  integer cfg_tready_low_first = 0;
  integer cfg_tready_high_first = 0;
  reg     tready_before = 1'b0;

  always @(negedge clk) begin
    if (cfg_e0_clk != 0 && cfg_tready_low_first == 0 && tready_before && !s_tready) begin
      cfg_tready_low_first = clk_edge;
    end
    if (cfg_tready_low_first != 0 && cfg_tready_high_first == 0 && !tready_before && s_tready) begin
      cfg_tready_high_first = clk_edge;
    end
    tready_before = s_tready;
  end

  // TESTS
  reg  [1:0]  response;
  reg  [31:0] value;
  integer     n;
  integer     k;
  integer     drops_before;

  integer response_mode = 0;

  always @(negedge cfg_clk) begin
    bready <= (response_mode == 0) || ($urandom_range(0, 3) == 0);
    rready <= (response_mode == 0) || ($urandom_range(0, 3) == 0);
  end

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(negedge cfg_clk);

    // Registers after reset
    axil_read(8'h00, value, response);
    if (value !== 32'h5253_4C01 || response !== 2'b00) fail("ID register");
    axil_read(8'h04, value, response);
    if (value !== 32'd4) fail("FORGET reset value");
    axil_read(8'h08, value, response);
    if (value !== 32'hFFFF_FFFF) fail("MASK_LO reset value");
    axil_read(8'h0C, value, response);
    if (value !== 32'h3FFF_FFFF) fail("MASK_HI reset value");
    axil_read(8'h40, value, response);
    if (value !== 32'd0 || response !== 2'b10) fail("unmapped read must give SLVERR and 0");
    axil_read(8'h1C, value, response);
    if (value !== 32'h20) fail($sformatf("STATUS after reset %h", value));

    // FORGET clamp and AW/W orders
    axil_write(8'h04, 32'd0, 4'hF, 0, response);
    axil_read(8'h04, value, response);
    if (value !== 32'd3) fail("FORGET 0 must store 3");
    axil_write(8'h04, 32'd9, 4'hF, 1, response);
    axil_read(8'h04, value, response);
    if (value !== 32'd7) fail("FORGET 9 must store 7");
    axil_write(8'h04, 32'd5, 4'hF, 2, response);
    axil_read(8'h04, value, response);
    if (value !== 32'd5) fail("FORGET 5, W before AW");
    axil_write(8'h04, 32'd6, 4'h0, 0, response);
    axil_read(8'h04, value, response);
    if (value !== 32'd5) fail("FORGET write without strobe must not change it");

    // Byte strobes on MASK_LO, errors on read-only and unmapped
    axil_write(8'h08, 32'h1234_5678, 4'b0101, 0, response);
    axil_read(8'h08, value, response);
    if (value !== 32'hFF34_FF78) fail($sformatf("MASK_LO byte strobes %h", value));
    axil_write(8'h10, 32'd1, 4'hF, 0, response);
    if (response !== 2'b10) fail("write to DROP_COUNT must give SLVERR");
    axil_write(8'hF0, 32'd1, 4'hF, 0, response);
    if (response !== 2'b10) fail("unmapped write must give SLVERR");
    axil_write(8'h08, 32'hFFFF_FFFF, 4'hF, 0, response);
    if (b_handshakes != 8 || aw_handshakes != 8) fail($sformatf("write handshakes %0d responses %0d", aw_handshakes, b_handshakes));

    // Responses under a toggling BREADY and RREADY
    response_mode = 1;
    for (n = 0; n < 6; n = n + 1) begin
      axil_write(8'h04, 32'd3 + n % 5, 4'hF, n % 3, response);
      axil_read(8'h04, value, response);
      if (value !== 32'd3 + n % 5) fail("FORGET read back under a toggling ready");
    end
    response_mode = 0;
    if (b_handshakes != 14 || aw_handshakes != 14 || r_handshakes != ar_handshakes || r_handshakes != 17) fail($sformatf("%0d responses to %0d writes, %0d reads", b_handshakes, aw_handshakes, r_handshakes));

    // Good frames with gaps, then each kind of bad frame
    consumer_delay = 20;
    gap_percent = 20;
    fork
      begin
        for (k = 0; k < 4; k = k + 1) begin
          consume_one();
        end
      end
      begin
        send_frame(256, 1'b1, random_user());
        send_frame(100, 1'b1, random_user());
        send_frame(256, 1'b1, random_user());
        send_frame(300, 1'b1, random_user());
        send_frame(256, 1'b1, random_user());
        send_frame(1, 1'b1, random_user());
        send_frame(1, 1'b1, random_user());
        send_frame(255, 1'b1, random_user());
        send_frame(256, 1'b1, random_user());
      end
    join
    repeat (20) @(negedge clk);
    if (drop_count != expected_drops || expected_drops != 5) fail($sformatf("drop count %0d expected %0d", drop_count, expected_drops));
    if (ue_count != 4) fail($sformatf("UE count %0d", ue_count));

    // One-beat frames back to back are each counted
    gap_percent = 0;
    drops_before = drop_count;
    for (n = 0; n < 6; n = n + 1) begin
      send_frame(1, 1'b1, random_user());
    end
    repeat (6) @(negedge clk);
    if (drop_count != drops_before + 6) fail("back-to-back one-beat frames not all counted");

    // Back-pressure: the consumer holds both banks while frames keep coming,
    // and configuration writes land in mid-traffic
    consumer_delay = 600;
    fork
      begin
        for (k = 0; k < 5; k = k + 1) begin
          consume_one();
        end
      end
      begin
        for (n = 0; n < 5; n = n + 1) begin
          send_frame(256, 1'b1, random_user());
        end
      end
      begin
        axil_write(8'h04, 32'd3, 4'hF, 0, response);
        repeat (300) @(negedge cfg_clk);
        axil_write(8'h0C, 32'h0000_0001, 4'hF, 1, response);
        repeat (500) @(negedge cfg_clk);
        axil_write(8'h08, 32'h0000_0FF0, 4'hF, 2, response);
      end
    join
    consumer_delay = 10;
    repeat (20) @(negedge clk);
    if (ue_count != 9) fail($sformatf("UE count after back-pressure %0d, reference %0d, consumed %0d, drops %0d/%0d", ue_count, expected_good, consumed, drop_count, expected_drops));

    // A first beat that waits for a bank keeps the configuration it was
    // accepted with, even when a write completes while it waits
    n = accepted_beats;
    fork
      begin
        send_frame(256, 1'b1, random_user());
        send_frame(256, 1'b1, random_user());
        send_frame(256, 1'b1, random_user());
      end
      begin
        wait (accepted_beats == n + 513);
        axil_write(8'h04, 32'd6, 4'hF, 0, response);
        axil_write(8'h08, 32'h0F0F_0F0F, 4'hF, 0, response);
        if (s_tready) fail("intake ready while both banks are owned");
        for (k = 0; k < 3; k = k + 1) begin
          consume_one();
        end
      end
    join
    repeat (20) @(negedge clk);
    if (ue_count != 12) fail($sformatf("UE count after the stalled first beat %0d", ue_count));

    // Counters seen through the register port
    axil_read(8'h10, value, response);
    if (value != drop_count) fail("DROP_COUNT register");
    axil_read(8'h14, value, response);
    if (value != 32'd12) fail("UE_COUNT register");

    // Core reset in mid-frame: the cut frame is dropped, the next one is good
    fork
      begin
        consume_one();
      end
      begin
        send_frame(256, 1'b1, random_user());
      end
    join
    fork
      begin
        send_frame(256, 1'b1, random_user());
      end
      begin
        repeat (120) @(negedge clk);
        core_reset(2);
        if (last_beat_edge > core_e0 + 2) fail($sformatf("beat accepted at E0+%0d", last_beat_edge - core_e0));
        repeat (2) @(negedge clk);
        if (drop_count != 0 || ue_count != 0) fail("counters not cleared by the core reset");
        repeat (8) @(negedge clk);
        if (first_beat_after != core_f0 + 5) fail($sformatf("first beat after the core reset at edge %0d, F0 %0d, E0 %0d", first_beat_after, core_f0, core_e0));
      end
    join
    next_bank = 0;
    owned = 2'b00;
    fork
      begin
        consume_one();
      end
      begin
        send_frame(256, 1'b1, random_user());
      end
    join
    repeat (5) @(negedge clk);
    if (drop_count != 1 || ue_count != 1) fail($sformatf("after reset drop %0d ue %0d", drop_count, ue_count));

    // Configuration reset alone: intake pauses, registers return to reset values
    fork
      begin
        consume_one();
      end
      begin
        send_frame(256, 1'b1, random_user());
      end
      begin
        repeat (60) @(negedge clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b0;
        cfg_e0 = cfg_edge + 1;
        cfg_e0_clk = clk_edge + 2;
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        cfg_f0 = cfg_edge + 1;
        cfg_f0_clk = clk_edge + 2;
        arvalid = 1'b1;
        araddr = 8'h04;
        @(posedge cfg_clk);
        while (!arready) begin
          @(posedge cfg_clk);
        end
        if (cfg_edge + 1 != cfg_f0 + 5) fail($sformatf("first read after the configuration reset at F0+%0d", cfg_edge + 1 - cfg_f0));
        @(negedge cfg_clk);
        arvalid = 1'b0;
        repeat (2) @(negedge cfg_clk);
        if (cfg_tready_low_first != cfg_e0_clk + 4 || cfg_tready_high_first != cfg_f0_clk + 6) begin
          fail($sformatf("intake held from %0d to %0d, E0 at %0d, F0 at %0d", cfg_tready_low_first, cfg_tready_high_first, cfg_e0_clk, cfg_f0_clk));
        end
      end
    join
    axil_read(8'h04, value, response);
    if (value !== 32'd4) fail("FORGET not back to 4 after configuration reset");
    if (ue_count != 2) fail("frame lost across a configuration reset");

    // Result port: ready high, random, mostly low
    for (n = 0; n < 3; n = n + 1) begin
      ready_mode = n;
      produce_results(40, (n == 0) ? 100 : 60);
    end
    ready_mode = 0;
    repeat (10) @(negedge clk);
    if (results_seen != results_sent || results_seen != 120) fail($sformatf("results seen %0d sent %0d", results_seen, results_sent));
    if (result_count != 120) fail("RESULT_COUNT");

    if (errors == 0) begin
      $display("control_tb: 1 passed, 0 failed");
    end else begin
      $display("control_tb: 0 passed, 1 failed (%0d errors)", errors);
      $error("control_tb failed");
    end
    $finish;
  end

  initial begin
    #400000000;
    $error("control_tb timed out");
    $finish;
  end

endmodule
