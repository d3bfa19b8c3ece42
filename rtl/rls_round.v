// Signed shift right by a given amount with round half to even and saturation.
module rls_round #(
  parameter IN = 41,
  parameter OUT = 24,
  parameter SW = 5
) (
  input  wire signed [IN-1:0]  value,
  input  wire        [SW-1:0]  shift,
  output wire signed [OUT-1:0] result
);

  wire signed [IN-1:0] floor_value;
  wire        [IN-1:0] below_mask;
  wire        [IN-1:0] half_mask;
  wire                 half;
  wire                 sticky;
  wire                 up;
  wire signed [IN:0]   rounded;
  wire                 fits;

  // ROUNDING, SHIFT OF AT LEAST ONE
  assign floor_value = value >>> shift;
  assign below_mask = ({{(IN-1){1'b0}}, 1'b1} << shift) - 1'b1;
  assign half_mask = below_mask ^ (below_mask >> 1);
  assign half = |(value & half_mask);
  assign sticky = |(value & (below_mask >> 1));
  assign up = half & (sticky | floor_value[0]);
  assign rounded = {floor_value[IN-1], floor_value} + {{IN{1'b0}}, up};

  // SATURATION
  assign fits = (rounded[IN:OUT-1] == {(IN-OUT+2){1'b0}}) | (rounded[IN:OUT-1] == {(IN-OUT+2){1'b1}});
  assign result = fits ? rounded[OUT-1:0] : {rounded[IN], {(OUT-1){~rounded[IN]}}};

endmodule
