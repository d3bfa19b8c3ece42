// Staging buffer for one UE's scaled Gram fields and shifts, clock-gated shift registers with its context word.
module gram_staging (
  input  wire          clk,
  input  wire          rst,
  input  wire          scan_en,

  input  wire          shift,
  input  wire [34:0]   field,
  input  wire          group_last,
  input  wire          group_shift,
  input  wire          ctx_load,
  input  wire [89:0]   ctx_in,

  output reg  [2239:0] matrix,
  output reg  [3:0]    shifts,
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
    matrix <= {field, matrix[2239:35]};
  end

  // A group's shift enters with its last field, so group g's sits in bit g after the fourth group.
  always @(posedge gated_clk) begin
    if (group_last)
      shifts <= {group_shift, shifts[3:1]};
  end

  always @(posedge gated_clk) begin
    if (ctx_load)
      ctx <= ctx_in;
  end

endmodule
