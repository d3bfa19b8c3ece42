// Evaluator lane that scores one candidate and group every 8 cycles and sums the four groups.
module eval_lane (
  input  wire          clk,
  input  wire          rst,
  input  wire          scan_en,

  input  wire          issue_valid,
  input  wire [5:0]    issue_cand,
  input  wire [1:0]    issue_group,
  input  wire [47:0]   issue_matrix,
  input  wire [1:0]    issue_scale,
  input  wire [2239:0] gram_matrix,
  input  wire [3:0]    gram_shift,

  output reg           result_valid,
  output reg  [5:0]    result_cand,
  output wire [20:0]   result_value
);

  // CLOCK GATE
  reg  [4:0] tag_valid_q;
  wire       lane_clk;
  wire       busy = issue_valid | (|tag_valid_q) | result_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .rst         (rst),
    .gated_clk   (lane_clk)
  );

  function [5:0] leading_one;
    input [37:0] value;
    integer i;
    begin
      leading_one = 6'd0;
      for (i = 0; i < 38; i = i + 1) begin
        if (value[i])
          leading_one = i[5:0];
      end
    end
  endfunction

  // Sum with LSB 2^-10 to Q31.4, half to even, saturated to 35 bits
  function signed [34:0] to_entry;
    input signed [41:0] sum;
    reg signed [35:0] truncated;
    reg               round_up;
    reg signed [36:0] rounded;
    begin
      truncated = sum[41:6];
      round_up = sum[5] & ((|sum[4:0]) | sum[6]);
      rounded = {truncated[35], truncated} + {36'd0, round_up};
      if (rounded > 37'sh03_ffff_ffff)
        to_entry = 35'sh3_ffff_ffff;
      else if (rounded < -37'sh04_0000_0000)
        to_entry = -35'sh4_0000_0000;
      else
        to_entry = rounded[34:0];
    end
  endfunction

  // One of eight values by a one-hot phase
  function [37:0] by_phase;
    input [7:0]  hot;
    input [37:0] value0;
    input [37:0] value1;
    input [37:0] value2;
    input [37:0] value3;
    input [37:0] value4;
    input [37:0] value5;
    input [37:0] value6;
    input [37:0] value7;
    begin
      by_phase = ({38{hot[0]}} & value0) | ({38{hot[1]}} & value1) | ({38{hot[2]}} & value2) |
                 ({38{hot[3]}} & value3) | ({38{hot[4]}} & value4) | ({38{hot[5]}} & value5) |
                 ({38{hot[6]}} & value6) | ({38{hot[7]}} & value7);
    end
  endfunction

  // PHASE AND TAGS
  // A job enters in the cycle after its issue at phase 0 and moves to the next tag every 8 cycles. The
  // phase is held one-hot in registers, so that no select is decoded in the cycle that uses it, and each
  // group of selects and enables has its own copy to keep the fan-out of every bit small.
  reg [7:0]  phase_q;                       // tags, pivots and thresholds
  reg [7:0]  phase_form_q;                  // form columns and offset
  reg [7:0]  phase_entry_q;                 // matrix entries
  reg [7:0]  phase_a_q;                     // unit a operands and results
  reg [7:0]  phase_b_q;                     // unit b operands and results
  reg [7:0]  phase_log_q;                   // log input and partial sums
  reg [29:0] tag_cand_q;
  reg [9:0]  tag_group_q;
  wire [7:0] phase_next = issue_valid ? 8'd1 : {phase_q[6:0], phase_q[7]};

  always @(posedge lane_clk) begin
    if (rst) begin
      phase_q <= 8'd1;
      phase_form_q <= 8'd1;
      phase_entry_q <= 8'd1;
      phase_a_q <= 8'd1;
      phase_b_q <= 8'd1;
      phase_log_q <= 8'd1;
    end else begin
      phase_q <= phase_next;
      phase_form_q <= phase_next;
      phase_entry_q <= phase_next;
      phase_a_q <= phase_next;
      phase_b_q <= phase_next;
      phase_log_q <= phase_next;
    end
  end

  always @(posedge lane_clk) begin
    if (rst) begin
      tag_valid_q <= 5'd0;
    end else begin
      if (phase_q[7])
        tag_valid_q[4:1] <= tag_valid_q[3:0];
      if (issue_valid)
        tag_valid_q[0] <= 1'b1;
      else if (phase_q[7])
        tag_valid_q[0] <= 1'b0;
    end
  end

  always @(posedge lane_clk) begin
    if (phase_q[7]) begin
      tag_cand_q[29:6] <= tag_cand_q[23:0];
      tag_group_q[9:2] <= tag_group_q[7:0];
    end
    if (issue_valid) begin
      tag_cand_q[5:0] <= issue_cand;
      tag_group_q[1:0] <= issue_group;
    end
  end

  // JOB INPUT
  // The group and its shift are loaded one cycle after the issue, because the last form sum of the job
  // before reads the group in that cycle.
  reg [559:0] group_q;
  reg         group_shift_q;
  reg [47:0]  matrix_q;
  reg [1:0]   scale_q;
  reg         group_load_q;
  reg [1:0]   group_select_q;

  always @(posedge lane_clk) begin
    if (issue_valid) begin
      matrix_q <= issue_matrix;
      scale_q <= issue_scale;
      group_select_q <= issue_group;
    end
  end

  always @(posedge lane_clk) begin
    if (rst)
      group_load_q <= 1'b0;
    else
      group_load_q <= issue_valid;
  end

  wire load_shift = gram_shift[group_select_q];

  // The group register loads once a job, so it has a gate of its own to spare its clock in the other
  // seven cycles.
  wire group_clk;

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_load_q),
    .test_enable (scan_en),
    .rst         (rst),
    .gated_clk   (group_clk)
  );

  always @(posedge group_clk) begin
    if (group_load_q)
      group_q <= gram_matrix[560*group_select_q +: 560];
  end

  always @(posedge lane_clk) begin
    if (group_load_q)
      group_shift_q <= load_shift;
  end

  // The shift follows its job through tags 1 to 3, for the pivots and logarithms taken there.
  reg [2:0] tag_shift_q;

  always @(posedge lane_clk) begin
    if (phase_q[7])
      tag_shift_q <= {tag_shift_q[1:0], group_shift_q};
  end

  // FORM
  // Phase p starts two reals of V^H Gs V + s I from columns of V, and their sums are registered at p + 1.
  // Unit x gives Re(v_row^H Gs v_col) and unit y gives Re((j^r v_row)^H Gs v_col): the imaginary part of
  // the same entry, or a second diagonal.
  wire [11:0] column0 = matrix_q[11:0];
  wire [11:0] column1 = matrix_q[23:12];
  wire [11:0] column2 = matrix_q[35:24];
  wire [11:0] column3 = matrix_q[47:36];
  wire [2:0]  job_sigma = {1'b0, scale_q} + 3'd1;
  wire        job_shift = group_load_q ? load_shift : group_shift_q;

  wire [37:0] x_row = by_phase(phase_form_q, {26'd0, column0}, {26'd0, column2}, {26'd0, column2}, {26'd0, column1},
                               {26'd0, column3}, {26'd0, column2}, {26'd0, column3}, {26'd0, column3});
  wire [37:0] x_col = by_phase(phase_form_q, {26'd0, column0}, {26'd0, column1}, {26'd0, column2}, {26'd0, column0},
                               {26'd0, column1}, {26'd0, column0}, {26'd0, column0}, {26'd0, column2});
  wire [37:0] y_row = by_phase(phase_form_q, {26'd0, column1}, {26'd0, column2}, {26'd0, column3}, {26'd0, column1},
                               {26'd0, column3}, {26'd0, column2}, {26'd0, column3}, {26'd0, column3});
  wire [37:0] y_col = by_phase(phase_form_q, {26'd0, column1}, {26'd0, column1}, {26'd0, column3}, {26'd0, column0},
                               {26'd0, column1}, {26'd0, column0}, {26'd0, column0}, {26'd0, column2});
  wire        diagonal = phase_form_q[0] | phase_form_q[2];

  // Both form units add s I on a diagonal from one register, which is read with their sums. In units of
  // 2^-10 of the shifted Gram the identity is sigma 2^(12 - e), so no shift loses a bit of it.
  reg [14:0] offset_q;

  always @(posedge lane_clk) begin
    offset_q <= diagonal ? {12'd0, job_sigma} << (4'd12 - {3'd0, job_shift}) : 15'd0;
  end

  wire signed [41:0] form_x_sum;
  wire signed [41:0] form_y_sum;

  lane_form u_form_x (
    .clk      (lane_clk),
    .group    (group_q),
    .x_column (x_row[11:0]),
    .y_column (x_col[11:0]),
    .rotate   (1'b0),
    .offset   (offset_q),
    .sum_q    (form_x_sum)
  );

  lane_form u_form_y (
    .clk      (lane_clk),
    .group    (group_q),
    .x_column (y_row[11:0]),
    .y_column (y_col[11:0]),
    .rotate   (~diagonal),
    .offset   (offset_q),
    .sum_q    (form_y_sum)
  );

  // MATRIX ENTRIES
  // Entry (k, l) of M, k >= l, is written two cycles after its form phase and held for 8 cycles. The
  // order puts the entries of column 0 late enough that step 1 reads them before they are written again.
  wire signed [34:0] entry_x = to_entry(form_x_sum);
  wire signed [34:0] entry_y = to_entry(form_y_sum);

  reg signed [34:0] m00_q;
  reg signed [34:0] m11_q;
  reg signed [34:0] m22_q;
  reg signed [34:0] m33_q;
  reg signed [34:0] m10_re_q;
  reg signed [34:0] m10_im_q;
  reg signed [34:0] m20_re_q;
  reg signed [34:0] m20_im_q;
  reg signed [34:0] m30_re_q;
  reg signed [34:0] m30_im_q;
  reg signed [34:0] m21_re_q;
  reg signed [34:0] m21_im_q;
  reg signed [34:0] m31_re_q;
  reg signed [34:0] m31_im_q;
  reg signed [34:0] m32_re_q;
  reg signed [34:0] m32_im_q;

  always @(posedge lane_clk) begin
    if (phase_entry_q[2]) begin
      m00_q <= entry_x;
      m11_q <= entry_y;
    end
    if (phase_entry_q[3]) begin
      m21_re_q <= entry_x;
      m21_im_q <= entry_y;
    end
    if (phase_entry_q[4]) begin
      m22_q <= entry_x;
      m33_q <= entry_y;
    end
    if (phase_entry_q[5]) begin
      m10_re_q <= entry_x;
      m10_im_q <= entry_y;
    end
    if (phase_entry_q[6]) begin
      m31_re_q <= entry_x;
      m31_im_q <= entry_y;
    end
    if (phase_entry_q[7]) begin
      m20_re_q <= entry_x;
      m20_im_q <= entry_y;
    end
    if (phase_entry_q[0]) begin
      m30_re_q <= entry_x;
      m30_im_q <= entry_y;
    end
    if (phase_entry_q[1]) begin
      m32_re_q <= entry_x;
      m32_im_q <= entry_y;
    end
  end

  // THRESHOLD QUOTIENTS
  // The thresholds are 2^(6 + e) times finer than M, and T0 = sigma 2^12 whatever the shift. Pivot k is its
  // diagonal S where S reaches ceil(T_k / 2^(6 + e)), which is where 2^(6 + e) S reaches T_k, else that
  // quotient. One shifter forms the four quotients a cycle or more before their pivots (T3 at phase 1, T2
  // at 2, T1 at 3, T0 at 4), so the compare in the pivot's cycle is against a register.
  reg  [15:0] t1_q;
  reg  [16:0] t2_q;
  reg  [17:0] t3_q;

  wire [37:0] quotient_threshold = by_phase(phase_q, 38'd0, {20'd0, t3_q}, {21'd0, t2_q}, {22'd0, t1_q},
                                            {23'd0, job_sigma, 12'd0}, 38'd0, 38'd0, 38'd0);
  wire        quotient_shift = (phase_q[1] & tag_shift_q[2]) | (phase_q[2] & tag_shift_q[1]) |
                               (phase_q[3] & tag_shift_q[0]) | (phase_q[4] & group_shift_q);
  wire [11:0] quotient_floor = quotient_threshold[17:6] >> quotient_shift;
  wire        quotient_rest = (|quotient_threshold[5:0]) | (quotient_shift & quotient_threshold[6]);
  wire [11:0] quotient = quotient_floor + {11'd0, quotient_rest};

  reg [8:0]  quotient0_q;
  reg [9:0]  quotient1_q;
  reg [10:0] quotient2_q;
  reg [11:0] quotient3_q;

  always @(posedge lane_clk) begin
    if (phase_q[4])
      quotient0_q <= quotient[8:0];
    if (phase_q[3])
      quotient1_q <= quotient[9:0];
    if (phase_q[2])
      quotient2_q <= quotient[10:0];
    if (phase_q[1])
      quotient3_q <= quotient;
  end

  // FIRST PIVOT
  // P0 is taken at phase 7, because step 1 reads it for the whole of the next 8 cycles.
  wire        above0 = ~m00_q[34] & ((|m00_q[33:9]) | (m00_q[8:0] >= quotient0_q));
  wire [34:0] pivot0 = above0 ? m00_q : {26'd0, quotient0_q};

  reg [34:0] col_pivot_q;
  reg [5:0]  col_exponent_q;
  reg [2:0]  col_sigma_q;

  always @(posedge lane_clk) begin
    if (phase_q[7]) begin
      col_pivot_q <= pivot0;
      col_exponent_q <= leading_one({3'd0, pivot0});
      col_sigma_q <= job_sigma;
    end
  end

  // THRESHOLD 1
  // T1 = round(T0 P0 / 2^e0) = round(sigma P0 2^(12 - e0)) is at most 2^15. The product shifted up by 13
  // bits and right by e0 leaves the half bit at bit 0.
  reg  [37:0] t1_product_q;
  reg  [5:0]  t1_shift_q;

  wire [50:0] t1_wide = {t1_product_q, 13'd0};
  wire [50:0] t1_guarded = t1_wide >> t1_shift_q;
  wire [50:0] t1_below = ~({51{1'b1}} << t1_shift_q);
  wire        t1_sticky = |(t1_wide & t1_below);
  wire [50:0] t1_truncated = t1_guarded >> 1;
  wire        t1_round_up = t1_guarded[0] & (t1_sticky | t1_truncated[0]);
  wire [15:0] t1_rounded = t1_truncated[15:0] + {15'd0, t1_round_up};

  always @(posedge lane_clk) begin
    if (phase_q[0]) begin
      t1_product_q <= col_pivot_q * col_sigma_q;
      t1_shift_q <= col_exponent_q;
    end
    if (phase_q[1])
      t1_q <= t1_rounded;
  end

  // STEP 1, UNIT A
  // Eight numerators P0 m_kl - m_k0 conj(m_l0) of the 3x3 Schur complement, one per phase.
  wire [37:0] a_y0 = by_phase(phase_a_q, {3'd0, m11_q}, {3'd0, m22_q}, {3'd0, m21_re_q}, {3'd0, m21_im_q},
                              {3'd0, m31_re_q}, {3'd0, m31_im_q}, {3'd0, m32_re_q}, {3'd0, m32_im_q});
  wire [37:0] a_x1 = by_phase(phase_a_q, {3'd0, m10_re_q}, {3'd0, m20_re_q}, {3'd0, m20_re_q},
                              {3'd0, m20_im_q}, {3'd0, m30_re_q}, {3'd0, m30_im_q},
                              {3'd0, m30_re_q}, {3'd0, m30_im_q});
  wire [37:0] a_y1 = by_phase(phase_a_q, {3'd0, m10_re_q}, {3'd0, m20_re_q}, {3'd0, m10_re_q},
                              {3'd0, m10_re_q}, {3'd0, m10_re_q}, {3'd0, m10_re_q},
                              {3'd0, m20_re_q}, {3'd0, m20_re_q});
  wire [37:0] a_x2 = by_phase(phase_a_q, {3'd0, m10_im_q}, {3'd0, m20_im_q}, {3'd0, m20_im_q},
                              {3'd0, m20_re_q}, {3'd0, m30_im_q}, {3'd0, m30_re_q},
                              {3'd0, m30_im_q}, {3'd0, m30_re_q});
  wire [37:0] a_y2 = by_phase(phase_a_q, {3'd0, m10_im_q}, {3'd0, m20_im_q}, {3'd0, m10_im_q},
                              {3'd0, m10_im_q}, {3'd0, m10_im_q}, {3'd0, m10_im_q},
                              {3'd0, m20_im_q}, {3'd0, m20_im_q});

  // Every pivot is at least 32, because the thresholds start at 4096 and never fall and 2^(6 + e) is at
  // most 128. The units therefore shift by 5 or more, and no pivot needs a special case.
  wire signed [37:0] a_result;

  lane_product #(
    .WIDTH (36)
  ) u_step_a (
    .clk       (lane_clk),
    .x0        ({1'b0, col_pivot_q}),
    .y0        ({a_y0[34], a_y0[34:0]}),
    .x1        ({a_x1[34], a_x1[34:0]}),
    .y1        ({a_y1[34], a_y1[34:0]}),
    .x2        ({a_x2[34], a_x2[34:0]}),
    .y2        ({a_y2[34], a_y2[34:0]}),
    .add_third (phase_a_q[3] | phase_a_q[5] | phase_a_q[7]),
    .exponent  (col_exponent_q),
    .limit     (2'd0),
    .result    (a_result)
  );

  wire [35:0] a_value = a_result[35:0];

  reg signed [35:0] s1_11_q;
  reg signed [35:0] s1_22_q;
  reg signed [35:0] s1_21_re_q;
  reg signed [35:0] s1_21_im_q;
  reg signed [35:0] s1_31_re_q;
  reg signed [35:0] s1_31_im_q;
  reg signed [35:0] s1_32_re_q;
  reg signed [35:0] s1_32_im_q;

  always @(posedge lane_clk) begin
    if (phase_a_q[3])
      s1_11_q <= a_value;
    if (phase_a_q[4])
      s1_22_q <= a_value;
    if (phase_a_q[5])
      s1_21_re_q <= a_value;
    if (phase_a_q[6])
      s1_21_im_q <= a_value;
    if (phase_a_q[7])
      s1_31_re_q <= a_value;
    if (phase_a_q[0])
      s1_31_im_q <= a_value;
    if (phase_a_q[1])
      s1_32_re_q <= a_value;
    if (phase_a_q[2])
      s1_32_im_q <= a_value;
  end

  // PIVOTS
  // A pivot counts only where the diagonal reaches its quotient and the layer is within the candidate's rank
  // (c >= 28 for layer 1, c >= 50 for layer 2, c >= 57 for layer 3).
  reg [35:0] p1_q;
  reg [5:0]  p1_exponent_q;
  reg [36:0] p2_q;
  reg [5:0]  p2_exponent_q;
  reg [37:0] p3_q;
  reg        p3_count_q;
  reg signed [35:0] s1_33_q;
  reg signed [36:0] s2_22_q;
  reg signed [36:0] s2_33_q;
  reg signed [36:0] s2_32_re_q;
  reg signed [36:0] s2_32_im_q;
  reg signed [37:0] s3_33_q;

  wire        above1 = ~s1_11_q[35] & ((|s1_11_q[34:10]) | (s1_11_q[9:0] >= quotient1_q));
  wire        above2 = ~s2_22_q[36] & ((|s2_22_q[35:11]) | (s2_22_q[10:0] >= quotient2_q));
  wire        above3 = ~s3_33_q[37] & ((|s3_33_q[36:12]) | (s3_33_q[11:0] >= quotient3_q));
  wire [35:0] pivot1 = above1 ? s1_11_q : {26'd0, quotient1_q};
  wire [36:0] pivot2 = above2 ? s2_22_q : {26'd0, quotient2_q};
  wire [37:0] pivot3 = above3 ? s3_33_q : {26'd0, quotient3_q};

  wire [5:0]  cand1 = tag_cand_q[11:6];
  wire [5:0]  cand2 = tag_cand_q[17:12];
  wire [5:0]  cand3 = tag_cand_q[23:18];
  wire        count1 = above1 & (cand1 >= 6'd28);
  wire        count2 = above2 & (cand2 >= 6'd50);
  wire        count3 = above3 & (cand3 >= 6'd57);

  always @(posedge lane_clk) begin
    if (phase_q[4]) begin
      p1_q <= pivot1;
      p1_exponent_q <= leading_one({2'd0, pivot1});
      p3_q <= pivot3;
      p3_count_q <= count3;
    end
    if (phase_q[3]) begin
      p2_q <= pivot2;
      p2_exponent_q <= leading_one({1'd0, pivot2});
    end
  end

  // STEPS 2 AND 3, UNIT B
  // The last step-1 entry, the 2x2 and 1x1 numerators and the thresholds T2 and T3. The saturation limit
  // is chosen by the phase in which the result leaves the unit, three cycles after its operands.
  wire [37:0] b_x0 = by_phase(phase_b_q, {1'd0, p2_q}, {2'd0, p1_q}, {2'd0, p1_q}, {2'd0, p1_q},
                              {3'd0, col_pivot_q}, {1'd0, p2_q}, {2'd0, p1_q}, {2'd0, p1_q});
  wire [37:0] b_y0 = by_phase(phase_b_q, {s2_33_q[36], s2_33_q}, {{2{s1_33_q[35]}}, s1_33_q},
                              {{2{s1_32_re_q[35]}}, s1_32_re_q}, {{2{s1_32_im_q[35]}}, s1_32_im_q},
                              {{3{m33_q[34]}}, m33_q}, {21'd0, t2_q}, {22'd0, t1_q},
                              {{2{s1_22_q[35]}}, s1_22_q});
  wire [37:0] b_x1 = by_phase(phase_b_q, {s2_32_re_q[36], s2_32_re_q}, {{2{s1_31_re_q[35]}}, s1_31_re_q},
                              {{2{s1_31_re_q[35]}}, s1_31_re_q}, {{2{s1_31_im_q[35]}}, s1_31_im_q},
                              {{3{m30_re_q[34]}}, m30_re_q}, 38'd0, 38'd0,
                              {{2{s1_21_re_q[35]}}, s1_21_re_q});
  wire [37:0] b_y1 = by_phase(phase_b_q, {s2_32_re_q[36], s2_32_re_q}, {{2{s1_31_re_q[35]}}, s1_31_re_q},
                              {{2{s1_21_re_q[35]}}, s1_21_re_q}, {{2{s1_21_re_q[35]}}, s1_21_re_q},
                              {{3{m30_re_q[34]}}, m30_re_q}, 38'd0, 38'd0,
                              {{2{s1_21_re_q[35]}}, s1_21_re_q});
  wire [37:0] b_x2 = by_phase(phase_b_q, {s2_32_im_q[36], s2_32_im_q}, {{2{s1_31_im_q[35]}}, s1_31_im_q},
                              {{2{s1_31_im_q[35]}}, s1_31_im_q}, {{2{s1_31_re_q[35]}}, s1_31_re_q},
                              {{3{m30_im_q[34]}}, m30_im_q}, 38'd0, 38'd0,
                              {{2{s1_21_im_q[35]}}, s1_21_im_q});
  wire [37:0] b_y2 = by_phase(phase_b_q, {s2_32_im_q[36], s2_32_im_q}, {{2{s1_31_im_q[35]}}, s1_31_im_q},
                              {{2{s1_21_im_q[35]}}, s1_21_im_q}, {{2{s1_21_im_q[35]}}, s1_21_im_q},
                              {{3{m30_im_q[34]}}, m30_im_q}, 38'd0, 38'd0,
                              {{2{s1_21_im_q[35]}}, s1_21_im_q});
  wire [37:0] b_exponent = by_phase(phase_b_q, {32'd0, p2_exponent_q}, {32'd0, p1_exponent_q},
                                    {32'd0, p1_exponent_q}, {32'd0, p1_exponent_q}, {32'd0, col_exponent_q},
                                    {32'd0, p2_exponent_q}, {32'd0, p1_exponent_q}, {32'd0, p1_exponent_q});
  wire [1:0]  b_limit = {phase_b_q[0] | phase_b_q[1] | phase_b_q[3], phase_b_q[2] | phase_b_q[4] | phase_b_q[5] | phase_b_q[6]};

  wire signed [37:0] b_result;

  lane_product #(
    .WIDTH (38)
  ) u_step_b (
    .clk       (lane_clk),
    .x0        (b_x0),
    .y0        (b_y0),
    .x1        (b_x1),
    .y1        (b_y1),
    .x2        (b_x2),
    .y2        (b_y2),
    .add_third (phase_b_q[3]),
    .exponent  (b_exponent[5:0]),
    .limit     (b_limit),
    .result    (b_result)
  );

  always @(posedge lane_clk) begin
    if (phase_b_q[7])
      s1_33_q <= b_result[35:0];
    if (phase_b_q[1])
      t2_q <= b_result[16:0];
    if (phase_b_q[2])
      s2_22_q <= b_result[36:0];
    if (phase_b_q[4])
      s2_33_q <= b_result[36:0];
    if (phase_b_q[5])
      s2_32_re_q <= b_result[36:0];
    if (phase_b_q[6])
      s2_32_im_q <= b_result[36:0];
    if (phase_b_q[0])
      t3_q <= b_result[17:0];
    if (phase_b_q[3])
      s3_33_q <= b_result;
  end

  // LOGARITHMS
  // Eight per job: L(P0) - L(T1) + L(P1) - L(T0) land in sum_a, L(P2) - L(T2) in sum_b and L(P3) - L(T3) in
  // sum_c, two cycles after the phase that reads the value. The partial sums follow the job at phase 2.
  // The slot of a pivot that counts reads P_k with 6 + e added to the exponent of its logarithm, which
  // gives L(2^(6 + e) P_k), and that of a pivot that does not reads its threshold, which the threshold's
  // own slot takes away again. The choice and the added exponent are registered in the cycle before, as
  // the phase is. The exponent follows phase_q without the issue, to keep the issue's fan-out small. The two
  // differ only at an issue out of the 8-cycle rhythm, which comes only once the lane has drained.
  reg [7:0] log_pick_q;
  reg [2:0] log_scale_q;

  wire log_counted = (phase_q[7] & above0) | (phase_q[4] & count1) | (phase_q[3] & count2) |
                     (phase_q[5] & p3_count_q);
  wire log_shift = (phase_q[7] & group_shift_q) | (phase_q[4] & tag_shift_q[0]) |
                   (phase_q[3] & tag_shift_q[1]) | (phase_q[5] & tag_shift_q[2]);

  always @(posedge lane_clk) begin
    log_scale_q <= log_counted ? {2'b11, log_shift} : 3'd0;
  end

  always @(posedge lane_clk) begin
    log_pick_q[0] <= phase_next[0] & above0;
    log_pick_q[7] <= phase_next[7] | (phase_next[0] & ~above0);
    log_pick_q[5] <= phase_next[5] & count1;
    log_pick_q[3] <= phase_next[3] | (phase_next[5] & ~count1);
    log_pick_q[4] <= phase_next[4] & count2;
    log_pick_q[2] <= phase_next[2] | (phase_next[4] & ~count2);
    log_pick_q[6] <= phase_next[6] & p3_count_q;
    log_pick_q[1] <= phase_next[1] | (phase_next[6] & ~p3_count_q);
  end

  wire [37:0] log_value = by_phase(log_pick_q, {3'd0, col_pivot_q}, {20'd0, t3_q}, {21'd0, t2_q},
                                   {22'd0, t1_q}, {1'd0, p2_q}, {2'd0, p1_q}, p3_q,
                                   {23'd0, col_sigma_q, 12'd0});
  wire [17:0] logarithm_base;
  wire [6:0]  logarithm_step;
  wire        logarithm_round;

  lane_log u_log (
    .clk             (lane_clk),
    .value           (log_value),
    .scale           (log_scale_q),
    .logarithm_base  (logarithm_base),
    .logarithm_step  (logarithm_step),
    .logarithm_round (logarithm_round)
  );

  // One adder serves the three partial sums, because exactly one of them takes a logarithm in each phase.
  // A subtraction adds the inverted parts of L, the inverted rounding bit and one. Every threshold is at
  // least 2^12, so a partial sum stays below 122 x 4096 < 2^19 for any entries.
  reg signed [19:0] sum_a_q;
  reg signed [19:0] sum_b_q;
  reg signed [19:0] sum_c_q;

  wire        log_subtract = phase_log_q[1] | phase_log_q[3] | phase_log_q[4] | phase_log_q[5];
  wire [37:0] log_sum_in = by_phase(phase_log_q, {18'd0, sum_c_q}, {18'd0, sum_a_q}, 38'd0, {18'd0, sum_c_q},
                                    {18'd0, sum_b_q}, {18'd0, sum_a_q}, {18'd0, sum_b_q}, {18'd0, sum_a_q});
  wire [19:0] log_base = {2'd0, logarithm_base} ^ {20{log_subtract}};
  wire [19:0] log_step = {13'd0, logarithm_step} ^ {20{log_subtract}};
  wire [19:0] log_carry = {19'd0, logarithm_round ^ log_subtract} + {19'd0, log_subtract};
  wire [19:0] log_sum = log_sum_in[19:0] + log_base + log_step + log_carry;

  always @(posedge lane_clk) begin
    if (phase_log_q[2]) begin
      sum_b_q <= sum_a_q;
      sum_c_q <= sum_b_q;
    end
    if (phase_log_q[2] | phase_log_q[5] | phase_log_q[7] | phase_log_q[1])
      sum_a_q <= log_sum;
    if (phase_log_q[4] | phase_log_q[6])
      sum_b_q <= log_sum;
    if (phase_log_q[3] | phase_log_q[0])
      sum_c_q <= log_sum;
  end

  // GROUP SUM AND RESULT
  reg  [20:0] capacity_q;
  wire [20:0] capacity_base = (tag_group_q[9:8] == 2'd0) ? 21'd0 : capacity_q;
  wire [20:0] capacity_next = capacity_base + sum_c_q[19:0];
  wire        job_done = phase_q[1] & tag_valid_q[4];

  always @(posedge lane_clk) begin
    if (job_done)
      capacity_q <= capacity_next;
  end

  always @(posedge lane_clk) begin
    if (rst)
      result_valid <= 1'b0;
    else
      result_valid <= job_done & (tag_group_q[9:8] == 2'd3);
  end

  always @(posedge lane_clk) begin
    if (job_done)
      result_cand <= tag_cand_q[29:24];
  end

  assign result_value = capacity_q;

endmodule
