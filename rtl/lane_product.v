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

  // Rows of x times the digits, modulo 2^SUM. Each row has its sign bit inverted and constant ones above
  // it, which stand for the sign extension of every row, so no row needs it. The +1 of a negative row goes
  // into a free bit of the row after it. That of the last digit has no free bit and is added with the sum.
  function [DIGITS*SUM-1:0] partials;
    input [WIDTH-1:0]    x;
    input [3*DIGITS-1:0] digits;
    reg   [WIDTH:0]      row;
    reg   [SUM-1:0]      placed;
    integer              i;
    begin
      for (i = 0; i < DIGITS; i = i + 1) begin
        if (digits[3*i+1])
          row = {x, 1'b0};
        else if (digits[3*i])
          row = {x[WIDTH-1], x};
        else
          row = {(WIDTH+1){1'b0}};
        row = row ^ {(WIDTH+1){digits[3*i+2]}};
        if (i == 0)
          placed = {{(SUM-WIDTH-3){1'b0}}, ~row[WIDTH], row[WIDTH], row[WIDTH], row[WIDTH-1:0]};
        else if (i < DIGITS - 1)
          placed = {{(SUM-WIDTH-2){1'b0}}, 1'b1, ~row[WIDTH], row[WIDTH-1:0]} << (2 * i);
        else
          placed = {{(SUM-WIDTH-3){1'b0}}, 2'b11, ~row[WIDTH], row[WIDTH-1:0]} << (2 * i);
        if (i > 0)
          placed[2*i-2] = digits[3*i-1];
        partials[SUM*i +: SUM] = placed;
      end
    end
  endfunction

  // Rows to a sum and a carry row by layers of 3:2 counters on whole rows, three rows at a time
  function [2*SUM-1:0] compress;
    input [DIGITS*SUM-1:0] rows;
    reg   [DIGITS*SUM-1:0] layer;
    reg   [DIGITS*SUM-1:0] next;
    reg   [SUM-1:0]        a;
    reg   [SUM-1:0]        b;
    reg   [SUM-1:0]        c;
    integer                count;
    integer                kept;
    integer                i;
    integer                n;
    begin
      layer = rows;
      count = DIGITS;
      for (n = 0; n < DIGITS; n = n + 1) begin
        if (count > 2) begin
          next = {(DIGITS*SUM){1'b0}};
          kept = 0;
          for (i = 0; i < DIGITS; i = i + 1) begin
            if (i % 3 == 0 && i + 2 < count) begin
              a = layer[SUM*i +: SUM];
              b = layer[SUM*(i+1) +: SUM];
              c = layer[SUM*(i+2) +: SUM];
              next[SUM*kept +: SUM] = a ^ b ^ c;
              next[SUM*(kept+1) +: SUM] = ((a & b) | (a & c) | (b & c)) << 1;
              kept = kept + 2;
            end else if (i >= count - count % 3 && i < count) begin
              next[SUM*kept +: SUM] = layer[SUM*i +: SUM];
              kept = kept + 1;
            end
          end
          layer = next;
          count = kept;
        end
      end
      compress = layer[2*SUM-1:0];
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
  // Each product is left as a sum and a carry row, with no carry propagation in this stage. A few low bits
  // of the carry rows (and at WIDTH 38 the top bit of the sum rows) are constant, and they stay as
  // registers, because synthesis keeps every register of the RTL.
  reg [SUM-1:0] product0_sum_q;
  reg [SUM-1:0] product0_carry_q;
  reg [SUM-1:0] product1_sum_q;
  reg [SUM-1:0] product1_carry_q;
  reg [SUM-1:0] product2_sum_q;
  reg [SUM-1:0] product2_carry_q;
  reg [2:0]     negative_p;                  // the last digits' +1, at bit WIDTH - 2
  reg [5:0]     shift_p;

  always @(posedge clk) begin
    {product0_carry_q, product0_sum_q} <= compress(partials(x0_q, digits0_q));
    {product1_carry_q, product1_sum_q} <= compress(partials(x1_q, digits1_q));
    {product2_carry_q, product2_sum_q} <= compress(partials(x2_q, digits2_q));
    negative_p <= {digits2_q[3*DIGITS-1], digits1_q[3*DIGITS-1], digits0_q[3*DIGITS-1]};
    shift_p <= shift_q;
  end

  // SUM
  wire [1:0]           negatives = {1'b0, negative_p[0]} + {1'b0, negative_p[1]} + {1'b0, negative_p[2]};
  reg signed [SUM-1:0] sum_q;
  reg        [5:0]     shift_s;

  always @(posedge clk) begin
    sum_q <= product0_sum_q + product0_carry_q + product1_sum_q + product1_carry_q + product2_sum_q +
             product2_carry_q + ({{(SUM-2){1'b0}}, negatives} << (WIDTH - 2));
    shift_s <= shift_p;
  end

  // SHIFT, ROUND AND SATURATE
  // The sum is shifted right by exponent - 1, leaving the guard bit at bit 0, and the bits below it give
  // the sticky bit. The shift is at least 1, so the shifted sum fits in PRODUCT bits.
  wire signed [SUM-1:0]     guarded = sum_q >>> shift_s;
  wire        [SUM-1:0]     below = ~({SUM{1'b1}} << shift_s);
  wire                      sticky = |(sum_q & below);

  // The value is in range when every bit above the limit equals the sign; a round-up at the upper
  // bound is dropped, because it would leave the range.
  wire signed [PRODUCT-2:0] truncated = guarded[PRODUCT-1:1];
  wire                      round_up = guarded[0] & (sticky | truncated[0]);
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
