// Two history banks of three occasion SRAMs with one write and two read ports.
module history_buffer (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        hb_wr_en,
  input  wire        hb_wr_bank,
  input  wire [7:0]  hb_wr_addr,
  input  wire [95:0] hb_wr_data,

  input  wire        rls_rd_en,
  input  wire        rls_rd_bank,
  input  wire [7:0]  rls_rd_addr,
  output wire [95:0] rls_rd_data,

  input  wire        pred_rd_en,
  input  wire        pred_rd_bank,
  input  wire [7:0]  pred_rd_addr,
  output wire [63:0] pred_rd_data
);

  // PORT SELECT PER BANK
  // Bank ownership makes the three users exclusive, so the priority order below
  // never decides anything in normal operation.
  wire       write_b0;
  wire       read_a_b0;
  wire       read_b_b0;
  wire       ce_old_b0;
  wire       ce_new_b0;
  wire [7:0] addr_b0;
  wire       write_b1;
  wire       read_a_b1;
  wire       read_b_b1;
  wire       ce_old_b1;
  wire       ce_new_b1;
  wire [7:0] addr_b1;

  assign write_b0 = hb_wr_en & ~hb_wr_bank;
  assign read_a_b0 = rls_rd_en & ~rls_rd_bank;
  assign read_b_b0 = pred_rd_en & ~pred_rd_bank;
  assign ce_old_b0 = write_b0 | read_a_b0;
  assign ce_new_b0 = write_b0 | read_a_b0 | read_b_b0;
  assign addr_b0 = write_b0 ? hb_wr_addr : (read_a_b0 ? rls_rd_addr : pred_rd_addr);

  assign write_b1 = hb_wr_en & hb_wr_bank;
  assign read_a_b1 = rls_rd_en & rls_rd_bank;
  assign read_b_b1 = pred_rd_en & pred_rd_bank;
  assign ce_old_b1 = write_b1 | read_a_b1;
  assign ce_new_b1 = write_b1 | read_a_b1 | read_b_b1;
  assign addr_b1 = write_b1 ? hb_wr_addr : (read_a_b1 ? rls_rd_addr : pred_rd_addr);

  // MACROS
  wire [31:0] rdata_b0_o0;
  wire [31:0] rdata_b0_o1;
  wire [31:0] rdata_b0_o2;
  wire [31:0] rdata_b1_o0;
  wire [31:0] rdata_b1_o1;
  wire [31:0] rdata_b1_o2;

  sram_256x32 u_sram_b0_o0 (
    .clk   (clk),
    .rst   (rst),
    .scan_en (scan_en),
    .ce    (ce_old_b0),
    .we    (write_b0),
    .addr  (addr_b0),
    .wdata (hb_wr_data[31:0]),
    .rdata (rdata_b0_o0)
  );

  sram_256x32 u_sram_b0_o1 (
    .clk   (clk),
    .rst   (rst),
    .scan_en (scan_en),
    .ce    (ce_new_b0),
    .we    (write_b0),
    .addr  (addr_b0),
    .wdata (hb_wr_data[63:32]),
    .rdata (rdata_b0_o1)
  );

  sram_256x32 u_sram_b0_o2 (
    .clk   (clk),
    .rst   (rst),
    .scan_en (scan_en),
    .ce    (ce_new_b0),
    .we    (write_b0),
    .addr  (addr_b0),
    .wdata (hb_wr_data[95:64]),
    .rdata (rdata_b0_o2)
  );

  sram_256x32 u_sram_b1_o0 (
    .clk   (clk),
    .rst   (rst),
    .scan_en (scan_en),
    .ce    (ce_old_b1),
    .we    (write_b1),
    .addr  (addr_b1),
    .wdata (hb_wr_data[31:0]),
    .rdata (rdata_b1_o0)
  );

  sram_256x32 u_sram_b1_o1 (
    .clk   (clk),
    .rst   (rst),
    .scan_en (scan_en),
    .ce    (ce_new_b1),
    .we    (write_b1),
    .addr  (addr_b1),
    .wdata (hb_wr_data[63:32]),
    .rdata (rdata_b1_o1)
  );

  sram_256x32 u_sram_b1_o2 (
    .clk   (clk),
    .rst   (rst),
    .scan_en (scan_en),
    .ce    (ce_new_b1),
    .we    (write_b1),
    .addr  (addr_b1),
    .wdata (hb_wr_data[95:64]),
    .rdata (rdata_b1_o2)
  );

  // READ DATA SELECT
  // The macro outputs arrive late in the cycle after the read, so each user
  // registers this mux output before any arithmetic.
  reg rls_bank_q;
  reg pred_bank_q;

  always @(posedge clk) begin
    if (rst) begin
      rls_bank_q <= 1'b0;
      pred_bank_q <= 1'b0;
    end else begin
      if (rls_rd_en) begin
        rls_bank_q <= rls_rd_bank;
      end
      if (pred_rd_en) begin
        pred_bank_q <= pred_rd_bank;
      end
    end
  end

  assign rls_rd_data = rls_bank_q ? {rdata_b1_o2, rdata_b1_o1, rdata_b1_o0} : {rdata_b0_o2, rdata_b0_o1, rdata_b0_o0};
  assign pred_rd_data = pred_bank_q ? {rdata_b1_o2, rdata_b1_o1} : {rdata_b0_o2, rdata_b0_o1};

endmodule
