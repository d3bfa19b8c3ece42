// Accumulates the sixteen Gram sums of one subband group from rows of four predicted elements.
module gram_rows (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         in_valid,
  input  wire         in_first,
  input  wire [23:0]  in_sample,

  output reg          group_done,
  output reg          group_final,
  output wire [463:0] group_sums
);

  // ELEMENT COUNT
  reg  [7:0] count;
  wire [7:0] index = in_first ? 8'd0 : count;
  wire       row_load = in_valid & (index[1:0] == 2'd3);

  always @(posedge clk) begin
    if (rst)
      count <= 8'd0;
    else if (in_valid)
      count <= index + 8'd1;
  end

  // ROW ASSEMBLY
  reg [23:0] part0;
  reg [23:0] part1;
  reg [23:0] part2;

  always @(posedge clk) begin
    if (in_valid & (index[1:0] == 2'd0))
      part0 <= in_sample;
    if (in_valid & (index[1:0] == 2'd1))
      part1 <= in_sample;
    if (in_valid & (index[1:0] == 2'd2))
      part2 <= in_sample;
  end

  // ROW REGISTERS
  reg [23:0] row0;
  reg [23:0] row1;
  reg [23:0] row2;
  reg [23:0] row3;
  reg        row_first;
  reg        row_last;
  reg        row_final;

  always @(posedge clk) begin
    if (row_load) begin
      row0 <= part0;
      row1 <= part1;
      row2 <= part2;
      row3 <= in_sample;
      row_first <= index[5:2] == 4'd0;
      row_last <= index[5:2] == 4'd15;
      row_final <= index[7:6] == 2'd3;
    end
  end

  // PHASE SEQUENCE
  reg       phase_valid;
  reg [1:0] phase;

  always @(posedge clk) begin
    if (rst) begin
      phase_valid <= 1'b0;
      phase <= 2'd0;
    end else if (row_load) begin
      phase_valid <= 1'b1;
      phase <= 2'd0;
    end else if (phase_valid) begin
      phase <= phase + 2'd1;
      if (phase == 2'd3)
        phase_valid <= 1'b0;
    end
  end

  // OPERANDS
  // Phase 0 squares the four elements. Phases 1 to 3 take the pairs
  // (0,1) (0,3) (1,3) on lanes 0 and 1 and (0,2) (1,2) (2,3) on lanes 2 and 3.
  wire        diagonal = phase == 2'd0;
  wire [23:0] pair_a_p = (phase == 2'd3) ? row1 : row0;
  wire [23:0] pair_a_q = (phase == 2'd1) ? row1 : row3;
  wire [23:0] pair_b_p = (phase == 2'd1) ? row0 : (phase == 2'd2) ? row1 : row2;
  wire [23:0] pair_b_q = (phase == 2'd3) ? row3 : row2;

  wire [11:0] x0 = diagonal ? row0[11:0]  : pair_a_p[11:0];
  wire [11:0] y0 = diagonal ? row0[11:0]  : pair_a_q[11:0];
  wire [11:0] x1 = diagonal ? row0[23:12] : pair_a_p[23:12];
  wire [11:0] y1 = diagonal ? row0[23:12] : pair_a_q[23:12];
  wire [11:0] x2 = diagonal ? row1[11:0]  : pair_a_p[11:0];
  wire [11:0] y2 = diagonal ? row1[11:0]  : pair_a_q[23:12];
  wire [11:0] x3 = diagonal ? row1[23:12] : pair_a_p[23:12];
  wire [11:0] y3 = diagonal ? row1[23:12] : pair_a_q[11:0];
  wire [11:0] x4 = diagonal ? row2[11:0]  : pair_b_p[11:0];
  wire [11:0] y4 = diagonal ? row2[11:0]  : pair_b_q[11:0];
  wire [11:0] x5 = diagonal ? row2[23:12] : pair_b_p[23:12];
  wire [11:0] y5 = diagonal ? row2[23:12] : pair_b_q[23:12];
  wire [11:0] x6 = diagonal ? row3[11:0]  : pair_b_p[11:0];
  wire [11:0] y6 = diagonal ? row3[11:0]  : pair_b_q[23:12];
  wire [11:0] x7 = diagonal ? row3[23:12] : pair_b_p[23:12];
  wire [11:0] y7 = diagonal ? row3[23:12] : pair_b_q[11:0];

  // OPERAND REGISTERS
  // The operands are registered after the phase multiplexers, so that each
  // multiply starts from a flop.
  reg signed [11:0] op_x0;
  reg signed [11:0] op_y0;
  reg signed [11:0] op_x1;
  reg signed [11:0] op_y1;
  reg signed [11:0] op_x2;
  reg signed [11:0] op_y2;
  reg signed [11:0] op_x3;
  reg signed [11:0] op_y3;
  reg signed [11:0] op_x4;
  reg signed [11:0] op_y4;
  reg signed [11:0] op_x5;
  reg signed [11:0] op_y5;
  reg signed [11:0] op_x6;
  reg signed [11:0] op_y6;
  reg signed [11:0] op_x7;
  reg signed [11:0] op_y7;
  reg               op_valid;
  reg               op_diagonal;
  reg               op_first;
  reg               op_closing;
  reg               op_final;

  always @(posedge clk) begin
    op_x0 <= x0;
    op_y0 <= y0;
    op_x1 <= x1;
    op_y1 <= y1;
    op_x2 <= x2;
    op_y2 <= y2;
    op_x3 <= x3;
    op_y3 <= y3;
    op_x4 <= x4;
    op_y4 <= y4;
    op_x5 <= x5;
    op_y5 <= y5;
    op_x6 <= x6;
    op_y6 <= y6;
    op_x7 <= x7;
    op_y7 <= y7;
    op_diagonal <= diagonal;
    op_first <= row_first;
    op_closing <= row_last & (phase == 2'd3);
    op_final <= row_final;
  end

  always @(posedge clk) begin
    if (rst)
      op_valid <= 1'b0;
    else
      op_valid <= phase_valid;
  end

  // PRODUCTS
  reg signed [23:0] prod0;
  reg signed [23:0] prod1;
  reg signed [23:0] prod2;
  reg signed [23:0] prod3;
  reg signed [23:0] prod4;
  reg signed [23:0] prod5;
  reg signed [23:0] prod6;
  reg signed [23:0] prod7;
  reg               prod_valid;
  reg               prod_diagonal;
  reg               prod_first;
  reg               prod_closing;
  reg               prod_final;

  always @(posedge clk) begin
    prod0 <= op_x0 * op_y0;
    prod1 <= op_x1 * op_y1;
    prod2 <= op_x2 * op_y2;
    prod3 <= op_x3 * op_y3;
    prod4 <= op_x4 * op_y4;
    prod5 <= op_x5 * op_y5;
    prod6 <= op_x6 * op_y6;
    prod7 <= op_x7 * op_y7;
    prod_diagonal <= op_diagonal;
    prod_first <= op_first;
    prod_closing <= op_closing;
    prod_final <= op_final;
  end

  always @(posedge clk) begin
    if (rst)
      prod_valid <= 1'b0;
    else
      prod_valid <= op_valid;
  end

  // LANE TERMS
  // Lanes 1 and 3 carry imaginary parts off the diagonal, ai bq - aq bi.
  wire signed [24:0] term0 = prod0 + prod1;
  wire signed [24:0] term1 = prod_diagonal ? prod2 + prod3 : prod2 - prod3;
  wire signed [24:0] term2 = prod4 + prod5;
  wire signed [24:0] term3 = prod_diagonal ? prod6 + prod7 : prod6 - prod7;

  // ACCUMULATOR RINGS
  // The rings load only with a product, so they take a clock of their own.
  wire clk_acc;

  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (prod_valid),
    .test_enable (scan_en),
    .rst         (rst),
    .gated_clk   (clk_acc)
  );

  // Each lane rotates its four sums once a phase, so slot 0 always holds the
  // sum of the phase in hand and one adder serves the lane.
  reg signed [28:0] acc0_0;
  reg signed [28:0] acc0_1;
  reg signed [28:0] acc0_2;
  reg signed [28:0] acc0_3;
  reg signed [28:0] acc1_0;
  reg signed [28:0] acc1_1;
  reg signed [28:0] acc1_2;
  reg signed [28:0] acc1_3;
  reg signed [28:0] acc2_0;
  reg signed [28:0] acc2_1;
  reg signed [28:0] acc2_2;
  reg signed [28:0] acc2_3;
  reg signed [28:0] acc3_0;
  reg signed [28:0] acc3_1;
  reg signed [28:0] acc3_2;
  reg signed [28:0] acc3_3;

  wire signed [28:0] base0 = prod_first ? 29'sd0 : acc0_0;
  wire signed [28:0] base1 = prod_first ? 29'sd0 : acc1_0;
  wire signed [28:0] base2 = prod_first ? 29'sd0 : acc2_0;
  wire signed [28:0] base3 = prod_first ? 29'sd0 : acc3_0;

  always @(posedge clk_acc) begin
    if (prod_valid) begin
      acc0_0 <= acc0_1;
      acc0_1 <= acc0_2;
      acc0_2 <= acc0_3;
      acc0_3 <= base0 + {{4{term0[24]}}, term0};
      acc1_0 <= acc1_1;
      acc1_1 <= acc1_2;
      acc1_2 <= acc1_3;
      acc1_3 <= base1 + {{4{term1[24]}}, term1};
      acc2_0 <= acc2_1;
      acc2_1 <= acc2_2;
      acc2_2 <= acc2_3;
      acc2_3 <= base2 + {{4{term2[24]}}, term2};
      acc3_0 <= acc3_1;
      acc3_1 <= acc3_2;
      acc3_2 <= acc3_3;
      acc3_3 <= base3 + {{4{term3[24]}}, term3};
    end
  end

  // GROUP END
  always @(posedge clk) begin
    if (rst)
      group_done <= 1'b0;
    else
      group_done <= prod_valid & prod_closing;
  end

  always @(posedge clk) begin
    group_final <= prod_final;
  end

  // Field 4 slot + lane, in the order of gram_matrix
  assign group_sums = {acc3_3, acc2_3, acc1_3, acc0_3,
                       acc3_2, acc2_2, acc1_2, acc0_2,
                       acc3_1, acc2_1, acc1_1, acc0_1,
                       acc3_0, acc2_0, acc1_0, acc0_0};

endmodule
