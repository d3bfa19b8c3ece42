// Evaluator lane for rank 1 and 2 candidates, with the full lane's ports and timing and one multiplier.
module eval_lane_pair (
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
    input [33:0] value;
    integer i;
    begin
      leading_one = 6'd0;
      for (i = 0; i < 34; i = i + 1) begin
        if (value[i])
          leading_one = i[5:0];
      end
    end
  endfunction

  // Sum with LSB 2^-10 to Q31.4, half to even, saturated to 35 bits
  function [34:0] to_entry;
    input [41:0] sum;
    reg   [35:0] truncated;
    reg          round_up;
    reg   [36:0] rounded;
    begin
      truncated = sum[41:6];
      round_up = sum[5] & ((|sum[4:0]) | sum[6]);
      rounded = {truncated[35], truncated} + {36'd0, round_up};
      if (rounded[36:34] == 3'b000 || rounded[36:34] == 3'b111)
        to_entry = rounded[34:0];
      else if (rounded[36])
        to_entry = {1'b1, 34'd0};
      else
        to_entry = {1'b0, {34{1'b1}}};
    end
  endfunction

  // PHASE AND TAGS
  // A job enters in the cycle after its issue at phase 0 and moves to the next tag every 8 cycles. The
  // phase is held one-hot, with a copy for each group of selects and enables.
  reg [7:0]  phase_q;                       // tags, pivots and thresholds
  reg [7:0]  phase_form_q;                  // form columns and matrix entries
  reg [7:0]  phase_a_q;                     // multiplier operands and result
  reg [7:0]  phase_log_q;                   // log input and partial sums
  reg [29:0] tag_cand_q;
  reg [9:0]  tag_group_q;
  wire [7:0] phase_next = issue_valid ? 8'd1 : {phase_q[6:0], phase_q[7]};

  always @(posedge lane_clk) begin
    if (rst) begin
      phase_q <= 8'd1;
      phase_form_q <= 8'd1;
      phase_a_q <= 8'd1;
      phase_log_q <= 8'd1;
    end else begin
      phase_q <= phase_next;
      phase_form_q <= phase_next;
      phase_a_q <= phase_next;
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
  // The group and its shift are loaded one cycle after the issue, as in the full lane. Only layers 0
  // and 1 of V are kept.
  reg [559:0] group_q;
  reg         group_shift_q;
  reg [23:0]  matrix_q;
  reg [1:0]   scale_q;
  reg         group_load_q;
  reg [1:0]   group_select_q;

  always @(posedge lane_clk) begin
    if (issue_valid) begin
      matrix_q <= issue_matrix[23:0];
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

  // The shift and the scale code follow their job through tags 1 and 2.
  reg [1:0] tag_shift_q;
  reg [3:0] tag_scale_q;

  always @(posedge lane_clk) begin
    if (phase_q[7]) begin
      tag_shift_q <= {tag_shift_q[0], group_shift_q};
      tag_scale_q <= {tag_scale_q[1:0], scale_q};
    end
  end

  wire       shift1 = tag_shift_q[0];
  wire       shift2 = tag_shift_q[1];
  wire [2:0] sigma1 = {1'b0, tag_scale_q[1:0]} + 3'd1;

  // FORM
  // One form unit gives the four reals of the leading 2x2 of M at phases 0 to 3: A00, Re A10, Im A10
  // and A11. Im A10 is Re((j v1)^H Gs v0).
  wire [11:0] column0 = matrix_q[11:0];
  wire [11:0] column1 = matrix_q[23:12];
  wire [2:0]  job_sigma = {1'b0, scale_q} + 3'd1;
  wire        job_shift = group_load_q ? load_shift : group_shift_q;
  wire        diagonal = phase_form_q[0] | phase_form_q[3];
  wire [11:0] form_row = ({12{phase_form_q[0]}} & column0) | ({12{|phase_form_q[3:1]}} & column1);
  wire [11:0] form_col = ({12{|phase_form_q[2:0]}} & column0) | ({12{phase_form_q[3]}} & column1);

  // In units of 2^-10 of the shifted Gram the identity is sigma 2^(12 - e).
  reg [14:0] offset_q;

  always @(posedge lane_clk) begin
    offset_q <= diagonal ? {12'd0, job_sigma} << (4'd12 - {3'd0, job_shift}) : 15'd0;
  end

  wire [41:0] form_x_sum;

  lane_form u_form_x (
    .clk      (lane_clk),
    .group    (group_q),
    .x_column (form_row),
    .y_column (form_col),
    .rotate   (phase_form_q[2]),
    .offset   (offset_q),
    .sum_q    (form_x_sum)
  );

  // MATRIX ENTRIES
  // Each entry is written two cycles after its form phase and held for 8 cycles.
  wire [34:0] entry_x = to_entry(form_x_sum);

  reg signed [34:0] m00_q;
  reg signed [34:0] m10_re_q;
  reg signed [34:0] m10_im_q;
  reg signed [34:0] m11_q;

  always @(posedge lane_clk) begin
    if (phase_form_q[2])
      m00_q <= entry_x;
    if (phase_form_q[3])
      m10_re_q <= entry_x;
    if (phase_form_q[4])
      m10_im_q <= entry_x;
    if (phase_form_q[5])
      m11_q <= entry_x;
  end

  // FIRST PIVOT
  // T0 = sigma 2^12 is a multiple of 2^(6 + e), so the clamped pivot sigma 2^(6 - e) is exact and
  // 2^(6 + e) P0 = T0 when it is taken. P0 is taken at phase 0 and its exponent a cycle later.
  wire [8:0]  quotient0 = shift1 ? {1'b0, sigma1, 5'd0} : {sigma1, 6'd0};
  wire        above0 = ~m00_q[34] & ((|m00_q[33:9]) | (m00_q[8:0] >= quotient0));
  wire [33:0] pivot0 = above0 ? m00_q[33:0] : {25'd0, quotient0};

  reg [33:0] col_pivot_q;
  reg [5:0]  col_exponent_q;

  always @(posedge lane_clk) begin
    if (phase_q[0])
      col_pivot_q <= pivot0;
    if (phase_q[1])
      col_exponent_q <= leading_one(col_pivot_q);
  end

  // THRESHOLD 1
  // T1 = round(T0 P0 / 2^e0) = round(sigma P0 2^(12 - e0)) is at most 2^15. The product shifted up by 13
  // bits and right by e0 leaves the half bit at bit 0.
  reg  [35:0] t1_product_q;
  reg  [15:0] t1_q;
  reg  [9:0]  quotient1_q;

  wire [48:0] t1_wide = {t1_product_q, 13'd0};
  wire [48:0] t1_guarded = t1_wide >> col_exponent_q;
  wire [48:0] t1_below = ~({49{1'b1}} << col_exponent_q);
  wire        t1_sticky = |(t1_wide & t1_below);
  wire [48:0] t1_truncated = t1_guarded >> 1;
  wire        t1_round_up = t1_guarded[0] & (t1_sticky | t1_truncated[0]);
  wire [15:0] t1_rounded = t1_truncated[15:0] + {15'd0, t1_round_up};

  // ceil(T1 / 2^(6 + e)), the clamped P1
  wire [9:0]  quotient1_floor = shift1 ? {1'b0, t1_q[15:7]} : t1_q[15:6];
  wire        quotient1_rest = shift1 ? |t1_q[6:0] : |t1_q[5:0];

  always @(posedge lane_clk) begin
    if (phase_q[1])
      t1_product_q <= col_pivot_q * sigma1;
    if (phase_q[2])
      t1_q <= t1_rounded;
    if (phase_q[3])
      quotient1_q <= quotient1_floor + {9'd0, quotient1_rest};
  end

  // STEP 0, S11
  // P0 m11 - m10_re^2 - m10_im^2 passes the multiplier in six halves at phases 5 to 2, squares first,
  // and the rounded and saturated S11 is written at phase 6.
  wire [34:0] step_x = ({35{phase_a_q[5] | phase_a_q[6]}} & m10_re_q) |
                       ({35{phase_a_q[7] | phase_a_q[0]}} & m10_im_q) |
                       ({35{phase_a_q[1] | phase_a_q[2]}} & {1'b0, col_pivot_q});
  wire [34:0] step_y = ({35{phase_a_q[5] | phase_a_q[6]}} & m10_re_q) |
                       ({35{phase_a_q[7] | phase_a_q[0]}} & m10_im_q) |
                       ({35{phase_a_q[1] | phase_a_q[2]}} & m11_q);
  wire signed [35:0] step_result;

  lane_product_serial u_step_a (
    .clk      (lane_clk),
    .x        (step_x),
    .y        (step_y),
    .high     (phase_a_q[6] | phase_a_q[0] | phase_a_q[2]),
    .subtract (phase_a_q[5] | phase_a_q[6] | phase_a_q[7] | phase_a_q[0]),
    .first    (phase_a_q[5]),
    .exponent (col_exponent_q),
    .result   (step_result)
  );

  reg signed [35:0] s1_11_q;

  always @(posedge lane_clk) begin
    if (phase_a_q[6])
      s1_11_q <= step_result;
  end

  // SECOND PIVOT
  // Layer 1 counts where S11 reaches its quotient and the candidate has rank 2 (c >= 28). Its clamped
  // value has no use here, because the lane does no step 1.
  wire [5:0] cand2 = tag_cand_q[17:12];
  wire       above1 = ~s1_11_q[35] & ((|s1_11_q[34:10]) | (s1_11_q[9:0] >= quotient1_q));
  reg        p1_count_q;

  always @(posedge lane_clk) begin
    if (phase_q[0])
      p1_count_q <= above1 & (cand2 >= 6'd28);
  end

  // LOGARITHMS
  // Three per job, at phases 0 to 2 of tag 2: L(2^(6 + e) P0), L(T1) and L(2^(6 + e) S11). The partial
  // sum starts two cycles later from -L(T0), a constant of sigma, and takes the two of layer 1 only
  // where that layer counts. A clamped P0 gives L(T0) and so a term of 0. The exponent added to a log is
  // registered in the cycle before its value.
  reg       log_scaled_q;
  reg       log_shift_q;

  always @(posedge lane_clk) begin
    log_scaled_q <= phase_q[7] | phase_q[1];
    log_shift_q <= (phase_q[7] & shift1) | (phase_q[1] & shift2);
  end

  wire [37:0] log_value = ({38{phase_log_q[0]}} & {4'd0, col_pivot_q}) |
                          ({38{phase_log_q[1]}} & {22'd0, t1_q}) |
                          ({38{phase_log_q[2]}} & {2'd0, s1_11_q});
  wire [17:0] logarithm_base;
  wire [6:0]  logarithm_step;
  wire        logarithm_round;

  lane_log u_log (
    .clk             (lane_clk),
    .value           (log_value),
    .scale           ({2'd0, log_scaled_q, log_scaled_q, log_shift_q}),
    .logarithm_base  (logarithm_base),
    .logarithm_step  (logarithm_step),
    .logarithm_round (logarithm_round)
  );

  // -L(T0) for sigma 1 to 4
  reg [19:0] t0_log_negated;

  always @(*) begin
    case (tag_scale_q[3:2])
      2'd0:    t0_log_negated = -20'sd49152;
      2'd1:    t0_log_negated = -20'sd53248;
      2'd2:    t0_log_negated = -20'sd55644;
      default: t0_log_negated = -20'sd57344;
    endcase
  end

  // A subtraction adds the inverted parts of L, the inverted rounding bit and one. The partial sum passes
  // to sum_b at phase 2, where the capacity reads it 7 cycles later.
  reg signed [19:0] sum_a_q;
  reg signed [19:0] sum_b_q;

  wire        log_subtract = phase_log_q[3];
  wire [19:0] log_sum_in = phase_log_q[2] ? t0_log_negated : sum_a_q;
  wire [19:0] log_base = {2'd0, logarithm_base} ^ {20{log_subtract}};
  wire [19:0] log_step = {13'd0, logarithm_step} ^ {20{log_subtract}};
  wire [19:0] log_carry = {19'd0, logarithm_round ^ log_subtract} + {19'd0, log_subtract};
  wire [19:0] log_sum = log_sum_in + log_base + log_step + log_carry;

  always @(posedge lane_clk) begin
    if (phase_log_q[2]) begin
      sum_a_q <= log_sum;
      sum_b_q <= sum_a_q;
    end
    if ((phase_log_q[3] | phase_log_q[4]) & p1_count_q)
      sum_a_q <= log_sum;
  end

  // GROUP SUM AND RESULT
  reg  [20:0] capacity_q;
  wire [20:0] capacity_base = (tag_group_q[9:8] == 2'd0) ? 21'd0 : capacity_q;
  wire [20:0] capacity_next = capacity_base + {1'b0, sum_b_q[19:0]};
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
