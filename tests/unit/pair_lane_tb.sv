`timescale 1ns/1ps

module pair_lane_tb;

  localparam WINDOW = 40;                  // cycles after an issue strobe that the job holds the gate open
  localparam LATENCY = 35;                 // issue strobe of group 3 to result_valid
  localparam MAX_RECORDS = 8192;
  localparam MAX_ERRORS = 10;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #0.4705 clk = ~clk;

  // LANES
  // The full lane takes the same strobes as the timing reference for result_valid, result_cand and the
  // enable of the clock gate.
  reg           issue_valid = 1'b0;
  reg  [5:0]    issue_cand;
  reg  [1:0]    issue_group;
  reg  [47:0]   issue_matrix;
  reg  [1:0]    issue_scale;
  reg  [2239:0] gram_matrix;
  reg  [3:0]    gram_shift;
  wire          result_valid;
  wire [5:0]    result_cand;
  wire [20:0]   result_value;
  wire          full_result_valid;
  wire [5:0]    full_result_cand;
  wire [20:0]   full_result_value;

  eval_lane_pair dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .issue_valid  (issue_valid),
    .issue_cand   (issue_cand),
    .issue_group  (issue_group),
    .issue_matrix (issue_matrix),
    .issue_scale  (issue_scale),
    .gram_matrix  (gram_matrix),
    .gram_shift   (gram_shift),
    .result_valid (result_valid),
    .result_cand  (result_cand),
    .result_value (result_value)
  );

  eval_lane full (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .issue_valid  (issue_valid),
    .issue_cand   (issue_cand),
    .issue_group  (issue_group),
    .issue_matrix (issue_matrix),
    .issue_scale  (issue_scale),
    .gram_matrix  (gram_matrix),
    .gram_shift   (gram_shift),
    .result_valid (full_result_valid),
    .result_cand  (full_result_cand),
    .result_value (full_result_value)
  );

  wire gate_enable = dut.u_clock_gate.enable;
  wire full_gate_enable = full.u_clock_gate.enable;

  // VECTORS
  // Record fields: gram_matrix in 2239:0, gram_shift in 2243:2240, candidate in 2253:2248, scale code in
  // 2257:2256, V in 2311:2264, capacity in 2332:2312, the gap from the previous strobe of group 3 in
  // 2359:2344 and a reset in the middle of the job in bit 2360.
  reg [2367:0] records [0:MAX_RECORDS-1];
  reg [31:0]   count_file [0:0];
  string       vectors;
  integer      record_count;

  // EXPECTED RESULTS
  // since_issue is 1 in the cycle after a strobe. A result is due LATENCY cycles after the strobe of
  // group 3.
  integer cycle = 0;
  integer since_issue = 1000;
  integer errors = 0;
  integer results = 0;
  integer open_cycles = 0;
  integer closed_cycles = 0;
  integer due_cycle [0:7];
  reg [5:0]  due_cand [0:7];
  reg [20:0] due_value [0:7];
  integer due_record [0:7];
  integer due_head = 0;
  integer due_tail = 0;
  reg     checking = 1'b0;
  integer current_record = 0;

  wire expect_enable = issue_valid | (since_issue <= WINDOW);

  task automatic fail(input string what);
    begin
      errors = errors + 1;
      if (errors <= MAX_ERRORS)
        $display("PAIR LANE FAIL cycle %0d: %0s", cycle, what);
    end
  endtask

  // EVERY CYCLE
  always @(negedge clk) begin
    if (checking & ~rst) begin
      if (gate_enable !== expect_enable || full_gate_enable !== expect_enable)
        fail($sformatf("clock-gate enable %b, full lane %b, expected %b (%0d cycles since the last issue)",
                       gate_enable, full_gate_enable, expect_enable, since_issue));
      if (expect_enable)
        open_cycles = open_cycles + 1;
      else
        closed_cycles = closed_cycles + 1;
      if (result_valid !== full_result_valid)
        fail($sformatf("result_valid %b, full lane %b", result_valid, full_result_valid));
      if (due_head != due_tail && due_cycle[due_head % 8] == cycle) begin
        if (result_valid !== 1'b1)
          fail($sformatf("record %0d: result_valid missing", due_record[due_head % 8]));
        else if (result_cand !== due_cand[due_head % 8] || full_result_cand !== due_cand[due_head % 8])
          fail($sformatf("record %0d: candidate %0d, full lane %0d, expected %0d", due_record[due_head % 8],
                         result_cand, full_result_cand, due_cand[due_head % 8]));
        else if (result_value !== due_value[due_head % 8])
          fail($sformatf("record %0d: candidate %0d capacity %0d, expected %0d", due_record[due_head % 8],
                         result_cand, result_value, due_value[due_head % 8]));
        results = results + 1;
        due_head = due_head + 1;
      end else if (result_valid !== 1'b0) begin
        fail("result_valid without a job");
      end
    end
  end

  // A reset drops the results still due, and the lanes drop their jobs.
  integer dropped = 0;

  always @(posedge clk) begin
    if (rst) begin
      since_issue <= 1000;
      dropped = dropped + due_tail - due_head;
      due_head = due_tail;
    end else begin
      since_issue <= issue_valid ? 1 : ((since_issue < 1000) ? since_issue + 1 : since_issue);
      if (issue_valid && issue_group == 2'd3) begin
        due_cycle[due_tail % 8] = cycle + LATENCY;
        due_cand[due_tail % 8] = issue_cand;
        due_value[due_tail % 8] = records[current_record][2332:2312];
        due_record[due_tail % 8] = current_record;
        due_tail = due_tail + 1;
      end
    end
    cycle <= cycle + 1;
  end

  // STIMULUS
  // Inputs change shortly after the clock edge, because the lanes register them on their gated clocks,
  // which rise a little after clk. Every input is unknown outside the cycles in which a lane may read it:
  // the issue fields in the strobe cycle and the Gram buffer there and in the cycle after, when the group
  // is loaded.
  task automatic idle(input integer cycles);
    integer n;
    begin
      for (n = 0; n < cycles; n = n + 1) begin
        @(posedge clk);
        #0.2;
        issue_valid = 1'b0;
        issue_cand = 6'bx;
        issue_group = 2'bx;
        issue_matrix = 48'bx;
        issue_scale = 2'bx;
        if (n > 0) begin
          gram_matrix = 2240'bx;
          gram_shift = 4'bx;
        end
      end
    end
  endtask

  task automatic candidate(input integer index);
    reg [2367:0] entry;
    integer group;
    begin
      entry = records[index];
      current_record = index;
      for (group = 0; group < 4; group = group + 1) begin
        issue_valid = 1'b1;
        issue_cand = entry[2253:2248];
        issue_group = group[1:0];
        issue_matrix = entry[2311:2264];
        issue_scale = entry[2257:2256];
        gram_matrix = entry[2239:0];
        gram_shift = entry[2243:2240];
        if (entry[2360] && group == 2) begin
          idle(3);
          rst = 1'b1;
          idle(3);
          rst = 1'b0;
          group = 4;
        end else if (group < 3) begin
          idle(8);
        end
      end
    end
  endtask

  integer index;
  integer resets = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "build/unit/pair_lane/vectors";
    $readmemh({vectors, "/pair_records.hex"}, records);
    $readmemh({vectors, "/pair_count.hex"}, count_file);
    record_count = count_file[0];
    if ($isunknown(count_file[0]) || record_count == 0 || record_count > MAX_RECORDS) begin
      $display("PAIR LANE FAIL %0d records in %0s, the bench holds 1 to %0d", record_count, vectors, MAX_RECORDS);
      $fatal(1, "pair lane vectors");
    end

    idle(4);
    rst = 1'b0;
    checking = 1'b1;
    idle(60);

    for (index = 0; index < record_count; index = index + 1) begin
      if ($isunknown(records[index]))
        fail($sformatf("record %0d unknown", index));
      if (index > 0)
        idle({16'd0, records[index][2359:2344]});
      candidate(index);
      if (records[index][2360]) begin
        resets = resets + 1;
        idle(80);
      end
    end
    idle(1);
    idle(WINDOW + 20);

    if (due_head != due_tail)
      fail("results still due at the end");
    if (errors == 0 && results + resets + dropped == record_count && resets > 0 && closed_cycles > 0) begin
      $display("PAIR LANE PASS %0d candidates: %0d results, %0d reset in its job, %0d dropped by that reset; %0d cycles checked, %0d open, %0d closed",
               record_count, results, resets, dropped, open_cycles + closed_cycles, open_cycles, closed_cycles);
      $finish;
    end else begin
      $display("PAIR LANE FAIL %0d errors, %0d results of %0d candidates", errors, results, record_count);
      $fatal(1, "pair lane");
    end
  end

  // WATCHDOG
  initial begin
    #2000000;
    $display("PAIR LANE FAIL watchdog at cycle %0d", cycle);
    $fatal(1, "pair lane watchdog");
  end

endmodule
