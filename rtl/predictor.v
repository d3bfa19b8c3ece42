// Predicts every element of a UE one occasion ahead from its final RLS coefficients.
module predictor (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        rls_out_valid,
  output reg         rls_out_ready,
  input  wire        rls_out_bank,
  input  wire [89:0] rls_out_ctx,
  input  wire [63:0] rls_out_w,
  input  wire [19:0] rls_out_errpow,

  output reg         pred_rd_en,
  output wire        pred_rd_bank,
  output reg  [7:0]  pred_rd_addr,
  input  wire [63:0] pred_rd_data,
  output reg  [1:0]  bank_release,

  output wire        pred_valid,
  input  wire        pred_ready,
  output wire        pred_first,
  output wire        pred_last,
  output wire [23:0] pred_sample,
  output wire [89:0] pred_ctx,
  output wire [19:0] pred_errpow
);

  // UE REGISTERS
  reg        ue_bank;
  reg [89:0] ue_ctx;
  reg [19:0] ue_errpow;
  reg [63:0] coef_re;
  reg [63:0] coef_im;
  reg        busy;

  wire take = rls_out_valid & rls_out_ready;
  wire clk_ue;

  // The UE registers load once a UE, so they take a clock of their own.
  clock_gate u_ue_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .rst         (rst),
    .gated_clk   (clk_ue)
  );

  always @(posedge clk_ue) begin
    if (take) begin
      ue_bank <= rls_out_bank;
      ue_ctx <= rls_out_ctx;
      ue_errpow <= rls_out_errpow;
      coef_re <= rls_out_w;
      coef_im <= rls_out_w;
    end
  end

  assign pred_rd_bank = ue_bank;
  assign pred_ctx = ue_ctx;
  assign pred_errpow = ue_errpow;

  // OUTPUT FIFO STATE
  reg  [25:0] fifo [0:7];
  reg  [2:0]  fifo_wr;
  reg  [2:0]  fifo_rd;
  reg  [3:0]  fifo_count;
  wire [25:0] fifo_head = fifo[fifo_rd];
  wire        pop = pred_valid & pred_ready;
  wire        done = pop & pred_last;

  assign pred_valid = fifo_count != 4'd0;
  assign pred_sample = fifo_head[23:0];
  assign pred_first = fifo_head[24];
  assign pred_last = fifo_head[25];

  // UE OWNERSHIP
  wire busy_next = take | (busy & ~done);

  always @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      rls_out_ready <= 1'b0;
    end else begin
      busy <= busy_next;
      rls_out_ready <= ~busy_next;
    end
  end

  // READ ISSUE
  // A read is decided only against a free FIFO slot, so the pipeline behind
  // the SRAM never has to stop and pred_ready stays off the SRAM pins.
  reg        reading;
  reg  [7:0] next_addr;
  reg  [3:0] credit;
  reg        rd_first;
  reg        rd_last;
  wire       issue = reading & (credit != 4'd0);

  always @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      next_addr <= 8'd0;
      credit <= 4'd8;
      pred_rd_en <= 1'b0;
      rd_first <= 1'b0;
      rd_last <= 1'b0;
    end else begin
      if (take) begin
        reading <= 1'b1;
        next_addr <= 8'd0;
      end else if (issue) begin
        next_addr <= next_addr + 8'd1;
        if (next_addr == 8'd255)
          reading <= 1'b0;
      end
      credit <= credit - {3'd0, issue} + {3'd0, pop};
      pred_rd_en <= issue;
      rd_first <= issue & (next_addr == 8'd0);
      rd_last <= issue & (next_addr == 8'd255);
    end
  end

  always @(posedge clk) begin
    if (issue)
      pred_rd_addr <= next_addr;
  end

  // SRAM RETURN
  reg cap_valid;
  reg cap_first;
  reg cap_last;

  always @(posedge clk) begin
    if (rst) begin
      cap_valid <= 1'b0;
      cap_first <= 1'b0;
      cap_last <= 1'b0;
      bank_release <= 2'b00;
    end else begin
      cap_valid <= pred_rd_en;
      cap_first <= rd_first;
      cap_last <= rd_last;
      bank_release[0] <= cap_valid & cap_last & ~ue_bank;
      bank_release[1] <= cap_valid & cap_last & ue_bank;
    end
  end

  // TAPS
  reg signed [11:0] tap_h1_i;
  reg signed [11:0] tap_h1_q;
  reg signed [11:0] tap_h2_i;
  reg signed [11:0] tap_h2_q;
  reg               tap_valid;
  reg               tap_first;
  reg               tap_last;

  always @(posedge clk) begin
    if (cap_valid) begin
      tap_h1_i <= pred_rd_data[11:0];
      tap_h1_q <= pred_rd_data[27:16];
      tap_h2_i <= pred_rd_data[43:32];
      tap_h2_q <= pred_rd_data[59:48];
    end
  end

  // PRODUCTS
  // The coefficients are held twice, once for the real and once for the
  // imaginary products, to halve the fan-out that starts each multiply.
  wire signed [15:0] re_w1_i = coef_re[15:0];
  wire signed [15:0] re_w1_q = coef_re[31:16];
  wire signed [15:0] re_w2_i = coef_re[47:32];
  wire signed [15:0] re_w2_q = coef_re[63:48];
  wire signed [15:0] im_w1_i = coef_im[15:0];
  wire signed [15:0] im_w1_q = coef_im[31:16];
  wire signed [15:0] im_w2_i = coef_im[47:32];
  wire signed [15:0] im_w2_q = coef_im[63:48];

  reg signed [27:0] prod_re0;
  reg signed [27:0] prod_re1;
  reg signed [27:0] prod_re2;
  reg signed [27:0] prod_re3;
  reg signed [27:0] prod_im0;
  reg signed [27:0] prod_im1;
  reg signed [27:0] prod_im2;
  reg signed [27:0] prod_im3;
  reg               prod_valid;
  reg               prod_first;
  reg               prod_last;

  always @(posedge clk) begin
    prod_re0 <= re_w1_i * tap_h2_i;
    prod_re1 <= re_w1_q * tap_h2_q;
    prod_re2 <= re_w2_i * tap_h1_i;
    prod_re3 <= re_w2_q * tap_h1_q;
    prod_im0 <= im_w1_i * tap_h2_q;
    prod_im1 <= im_w1_q * tap_h2_i;
    prod_im2 <= im_w2_i * tap_h1_q;
    prod_im3 <= im_w2_q * tap_h1_i;
  end

  // PAIR SUMS
  reg signed [28:0] sum_re0;
  reg signed [28:0] sum_re1;
  reg signed [28:0] sum_im0;
  reg signed [28:0] sum_im1;
  reg               sum_valid;
  reg               sum_first;
  reg               sum_last;

  always @(posedge clk) begin
    sum_re0 <= prod_re0 + prod_re1;
    sum_re1 <= prod_re2 + prod_re3;
    sum_im0 <= prod_im0 - prod_im1;
    sum_im1 <= prod_im2 - prod_im3;
  end

  // FULL SUMS
  reg signed [29:0] acc_re;
  reg signed [29:0] acc_im;
  reg               acc_valid;
  reg               acc_first;
  reg               acc_last;

  always @(posedge clk) begin
    acc_re <= sum_re0 + sum_re1;
    acc_im <= sum_im0 + sum_im1;
  end

  // STAGE VALIDS
  always @(posedge clk) begin
    if (rst) begin
      tap_valid <= 1'b0;
      prod_valid <= 1'b0;
      sum_valid <= 1'b0;
      acc_valid <= 1'b0;
    end else begin
      tap_valid <= cap_valid;
      prod_valid <= tap_valid;
      sum_valid <= prod_valid;
      acc_valid <= sum_valid;
    end
  end

  always @(posedge clk) begin
    tap_first <= cap_first;
    tap_last <= cap_last;
    prod_first <= tap_first;
    prod_last <= tap_last;
    sum_first <= prod_first;
    sum_last <= prod_last;
    acc_first <= sum_first;
    acc_last <= sum_last;
  end

  // ROUNDING
  function [11:0] round_sample;
    input [29:0] value;
    reg          up;
    reg   [16:0] rounded;
    begin
      up = value[13] & ((|value[12:0]) | value[14]);
      rounded = {value[29], value[29:14]} + {16'd0, up};
      if (rounded[16:11] == 6'b000000 || rounded[16:11] == 6'b111111)
        round_sample = rounded[11:0];
      else if (rounded[16])
        round_sample = 12'h800;
      else
        round_sample = 12'h7ff;
    end
  endfunction

  wire [11:0] round_re = round_sample(acc_re);
  wire [11:0] round_im = round_sample(acc_im);

  // OUTPUT FIFO
  always @(posedge clk) begin
    if (acc_valid)
      fifo[fifo_wr] <= {acc_last, acc_first, round_im, round_re};
  end

  always @(posedge clk) begin
    if (rst) begin
      fifo_wr <= 3'd0;
      fifo_rd <= 3'd0;
      fifo_count <= 4'd0;
    end else begin
      if (acc_valid)
        fifo_wr <= fifo_wr + 3'd1;
      if (pop)
        fifo_rd <= fifo_rd + 3'd1;
      fifo_count <= fifo_count + {3'd0, acc_valid} - {3'd0, pop};
    end
  end

endmodule
