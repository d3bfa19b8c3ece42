// Two-stage Re(x^H Gs y) + offset for codebook columns x, y with entries in {0, 1, j, -1, -j}.
module lane_form (
  input  wire               clk,
  input  wire [559:0]       group,       // 16 fields of 35 bits, one cycle after the columns
  input  wire [11:0]        x_column,    // entry p in bits 3p+2:3p, {nonzero, quadrant}
  input  wire [11:0]        y_column,
  input  wire               rotate,      // use j*x in place of x
  input  wire [14:0]        offset,      // LSB 2^-10, one cycle after the columns
  output reg  signed [41:0] sum_q        // LSB 2^-10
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

  // Field times a coefficient {negative, two, one}, inverted when negative, and with its sign bit inverted
  // so that the row needs no sign extension. The sum adds the +1 of each negative row.
  function [35:0] weighted;
    input [2:0]  coefficient;
    input [34:0] field;
    reg   [35:0] row;
    begin
      if (coefficient[1])
        row = {field, 1'b0};
      else if (coefficient[0])
        row = {field[34], field};
      else
        row = 36'd0;
      row = row ^ {36{coefficient[2]}};
      weighted = {~row[35], row[34:0]};
    end
  endfunction

  // COEFFICIENTS
  // Diagonal field p takes Re(conj(x_p) y_p). Pair p<q with Gs_pq = a + jb: a takes Re(u) + Re(w) and
  // b takes Im(w) - Im(u), with u = conj(x_p) y_q and w = conj(x_q) y_p.
  reg [3:0]  u;
  reg [3:0]  w;
  reg [47:0] coefficients;                   // field i in bits 3i+2:3i, signed
  reg [47:0] selects;                        // field i in bits 3i+2:3i, {negative, two, one}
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
    for (i = 0; i < 16; i = i + 1)
      selects[3*i +: 3] = {coefficients[3*i+2], coefficients[3*i+1] & ~coefficients[3*i], coefficients[3*i]};
  end

  reg [47:0] coefficients_q;

  always @(posedge clk) begin
    coefficients_q <= selects;
  end

  // SUM
  // The 16 inverted sign bits add 16 times 2^35, and a further 2^39 takes that back modulo 2^40. The
  // fields have LSB 2^-8, so the two lowest bits of the offset pass beside the sum.
  reg [39:0] total;
  integer    n;

  always @(*) begin
    total = {1'b1, 26'd0, offset[14:2]};
    for (n = 0; n < 16; n = n + 1) begin
      total = total + {4'd0, weighted(coefficients_q[3*n +: 3], group[35*n +: 35])};
      total = total + {39'd0, coefficients_q[3*n+2]};
    end
  end

  always @(posedge clk) begin
    sum_q <= {total, offset[1:0]};
  end

endmodule
