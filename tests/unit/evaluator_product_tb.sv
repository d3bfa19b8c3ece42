`timescale 1ns/1ps

module evaluator_product_tb;

  parameter WIDTH = 36;

  localparam CASES = 200000;
  localparam LATENCY = 3;

  reg clk = 1'b0;

  always #0.4705 clk = ~clk;

  // UNIT
  reg  signed [WIDTH-1:0] x0;
  reg  signed [WIDTH-1:0] y0;
  reg  signed [WIDTH-1:0] x1;
  reg  signed [WIDTH-1:0] y1;
  reg  signed [WIDTH-1:0] x2;
  reg  signed [WIDTH-1:0] y2;
  reg                     add_third;
  reg  [5:0]              exponent;
  reg  [1:0]              limit;
  wire signed [37:0]      result;

  lane_product #(
    .WIDTH (WIDTH)
  ) u_product (
    .clk       (clk),
    .x0        (x0),
    .y0        (y0),
    .x1        (x1),
    .y1        (y1),
    .x2        (x2),
    .y2        (y2),
    .add_third (add_third),
    .exponent  (exponent),
    .limit     (limit),
    .result    (result)
  );

  // REFERENCE
  // round((x0 y0 - x1 y1 +- x2 y2) / 2^exponent), half to even, saturated to 36 + limit bits
  function signed [37:0] reference(input signed [WIDTH-1:0] a0, input signed [WIDTH-1:0] b0,
                                   input signed [WIDTH-1:0] a1, input signed [WIDTH-1:0] b1,
                                   input signed [WIDTH-1:0] a2, input signed [WIDTH-1:0] b2,
                                   input plus, input [5:0] shift, input [1:0] bits);
    reg signed [127:0] sum;
    reg signed [127:0] quotient;
    reg signed [127:0] remainder;
    reg signed [127:0] half;
    reg signed [127:0] upper;
    begin
      sum = 128'sd0 + a0 * b0 - a1 * b1;
      sum = plus ? sum + a2 * b2 : sum - a2 * b2;
      quotient = sum >>> shift;
      remainder = sum - (quotient <<< shift);
      half = 128'sd1 <<< (shift - 1);
      if (remainder > half || (remainder == half && quotient[0]))
        quotient = quotient + 128'sd1;
      upper = (128'sd1 <<< (35 + bits)) - 128'sd1;
      if (quotient > upper)
        quotient = upper;
      else if (quotient < -upper - 128'sd1)
        quotient = -upper - 128'sd1;
      reference = quotient[37:0];
    end
  endfunction

  // Extremes, small values, values of random length and full-width values, in about equal shares
  function signed [WIDTH-1:0] operand(input integer kind);
    reg [63:0] bits;
    begin
      bits = {$urandom, $urandom};
      case (kind)
        0:       operand = {1'b1, {(WIDTH-1){1'b0}}};
        1:       operand = {1'b0, {(WIDTH-1){1'b1}}};
        2:       operand = {WIDTH{bits[0]}};
        3:       operand = $signed(bits[7:0]);
        4:       operand = $signed(bits[WIDTH-1:0]) >>> $urandom_range(WIDTH - 1, 0);
        default: operand = bits[WIDTH-1:0];
      endcase
    end
  endfunction

  // Whether the exact sum fits in 2 WIDTH bits, which exponent 1 needs because the unit does not shift it
  function unshifted_fits(input signed [WIDTH-1:0] a0, input signed [WIDTH-1:0] b0,
                          input signed [WIDTH-1:0] a1, input signed [WIDTH-1:0] b1,
                          input signed [WIDTH-1:0] a2, input signed [WIDTH-1:0] b2, input plus);
    reg signed [127:0] sum;
    begin
      sum = 128'sd0 + a0 * b0 - a1 * b1;
      sum = plus ? sum + a2 * b2 : sum - a2 * b2;
      unshifted_fits = sum >= -(128'sd1 <<< (2 * WIDTH - 1)) && sum < (128'sd1 <<< (2 * WIDTH - 1));
    end
  endfunction

  // STIMULUS AND CHECK
  // Operands go in at one falling edge; their result is read, with its limit, three falling edges later.
  reg signed [37:0] expected [0:LATENCY];
  reg [1:0]         limits [0:LATENCY];
  integer           errors = 0;
  integer           single = 0;         // cases with exponent 1
  integer           first_kind;
  integer           last_kind;
  integer           n;
  integer           k;

  initial begin
    for (n = 0; n < CASES + LATENCY; n = n + 1) begin
      @(negedge clk);
      for (k = LATENCY; k > 0; k = k - 1) begin
        expected[k] = expected[k-1];
        limits[k] = limits[k-1];
      end
      limit = limits[LATENCY];
      #0.1;
      if (n >= LATENCY && result !== expected[LATENCY]) begin
        if (errors < 10)
          $display("ERROR: case %0d result %0d, expected %0d", n - LATENCY, result, expected[LATENCY]);
        errors = errors + 1;
      end
      // The unit takes exponent 1 only with a sum inside 2 WIDTH bits, so such a case draws its operands
      // again until the sum fits. Half of these take short operands, so that their results are rounded
      // and not only saturated. The lane gives exponents from 5 up.
      exponent = $urandom_range(37, 1);
      first_kind = (exponent == 6'd1 && $urandom_range(1, 0)) ? 3 : 0;
      last_kind = (first_kind == 3) ? 4 : 7;
      do begin
        x0 = operand($urandom_range(last_kind, first_kind));
        y0 = operand($urandom_range(last_kind, first_kind));
        x1 = operand($urandom_range(last_kind, first_kind));
        y1 = operand($urandom_range(last_kind, first_kind));
        x2 = operand($urandom_range(last_kind, first_kind));
        y2 = operand($urandom_range(last_kind, first_kind));
        add_third = $urandom_range(1, 0);
      end while (exponent == 6'd1 && !unshifted_fits(x0, y0, x1, y1, x2, y2, add_third));
      if (n < CASES && exponent == 6'd1)
        single = single + 1;
      limits[0] = $urandom_range(2, 0);
      expected[0] = reference(x0, y0, x1, y1, x2, y2, add_third, exponent, limits[0]);
    end
    $display("WIDTH %0d: %0d cases, %0d with exponent 1, %0d errors", WIDTH, CASES, single, errors);
    if (single < CASES / 64) begin
      $display("ERROR: too few cases with exponent 1");
      errors = errors + 1;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
