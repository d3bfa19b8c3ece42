`timescale 1ns/1ps

module lane_gate_tb;

  localparam WINDOW = 40;                  // cycles after an issue strobe that the job holds the gate open
  localparam LATENCY = 35;                 // issue strobe of group 3 to result_valid
  localparam CANDIDATES = 600;
  localparam MAX_ERRORS = 10;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #0.4705 clk = ~clk;

  // LANE
  reg           issue_valid = 1'b0;
  reg  [5:0]    issue_cand = 6'd0;
  reg  [1:0]    issue_group = 2'd0;
  reg  [47:0]   issue_matrix = 48'd0;
  reg  [1:0]    issue_scale = 2'd0;
  reg  [2239:0] gram_matrix;
  reg  [3:0]    gram_shift = 4'b1010;      // e of 0, 1, 0 and 1 for groups 0 to 3
  wire          result_valid;
  wire [5:0]    result_cand;
  wire [20:0]   result_value;

  eval_lane dut (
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

  // The enable and the gated clock have no port, so they are read inside the lane.
  wire gate_enable = dut.u_clock_gate.enable;
  wire lane_clk = dut.u_clock_gate.gated_clk;

  // EXPECTED GATE AND RESULTS
  // since_issue counts the cycles from the last strobe to the current cycle, so it is 1 in the cycle after
  // a strobe. A result is due LATENCY cycles after the strobe of group 3.
  integer cycle = 0;
  integer since_issue = 1000;
  integer errors = 0;
  integer open_cycles = 0;
  integer closed_cycles = 0;
  integer results = 0;
  integer due_cycle [0:7];
  reg [5:0] due_cand [0:7];
  integer due_head = 0;
  integer due_tail = 0;
  reg     checking = 1'b0;
  reg     expect_pulse = 1'b1;

  wire expect_enable = issue_valid | (since_issue <= WINDOW);

  task automatic fail(input string what);
    begin
      errors = errors + 1;
      if (errors <= MAX_ERRORS)
        $display("LANE GATE FAIL cycle %0d: %0s (enable %b, expected %b, cycles since the last issue %0d)",
                 cycle, what, gate_enable, expect_enable, since_issue);
    end
  endtask

  // GATE, EVERY CYCLE
  always @(negedge clk) begin
    expect_pulse <= expect_enable | rst;
    if (checking & ~rst) begin
      if (gate_enable !== expect_enable)
        fail("clock-gate enable");
      if (expect_enable)
        open_cycles = open_cycles + 1;
      else
        closed_cycles = closed_cycles + 1;
      if (due_head != due_tail && due_cycle[due_head % 8] == cycle) begin
        if (result_valid !== 1'b1)
          fail("result_valid missing");
        else if (result_cand !== due_cand[due_head % 8])
          fail("result candidate");
        results = results + 1;
        due_head = due_head + 1;
      end else if (result_valid !== 1'b0) begin
        fail("result_valid without a job");
      end
    end
  end

  // The gated clock rises with the clock exactly in the cycles whose enable was latched high.
  always @(posedge clk) begin
    #0.1;
    if (checking && lane_clk !== expect_pulse)
      fail("gated clock");
  end

  always @(posedge clk) begin
    if (rst) begin
      since_issue <= 1000;
      due_head = due_tail;
    end else begin
      since_issue <= issue_valid ? 1 : ((since_issue < 1000) ? since_issue + 1 : since_issue);
      if (issue_valid && issue_group == 2'd3) begin
        due_cycle[due_tail % 8] = cycle + LATENCY;
        due_cand[due_tail % 8] = issue_cand;
        due_tail = due_tail + 1;
      end
    end
    cycle <= cycle + 1;
  end

  // STIMULUS
  // Inputs change shortly after the clock edge, because the lane registers them on its gated clock, which
  // rises a little after clk and would otherwise see values written at the same edge.
  task automatic idle(input integer cycles);
    integer n;
    begin
      for (n = 0; n < cycles; n = n + 1) begin
        @(posedge clk);
        #0.2;
      end
    end
  endtask

  // Four groups at the lane's cadence of 8 cycles, ending in the strobe cycle of group 3
  task automatic candidate(input [5:0] cand);
    integer group;
    begin
      for (group = 0; group < 4; group = group + 1) begin
        issue_valid = 1'b1;
        issue_cand = cand;
        issue_group = group[1:0];
        issue_matrix = 48'({$urandom, $urandom});
        issue_scale = 2'($urandom);
        idle(1);
        issue_valid = 1'b0;
        if (group < 3)
          idle(7);
      end
    end
  endtask

  // Gap from the strobe of group 3 to the next strobe of group 0. The scheduler keeps the cadence of 8
  // cycles within a UE and leaves at least 44 between UEs, so other gaps under 40 are left out. They would
  // restart the phase of a job in flight, or from 34 cycles on find the last tag still valid at the next
  // job's phase 1 and give a second result.
  function automatic integer random_gap();
    integer pick;
    begin
      pick = $urandom % 4;
      if (pick == 0)
        random_gap = 8 * (1 + $urandom % 4);
      else if (pick == 1)
        random_gap = 40 + $urandom % 16;
      else if (pick == 2)
        random_gap = 56 + $urandom % 100;
      else
        random_gap = 8;
    end
  endfunction

  integer index;
  integer gap;

  initial begin
    for (index = 0; index < 70; index = index + 1)
      gram_matrix[32*index +: 32] = $urandom;

    idle(4);
    rst = 1'b0;
    checking = 1'b1;
    idle(60);

    // Gaps around the end of the window: the lane closes for one cycle only from a gap of 42
    for (gap = 40; gap <= 46; gap = gap + 1) begin
      candidate(6'($urandom % 62));
      idle(gap - 1);
    end

    // Back to back, then idle
    for (index = 0; index < 6; index = index + 1) begin
      candidate(index[5:0]);
      idle(7);
    end
    idle(120);

    // A reset in the middle of a job empties the pipeline
    candidate(7);
    idle(3);
    rst = 1'b1;
    idle(3);
    rst = 1'b0;
    idle(80);

    for (index = 0; index < CANDIDATES; index = index + 1) begin
      candidate(6'($urandom % 62));
      idle(random_gap() - 1);
    end
    idle(WINDOW + 20);

    if (due_head != due_tail)
      fail("results still due at the end");
    if (errors == 0 && closed_cycles > 0 && open_cycles > 0 && results > 0) begin
      $display("LANE GATE PASS %0d cycles checked, %0d open, %0d closed, %0d results", open_cycles + closed_cycles,
               open_cycles, closed_cycles, results);
      $finish;
    end else begin
      $display("LANE GATE FAIL %0d errors, %0d open and %0d closed cycles, %0d results", errors, open_cycles,
               closed_cycles, results);
      $fatal(1, "lane gate");
    end
  end

  // WATCHDOG
  initial begin
    #200000;
    $display("LANE GATE FAIL watchdog at cycle %0d", cycle);
    $fatal(1, "lane gate watchdog");
  end

endmodule
