`timescale 1ns/1ps

module predictor_tb;

  localparam MAX_UES = 16;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #0.4705 clk = ~clk;

  // VECTORS
  reg [174:0] params [0:MAX_UES-1];
  reg [63:0]  beats [0:MAX_UES*256-1];
  reg [23:0]  expect_samples [0:MAX_UES*256-1];
  reg [7:0]   count_file [0:0];
  string      vectors;
  integer     num_ues;
  integer     seed;

  // DUT
  reg         rls_out_valid;
  wire        rls_out_ready;
  reg         rls_out_bank;
  reg  [89:0] rls_out_ctx;
  reg  [63:0] rls_out_w;
  reg  [19:0] rls_out_errpow;
  wire        pred_rd_en;
  wire        pred_rd_bank;
  wire [7:0]  pred_rd_addr;
  reg  [63:0] pred_rd_data;
  wire [1:0]  bank_release;
  wire        pred_valid;
  reg         pred_ready;
  wire        pred_first;
  wire        pred_last;
  wire [23:0] pred_sample;
  wire [89:0] pred_ctx;
  wire [19:0] pred_errpow;

  predictor dut (
    .clk           (clk),
    .rst           (rst),
    .rls_out_valid (rls_out_valid),
    .rls_out_ready (rls_out_ready),
    .rls_out_bank  (rls_out_bank),
    .rls_out_ctx   (rls_out_ctx),
    .rls_out_w     (rls_out_w),
    .rls_out_errpow(rls_out_errpow),
    .pred_rd_en    (pred_rd_en),
    .pred_rd_bank  (pred_rd_bank),
    .pred_rd_addr  (pred_rd_addr),
    .pred_rd_data  (pred_rd_data),
    .bank_release  (bank_release),
    .pred_valid    (pred_valid),
    .pred_ready    (pred_ready),
    .pred_first    (pred_first),
    .pred_last     (pred_last),
    .pred_sample   (pred_sample),
    .pred_ctx      (pred_ctx),
    .pred_errpow   (pred_errpow)
  );

  integer errors = 0;
  integer offered = 0;
  integer received_ue = 0;
  integer received_element = 0;
  integer reads [0:1];
  integer releases = 0;
  integer stall_cycles = 0;
  integer cycle = 0;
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

  // HISTORY BUFFER
  // Port B as the SRAM gives it: data one cycle after the read, unknown after
  // a cycle without one. A bank is filled when its UE is offered.
  reg [63:0] bank_words [0:511];

  always @(posedge clk) begin
    if (pred_rd_en)
      pred_rd_data <= bank_words[{pred_rd_bank, pred_rd_addr}];
    else
      pred_rd_data <= {64{1'bx}};
  end

  always @(posedge clk) begin
    if (!rst) begin
      cycle <= cycle + 1;
      if (pred_rd_en) begin
        if (!owned[pred_rd_bank]) begin
          $display("ERROR cycle %0d: read of bank %0d, which the predictor does not own", cycle,
                   pred_rd_bank);
          errors = errors + 1;
        end
        reads[pred_rd_bank] = reads[pred_rd_bank] + 1;
      end
      if (bank_release != 2'b00) begin
        if (bank_release == 2'b11 || !owned[bank_release[1]] || reads[bank_release[1]] != 256) begin
          $display("ERROR cycle %0d: release %b with %0d reads", cycle, bank_release,
                   reads[bank_release[1]]);
          errors = errors + 1;
        end
        owned[bank_release[1]] = 1'b0;
        releases = releases + 1;
      end
    end
  end

  // RLS SIDE
  // UE n goes to bank n mod 2, once the predictor has released that bank.
  task automatic offer_ue;
    integer e;
    reg bank;
    begin
      bank = params[offered][174];
      for (e = 0; e < 256; e = e + 1)
        bank_words[{bank, e[7:0]}] = beats[offered*256 + e];
      rls_out_valid = 1'b1;
      rls_out_bank = bank;
      rls_out_errpow = params[offered][173:154];
      rls_out_w = params[offered][153:90];
      rls_out_ctx = params[offered][89:0];
    end
  endtask

  always @(posedge clk) begin
    if (!rst && rls_out_valid && rls_out_ready) begin
      owned[rls_out_bank] = 1'b1;
      reads[rls_out_bank] = 0;
      offered = offered + 1;
      rls_out_valid <= 1'b0;
    end
  end

  always @(negedge clk) begin
    if (!rst && !rls_out_valid && offered < num_ues) begin
      if (!owned[params[offered][174]] && random_below(8) == 0)
        offer_ue();
    end
  end

  // GRAM SIDE
  // Ready toggles at random, with long low stretches now and then.
  integer low_run = 0;

  always @(negedge clk) begin
    if (low_run > 0) begin
      pred_ready = 1'b0;
      low_run = low_run - 1;
    end else if (random_below(64) == 0) begin
      pred_ready = 1'b0;
      low_run = 20 + random_below(60);
    end else begin
      pred_ready = random_below(4) != 0;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (pred_valid && !pred_ready)
        stall_cycles = stall_cycles + 1;
      if (pred_valid && pred_ready)
        check_element();
    end
  end

  task automatic check_element;
    reg [23:0] want;
    begin
      if (received_ue >= num_ues) begin
        $display("ERROR element after the last UE");
        errors = errors + 1;
      end
      want = expect_samples[received_ue*256 + received_element];
      if (pred_sample !== want) begin
        $display("ERROR ue %0d element %0d: %h, expected %h", received_ue, received_element,
                 pred_sample, want);
        errors = errors + 1;
      end
      if (pred_first !== (received_element == 0) || pred_last !== (received_element == 255)) begin
        $display("ERROR ue %0d element %0d: first %b last %b", received_ue, received_element,
                 pred_first, pred_last);
        errors = errors + 1;
      end
      if (pred_first && (pred_ctx !== params[received_ue][89:0] ||
                         pred_errpow !== params[received_ue][173:154])) begin
        $display("ERROR ue %0d: context or error power wrong on the first element", received_ue);
        errors = errors + 1;
      end
      received_element = received_element + 1;
      if (received_element == 256) begin
        received_element = 0;
        received_ue = received_ue + 1;
      end
    end
  endtask

  // RESET BEHAVIOUR
  always @(negedge clk) begin
    if (rst && (rls_out_ready !== 1'b0 || pred_valid !== 1'b0 || pred_rd_en !== 1'b0)) begin
      $display("ERROR handshake active during reset");
      errors = errors + 1;
    end
  end

  // RUN
  initial begin
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "build/unit/vectors";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = seed * 32'h9e3779b9 + 32'h1234567;
    $readmemh({vectors, "/predictor_params.hex"}, params);
    $readmemh({vectors, "/predictor_beats.hex"}, beats);
    $readmemh({vectors, "/predictor_expect.hex"}, expect_samples);
    $readmemh({vectors, "/predictor_count.hex"}, count_file);
    num_ues = count_file[0];
    reads[0] = 0;
    reads[1] = 0;
    rls_out_valid = 1'b0;
    rls_out_bank = 1'b0;
    rls_out_ctx = 90'd0;
    rls_out_w = 64'd0;
    rls_out_errpow = 20'd0;
    pred_ready = 1'b0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    fork
      begin
        wait (received_ue == num_ues && releases == num_ues);
        repeat (20) @(posedge clk);
      end
      begin
        repeat (num_ues * 1500 + 2000) @(posedge clk);
        $display("ERROR watchdog: %0d of %0d UEs received", received_ue, num_ues);
        errors = errors + 1;
      end
    join_any
    if (pred_valid || pred_rd_en || releases != num_ues) begin
      $display("ERROR activity after the last UE, %0d releases", releases);
      errors = errors + 1;
    end
    $display("predictor_tb: %0d UEs checked, %0d stall cycles, %0d errors", received_ue,
             stall_cycles, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
