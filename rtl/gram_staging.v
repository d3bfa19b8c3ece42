// Staging buffer for one UE's scaled Gram fields, a clock-gated shift register with its context word.
module gram_staging (
  input  wire          clk,
  input  wire          rst,
  input  wire          scan_en,

  input  wire          shift,
  input  wire [23:0]   field,
  input  wire          ctx_load,
  input  wire [89:0]   ctx_in,

  output reg  [1535:0] matrix,
  output reg  [89:0]   ctx
);

  wire gated_clk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (shift | ctx_load),
    .test_enable(scan_en),
    .rst        (rst),
    .gated_clk  (gated_clk)
  );

  // The context load also shifts the fields once. The UE's 64 field writes
  // follow it, so every field is overwritten before the buffer is copied.
  always @(posedge gated_clk) begin
    matrix <= {field, matrix[1535:24]};
  end

  always @(posedge gated_clk) begin
    if (ctx_load)
      ctx <= ctx_in;
  end

endmodule
