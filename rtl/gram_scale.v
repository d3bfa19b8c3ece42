// Scales a group's sixteen Gram sums by the reciprocal and the group's shift into Q27.8, one field a cycle.
module gram_scale (
  input  wire         clk,
  input  wire         rst,

  input  wire         load,
  input  wire         load_final,
  input  wire [463:0] sums,
  input  wire [24:0]  recip,
  input  wire [4:0]   recip_shift,

  output wire         write,
  output wire         write_group_last,
  output wire         write_last,
  output wire [34:0]  write_field,
  output wire         write_shift
);

  function [4:0] bit_length;
    input [28:0] value;
    integer i;
    begin
      bit_length = 5'd0;
      for (i = 0; i < 29; i = i + 1) begin
        if (value[i])
          bit_length = i[4:0] + 5'd1;
      end
    end
  endfunction

  // GROUP SHIFT
  // e = max(0, b - L - 27), with b the bit length of the largest diagonal sum. The diagonals are never
  // negative, so the OR of the four has the bit length of the largest. A diagonal sum is below 2^28, so
  // b - L - 27 is at most 1 and e needs one bit.
  wire [28:0]       diagonals = sums[28:0] | sums[57:29] | sums[86:58] | sums[115:87];
  wire signed [6:0] excess = $signed({2'd0, bit_length(diagonals)}) - $signed({2'd0, recip_shift}) - 7'sd27;
  wire              group_shift = ~excess[6] & (excess != 7'sd0);

  // SNAPSHOT
  // Loaded one cycle after a group ends, then shifted out field 0 first.
  reg [463:0] snapshot;
  reg [4:0]   remaining;
  reg [24:0]  scale_recip;
  reg [4:0]   scale_shift;
  reg         scale_exponent;
  reg         scale_final;

  always @(posedge clk) begin
    if (load)
      snapshot <= sums;
    else
      snapshot <= {29'd0, snapshot[463:29]};
  end

  always @(posedge clk) begin
    if (load) begin
      scale_recip <= recip;
      scale_shift <= recip_shift + {4'd0, group_shift};
      scale_exponent <= group_shift;
      scale_final <= load_final;
    end
  end

  always @(posedge clk) begin
    if (rst)
      remaining <= 5'd0;
    else if (load)
      remaining <= 5'd16;
    else if (remaining != 5'd0)
      remaining <= remaining - 5'd1;
  end

  // PARTIAL PRODUCTS
  // The reciprocal is cut into pieces of 7, 6, 6 and 6 bits, so that each
  // multiply is short and the four are summed in the next stage.
  wire signed [28:0] value = snapshot[28:0];
  wire signed [7:0]  recip_3 = {1'b0, scale_recip[24:18]};
  wire signed [6:0]  recip_2 = {1'b0, scale_recip[17:12]};
  wire signed [6:0]  recip_1 = {1'b0, scale_recip[11:6]};
  wire signed [6:0]  recip_0 = {1'b0, scale_recip[5:0]};

  reg signed [36:0] part_3;
  reg signed [35:0] part_2;
  reg signed [35:0] part_1;
  reg signed [35:0] part_0;
  reg               part_valid;
  reg               part_group_last;
  reg               part_last;

  always @(posedge clk) begin
    part_3 <= value * recip_3;
    part_2 <= value * recip_2;
    part_1 <= value * recip_1;
    part_0 <= value * recip_0;
    part_group_last <= remaining == 5'd1;
    part_last <= scale_final & (remaining == 5'd1);
  end

  // PRODUCT
  wire signed [54:0] wide_3 = {{18{part_3[36]}}, part_3};
  wire signed [54:0] wide_2 = {{19{part_2[35]}}, part_2};
  wire signed [54:0] wide_1 = {{19{part_1[35]}}, part_1};
  wire signed [54:0] wide_0 = {{19{part_0[35]}}, part_0};

  reg signed [54:0] product;
  reg               product_valid;
  reg               product_group_last;
  reg               product_last;

  always @(posedge clk) begin
    product <= (wide_3 <<< 18) + (wide_2 <<< 12) + (wide_1 <<< 6) + wide_0;
    product_group_last <= part_group_last;
    product_last <= part_last;
  end

  // NORMALISATION SHIFT
  // The bits shifted out by L + e only matter as a sticky bit for the rounding.
  wire [54:0] lost_mask = ~({55{1'b1}} << scale_shift);

  reg signed [54:0] shifted;
  reg               sticky;
  reg               shifted_valid;
  reg               shifted_group_last;
  reg               shifted_last;

  always @(posedge clk) begin
    shifted <= product >>> scale_shift;
    sticky <= |(product & lost_mask);
    shifted_group_last <= product_group_last;
    shifted_last <= product_last;
  end

  // ROUNDING BY 19 BITS AND SATURATION
  wire        round_up = shifted[18] & ((|shifted[17:0]) | sticky | shifted[19]);
  wire [35:0] rounded = shifted[54:19] + {35'd0, round_up};
  wire        fits = rounded[35] == rounded[34];

  assign write_field = fits ? rounded[34:0] : {rounded[35], {34{~rounded[35]}}};

  always @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
      product_valid <= 1'b0;
      shifted_valid <= 1'b0;
    end else begin
      part_valid <= remaining != 5'd0;
      product_valid <= part_valid;
      shifted_valid <= product_valid;
    end
  end

  assign write = shifted_valid;
  assign write_group_last = shifted_valid & shifted_group_last;
  assign write_last = shifted_valid & shifted_last;
  assign write_shift = scale_exponent;

endmodule
