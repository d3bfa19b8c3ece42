`timescale 1ns/1ps

module evaluator_tb;

  parameter LANES = 2;

  localparam MAX_UES = 32;
  localparam ROUNDS = 2;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #0.4705 clk = ~clk;

  // VECTORS
  // {expected beat, 2'b0, cand_mask, ue_index, gram_shift, gram_matrix}, written by evaluator_vectors.py
  reg [2379:0] vectors [0:MAX_UES-1];
  integer      num_ues;

  // Capacity of every candidate c in bits 24c+20:24c, from the same script
  reg [1487:0] capacities [0:MAX_UES-1];

  // CLUSTER
  reg                gram_valid;
  reg  [89:0]        gram_ctx;
  reg  [2239:0]      gram_matrix;
  reg  [3:0]         gram_shift;
  wire               gram_release;
  wire [LANES-1:0]   issue_valid;
  wire [5:0]         issue_cand;
  wire [1:0]         issue_group;
  wire [47:0]        issue_matrix;
  wire [1:0]         issue_scale;
  wire [LANES-1:0]   result_valid;
  wire [6*LANES-1:0] result_cand;
  wire [21*LANES-1:0] result_value;
  wire               sel_ue_valid;
  wire               sel_ue_ready;
  wire [7:0]         sel_ue_index;
  wire               res_valid;
  reg                res_ready;
  wire [63:0]        res_data;

  codebook #(
    .LANES (LANES)
  ) u_codebook (
    .clk               (clk),
    .rst               (rst),
    .gram_valid        (gram_valid),
    .gram_ctx          (gram_ctx),
    .gram_release      (gram_release),
    .lane_issue_valid  (issue_valid),
    .lane_issue_cand   (issue_cand),
    .lane_issue_group  (issue_group),
    .lane_issue_matrix (issue_matrix),
    .lane_issue_scale  (issue_scale),
    .sel_ue_valid      (sel_ue_valid),
    .sel_ue_ready      (sel_ue_ready),
    .sel_ue_index      (sel_ue_index)
  );

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      if (lane == 0) begin : g_full
        eval_lane u_eval_lane (
          .clk          (clk),
          .rst          (rst),
          .scan_en      (1'b0),
          .issue_valid  (issue_valid[lane]),
          .issue_cand   (issue_cand),
          .issue_group  (issue_group),
          .issue_matrix (issue_matrix),
          .issue_scale  (issue_scale),
          .gram_matrix  (gram_matrix),
          .gram_shift   (gram_shift),
          .result_valid (result_valid[lane]),
          .result_cand  (result_cand[6*lane +: 6]),
          .result_value (result_value[21*lane +: 21])
        );
      end else begin : g_pair
        eval_lane_pair u_eval_lane (
          .clk          (clk),
          .rst          (rst),
          .scan_en      (1'b0),
          .issue_valid  (issue_valid[lane]),
          .issue_cand   (issue_cand),
          .issue_group  (issue_group),
          .issue_matrix (issue_matrix),
          .issue_scale  (issue_scale),
          .gram_matrix  (gram_matrix),
          .gram_shift   (gram_shift),
          .result_valid (result_valid[lane]),
          .result_cand  (result_cand[6*lane +: 6]),
          .result_value (result_value[21*lane +: 21])
        );
      end
    end
  endgenerate

  selector #(
    .LANES (LANES)
  ) u_selector (
    .clk               (clk),
    .rst               (rst),
    .lane_result_valid (result_valid),
    .lane_result_cand  (result_cand),
    .lane_result_value (result_value),
    .sel_ue_valid      (sel_ue_valid),
    .sel_ue_ready      (sel_ue_ready),
    .sel_ue_index      (sel_ue_index),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_data          (res_data)
  );

  // STATE
  integer errors = 0;
  integer cycle = 0;
  integer presented = 0;
  integer checked = 0;
  integer gap = 0;
  integer lane_results = 0;
  integer all_results = 0;
  integer finished = 0;
  integer stall = 0;
  integer last_finish = 0;
  integer full_cycles = 0;
  integer i;
  integer result_lane;
  reg [5:0]  result_c;
  reg [20:0] result_v;
  reg [61:0] open_mask [0:2*MAX_UES*ROUNDS];

  function integer popcount(input [61:0] value);
    integer k;
    begin
      popcount = 0;
      for (k = 0; k < 62; k = k + 1)
        popcount = popcount + value[k];
    end
  endfunction

  // GRAM SOURCE
  // A buffer stays valid until its release; the next one follows after a gap of 0 to 12 cycles, and
  // with no gap for every third UE.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      gram_valid <= 1'b0;
      gap <= 3;
    end else if (gram_valid) begin
      if (gram_release) begin
        gram_valid <= 1'b0;
        gap <= (presented % 3 == 0) ? 0 : $urandom_range(12, 1);
        if (presented % 3 == 0 && presented < num_ues * ROUNDS) begin
          gram_valid <= 1'b1;
          gram_matrix <= vectors[presented % num_ues][2239:0];
          gram_shift <= vectors[presented % num_ues][2243:2240];
          gram_ctx <= {vectors[presented % num_ues][2313:2252], 20'd0, vectors[presented % num_ues][2251:2244]};
          open_mask[presented] <= vectors[presented % num_ues][2313:2252];
          presented <= presented + 1;
        end
      end
    end else if (gap > 0) begin
      gap <= gap - 1;
    end else if (presented < num_ues * ROUNDS) begin
      gram_valid <= 1'b1;
      gram_matrix <= vectors[presented % num_ues][2239:0];
      gram_shift <= vectors[presented % num_ues][2243:2240];
      gram_ctx <= {vectors[presented % num_ues][2313:2252], 20'd0, vectors[presented % num_ues][2251:2244]};
      open_mask[presented] <= vectors[presented % num_ues][2313:2252];
      presented <= presented + 1;
    end
  end

  // RESULT SINK
  // The first round takes every result at once; the second stalls at random and for long stretches.
  always @(posedge clk) begin
    if (rst) begin
      res_ready <= 1'b1;
      stall <= 0;
    end else if (checked < num_ues) begin
      res_ready <= 1'b1;
    end else if (stall > 0) begin
      stall <= stall - 1;
      res_ready <= 1'b0;
    end else if ($urandom_range(40, 0) == 0) begin
      stall <= $urandom_range(1500, 200);
      res_ready <= 1'b0;
    end else begin
      res_ready <= $urandom_range(1, 0);
    end
  end

  always @(posedge clk) begin
    if (!rst && res_valid && res_ready) begin
      if (res_data !== vectors[checked % num_ues][2379:2316]) begin
        $display("ERROR: UE %0d result %016h, expected %016h", checked, res_data,
                 vectors[checked % num_ues][2379:2316]);
        errors = errors + 1;
      end
      checked = checked + 1;
    end
  end

  // MONITORS
  // One lane result per cycle at most, every result of a UE before its end-of-UE marker, and each one
  // equal to the model's capacity of an allowed candidate.
  always @(posedge clk) begin
    if (!rst) begin
      for (result_lane = 0; result_lane < LANES; result_lane = result_lane + 1) begin
        if (result_valid[result_lane]) begin
          result_c = result_cand[6*result_lane +: 6];
          result_v = result_value[21*result_lane +: 21];
          if (result_c > 6'd61 || !open_mask[finished][result_c] ||
              result_v !== capacities[finished % num_ues][24*result_c +: 21]) begin
            $display("ERROR: UE %0d lane %0d candidate %0d capacity %0d, expected %0d", finished, result_lane,
                     result_c, result_v, capacities[finished % num_ues][24*result_c +: 21]);
            errors = errors + 1;
          end
        end
      end
      if ($countones(result_valid) > 1) begin
        $display("ERROR: two lane results in cycle %0d", cycle);
        errors = errors + 1;
      end
      lane_results = lane_results + $countones(result_valid);
      all_results = all_results + $countones(result_valid);
      if (sel_ue_valid && sel_ue_ready) begin
        if (lane_results != popcount(open_mask[finished])) begin
          $display("ERROR: UE %0d closed after %0d lane results, expected %0d", finished, lane_results,
                   popcount(open_mask[finished]));
          errors = errors + 1;
        end
        if (finished == 10)
          full_cycles = cycle - last_finish;
        last_finish = cycle;
        lane_results = 0;
        finished = finished + 1;
      end
      if ((^{issue_valid, gram_release, sel_ue_valid, res_valid, result_valid}) === 1'bx) begin
        $display("ERROR: unknown control output in cycle %0d", cycle);
        errors = errors + 1;
      end
      // The scheduler's issue select stays known through a round, in the slots past the last lane too
      if (u_codebook.state == 2'd1 && (^{u_codebook.issue_cand, u_codebook.issue_now}) === 1'bx) begin
        $display("ERROR: unknown issue select in cycle %0d", cycle);
        errors = errors + 1;
      end
    end
  end

  // RUN
  // +vectors=FOLDER reads both files from FOLDER in place of tests/unit.
  reg [8*256-1:0] folder;

  initial begin
    for (i = 0; i < MAX_UES; i = i + 1)
      vectors[i] = {2380{1'b1}};
    if (!$value$plusargs("vectors=%s", folder))
      folder = "tests/unit";
    $readmemh($sformatf("%0s/evaluator_vectors.hex", folder), vectors);
    $readmemh($sformatf("%0s/evaluator_capacities.hex", folder), capacities);
    num_ues = 0;
    for (i = 0; i < MAX_UES; i = i + 1) begin
      if (vectors[i] !== {2380{1'b1}})
        num_ues = i + 1;
    end
    if (num_ues == 0) begin
      $display("ERROR: no vectors in %0s", folder);
      errors = errors + 1;
    end
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    while (checked < num_ues * ROUNDS && cycle < 200000)
      @(posedge clk);
    repeat (50) @(posedge clk);
    if (lane_results != 0 || gram_valid) begin
      $display("ERROR: %0d stray lane results, source valid %0b", lane_results, gram_valid);
      errors = errors + 1;
    end
    // A vector file written for other widths reads as empty masks, which would pass without a lane result
    if (all_results == 0) begin
      $display("ERROR: no lane result in the run");
      errors = errors + 1;
    end
    $display("LANES %0d: %0d UEs checked of %0d, %0d lane results, %0d cycles, %0d cycles to UE 10 (full mask, after an empty UE)",
             LANES, checked, num_ues * ROUNDS, all_results, cycle, full_cycles);
    if (errors == 0 && checked == num_ues * ROUNDS)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
