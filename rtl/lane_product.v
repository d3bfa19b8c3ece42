// Pipelined sum of three products, rounded by a pivot exponent and saturated.
module lane_product #(
  parameter WIDTH = 24
) (
  input  wire                    clk,
  input  wire signed [WIDTH-1:0] x0,
  input  wire signed [WIDTH-1:0] y0,
  input  wire signed [WIDTH-1:0] x1,
  input  wire signed [WIDTH-1:0] y1,
  input  wire signed [WIDTH-1:0] x2,
  input  wire signed [WIDTH-1:0] y2,
  input  wire                    add_third,  // 1: + x2*y2, 0: - x2*y2
  input  wire [4:0]              exponent,   // right shift, from 2 to 31
  input  wire [1:0]              limit,      // saturate to 25, 26 or 27 bits
  output reg  signed [26:0]      result
);

  localparam LOW = WIDTH / 2;                // unsigned low half of each y
  localparam HIGH = WIDTH - LOW;             // signed high half
  localparam PART = WIDTH + HIGH;
  localparam SUM = 2 * WIDTH + 2;

  // OPERANDS
  reg signed [WIDTH-1:0] x0_q;
  reg signed [WIDTH-1:0] y0_q;
  reg signed [WIDTH-1:0] x1_q;
  reg signed [WIDTH-1:0] y1_q;
  reg signed [WIDTH-1:0] x2_q;
  reg signed [WIDTH-1:0] y2_q;
  reg                    add_third_q;
  reg [4:0]              shift_q;
  reg [1:0]              limit_q;

  always @(posedge clk) begin
    x0_q <= x0;
    y0_q <= y0;
    x1_q <= x1;
    y1_q <= y1;
    x2_q <= x2;
    y2_q <= y2;
    add_third_q <= add_third;
    shift_q <= exponent - 5'd1;
    limit_q <= limit;
  end

  // HALF PRODUCTS
  // Each product is kept as x*y_high and x*y_low, so that a stage holds a multiplier of half the depth.
  reg signed [PART-1:0] high0_q;
  reg signed [PART-1:0] high1_q;
  reg signed [PART-1:0] high2_q;
  reg signed [PART:0]   low0_q;
  reg signed [PART:0]   low1_q;
  reg signed [PART:0]   low2_q;
  reg                   add_third_p;
  reg [4:0]             shift_p;
  reg [1:0]             limit_p;

  always @(posedge clk) begin
    high0_q <= x0_q * $signed(y0_q[WIDTH-1:LOW]);
    high1_q <= x1_q * $signed(y1_q[WIDTH-1:LOW]);
    high2_q <= x2_q * $signed(y2_q[WIDTH-1:LOW]);
    low0_q <= x0_q * $signed({1'b0, y0_q[LOW-1:0]});
    low1_q <= x1_q * $signed({1'b0, y1_q[LOW-1:0]});
    low2_q <= x2_q * $signed({1'b0, y2_q[LOW-1:0]});
    add_third_p <= add_third_q;
    shift_p <= shift_q;
    limit_p <= limit_q;
  end

  // SUM AND SHIFT
  // The sum is shifted right by exponent - 1 here, leaving the guard bit at bit 0, and the bits below it
  // give the sticky bit.
  wire signed [SUM-1:0] high0 = high0_q;
  wire signed [SUM-1:0] low0 = low0_q;
  wire signed [SUM-1:0] high1 = high1_q;
  wire signed [SUM-1:0] low1 = low1_q;
  wire signed [SUM-1:0] high2 = high2_q;
  wire signed [SUM-1:0] low2 = low2_q;
  wire signed [SUM-1:0] product0 = (high0 <<< LOW) + low0;
  wire signed [SUM-1:0] product1 = (high1 <<< LOW) + low1;
  wire signed [SUM-1:0] product2 = (high2 <<< LOW) + low2;
  wire signed [SUM-1:0] sum = add_third_p ? product0 - product1 + product2 : product0 - product1 - product2;
  wire signed [SUM-1:0] guarded = sum >>> shift_p;
  wire        [SUM-1:0] below = ~({SUM{1'b1}} << shift_p);
  wire                  sticky = |(sum & below);

  reg signed [SUM-1:0] guarded_q;
  reg                  sticky_q;
  reg [1:0]            limit_s;

  always @(posedge clk) begin
    guarded_q <= guarded;
    sticky_q <= sticky;
    limit_s <= limit_p;
  end

  // ROUND AND SATURATE
  // The value is in range when every bit above the limit equals the sign; a round-up at the upper
  // bound is dropped, because it would leave the range.
  wire signed [SUM-2:0] truncated = guarded_q[SUM-1:1];
  wire                  round_up = guarded_q[0] & (sticky_q | truncated[0]);
  wire                  negative = truncated[SUM-2];
  wire [SUM-26:0]       above25 = truncated[SUM-2:24];
  wire [SUM-27:0]       above26 = truncated[SUM-2:25];
  wire [SUM-28:0]       above27 = truncated[SUM-2:26];
  reg                   in_range;
  reg  signed [26:0]    upper;

  always @(*) begin
    case (limit_s)
      2'd0: begin
        in_range = (above25 == {(SUM-25){1'b0}}) | (above25 == {(SUM-25){1'b1}});
        upper = 27'sd16777215;
      end
      2'd1: begin
        in_range = (above26 == {(SUM-26){1'b0}}) | (above26 == {(SUM-26){1'b1}});
        upper = 27'sd33554431;
      end
      default: begin
        in_range = (above27 == {(SUM-27){1'b0}}) | (above27 == {(SUM-27){1'b1}});
        upper = 27'sd67108863;
      end
    endcase
    if (!in_range)
      result = negative ? -upper - 27'sd1 : upper;
    else if (round_up && truncated[26:0] != upper)
      result = truncated[26:0] + 27'sd1;
    else
      result = truncated[26:0];
  end

endmodule
