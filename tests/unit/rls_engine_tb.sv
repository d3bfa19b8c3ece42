`timescale 1ns/1ps

module rls_engine_tb;

  localparam MAX_UES = 32;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #0.4705 clk = ~clk;

  // VECTORS
  reg [95:0]  ues [0:MAX_UES-1];       // 91 stored start state, 90 reset before, 89:0 context
  reg [191:0] preload [0:MAX_UES-1];
  reg [191:0] expect_state [0:MAX_UES-1];
  reg [95:0]  beats [0:MAX_UES*256-1];
  reg [7:0]   count_file [0:0];
  string      vectors;
  integer     num_ues;
  integer     seed;
  integer     ready_percent;
  integer     stall_after;

  // DUT
  reg  [1:0]   bank_full;
  reg  [89:0]  bank_ctx0;
  reg  [89:0]  bank_ctx1;
  wire [1:0]   bank_take;
  wire         rls_rd_en;
  wire         rls_rd_bank;
  wire [7:0]   rls_rd_addr;
  reg  [95:0]  rls_rd_data;
  wire         rls_out_valid;
  reg          rls_out_ready;
  wire         rls_out_bank;
  wire [89:0]  rls_out_ctx;
  wire [63:0]  rls_out_w;
  wire [19:0]  rls_out_errpow;

  rls_engine dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .bank_full      (bank_full),
    .bank_ctx0      (bank_ctx0),
    .bank_ctx1      (bank_ctx1),
    .bank_take      (bank_take),
    .rls_rd_en      (rls_rd_en),
    .rls_rd_bank    (rls_rd_bank),
    .rls_rd_addr    (rls_rd_addr),
    .rls_rd_data    (rls_rd_data),
    .rls_out_valid  (rls_out_valid),
    .rls_out_ready  (rls_out_ready),
    .rls_out_bank   (rls_out_bank),
    .rls_out_ctx    (rls_out_ctx),
    .rls_out_w      (rls_out_w),
    .rls_out_errpow (rls_out_errpow)
  );

  integer errors = 0;
  integer cycle = 0;
  integer offered = 0;
  integer received = 0;
  integer finished = 0;
  integer written = 0;
  integer stall_cycles = 0;
  integer last_take = -1;
  integer shortest = 100000;
  integer longest = 0;
  integer reads_in_ue [0:1];
  integer bank_of_ue [0:MAX_UES-1];
  integer fill_bank = 0;
  reg     after_reset = 1'b0;
  integer wait_cycles;
  reg [1:0] owned = 2'b00;

  // One xorshift generator for every process, so that +seed steers the whole run
  reg [31:0] rng_state = 32'h1;

  function automatic integer random_below(input integer n);
    reg [31:0] x;
    begin
      x = rng_state;
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      rng_state = x;
      random_below = x % n;
    end
  endfunction

  // HISTORY BUFFER, READ PORT A
  reg [95:0] bank_words [0:511];

  always @(posedge clk) begin
    if (rls_rd_en)
      rls_rd_data <= bank_words[{rls_rd_bank, rls_rd_addr}];
    else
      rls_rd_data <= {96{1'bx}};
  end

  // Reads come in sample order, from a bank the engine owns
  always @(posedge clk) begin
    if (!rst && rls_rd_en) begin
      if (!owned[rls_rd_bank] && !bank_take[rls_rd_bank]) begin
        $display("ERROR cycle %0d: read of bank %0d, which the engine does not own", cycle, rls_rd_bank);
        errors = errors + 1;
      end else if (rls_rd_addr != {reads_in_ue[rls_rd_bank][5:2], reads_in_ue[rls_rd_bank][1:0],
                                   reads_in_ue[rls_rd_bank][1:0]}) begin
        $display("ERROR cycle %0d: read of element %0d as sample %0d", cycle, rls_rd_addr,
                 reads_in_ue[rls_rd_bank]);
        errors = errors + 1;
      end
      reads_in_ue[rls_rd_bank] = reads_in_ue[rls_rd_bank] + 1;
    end
  end

  // BANK HAND-OVER
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst && bank_take != 2'b00) begin
      if (bank_take == 2'b11 || (bank_take & ~bank_full) != 2'b00) begin
        $display("ERROR cycle %0d: take %b of banks full %b", cycle, bank_take, bank_full);
        errors = errors + 1;
      end
      if (last_take >= 0 && !after_reset) begin
        if (cycle - last_take < shortest)
          shortest = cycle - last_take;
        if (cycle - last_take > longest)
          longest = cycle - last_take;
      end
      last_take = cycle;
      after_reset = 1'b0;
      if (bank_take[0])
        bank_full[0] <= 1'b0;
      if (bank_take[1])
        bank_full[1] <= 1'b0;
      owned = owned | bank_take;
    end
  end

  // RESULTS AND STATE WRITE-BACK
  always @(posedge clk) begin
    if (!rst && dut.st_wr_en_q) begin
      if (dut.st_wdata !== expect_state[written]) begin
        $display("ERROR ue %0d: state word %h, expected %h", written, dut.st_wdata,
                 expect_state[written]);
        errors = errors + 1;
      end
      written = written + 1;
    end
    if (!rst && dut.st_rd_en_q && dut.st_wr_en_q) begin
      $display("ERROR cycle %0d: state store read and written at once", cycle);
      errors = errors + 1;
    end
    if (!rst && rls_out_valid && !rls_out_ready)
      stall_cycles = stall_cycles + 1;
    if (!rst && rls_out_valid && rls_out_ready) begin
      if (rls_out_ctx !== ues[received][89:0] || rls_out_bank !== bank_of_ue[received]
          || rls_out_w !== expect_state[received][63:0]
          || rls_out_errpow !== expect_state[received][123:104]) begin
        $display("ERROR ue %0d: result w %h errpow %h bank %b, expected w %h errpow %h", received,
                 rls_out_w, rls_out_errpow, rls_out_bank, expect_state[received][63:0],
                 expect_state[received][123:104]);
        errors = errors + 1;
      end
      owned[rls_out_bank] = 1'b0;
      received = received + 1;
    end
  end

  // PREDICTOR SIDE
  integer hold_low = 0;

  always @(posedge clk) begin
    if (rst) begin
      rls_out_ready <= 1'b0;
    end else if (rls_out_valid && rls_out_ready) begin
      hold_low = stall_after;
      rls_out_ready <= (stall_after == 0) && (random_below(100) < ready_percent);
    end else if (hold_low > 0) begin
      hold_low = hold_low - 1;
      rls_out_ready <= 1'b0;
    end else begin
      rls_out_ready <= random_below(100) < ready_percent;
    end
  end

  // RESET BEHAVIOUR
  always @(negedge clk) begin
    if (rst && (bank_take !== 2'b00 || rls_rd_en !== 1'b0 || rls_out_valid !== 1'b0)) begin
      $display("ERROR cycle %0d: output active during reset", cycle);
      errors = errors + 1;
    end
  end

  // INTAKE SIDE
  task automatic offer(input integer n);
    integer bank;
    integer e;
    begin
      if (ues[n][90]) begin
        wait (received == n);
        @(posedge clk);
        rst <= 1'b1;
        bank_full <= 2'b00;
        repeat (3) @(posedge clk);
        rst <= 1'b0;
        owned = 2'b00;
        fill_bank = 0;
        after_reset = 1'b1;
      end
      bank = fill_bank;
      fill_bank = 1 - fill_bank;
      wait (!bank_full[bank] && !owned[bank]);
      repeat (random_below(4)) @(posedge clk);
      if (ues[n][91]) begin
        dut.u_state_store.u_word0.u_macro.mem[ues[n][7:0]] = preload[n][63:0];
        dut.u_state_store.u_word1.u_macro.mem[ues[n][7:0]] = preload[n][127:64];
        dut.u_state_store.u_word2.u_macro.mem[ues[n][7:0]] = preload[n][191:128];
        dut.u_state_store.valid_map[ues[n][7:0]] = 1'b1;
      end
      for (e = 0; e < 256; e = e + 1)
        bank_words[bank * 256 + e] = beats[n * 256 + e];
      reads_in_ue[bank] = 0;
      bank_of_ue[n] = bank;
      if (bank == 0)
        bank_ctx0 <= ues[n][89:0];
      else
        bank_ctx1 <= ues[n][89:0];
      bank_full[bank] <= 1'b1;
      @(posedge clk);
    end
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "build/unit/vectors";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("ready=%d", ready_percent))
      ready_percent = 100;
    if (!$value$plusargs("stall=%d", stall_after))
      stall_after = 0;
    rng_state = seed * 32'h9e3779b9 + 32'h1234567;
    $readmemh({vectors, "/rls_ues.hex"}, ues);
    $readmemh({vectors, "/rls_preload.hex"}, preload);
    $readmemh({vectors, "/rls_expect.hex"}, expect_state);
    $readmemh({vectors, "/rls_beats.hex"}, beats);
    $readmemh({vectors, "/rls_count.hex"}, count_file);
    num_ues = count_file[0];
    bank_full = 2'b00;
    bank_ctx0 = 90'd0;
    bank_ctx1 = 90'd0;
    reads_in_ue[0] = 0;
    reads_in_ue[1] = 0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    fork
      begin
        for (offered = 0; offered < num_ues; offered = offered + 1)
          offer(offered);
        wait (received == num_ues);
        repeat (20) @(posedge clk);
      end
      begin
        wait_cycles = num_ues * (1200 + 4 * stall_after) + 2000;
        repeat (wait_cycles) @(posedge clk);
        $display("ERROR watchdog: %0d of %0d UEs received", received, num_ues);
        errors = errors + 1;
      end
    join_any
    if (rls_out_valid || rls_rd_en || written != num_ues) begin
      $display("ERROR activity after the last UE, %0d state words written", written);
      errors = errors + 1;
    end
    $display("rls_engine_tb: %0d UEs checked, %0d stall cycles, take interval %0d to %0d cycles, %0d errors",
             received, stall_cycles, shortest, longest, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
