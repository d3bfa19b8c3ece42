`timescale 1ps/1ps

module reset_x_tb;

  reg         clk = 1'b0;
  reg         cfg_clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         cfg_rst_n = 1'b0;

  wire        s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  wire        s_axil_awready;
  wire        s_axil_wready;
  wire [1:0]  s_axil_bresp;
  wire        s_axil_bvalid;
  wire        s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0]  s_axil_rresp;
  wire        s_axil_rvalid;
  wire [15:0] scan_out;

  // CLOCKS
  // cfg_clk rises on every second clk rising edge
  always #470 clk = ~clk;

  initial begin
    #470;
    forever begin
      cfg_clk = 1'b1;
      #941;
      cfg_clk = 1'b0;
      #941;
    end
  end

  // Every input is held at a known idle value; only the flops start unknown
  boldo_rsel dut (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .s_axis_tdata   (96'd0),
    .s_axis_tuser   (27'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (1'b1),
    .s_axil_awaddr  (8'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (8'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1)
  );

  wire [26:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready,
                         s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp,
                         scan_out};

  integer cycle;
  integer unknown;

  // RESET, THEN WATCH
  // Both pins low for 8 cfg_clk periods, then 64 clk cycles of idle traffic
  initial begin
    unknown = 0;
    repeat (16) @(posedge clk);
    #100;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (6) @(posedge clk);
    for (cycle = 0; cycle < 64; cycle = cycle + 1) begin
      @(negedge clk);
      if ($isunknown(control)) begin
        unknown = unknown + 1;
        if (unknown <= 8)
          $display("XCHECK unknown control output %b at cycle %0d after release", control, cycle);
      end
    end
    if (unknown == 0) begin
      $display("XCHECK PASS: no control output unknown in 64 cycles after reset");
    end else begin
      $error("XCHECK FAIL: %0d cycles with an unknown control output", unknown);
    end
    $finish;
  end

endmodule
