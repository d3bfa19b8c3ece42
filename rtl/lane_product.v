// Pipelined sum of three products, rounded by a pivot exponent and saturated.
module lane_product #(
  parameter WIDTH = 36                       // even
) (
  input  wire                    clk,
  input  wire signed [WIDTH-1:0] x0,
  input  wire signed [WIDTH-1:0] y0,
  input  wire signed [WIDTH-1:0] x1,
  input  wire signed [WIDTH-1:0] y1,
  input  wire signed [WIDTH-1:0] x2,
  input  wire signed [WIDTH-1:0] y2,
  input  wire                    add_third,  // 1: + x2*y2, 0: - x2*y2
  input  wire [5:0]              exponent,   // right shift, from 2 to 37
  input  wire [1:0]              limit,      // for the result of this cycle: 36, 37 or 38 bits
  output reg  signed [37:0]      result
);

  localparam DIGITS = WIDTH / 2;
  localparam PRODUCT = 2 * WIDTH;
  localparam SUM = 2 * WIDTH + 1;

  // Radix-4 digits of y, or of -y when negate is set, each as {negative, two, one}
  function [3*DIGITS-1:0] recode;
    input [WIDTH-1:0] y;
    input             negate;
    reg   [WIDTH:0]   padded;
    reg   [2:0]       window;
    reg               one;
    reg               two;
    integer           i;
    begin
      padded = {y, 1'b0};
      for (i = 0; i < DIGITS; i = i + 1) begin
        window = padded[2*i +: 3];
        one = window[1] ^ window[0];
        two = (window == 3'b100) | (window == 3'b011);
        recode[3*i +: 3] = {(window[2] ^ negate) & (one | two), two, one};
      end
    end
  endfunction

  // x times the digits. Each row has its sign bit inverted, and the constant start value takes back the
  // 2^WIDTH that this adds to every row, so no row needs sign extension.
  function [PRODUCT-1:0] multiply;
    input [WIDTH-1:0]    x;
    input [3*DIGITS-1:0] digits;
    reg   [WIDTH:0]      row;
    reg                  negative;
    integer              i;
    begin
      multiply = {PRODUCT{1'b0}};
      for (i = 0; i < DIGITS; i = i + 1)
        multiply = multiply - ({{(PRODUCT-1){1'b0}}, 1'b1} << (WIDTH + 2 * i));
      for (i = 0; i < DIGITS; i = i + 1) begin
        negative = digits[3*i+2];
        if (digits[3*i+1])
          row = {x, 1'b0};
        else if (digits[3*i])
          row = {x[WIDTH-1], x};
        else
          row = {(WIDTH+1){1'b0}};
        row = row ^ {(WIDTH+1){negative}};
        multiply = multiply + ({{(PRODUCT-WIDTH-1){1'b0}}, ~row[WIDTH], row[WIDTH-1:0]} << (2 * i));
        multiply = multiply + ({{(PRODUCT-1){1'b0}}, negative} << (2 * i));
      end
    end
  endfunction

  // OPERANDS
  // y is kept as radix-4 digits, so that the product stage starts from registered digit selects. The
  // signs of the second and third products go into their digits.
  reg signed [WIDTH-1:0]    x0_q;
  reg signed [WIDTH-1:0]    x1_q;
  reg signed [WIDTH-1:0]    x2_q;
  reg        [3*DIGITS-1:0] digits0_q;
  reg        [3*DIGITS-1:0] digits1_q;
  reg        [3*DIGITS-1:0] digits2_q;
  reg        [5:0]          shift_q;

  always @(posedge clk) begin
    x0_q <= x0;
    x1_q <= x1;
    x2_q <= x2;
    digits0_q <= recode(y0, 1'b0);
    digits1_q <= recode(y1, 1'b1);
    digits2_q <= recode(y2, ~add_third);
    shift_q <= exponent - 6'd1;
  end

  // PRODUCTS
  reg signed [PRODUCT-1:0] product0_q;
  reg signed [PRODUCT-1:0] product1_q;
  reg signed [PRODUCT-1:0] product2_q;
  reg        [5:0]         shift_p;

  always @(posedge clk) begin
    product0_q <= multiply(x0_q, digits0_q);
    product1_q <= multiply(x1_q, digits1_q);
    product2_q <= multiply(x2_q, digits2_q);
    shift_p <= shift_q;
  end

  // SUM AND SHIFT
  // The sum is shifted right by exponent - 1 here, leaving the guard bit at bit 0, and the bits below it
  // give the sticky bit. The shift is at least 1, so the shifted sum fits in PRODUCT bits.
  wire signed [SUM-1:0] sum = product0_q + product1_q + product2_q;
  wire signed [SUM-1:0] guarded = sum >>> shift_p;
  wire        [SUM-1:0] below = ~({SUM{1'b1}} << shift_p);
  wire                  sticky = |(sum & below);

  reg signed [PRODUCT-1:0] guarded_q;
  reg                      sticky_q;

  always @(posedge clk) begin
    guarded_q <= guarded[PRODUCT-1:0];
    sticky_q <= sticky;
  end

  // ROUND AND SATURATE
  // The value is in range when every bit above the limit equals the sign; a round-up at the upper
  // bound is dropped, because it would leave the range.
  wire signed [PRODUCT-2:0] truncated = guarded_q[PRODUCT-1:1];
  wire                      round_up = guarded_q[0] & (sticky_q | truncated[0]);
  wire                      negative = truncated[PRODUCT-2];
  wire [PRODUCT-37:0]       above36 = truncated[PRODUCT-2:35];
  wire [PRODUCT-38:0]       above37 = truncated[PRODUCT-2:36];
  wire [PRODUCT-39:0]       above38 = truncated[PRODUCT-2:37];
  reg                       in_range;
  reg  signed [37:0]        upper;

  always @(*) begin
    case (limit)
      2'd0: begin
        in_range = (above36 == {(PRODUCT-36){1'b0}}) | (above36 == {(PRODUCT-36){1'b1}});
        upper = 38'sh07_ffff_ffff;
      end
      2'd1: begin
        in_range = (above37 == {(PRODUCT-37){1'b0}}) | (above37 == {(PRODUCT-37){1'b1}});
        upper = 38'sh0f_ffff_ffff;
      end
      default: begin
        in_range = (above38 == {(PRODUCT-38){1'b0}}) | (above38 == {(PRODUCT-38){1'b1}});
        upper = 38'sh1f_ffff_ffff;
      end
    endcase
    if (!in_range)
      result = negative ? -upper - 38'sd1 : upper;
    else if (round_up && truncated[37:0] != upper)
      result = truncated[37:0] + 38'sd1;
    else
      result = truncated[37:0];
  end

endmodule
