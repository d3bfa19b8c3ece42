// Normalised reciprocal of noise plus error power by a sequential restoring divider.
module gram_recip (
  input  wire        clk,
  input  wire        rst,

  input  wire        start,
  input  wire [15:0] noise_var,
  input  wire [19:0] errpow,

  output reg  [24:0] recip,
  output reg  [4:0]  recip_shift
);

  localparam IDLE = 2'd0;
  localparam SUM = 2'd1;
  localparam NORMALISE = 2'd2;
  localparam DIVIDE = 2'd3;

  reg  [1:0]  state;
  reg  [20:0] divisor;
  reg  [4:0]  shift;
  reg  [20:0] remainder;
  reg  [23:0] quotient;
  reg  [4:0]  steps;
  reg  [15:0] noise;

  // SIGMA2
  // The inputs are captured first and added in the next cycle.
  wire [20:0] sum = divisor + {5'd0, noise};
  wire [20:0] sigma2 = (sum == 21'd0) ? 21'd1 : sum;

  // DIVIDER STEP
  wire [21:0] trial = {remainder, 1'b1};
  wire [21:0] difference = trial - {1'b0, divisor};
  wire        quotient_bit = ~difference[21];

  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (start)
            state <= SUM;
        SUM:
          state <= NORMALISE;
        NORMALISE:
          if (divisor[20])
            state <= DIVIDE;
        DIVIDE:
          if (steps == 5'd1)
            state <= IDLE;
      endcase
    end
  end

  always @(posedge clk) begin
    if (state == IDLE) begin
      divisor <= {1'b0, errpow};
      noise <= noise_var;
      shift <= 5'd20;
      remainder <= 21'h0fffff;
      steps <= 5'd25;
    end else if (state == SUM) begin
      divisor <= sigma2;
    end else if (state == NORMALISE) begin
      if (~divisor[20]) begin
        divisor <= {divisor[19:0], 1'b0};
        shift <= shift - 5'd1;
      end
    end else begin
      remainder <= quotient_bit ? difference[20:0] : trial[20:0];
      quotient <= {quotient[22:0], quotient_bit};
      steps <= steps - 5'd1;
    end
  end

  // RESULT
  // Written only when the last quotient bit is known, so the previous UE's
  // reciprocal stays in place while the new one is being formed.
  always @(posedge clk) begin
    if ((state == DIVIDE) & (steps == 5'd1)) begin
      recip <= {quotient, quotient_bit};
      recip_shift <= shift;
    end
  end

endmodule
