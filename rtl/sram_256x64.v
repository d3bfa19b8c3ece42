// Single-port 256x64 SRAM wrapper around the kit macro, clocked only in cycles with an access.
module sram_256x64 (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        ce,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [63:0] wdata,
  output wire [63:0] rdata
);

  wire clk_macro;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .rst         (rst),
    .gated_clk   (clk_macro)
  );

  fakeram_256x64 u_macro (
    .clk     (clk_macro),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
