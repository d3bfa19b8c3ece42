// Two-stage log2 of a positive integer by leading-one normalisation and an interpolated table.
module lane_log (
  input  wire        clk,
  input  wire [37:0] value,
  input  wire [2:0]  scale,            // gives L(2^scale value)
  output wire [17:0] logarithm_base,   // the logarithm is the sum of these three, two cycles after value
  output wire [6:0]  logarithm_step,
  output wire        logarithm_round
);

  // NORMALISE
  // Only the 16 bits below the leading one are read, so the lower bits of a value above 2^26 drop out as
  // L defines.
  reg [5:0]  leading;
  reg [37:0] normalised;
  integer    i;

  always @(*) begin
    leading = 6'd0;
    for (i = 0; i < 38; i = i + 1) begin
      if (value[i])
        leading = i[5:0];
    end
    normalised = value << (6'd37 - leading);
  end

  reg [5:0] exponent_q;
  reg [5:0] index_q;
  reg [9:0] fraction_q;

  always @(posedge clk) begin
    exponent_q <= leading + {3'd0, scale};
    index_q <= normalised[36:31];
    fraction_q <= normalised[30:21];
  end

  // TABLE
  // base[i] = round(4096 * log2(1 + i/64)), slope[i] = base[i+1] - base[i]
  reg [11:0] base;
  reg [6:0]  slope;

  always @(*) begin
    case (index_q)
      6'd0:    base = 12'd0;
      6'd1:    base = 12'd92;
      6'd2:    base = 12'd182;
      6'd3:    base = 12'd271;
      6'd4:    base = 12'd358;
      6'd5:    base = 12'd445;
      6'd6:    base = 12'd530;
      6'd7:    base = 12'd613;
      6'd8:    base = 12'd696;
      6'd9:    base = 12'd778;
      6'd10:   base = 12'd858;
      6'd11:   base = 12'd937;
      6'd12:   base = 12'd1016;
      6'd13:   base = 12'd1093;
      6'd14:   base = 12'd1169;
      6'd15:   base = 12'd1244;
      6'd16:   base = 12'd1319;
      6'd17:   base = 12'd1392;
      6'd18:   base = 12'd1465;
      6'd19:   base = 12'd1536;
      6'd20:   base = 12'd1607;
      6'd21:   base = 12'd1677;
      6'd22:   base = 12'd1746;
      6'd23:   base = 12'd1814;
      6'd24:   base = 12'd1882;
      6'd25:   base = 12'd1949;
      6'd26:   base = 12'd2015;
      6'd27:   base = 12'd2080;
      6'd28:   base = 12'd2145;
      6'd29:   base = 12'd2208;
      6'd30:   base = 12'd2272;
      6'd31:   base = 12'd2334;
      6'd32:   base = 12'd2396;
      6'd33:   base = 12'd2457;
      6'd34:   base = 12'd2518;
      6'd35:   base = 12'd2578;
      6'd36:   base = 12'd2637;
      6'd37:   base = 12'd2696;
      6'd38:   base = 12'd2754;
      6'd39:   base = 12'd2812;
      6'd40:   base = 12'd2869;
      6'd41:   base = 12'd2926;
      6'd42:   base = 12'd2982;
      6'd43:   base = 12'd3037;
      6'd44:   base = 12'd3092;
      6'd45:   base = 12'd3146;
      6'd46:   base = 12'd3200;
      6'd47:   base = 12'd3254;
      6'd48:   base = 12'd3307;
      6'd49:   base = 12'd3359;
      6'd50:   base = 12'd3412;
      6'd51:   base = 12'd3463;
      6'd52:   base = 12'd3514;
      6'd53:   base = 12'd3565;
      6'd54:   base = 12'd3615;
      6'd55:   base = 12'd3665;
      6'd56:   base = 12'd3715;
      6'd57:   base = 12'd3764;
      6'd58:   base = 12'd3812;
      6'd59:   base = 12'd3861;
      6'd60:   base = 12'd3908;
      6'd61:   base = 12'd3956;
      6'd62:   base = 12'd4003;
      default: base = 12'd4050;
    endcase
  end

  always @(*) begin
    case (index_q)
      6'd0:    slope = 7'd92;
      6'd1:    slope = 7'd90;
      6'd2:    slope = 7'd89;
      6'd3:    slope = 7'd87;
      6'd4:    slope = 7'd87;
      6'd5:    slope = 7'd85;
      6'd6:    slope = 7'd83;
      6'd7:    slope = 7'd83;
      6'd8:    slope = 7'd82;
      6'd9:    slope = 7'd80;
      6'd10:   slope = 7'd79;
      6'd11:   slope = 7'd79;
      6'd12:   slope = 7'd77;
      6'd13:   slope = 7'd76;
      6'd14:   slope = 7'd75;
      6'd15:   slope = 7'd75;
      6'd16:   slope = 7'd73;
      6'd17:   slope = 7'd73;
      6'd18:   slope = 7'd71;
      6'd19:   slope = 7'd71;
      6'd20:   slope = 7'd70;
      6'd21:   slope = 7'd69;
      6'd22:   slope = 7'd68;
      6'd23:   slope = 7'd68;
      6'd24:   slope = 7'd67;
      6'd25:   slope = 7'd66;
      6'd26:   slope = 7'd65;
      6'd27:   slope = 7'd65;
      6'd28:   slope = 7'd63;
      6'd29:   slope = 7'd64;
      6'd30:   slope = 7'd62;
      6'd31:   slope = 7'd62;
      6'd32:   slope = 7'd61;
      6'd33:   slope = 7'd61;
      6'd34:   slope = 7'd60;
      6'd35:   slope = 7'd59;
      6'd36:   slope = 7'd59;
      6'd37:   slope = 7'd58;
      6'd38:   slope = 7'd58;
      6'd39:   slope = 7'd57;
      6'd40:   slope = 7'd57;
      6'd41:   slope = 7'd56;
      6'd42:   slope = 7'd55;
      6'd43:   slope = 7'd55;
      6'd44:   slope = 7'd54;
      6'd45:   slope = 7'd54;
      6'd46:   slope = 7'd54;
      6'd47:   slope = 7'd53;
      6'd48:   slope = 7'd52;
      6'd49:   slope = 7'd53;
      6'd50:   slope = 7'd51;
      6'd51:   slope = 7'd51;
      6'd52:   slope = 7'd51;
      6'd53:   slope = 7'd50;
      6'd54:   slope = 7'd50;
      6'd55:   slope = 7'd50;
      6'd56:   slope = 7'd49;
      6'd57:   slope = 7'd48;
      6'd58:   slope = 7'd49;
      6'd59:   slope = 7'd47;
      6'd60:   slope = 7'd48;
      6'd61:   slope = 7'd47;
      6'd62:   slope = 7'd47;
      default: slope = 7'd46;
    endcase
  end

  // Only the bits from the half upward are kept of the slope product, with the rest as a sticky bit.
  wire [16:0] product = slope * fraction_q;

  reg [5:0]  exponent_t;
  reg [11:0] base_q;
  reg [7:0]  step_q;
  reg        sticky_q;

  always @(posedge clk) begin
    exponent_t <= exponent_q;
    base_q <= base;
    step_q <= product[16:9];
    sticky_q <= |product[8:0];
  end

  // INTERPOLATE
  // The table value is below 4096, so the exponent is placed above it without an adder. The sum and the
  // rounding of the step are left to the lane, which adds them into its partial sum in one adder.
  assign logarithm_base = {exponent_t, base_q};
  assign logarithm_step = step_q[7:1];
  assign logarithm_round = step_q[0] & (sticky_q | step_q[1]);

endmodule
