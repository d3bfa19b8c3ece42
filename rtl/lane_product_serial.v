// Sum of three products, half a product a cycle through one multiplier, rounded by a pivot exponent and saturated.
module lane_product_serial (
  input  wire               clk,
  input  wire signed [34:0] x,
  input  wire signed [34:0] y,
  input  wire               high,       // 0: x times the low 18 bits of y, 1: the rest of y, weighted 2^18
  input  wire               subtract,   // take this product away from the sum
  input  wire               first,      // this pass starts a new sum
  input  wire [5:0]         exponent,   // right shift of the sum, given with its last pass
  output reg  signed [35:0] result      // four cycles after the operands of the last pass
);

  localparam WIDTH = 36;                    // x sign-extended
  localparam DIGITS = 9;                    // radix-4 digits of half of y
  localparam PRODUCT = WIDTH + 2 * DIGITS;  // one pass
  localparam TOTAL = 71;                    // a sum of three products of 35-bit operands

  // Radix-4 digits of a 19-bit window of y (its low bit is the bit below the half), or of its negation when
  // negate is set, each as {negative, two, one}
  function [3*DIGITS-1:0] recode;
    input [2*DIGITS:0] window;
    input              negate;
    reg   [2:0]        bits;
    reg                one;
    reg                two;
    integer            i;
    begin
      for (i = 0; i < DIGITS; i = i + 1) begin
        bits = window[2*i +: 3];
        one = bits[1] ^ bits[0];
        two = (bits == 3'b100) | (bits == 3'b011);
        recode[3*i +: 3] = {(bits[2] ^ negate) & (one | two), two, one};
      end
    end
  endfunction

  // Row i of x times the digits, at 4^i. The row's sign bit is inverted, which adds 2^WIDTH 4^i and leaves
  // every row non-negative, so the rows sum without wrapping to the product plus
  // K = 2^36 (4^9 - 1) / 3. The last row holds the +1 of each negative digit.
  function [PRODUCT-1:0] row;
    input [WIDTH-1:0]    x;
    input [3*DIGITS-1:0] digits;
    input integer        i;
    reg   [WIDTH:0]      value;
    reg                  negative;
    begin
      negative = digits[3*i+2];
      if (digits[3*i+1])
        value = {x, 1'b0};
      else if (digits[3*i])
        value = {x[WIDTH-1], x};
      else
        value = {(WIDTH+1){1'b0}};
      value = value ^ {(WIDTH+1){negative}};
      row = {{(PRODUCT-WIDTH-1){1'b0}}, ~value[WIDTH], value[WIDTH-1:0]} << (2 * i);
    end
  endfunction

  function [PRODUCT-1:0] negative_bits;
    input [3*DIGITS-1:0] digits;
    integer              i;
    begin
      negative_bits = {PRODUCT{1'b0}};
      for (i = 0; i < DIGITS; i = i + 1)
        negative_bits[2*i] = digits[3*i+2];
    end
  endfunction

  // Three rows to two, {carry, sum}
  function [2*PRODUCT-1:0] compress;
    input [PRODUCT-1:0] a;
    input [PRODUCT-1:0] b;
    input [PRODUCT-1:0] c;
    begin
      compress = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
    end
  endfunction

  // OPERANDS
  // y is kept as the radix-4 digits of the chosen half with the sign of the product applied, so that the
  // product stage starts from registered digit selects.
  wire [WIDTH-1:0] y_wide = {y[34], y};

  reg signed [34:0]         x_q;
  reg        [3*DIGITS-1:0] digits_q;
  reg                       high_q;
  reg                       first_q;
  reg        [5:0]          shift_q;

  always @(posedge clk) begin
    x_q <= x;
    digits_q <= recode(high ? y_wide[WIDTH-1:2*DIGITS-1] : {y_wide[2*DIGITS-1:0], 1'b0}, subtract);
    high_q <= high;
    first_q <= first;
    shift_q <= exponent;
  end

  // PRODUCT
  // The ten rows are reduced to a sum and a carry row in five levels, and the carry-propagate addition is
  // left to the next stage. The rows are non-negative and sum to less than K + 2^51 < 2^53, so bit 53 of
  // both is 0 and is not kept, nor is bit 0 of the carry row.
  wire [WIDTH-1:0]     x_wide = {x_q[34], x_q};
  wire [2*PRODUCT-1:0] level1_a = compress(row(x_wide, digits_q, 0), row(x_wide, digits_q, 1), row(x_wide, digits_q, 2));
  wire [2*PRODUCT-1:0] level1_b = compress(row(x_wide, digits_q, 3), row(x_wide, digits_q, 4), row(x_wide, digits_q, 5));
  wire [2*PRODUCT-1:0] level1_c = compress(row(x_wide, digits_q, 6), row(x_wide, digits_q, 7), row(x_wide, digits_q, 8));
  wire [2*PRODUCT-1:0] level2_a = compress(level1_a[PRODUCT-1:0], level1_a[2*PRODUCT-1:PRODUCT], level1_b[PRODUCT-1:0]);
  wire [2*PRODUCT-1:0] level2_b = compress(level1_b[2*PRODUCT-1:PRODUCT], level1_c[PRODUCT-1:0],
                                           level1_c[2*PRODUCT-1:PRODUCT]);
  wire [2*PRODUCT-1:0] level3 = compress(level2_a[PRODUCT-1:0], level2_a[2*PRODUCT-1:PRODUCT],
                                         negative_bits(digits_q));
  wire [2*PRODUCT-1:0] level4 = compress(level3[PRODUCT-1:0], level3[2*PRODUCT-1:PRODUCT], level2_b[PRODUCT-1:0]);
  wire [2*PRODUCT-1:0] level5 = compress(level4[PRODUCT-1:0], level4[2*PRODUCT-1:PRODUCT],
                                         level2_b[2*PRODUCT-1:PRODUCT]);

  reg [PRODUCT-2:0] product_sum_q;
  reg [PRODUCT-2:1] product_carry_q;
  reg               high_p;
  reg               first_p;
  reg [5:0]         shift_p;

  always @(posedge clk) begin
    product_sum_q <= level5[PRODUCT-2:0];
    product_carry_q <= level5[2*PRODUCT-2:PRODUCT+1];
    high_p <= high_q;
    first_p <= first_q;
    shift_p <= shift_q;
  end

  // SUM
  // Modulo 2^71, which holds the sum. The six passes of three products add 3 (2^18 + 1) K = 2^72 - 2^36, so
  // a sum starts from 2^36 to take that back.
  reg signed [TOTAL-1:0] total_q;
  reg        [5:0]       shift_t;

  wire [TOTAL-1:0] sum_row = high_p ? {product_sum_q, 18'd0} : {18'd0, product_sum_q};
  wire [TOTAL-1:0] carry_row = high_p ? {product_carry_q, 19'd0} : {18'd0, product_carry_q, 1'b0};
  wire [TOTAL-1:0] sum_start = first_p ? {{(TOTAL-37){1'b0}}, 1'b1, 36'd0} : total_q;

  always @(posedge clk) begin
    total_q <= sum_start + sum_row + carry_row;
    shift_t <= shift_p;
  end

  // SHIFT AND SATURATE
  // The sum is shifted right by the exponent with a guard bit below it, and the bits under the guard give
  // the sticky bit. A value outside 36 bits is replaced here by its bound with a clear guard bit, so the
  // rounding that follows leaves it as it is.
  wire signed [TOTAL:0] guarded_full = $signed({total_q, 1'b0}) >>> shift_t;
  wire        [TOTAL:0] below = ~({(TOTAL+1){1'b1}} << shift_t);
  wire                  sticky = |({total_q, 1'b0} & below);
  wire                  negative = total_q[TOTAL-1];
  wire                  in_range = (guarded_full[TOTAL:36] == {(TOTAL-35){1'b0}}) |
                                   (guarded_full[TOTAL:36] == {(TOTAL-35){1'b1}});

  reg [36:0] guarded_q;
  reg        sticky_q;

  always @(posedge clk) begin
    guarded_q <= in_range ? guarded_full[36:0] : {negative, {35{~negative}}, 1'b0};
    sticky_q <= sticky;
  end

  // ROUND
  // Half to even. A round-up at the upper bound is dropped, because it would leave the range.
  wire signed [35:0] truncated = guarded_q[36:1];
  wire               round_up = guarded_q[0] & (sticky_q | truncated[0]);
  wire               at_upper = truncated == {1'b0, {35{1'b1}}};

  always @(*) begin
    result = truncated + {35'd0, round_up & ~at_upper};
  end

endmodule
