// Two-stage Re(x^H Gs y) + offset for codebook columns x, y with entries in {0, 1, j, -1, -j}.
module lane_form (
  input  wire               clk,
  input  wire [383:0]       group,       // 16 fields of 24 bits, one cycle after the columns
  input  wire [11:0]        x_column,    // entry p in bits 3p+2:3p, {nonzero, quadrant}
  input  wire [11:0]        y_column,
  input  wire               rotate,      // use j*x in place of x
  input  wire [12:0]        offset,      // added in units of 2^-8
  output reg  signed [28:0] sum_q
);

  // ENTRY DECODE
  wire [3:0] x_nonzero;
  wire [3:0] y_nonzero;
  wire [7:0] x_quadrant;
  wire [7:0] y_quadrant;

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_entry
      assign x_nonzero[p] = x_column[3*p+2];
      assign y_nonzero[p] = y_column[3*p+2];
      assign x_quadrant[2*p+1:2*p] = x_column[3*p+1:3*p] + {1'b0, rotate};
      assign y_quadrant[2*p+1:2*p] = y_column[3*p+1:3*p];
    end
  endgenerate

  // Product conj(x_p) y_q as {real[1:0], imag[1:0]}, each -1, 0 or 1
  function [3:0] product;
    input       nonzero;
    input [1:0] difference;
    begin
      if (!nonzero)
        product = 4'b0000;
      else if (difference == 2'd0)
        product = 4'b0100;
      else if (difference == 2'd1)
        product = 4'b0001;
      else if (difference == 2'd2)
        product = 4'b1100;
      else
        product = 4'b0011;
    end
  endfunction

  // Field times a coefficient in -2..2, inverted when negative; the +1 goes in a separate count
  function [26:0] weighted;
    input signed [2:0]  coefficient;
    input signed [23:0] field;
    reg signed [26:0] magnitude;
    begin
      if (coefficient == 3'sd2 || coefficient == -3'sd2)
        magnitude = {{2{field[23]}}, field, 1'b0};
      else if (coefficient == 3'sd0)
        magnitude = 27'sd0;
      else
        magnitude = {{3{field[23]}}, field};
      weighted = coefficient[2] ? ~magnitude : magnitude;
    end
  endfunction

  // COEFFICIENTS
  // Diagonal field p takes Re(conj(x_p) y_p). Pair p<q with Gs_pq = a + jb: a takes Re(u) + Re(w) and
  // b takes Im(w) - Im(u), with u = conj(x_p) y_q and w = conj(x_q) y_p.
  reg [3:0]  u;
  reg [3:0]  w;
  reg [47:0] coefficients;                   // field i in bits 3i+2:3i, signed
  integer    i;
  integer    j;
  integer    k;

  always @(*) begin
    for (i = 0; i < 4; i = i + 1) begin
      u = product(x_nonzero[i] & y_nonzero[i], y_quadrant[2*i +: 2] - x_quadrant[2*i +: 2]);
      coefficients[3*i +: 3] = {u[3], u[3:2]};
    end
    k = 4;
    for (i = 0; i < 3; i = i + 1) begin
      for (j = i + 1; j < 4; j = j + 1) begin
        u = product(x_nonzero[i] & y_nonzero[j], y_quadrant[2*j +: 2] - x_quadrant[2*i +: 2]);
        w = product(x_nonzero[j] & y_nonzero[i], y_quadrant[2*i +: 2] - x_quadrant[2*j +: 2]);
        coefficients[3*k +: 3] = {u[3], u[3:2]} + {w[3], w[3:2]};
        coefficients[3*k+3 +: 3] = {w[1], w[1:0]} - {u[1], u[1:0]};
        k = k + 2;
      end
    end
  end

  reg [47:0] coefficients_q;
  reg [12:0] offset_q;

  always @(posedge clk) begin
    coefficients_q <= coefficients;
    offset_q <= offset;
  end

  // SUM
  reg signed [26:0] term;
  reg signed [28:0] total;
  reg        [4:0]  negatives;
  integer           n;

  always @(*) begin
    total = {16'd0, offset_q};
    negatives = 5'd0;
    for (n = 0; n < 16; n = n + 1) begin
      term = weighted(coefficients_q[3*n +: 3], group[24*n +: 24]);
      total = total + {{2{term[26]}}, term};
      negatives = negatives + {4'd0, coefficients_q[3*n+2]};
    end
    total = total + {24'd0, negatives};
  end

  always @(posedge clk) begin
    sum_q <= total;
  end

endmodule
