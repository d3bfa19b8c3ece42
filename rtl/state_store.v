// RLS state of 256 UEs in three single-port SRAMs, with a valid map cleared by reset.
module state_store (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         rd_en,
  input  wire         wr_en,
  input  wire [7:0]   addr,
  input  wire [191:0] wdata,
  output wire [191:0] rdata,
  output reg          rd_valid
);

  reg  [255:0] valid_map;
  wire         access;

  assign access = rd_en | wr_en;

  // STATE WORDS
  sram_256x64 u_word0 (
    .clk   (clk),
    .rst   (rst),
    .scan_en (scan_en),
    .ce    (access),
    .we    (wr_en),
    .addr  (addr),
    .wdata (wdata[63:0]),
    .rdata (rdata[63:0])
  );

  sram_256x64 u_word1 (
    .clk   (clk),
    .rst   (rst),
    .scan_en (scan_en),
    .ce    (access),
    .we    (wr_en),
    .addr  (addr),
    .wdata (wdata[127:64]),
    .rdata (rdata[127:64])
  );

  sram_256x64 u_word2 (
    .clk   (clk),
    .rst   (rst),
    .scan_en (scan_en),
    .ce    (access),
    .we    (wr_en),
    .addr  (addr),
    .wdata (wdata[191:128]),
    .rdata (rdata[191:128])
  );

  // VALID MAP
  // Its 256 flops load only on a state write, so they take a clock of their own.
  wire clk_map;

  clock_gate u_map_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (scan_en),
    .rst         (rst),
    .gated_clk   (clk_map)
  );

  always @(posedge clk_map) begin
    if (rst) begin
      valid_map <= 256'd0;
    end else if (wr_en) begin
      valid_map[addr] <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
    end else if (rd_en) begin
      rd_valid <= valid_map[addr];
    end
  end

endmodule
