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
  input  wire [1535:0] gram_matrix,

  output reg           result_valid,
  output reg  [5:0]    result_cand,
  output reg  [20:0]   result_value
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

  function [4:0] leading_one;
    input [26:0] value;
    integer i;
    begin
      leading_one = 5'd0;
      for (i = 0; i < 27; i = i + 1) begin
        if (value[i])
          leading_one = i[4:0];
      end
    end
  endfunction

  // Q20.8 sum to Q20.4, half to even, saturated to 24 bits
  function signed [23:0] to_entry;
    input signed [28:0] sum;
    reg signed [24:0] truncated;
    reg               round_up;
    reg signed [25:0] rounded;
    begin
      truncated = sum[28:4];
      round_up = sum[3] & ((|sum[2:0]) | sum[4]);
      rounded = {truncated[24], truncated} + {25'd0, round_up};
      if (rounded > 26'sd8388607)
        to_entry = 24'sd8388607;
      else if (rounded < -26'sd8388608)
        to_entry = -24'sd8388608;
      else
        to_entry = rounded[23:0];
    end
  endfunction

  // PHASE AND TAGS
  // A job enters in the cycle after its issue at phase 0 and moves to the next tag every 8 cycles.
  reg [2:0]  phase;
  reg [29:0] tag_cand_q;
  reg [9:0]  tag_group_q;

  always @(posedge lane_clk) begin
    if (rst)
      phase <= 3'd0;
    else if (issue_valid)
      phase <= 3'd0;
    else
      phase <= phase + 3'd1;
  end

  always @(posedge lane_clk) begin
    if (rst) begin
      tag_valid_q <= 5'd0;
    end else begin
      if (phase == 3'd7)
        tag_valid_q[4:1] <= tag_valid_q[3:0];
      if (issue_valid)
        tag_valid_q[0] <= 1'b1;
      else if (phase == 3'd7)
        tag_valid_q[0] <= 1'b0;
    end
  end

  always @(posedge lane_clk) begin
    if (phase == 3'd7) begin
      tag_cand_q[29:6] <= tag_cand_q[23:0];
      tag_group_q[9:2] <= tag_group_q[7:0];
    end
    if (issue_valid) begin
      tag_cand_q[5:0] <= issue_cand;
      tag_group_q[1:0] <= issue_group;
    end
  end

  // JOB INPUT
  // The group is loaded one cycle after the issue, because the last form sum of the job before reads it
  // in that cycle.
  reg [383:0] group_q;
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

  always @(posedge lane_clk) begin
    if (group_load_q)
      group_q <= gram_matrix[384*group_select_q +: 384];
  end

  // FORM
  // Phase p starts two reals of V^H Gs V + s I from columns of V, and their sums are registered at p + 1.
  // Unit x gives Re(v_row^H Gs v_col) and unit y gives Re((j^r v_row)^H Gs v_col): the imaginary part of
  // the same entry, or a second diagonal.
  reg  [8:0]  form_select;                  // {x row, x col, y row, y col, y rotate}
  wire        diagonal_phase = (phase == 3'd0) | (phase == 3'd4);
  wire [2:0]  job_sigma = {1'b0, scale_q} + 3'd1;
  wire [12:0] offset = diagonal_phase ? {job_sigma, 10'd0} : 13'd0;

  always @(*) begin
    case (phase)
      3'd0:    form_select = 9'b00_00_01_01_0;
      3'd1:    form_select = 9'b01_00_01_00_1;
      3'd2:    form_select = 9'b10_00_10_00_1;
      3'd3:    form_select = 9'b11_00_11_00_1;
      3'd4:    form_select = 9'b10_10_11_11_0;
      3'd5:    form_select = 9'b10_01_10_01_1;
      3'd6:    form_select = 9'b11_01_11_01_1;
      default: form_select = 9'b11_10_11_10_1;
    endcase
  end

  wire signed [28:0] form_x_sum;
  wire signed [28:0] form_y_sum;

  lane_form u_form_x (
    .clk      (lane_clk),
    .group    (group_q),
    .x_column (matrix_q[12*form_select[8:7] +: 12]),
    .y_column (matrix_q[12*form_select[6:5] +: 12]),
    .rotate   (1'b0),
    .offset   (offset),
    .sum_q    (form_x_sum)
  );

  lane_form u_form_y (
    .clk      (lane_clk),
    .group    (group_q),
    .x_column (matrix_q[12*form_select[4:3] +: 12]),
    .y_column (matrix_q[12*form_select[2:1] +: 12]),
    .rotate   (form_select[0]),
    .offset   (offset),
    .sum_q    (form_y_sum)
  );

  // MATRIX ENTRIES
  // Entry (k, l) of M, k >= l, is written two cycles after its form phase and held for 8 cycles.
  wire signed [23:0] entry_x = to_entry(form_x_sum);
  wire signed [23:0] entry_y = to_entry(form_y_sum);

  reg signed [23:0] m00_q;
  reg signed [23:0] m11_q;
  reg signed [23:0] m22_q;
  reg signed [23:0] m33_q;
  reg signed [23:0] m10_re_q;
  reg signed [23:0] m10_im_q;
  reg signed [23:0] m20_re_q;
  reg signed [23:0] m20_im_q;
  reg signed [23:0] m30_re_q;
  reg signed [23:0] m30_im_q;
  reg signed [23:0] m21_re_q;
  reg signed [23:0] m21_im_q;
  reg signed [23:0] m31_re_q;
  reg signed [23:0] m31_im_q;
  reg signed [23:0] m32_re_q;
  reg signed [23:0] m32_im_q;

  always @(posedge lane_clk) begin
    case (phase)
      3'd2: begin
        m00_q <= entry_x;
        m11_q <= entry_y;
      end
      3'd3: begin
        m10_re_q <= entry_x;
        m10_im_q <= entry_y;
      end
      3'd4: begin
        m20_re_q <= entry_x;
        m20_im_q <= entry_y;
      end
      3'd5: begin
        m30_re_q <= entry_x;
        m30_im_q <= entry_y;
      end
      3'd6: begin
        m22_q <= entry_x;
        m33_q <= entry_y;
      end
      3'd7: begin
        m21_re_q <= entry_x;
        m21_im_q <= entry_y;
      end
      3'd0: begin
        m31_re_q <= entry_x;
        m31_im_q <= entry_y;
      end
      default: begin
        m32_re_q <= entry_x;
        m32_im_q <= entry_y;
      end
    endcase
  end

  // FIRST COLUMN
  // Column 0 is copied at phase 7, because step 1 reads it for the whole of the next 8 cycles.
  wire [23:0] threshold0 = {15'd0, job_sigma, 6'd0};
  wire [23:0] pivot0 = (m00_q > $signed(threshold0)) ? m00_q : threshold0;

  reg        [23:0] col_pivot_q;
  reg        [4:0]  col_exponent_q;
  reg        [1:0]  col_scale_q;
  reg signed [23:0] col_m10_re_q;
  reg signed [23:0] col_m10_im_q;
  reg signed [23:0] col_m20_re_q;
  reg signed [23:0] col_m20_im_q;
  reg signed [23:0] col_m30_re_q;
  reg signed [23:0] col_m30_im_q;

  always @(posedge lane_clk) begin
    if (phase == 3'd7) begin
      col_pivot_q <= pivot0;
      col_exponent_q <= leading_one({3'd0, pivot0});
      col_scale_q <= scale_q;
      col_m10_re_q <= m10_re_q;
      col_m10_im_q <= m10_im_q;
      col_m20_re_q <= m20_re_q;
      col_m20_im_q <= m20_im_q;
      col_m30_re_q <= m30_re_q;
      col_m30_im_q <= m30_im_q;
    end
  end

  // THRESHOLD 1
  // T1 = round(64 sigma P0 / 2^e0) with sigma = s / 4 is at most 512, so a small multiplier and shifter do.
  wire [2:0]  col_sigma = {1'b0, col_scale_q} + 3'd1;
  reg  [26:0] t1_product_q;
  reg  [9:0]  t1_q;

  wire [32:0] t1_wide = {t1_product_q, 6'd0};
  wire [32:0] t1_guarded = t1_wide >> (col_exponent_q - 5'd1);
  wire [32:0] t1_below = ~({33{1'b1}} << (col_exponent_q - 5'd1));
  wire        t1_sticky = |(t1_wide & t1_below);
  wire [32:0] t1_truncated = t1_guarded >> 1;
  wire        t1_round_up = t1_guarded[0] & (t1_sticky | t1_truncated[0]);
  wire [9:0]  t1_rounded = t1_truncated[9:0] + {9'd0, t1_round_up};

  always @(posedge lane_clk) begin
    if (phase == 3'd0)
      t1_product_q <= col_pivot_q * col_sigma;
    if (phase == 3'd1)
      t1_q <= t1_rounded;
  end

  // STEP 1, UNIT A
  // Eight numerators P0 m_kl - m_k0 conj(m_l0) of the 3x3 Schur complement, one per phase.
  reg signed [23:0] a_y0;
  reg signed [23:0] a_x1;
  reg signed [23:0] a_y1;
  reg signed [23:0] a_x2;
  reg signed [23:0] a_y2;

  always @(*) begin
    case (phase)
      3'd0:    a_y0 = m11_q;
      3'd1:    a_y0 = m22_q;
      3'd2:    a_y0 = m21_re_q;
      3'd3:    a_y0 = m21_im_q;
      3'd4:    a_y0 = m31_re_q;
      3'd5:    a_y0 = m31_im_q;
      3'd6:    a_y0 = m32_re_q;
      default: a_y0 = m32_im_q;
    endcase
    case (phase)
      3'd0:    a_x1 = col_m10_re_q;
      3'd1:    a_x1 = col_m20_re_q;
      3'd2:    a_x1 = col_m20_re_q;
      3'd3:    a_x1 = col_m20_im_q;
      3'd4:    a_x1 = col_m30_re_q;
      3'd5:    a_x1 = col_m30_im_q;
      3'd6:    a_x1 = col_m30_re_q;
      default: a_x1 = col_m30_im_q;
    endcase
    case (phase)
      3'd0:    a_y1 = col_m10_re_q;
      3'd1:    a_y1 = col_m20_re_q;
      3'd6:    a_y1 = col_m20_re_q;
      3'd7:    a_y1 = col_m20_re_q;
      default: a_y1 = col_m10_re_q;
    endcase
    case (phase)
      3'd0:    a_x2 = col_m10_im_q;
      3'd1:    a_x2 = col_m20_im_q;
      3'd2:    a_x2 = col_m20_im_q;
      3'd3:    a_x2 = col_m20_re_q;
      3'd4:    a_x2 = col_m30_im_q;
      3'd5:    a_x2 = col_m30_re_q;
      3'd6:    a_x2 = col_m30_im_q;
      default: a_x2 = col_m30_re_q;
    endcase
    case (phase)
      3'd0:    a_y2 = col_m10_im_q;
      3'd1:    a_y2 = col_m20_im_q;
      3'd6:    a_y2 = col_m20_im_q;
      3'd7:    a_y2 = col_m20_im_q;
      default: a_y2 = col_m10_im_q;
    endcase
  end

  wire signed [26:0] a_result;

  lane_product #(
    .WIDTH (24)
  ) u_step_a (
    .clk       (lane_clk),
    .x0        ($signed(col_pivot_q)),
    .y0        (a_y0),
    .x1        (a_x1),
    .y1        (a_y1),
    .x2        (a_x2),
    .y2        (a_y2),
    .add_third (phase[0] & (phase != 3'd1)),
    .exponent  (col_exponent_q),
    .limit     (2'd0),
    .result    (a_result)
  );

  reg signed [24:0] s1_11_q;
  reg signed [24:0] s1_22_q;
  reg signed [24:0] s1_21_re_q;
  reg signed [24:0] s1_21_im_q;
  reg signed [24:0] s1_31_re_q;
  reg signed [24:0] s1_31_im_q;
  reg signed [24:0] s1_32_re_q;
  reg signed [24:0] s1_32_im_q;

  always @(posedge lane_clk) begin
    case (phase)
      3'd3:    s1_11_q <= a_result[24:0];
      3'd4:    s1_22_q <= a_result[24:0];
      3'd5:    s1_21_re_q <= a_result[24:0];
      3'd6:    s1_21_im_q <= a_result[24:0];
      3'd7:    s1_31_re_q <= a_result[24:0];
      3'd0:    s1_31_im_q <= a_result[24:0];
      3'd1:    s1_32_re_q <= a_result[24:0];
      default: s1_32_im_q <= a_result[24:0];
    endcase
  end

  // PIVOTS
  reg [24:0] p1_q;
  reg [4:0]  p1_exponent_q;
  reg [25:0] p2_q;
  reg [4:0]  p2_exponent_q;
  reg [26:0] p3_q;
  reg [10:0] t2_q;
  reg [11:0] t3_q;
  reg signed [24:0] s1_33_q;
  reg signed [25:0] s2_22_q;
  reg signed [25:0] s2_33_q;
  reg signed [25:0] s2_32_re_q;
  reg signed [25:0] s2_32_im_q;
  reg signed [26:0] s3_33_q;

  wire [24:0] pivot1 = (s1_11_q > $signed({15'd0, t1_q})) ? s1_11_q : {15'd0, t1_q};
  wire [25:0] pivot2 = (s2_22_q > $signed({15'd0, t2_q})) ? s2_22_q : {15'd0, t2_q};
  wire [26:0] pivot3 = (s3_33_q > $signed({15'd0, t3_q})) ? s3_33_q : {15'd0, t3_q};

  always @(posedge lane_clk) begin
    if (phase == 3'd4) begin
      p1_q <= pivot1;
      p1_exponent_q <= leading_one({2'd0, pivot1});
      p3_q <= pivot3;
    end
    if (phase == 3'd3) begin
      p2_q <= pivot2;
      p2_exponent_q <= leading_one({1'd0, pivot2});
    end
  end

  // STEPS 2 AND 3, UNIT B
  // The last step-1 entry, the 2x2 and 1x1 numerators and the thresholds T2 and T3.
  reg signed [25:0] b_x0;
  reg signed [25:0] b_y0;
  reg signed [25:0] b_x1;
  reg signed [25:0] b_y1;
  reg signed [25:0] b_x2;
  reg signed [25:0] b_y2;
  reg [4:0]         b_exponent;
  reg [1:0]         b_limit;

  always @(*) begin
    case (phase)
      3'd4:    b_x0 = {2'd0, col_pivot_q};
      3'd5:    b_x0 = $signed(p2_q);
      3'd0:    b_x0 = $signed(p2_q);
      default: b_x0 = {1'd0, p1_q};
    endcase
    case (phase)
      3'd4:    b_y0 = {{2{m33_q[23]}}, m33_q};
      3'd6:    b_y0 = {16'd0, t1_q};
      3'd7:    b_y0 = {s1_22_q[24], s1_22_q};
      3'd1:    b_y0 = {s1_33_q[24], s1_33_q};
      3'd2:    b_y0 = {s1_32_re_q[24], s1_32_re_q};
      3'd3:    b_y0 = {s1_32_im_q[24], s1_32_im_q};
      3'd5:    b_y0 = {15'd0, t2_q};
      default: b_y0 = s2_33_q;
    endcase
    case (phase)
      3'd4:    b_x1 = {{2{col_m30_re_q[23]}}, col_m30_re_q};
      3'd7:    b_x1 = {s1_21_re_q[24], s1_21_re_q};
      3'd1:    b_x1 = {s1_31_re_q[24], s1_31_re_q};
      3'd2:    b_x1 = {s1_31_re_q[24], s1_31_re_q};
      3'd3:    b_x1 = {s1_31_im_q[24], s1_31_im_q};
      3'd0:    b_x1 = s2_32_re_q;
      default: b_x1 = 26'sd0;
    endcase
    case (phase)
      3'd4:    b_y1 = {{2{col_m30_re_q[23]}}, col_m30_re_q};
      3'd7:    b_y1 = {s1_21_re_q[24], s1_21_re_q};
      3'd1:    b_y1 = {s1_31_re_q[24], s1_31_re_q};
      3'd2:    b_y1 = {s1_21_re_q[24], s1_21_re_q};
      3'd3:    b_y1 = {s1_21_re_q[24], s1_21_re_q};
      3'd0:    b_y1 = s2_32_re_q;
      default: b_y1 = 26'sd0;
    endcase
    case (phase)
      3'd4:    b_x2 = {{2{col_m30_im_q[23]}}, col_m30_im_q};
      3'd7:    b_x2 = {s1_21_im_q[24], s1_21_im_q};
      3'd1:    b_x2 = {s1_31_im_q[24], s1_31_im_q};
      3'd2:    b_x2 = {s1_31_im_q[24], s1_31_im_q};
      3'd3:    b_x2 = {s1_31_re_q[24], s1_31_re_q};
      3'd0:    b_x2 = s2_32_im_q;
      default: b_x2 = 26'sd0;
    endcase
    case (phase)
      3'd4:    b_y2 = {{2{col_m30_im_q[23]}}, col_m30_im_q};
      3'd7:    b_y2 = {s1_21_im_q[24], s1_21_im_q};
      3'd1:    b_y2 = {s1_31_im_q[24], s1_31_im_q};
      3'd2:    b_y2 = {s1_21_im_q[24], s1_21_im_q};
      3'd3:    b_y2 = {s1_21_im_q[24], s1_21_im_q};
      3'd0:    b_y2 = s2_32_im_q;
      default: b_y2 = 26'sd0;
    endcase
    case (phase)
      3'd4:    b_exponent = col_exponent_q;
      3'd5:    b_exponent = p2_exponent_q;
      3'd0:    b_exponent = p2_exponent_q;
      default: b_exponent = p1_exponent_q;
    endcase
    case (phase)
      3'd4:    b_limit = 2'd0;
      3'd5:    b_limit = 2'd2;
      3'd6:    b_limit = 2'd2;
      3'd0:    b_limit = 2'd2;
      default: b_limit = 2'd1;
    endcase
  end

  wire signed [26:0] b_result;

  lane_product #(
    .WIDTH (26)
  ) u_step_b (
    .clk       (lane_clk),
    .x0        (b_x0),
    .y0        (b_y0),
    .x1        (b_x1),
    .y1        (b_y1),
    .x2        (b_x2),
    .y2        (b_y2),
    .add_third (phase == 3'd3),
    .exponent  (b_exponent),
    .limit     (b_limit),
    .result    (b_result)
  );

  always @(posedge lane_clk) begin
    case (phase)
      3'd7:    s1_33_q <= b_result[24:0];
      3'd1:    t2_q <= b_result[10:0];
      3'd2:    s2_22_q <= b_result[25:0];
      3'd4:    s2_33_q <= b_result[25:0];
      3'd5:    s2_32_re_q <= b_result[25:0];
      3'd6:    s2_32_im_q <= b_result[25:0];
      3'd0:    t3_q <= b_result[11:0];
      default: s3_33_q <= b_result;
    endcase
  end

  // LOGARITHMS
  // Eight per job: L(P0) - L(T1) + L(P1) - L(T0) land in sum_a, L(P2) - L(T2) in sum_b and L(P3) - L(T3) in
  // sum_c, two cycles after the phase that reads the value. The partial sums follow the job at phase 2.
  reg  [26:0] log_value;
  wire [16:0] logarithm;

  always @(*) begin
    case (phase)
      3'd0:    log_value = {3'd0, col_pivot_q};
      3'd3:    log_value = {17'd0, t1_q};
      3'd5:    log_value = {2'd0, p1_q};
      3'd7:    log_value = {18'd0, col_sigma, 6'd0};
      3'd2:    log_value = {16'd0, t2_q};
      3'd4:    log_value = {1'd0, p2_q};
      3'd1:    log_value = {15'd0, t3_q};
      default: log_value = p3_q;
    endcase
  end

  lane_log u_log (
    .clk       (lane_clk),
    .value     (log_value),
    .logarithm (logarithm)
  );

  reg signed [19:0] sum_a_q;
  reg signed [19:0] sum_b_q;
  reg signed [19:0] sum_c_q;
  wire signed [19:0] log_term = {3'd0, logarithm};

  always @(posedge lane_clk) begin
    case (phase)
      3'd2: begin
        sum_a_q <= log_term;
        sum_b_q <= sum_a_q;
        sum_c_q <= sum_b_q;
      end
      3'd5:    sum_a_q <= sum_a_q - log_term;
      3'd7:    sum_a_q <= sum_a_q + log_term;
      3'd1:    sum_a_q <= sum_a_q - log_term;
      3'd4:    sum_b_q <= sum_b_q - log_term;
      3'd6:    sum_b_q <= sum_b_q + log_term;
      3'd3:    sum_c_q <= sum_c_q - log_term;
      default: sum_c_q <= sum_c_q + log_term;
    endcase
  end

  // GROUP SUM AND RESULT
  reg  [20:0] capacity_q;
  wire [20:0] capacity_base = (tag_group_q[9:8] == 2'd0) ? 21'd0 : capacity_q;
  wire [20:0] capacity_next = capacity_base + sum_c_q[19:0];
  wire        job_done = (phase == 3'd1) & tag_valid_q[4];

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
    if (job_done) begin
      result_cand <= tag_cand_q[29:24];
      result_value <= capacity_next;
    end
  end

endmodule
