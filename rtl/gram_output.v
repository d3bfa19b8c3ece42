// Output buffer that the evaluator reads, loaded whole from the staging buffer.
module gram_output (
  input  wire          clk,
  input  wire          rst,
  input  wire          scan_en,

  input  wire          load,
  input  wire [2239:0] matrix_in,
  input  wire [3:0]    shifts_in,
  input  wire [89:0]   ctx_in,

  output reg  [2239:0] matrix,
  output reg  [3:0]    shifts,
  output reg  [89:0]   ctx
);

  wire gated_clk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .rst        (rst),
    .gated_clk  (gated_clk)
  );

  always @(posedge gated_clk) begin
    matrix <= matrix_in;
    shifts <= shifts_in;
    ctx <= ctx_in;
  end

endmodule
