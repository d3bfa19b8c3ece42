// Uplink rank and precoder selector with RLS channel-aging prediction.
module boldo_rsel #(
  parameter LANES = 2
) (
  // CLOCKS, RESETS AND SCAN
  input  wire         clk,
  input  wire         cfg_clk,
  input  wire         rst_n,
  input  wire         cfg_rst_n,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out,

  // INTAKE STREAM
  input  wire [95:0]  s_axis_tdata,
  input  wire [26:0]  s_axis_tuser,
  input  wire         s_axis_tvalid,
  input  wire         s_axis_tlast,
  output wire         s_axis_tready,

  // RESULT STREAM
  output wire [63:0]  m_axis_tdata,
  output wire         m_axis_tvalid,
  output wire         m_axis_tlast,
  input  wire         m_axis_tready,

  // CONFIGURATION AXI4-LITE
  input  wire [7:0]   s_axil_awaddr,
  input  wire         s_axil_awvalid,
  output wire         s_axil_awready,
  input  wire [31:0]  s_axil_wdata,
  input  wire [3:0]   s_axil_wstrb,
  input  wire         s_axil_wvalid,
  output wire         s_axil_wready,
  output wire [1:0]   s_axil_bresp,
  output wire         s_axil_bvalid,
  input  wire         s_axil_bready,
  input  wire [7:0]   s_axil_araddr,
  input  wire         s_axil_arvalid,
  output wire         s_axil_arready,
  output wire [31:0]  s_axil_rdata,
  output wire [1:0]   s_axil_rresp,
  output wire         s_axil_rvalid,
  input  wire         s_axil_rready
);

  // RESET SYNCHRONISATION
  // Each domain has an early level that closes its ports one cycle before the
  // registered reset clears the logic behind them.
  wire core_rst_n_sync;
  wire cfg_rst_n_sync;
  wire core_rst_early;
  wire cfg_rst_early;
  reg  core_rst;
  reg  cfg_rst;
  wire core_in_reset;
  wire cfg_in_reset;

  sync_cell u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n_sync)
  );

  sync_cell u_cfg_rst_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_rst_n_sync)
  );

  assign core_rst_early = ~core_rst_n_sync;
  assign cfg_rst_early = ~cfg_rst_n_sync;

  always @(posedge clk) begin
    core_rst <= core_rst_early;
  end

  always @(posedge cfg_clk) begin
    cfg_rst <= cfg_rst_early;
  end

  // Reset levels handed to the other domain
  assign core_in_reset = core_rst_early | core_rst;
  assign cfg_in_reset = cfg_rst_early | cfg_rst;

  // SCAN
  assign scan_out = 16'd0;

  // CONFIGURATION AND STATUS LEVELS
  wire [2:0]    cfg_forget_k;
  wire [61:0]   cfg_cand_mask;
  wire [15:0]   drop_count;
  wire [15:0]   ue_count;
  wire [15:0]   result_count;
  wire [1:0]    bank_busy;
  wire          result_pending;
  wire [2:0]    clear_toggle;

  // HISTORY BUFFER WRITE
  wire          hb_wr_en;
  wire          hb_wr_bank;
  wire [7:0]    hb_wr_addr;
  wire [95:0]   hb_wr_data;

  // HISTORY BUFFER READS
  wire          rls_rd_en;
  wire          rls_rd_bank;
  wire [7:0]    rls_rd_addr;
  wire [95:0]   rls_rd_data;
  wire          pred_rd_en;
  wire          pred_rd_bank;
  wire [7:0]    pred_rd_addr;
  wire [63:0]   pred_rd_data;

  // BANK HAND-OVER
  wire [1:0]    bank_full;
  wire [89:0]   bank_ctx0;
  wire [89:0]   bank_ctx1;
  wire [1:0]    bank_take;
  wire [1:0]    bank_release;

  // RLS TO PREDICTOR
  wire          rls_out_valid;
  wire          rls_out_ready;
  wire          rls_out_bank;
  wire [89:0]   rls_out_ctx;
  wire [63:0]   rls_out_w;
  wire [19:0]   rls_out_errpow;

  // PREDICTOR TO GRAM
  wire          pred_valid;
  wire          pred_ready;
  wire          pred_first;
  wire          pred_last;
  wire [23:0]   pred_sample;
  wire [89:0]   pred_ctx;
  wire [19:0]   pred_errpow;

  // GRAM TO EVALUATOR
  wire          gram_valid;
  wire [89:0]   gram_ctx;
  wire [2239:0] gram_matrix;
  wire [3:0]    gram_shift;
  wire          gram_release;

  // EVALUATOR TO RESULT PORT
  wire          res_valid;
  wire          res_ready;
  wire [63:0]   res_data;

  // INTAKE
  intake u_intake (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .rst_early      (core_rst_early),
    .cfg_reset      (cfg_in_reset),
    .cfg_rst        (cfg_rst),
    .clear_toggle   (clear_toggle[1:0]),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .cfg_forget_k   (cfg_forget_k),
    .cfg_cand_mask  (cfg_cand_mask),
    .hb_wr_en       (hb_wr_en),
    .hb_wr_bank     (hb_wr_bank),
    .hb_wr_addr     (hb_wr_addr),
    .hb_wr_data     (hb_wr_data),
    .bank_full      (bank_full),
    .bank_ctx0      (bank_ctx0),
    .bank_ctx1      (bank_ctx1),
    .bank_take      (bank_take),
    .bank_release   (bank_release),
    .bank_busy      (bank_busy),
    .drop_count     (drop_count),
    .ue_count       (ue_count)
  );

  // HISTORY BUFFER
  history_buffer u_history_buffer (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .hb_wr_en       (hb_wr_en),
    .hb_wr_bank     (hb_wr_bank),
    .hb_wr_addr     (hb_wr_addr),
    .hb_wr_data     (hb_wr_data),
    .rls_rd_en      (rls_rd_en),
    .rls_rd_bank    (rls_rd_bank),
    .rls_rd_addr    (rls_rd_addr),
    .rls_rd_data    (rls_rd_data),
    .pred_rd_en     (pred_rd_en),
    .pred_rd_bank   (pred_rd_bank),
    .pred_rd_addr   (pred_rd_addr),
    .pred_rd_data   (pred_rd_data)
  );

  // RLS ENGINE WITH STATE STORE
  rls_engine u_rls_engine (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .bank_full      (bank_full),
    .bank_ctx0      (bank_ctx0),
    .bank_ctx1      (bank_ctx1),
    .bank_take      (bank_take),
    .rls_rd_en      (rls_rd_en),
    .rls_rd_bank    (rls_rd_bank),
    .rls_rd_addr    (rls_rd_addr),
    .rls_rd_data    (rls_rd_data),
    .rls_out_valid  (rls_out_valid),
    .rls_out_ready  (rls_out_ready),
    .rls_out_bank   (rls_out_bank),
    .rls_out_ctx    (rls_out_ctx),
    .rls_out_w      (rls_out_w),
    .rls_out_errpow (rls_out_errpow)
  );

  // PREDICTOR
  predictor u_predictor (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .rls_out_valid  (rls_out_valid),
    .rls_out_ready  (rls_out_ready),
    .rls_out_bank   (rls_out_bank),
    .rls_out_ctx    (rls_out_ctx),
    .rls_out_w      (rls_out_w),
    .rls_out_errpow (rls_out_errpow),
    .pred_rd_en     (pred_rd_en),
    .pred_rd_bank   (pred_rd_bank),
    .pred_rd_addr   (pred_rd_addr),
    .pred_rd_data   (pred_rd_data),
    .bank_release   (bank_release),
    .pred_valid     (pred_valid),
    .pred_ready     (pred_ready),
    .pred_first     (pred_first),
    .pred_last      (pred_last),
    .pred_sample    (pred_sample),
    .pred_ctx       (pred_ctx),
    .pred_errpow    (pred_errpow)
  );

  // GRAM
  gram u_gram (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .pred_valid     (pred_valid),
    .pred_ready     (pred_ready),
    .pred_first     (pred_first),
    .pred_last      (pred_last),
    .pred_sample    (pred_sample),
    .pred_ctx       (pred_ctx),
    .pred_errpow    (pred_errpow),
    .gram_valid     (gram_valid),
    .gram_ctx       (gram_ctx),
    .gram_matrix    (gram_matrix),
    .gram_shift     (gram_shift),
    .gram_release   (gram_release)
  );

  // EVALUATOR
  wire [LANES-1:0]     lane_issue_valid;
  wire [5:0]           lane_issue_cand;
  wire [1:0]           lane_issue_group;
  wire [47:0]          lane_issue_matrix;
  wire [1:0]           lane_issue_scale;
  wire [LANES-1:0]     lane_result_valid;
  wire [6*LANES-1:0]   lane_result_cand;
  wire [21*LANES-1:0]  lane_result_value;
  wire                 sel_ue_valid;
  wire                 sel_ue_ready;
  wire [7:0]           sel_ue_index;

  codebook #(
    .LANES (LANES)
  ) u_codebook (
    .clk               (clk),
    .rst               (core_rst),
    .gram_valid        (gram_valid),
    .gram_ctx          (gram_ctx),
    .gram_release      (gram_release),
    .lane_issue_valid  (lane_issue_valid),
    .lane_issue_cand   (lane_issue_cand),
    .lane_issue_group  (lane_issue_group),
    .lane_issue_matrix (lane_issue_matrix),
    .lane_issue_scale  (lane_issue_scale),
    .sel_ue_valid      (sel_ue_valid),
    .sel_ue_ready      (sel_ue_ready),
    .sel_ue_index      (sel_ue_index)
  );

  // Lane 0 is the full lane and the others are pair lanes, which take only ranks 1 and 2. A conditional
  // generate block always opens a scope, so the lanes are g_lane[0].g_full.u_eval_lane and
  // g_lane[i].g_pair.u_eval_lane.
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      if (lane == 0) begin : g_full
        eval_lane u_eval_lane (
          .clk          (clk),
          .rst          (core_rst),
          .scan_en      (scan_en),
          .issue_valid  (lane_issue_valid[lane]),
          .issue_cand   (lane_issue_cand),
          .issue_group  (lane_issue_group),
          .issue_matrix (lane_issue_matrix),
          .issue_scale  (lane_issue_scale),
          .gram_matrix  (gram_matrix),
          .gram_shift   (gram_shift),
          .result_valid (lane_result_valid[lane]),
          .result_cand  (lane_result_cand[6*lane+5:6*lane]),
          .result_value (lane_result_value[21*lane+20:21*lane])
        );
      end else begin : g_pair
        eval_lane_pair u_eval_lane (
          .clk          (clk),
          .rst          (core_rst),
          .scan_en      (scan_en),
          .issue_valid  (lane_issue_valid[lane]),
          .issue_cand   (lane_issue_cand),
          .issue_group  (lane_issue_group),
          .issue_matrix (lane_issue_matrix),
          .issue_scale  (lane_issue_scale),
          .gram_matrix  (gram_matrix),
          .gram_shift   (gram_shift),
          .result_valid (lane_result_valid[lane]),
          .result_cand  (lane_result_cand[6*lane+5:6*lane]),
          .result_value (lane_result_value[21*lane+20:21*lane])
        );
      end
    end
  endgenerate

  selector #(
    .LANES (LANES)
  ) u_selector (
    .clk               (clk),
    .rst               (core_rst),
    .lane_result_valid (lane_result_valid),
    .lane_result_cand  (lane_result_cand),
    .lane_result_value (lane_result_value),
    .sel_ue_valid      (sel_ue_valid),
    .sel_ue_ready      (sel_ue_ready),
    .sel_ue_index      (sel_ue_index),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_data          (res_data)
  );

  // RESULT PORT
  result_out u_result_out (
    .clk            (clk),
    .rst            (core_rst),
    .rst_early      (core_rst_early),
    .cfg_rst        (cfg_rst),
    .clear_toggle   (clear_toggle[2]),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .result_count   (result_count),
    .result_pending (result_pending)
  );

  // CONFIGURATION REGISTERS
  cfg_regs #(
    .LANES (LANES)
  ) u_cfg_regs (
    .clk            (cfg_clk),
    .rst            (cfg_rst),
    .rst_early      (cfg_rst_early),
    .core_reset     (core_in_reset),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .drop_count     (drop_count),
    .ue_count       (ue_count),
    .result_count   (result_count),
    .bank_busy      (bank_busy),
    .result_pending (result_pending),
    .cfg_forget_k   (cfg_forget_k),
    .cfg_cand_mask  (cfg_cand_mask),
    .clear_toggle   (clear_toggle)
  );

endmodule
