`timescale 1ns/1ps

module gram_tb;

  localparam MAX_UES = 40;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #0.4705 clk = ~clk;

  // VECTORS
  reg [23:0]  samples [0:MAX_UES*256-1];
  reg [109:0] params [0:MAX_UES-1];
  reg [34:0]  expect_fields [0:MAX_UES*64-1];
  reg [3:0]   expect_shifts [0:MAX_UES-1];
  reg [7:0]   count_file [0:0];
  string      vectors;
  integer     num_ues;
  integer     seed;

  // DUT
  reg           pred_valid;
  wire          pred_ready;
  reg           pred_first;
  reg           pred_last;
  reg  [23:0]   pred_sample;
  reg  [89:0]   pred_ctx;
  reg  [19:0]   pred_errpow;
  wire          gram_valid;
  wire [89:0]   gram_ctx;
  wire [2239:0] gram_matrix;
  wire [3:0]    gram_shift;
  reg           gram_release;

  gram dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .pred_valid  (pred_valid),
    .pred_ready  (pred_ready),
    .pred_first  (pred_first),
    .pred_last   (pred_last),
    .pred_sample (pred_sample),
    .pred_ctx    (pred_ctx),
    .pred_errpow (pred_errpow),
    .gram_valid  (gram_valid),
    .gram_ctx    (gram_ctx),
    .gram_matrix (gram_matrix),
    .gram_shift  (gram_shift),
    .gram_release(gram_release)
  );

  integer errors = 0;
  integer sent_ue = 0;
  integer sent_element = 0;
  integer started = 0;
  integer released = 0;
  integer checked = 0;
  integer hold = 0;
  integer stall_cycles = 0;
  integer cycle = 0;
  reg     ref_in_ue = 1'b0;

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

  // SOURCE
  // Offers elements in order with random gaps between them.
  task automatic offer_next;
    integer base;
    begin
      base = sent_ue * 256 + sent_element;
      pred_valid = 1'b1;
      pred_sample = samples[base];
      pred_first = sent_element == 0;
      pred_last = sent_element == 255;
      if (sent_element == 0) begin
        pred_ctx = params[sent_ue][89:0];
        pred_errpow = params[sent_ue][109:90];
      end else begin
        pred_ctx = {90{1'bx}};
        pred_errpow = {20{1'bx}};
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      cycle <= cycle + 1;
      if (pred_valid && pred_ready) begin
        if (pred_first) begin
          started = started + 1;
          ref_in_ue = 1'b1;
        end
        if (pred_last)
          ref_in_ue = 1'b0;
        sent_element = sent_element + 1;
        if (sent_element == 256) begin
          sent_element = 0;
          sent_ue = sent_ue + 1;
        end
        pred_valid <= 1'b0;
      end
      if (pred_valid && !pred_ready)
        stall_cycles = stall_cycles + 1;
    end
  end

  always @(negedge clk) begin
    if (!rst && sent_ue < num_ues) begin
      if (!pred_valid && random_below(16) != 0)
        offer_next();
    end
  end

  // EVALUATOR
  // Holds each buffer for a random time, sometimes long enough that both fill.
  // Driven on the falling edge, so a stray release is sure to meet gram_valid low.
  // The ready check follows in the same block, after the buffer count is up to date.
  always @(negedge clk) begin
    gram_release = 1'b0;
    if (!rst) begin
      if (gram_valid && hold == 0) begin
        check_buffer(checked);
        checked = checked + 1;
        if (random_below(3) == 0)
          hold = 300 + random_below(500);
        else
          hold = 1 + random_below(40);
      end else if (gram_valid && hold == 1) begin
        check_buffer(checked - 1);
        gram_release = 1'b1;
        hold = 0;
      end else if (gram_valid) begin
        hold = hold - 1;
      end else if (random_below(50) == 0) begin
        gram_release = 1'b1;
      end

      // Inside a UE ready is high. Between UEs it is high exactly while every
      // UE that has started has also reached the output buffer.
      if (pred_ready !== (ref_in_ue || started == checked)) begin
        $display("ERROR cycle %0d: pred_ready %b, in_ue %b, started %0d, shown %0d", cycle,
                 pred_ready, ref_in_ue, started, checked);
        errors = errors + 1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && gram_release && gram_valid)
      released = released + 1;
  end

  // Run when a buffer is first shown and again as it is released, so that a
  // change while the evaluator reads is caught too.
  task automatic check_buffer(input integer ue);
    integer f;
    reg [34:0] got;
    reg [34:0] want;
    begin
      if (ue >= num_ues) begin
        $display("ERROR gram_valid with no UE left to check");
        errors = errors + 1;
      end
      if (gram_ctx !== params[ue][89:0]) begin
        $display("ERROR ue %0d: gram_ctx %h, expected %h", ue, gram_ctx, params[ue][89:0]);
        errors = errors + 1;
      end
      if (gram_shift !== expect_shifts[ue]) begin
        $display("ERROR ue %0d: gram_shift %h, expected %h", ue, gram_shift, expect_shifts[ue]);
        errors = errors + 1;
      end
      for (f = 0; f < 64; f = f + 1) begin
        got = gram_matrix[35*f +: 35];
        want = expect_fields[ue*64 + f];
        if (got !== want) begin
          $display("ERROR ue %0d group %0d field %0d: %h, expected %h", ue, f / 16, f % 16,
                   got, want);
          errors = errors + 1;
        end
      end
    end
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "build/unit/vectors";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = seed * 32'h9e3779b9 + 32'h1234567;
    $readmemh({vectors, "/gram_samples.hex"}, samples);
    $readmemh({vectors, "/gram_params.hex"}, params);
    $readmemh({vectors, "/gram_expect.hex"}, expect_fields);
    $readmemh({vectors, "/gram_shift.hex"}, expect_shifts);
    $readmemh({vectors, "/gram_count.hex"}, count_file);
    num_ues = count_file[0];
    if ($isunknown(count_file[0]) || num_ues == 0 || num_ues > MAX_UES) begin
      $display("ERROR %0d UEs in the vectors, the bench holds 1 to %0d", num_ues, MAX_UES);
      $display("BENCH FAIL");
      $finish;
    end
    pred_valid = 1'b0;
    pred_first = 1'b0;
    pred_last = 1'b0;
    pred_sample = 24'd0;
    pred_ctx = 90'd0;
    pred_errpow = 20'd0;
    gram_release = 1'b0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    fork
      begin
        wait (released == num_ues);
        repeat (20) @(posedge clk);
      end
      begin
        repeat (num_ues * 1500 + 2000) @(posedge clk);
        $display("ERROR watchdog: %0d of %0d UEs checked", checked, num_ues);
        errors = errors + 1;
      end
    join_any
    if (gram_valid) begin
      $display("ERROR gram_valid after the last UE");
      errors = errors + 1;
    end
    if (stall_cycles == 0) begin
      $display("ERROR pred_ready never held a UE back");
      errors = errors + 1;
    end
    $display("gram_tb: %0d UEs checked, %0d stall cycles, %0d errors", checked, stall_cycles, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
