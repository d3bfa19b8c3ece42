// Integrated clock gate wrapper, held open while its domain is in reset.
module clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  input  wire rst,
  output wire gated_clk
);

  wire enable_or_reset;

  // Open during reset so synchronous resets reach the gated flops
  assign enable_or_reset = enable | rst;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable_or_reset),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
