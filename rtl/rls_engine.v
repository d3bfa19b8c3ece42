// RLS engine: per UE a state load, 64 iterations of a 15-step loop and a state write-back.
module rls_engine (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire [1:0]   bank_full,
  input  wire [89:0]  bank_ctx0,
  input  wire [89:0]  bank_ctx1,
  output reg  [1:0]   bank_take,
  output reg          rls_rd_en,
  output reg          rls_rd_bank,
  output reg  [7:0]   rls_rd_addr,
  input  wire [95:0]  rls_rd_data,
  output reg          rls_out_valid,
  input  wire         rls_out_ready,
  output reg          rls_out_bank,
  output reg  [89:0]  rls_out_ctx,
  output reg  [63:0]  rls_out_w,
  output reg  [19:0]  rls_out_errpow
);

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] FETCH = 3'd1;
  localparam [2:0] LOAD = 3'd2;
  localparam [2:0] RUN = 3'd3;
  localparam [2:0] DONE = 3'd4;

  localparam signed [19:0] P_INIT = 20'sd262144;
  localparam [19:0] ERR_INIT = 20'd262144;
  localparam signed [19:0] P_CEIL = 20'sd393216;

  // CONTROL
  reg  [2:0]   fsm_q;
  reg  [14:0]  step_q;           // one-hot loop step
  reg  [10:0]  xsel_q;           // copy of step_q for the X operand selects
  reg  [13:0]  wsel_q;           // copy of step_q for the W operand selects
  reg  [5:0]   sample_q;
  reg          pointer_q;        // next bank to take
  reg          prev_known_q;     // a UE has run since reset
  reg          src_restart_q;
  reg          src_same_q;
  reg          st_rd_en_q;
  reg          st_wr_en_q;
  reg  [7:0]   cur_index_q;
  reg  [2:0]   cur_k_q;
  reg          skip_q;           // growth switch, kept while P holds P/lambda
  reg          cur_bank_q;

  wire         slot_free;
  wire         take;
  wire [89:0]  next_ctx;
  wire [5:0]   next_sample;
  wire         last_sample;
  wire [2:0]   k;
  wire         same_index;

  // STATE
  reg  signed [19:0] p11_q;
  reg  signed [19:0] p22_q;
  reg  signed [19:0] p12_re_q;
  reg  signed [19:0] p12_im_q;
  reg  signed [15:0] w1_re_q;
  reg  signed [15:0] w1_im_q;
  reg  signed [15:0] w2_re_q;
  reg  signed [15:0] w2_im_q;
  reg         [19:0] errpow_q;

  // SAMPLES
  reg  signed [11:0] x1_re_q;
  reg  signed [11:0] x1_im_q;
  reg  signed [11:0] x2_re_q;
  reg  signed [11:0] x2_im_q;
  reg  signed [11:0] d_re_q;
  reg  signed [11:0] d_im_q;

  // LOOP PIPELINE
  reg  signed [32:0] xprod0_q;
  reg  signed [32:0] xprod1_q;
  reg  signed [32:0] xprod2_q;
  reg  signed [32:0] xprod3_q;
  reg  signed [43:0] wprod0_q;
  reg  signed [43:0] wprod1_q;
  reg  signed [43:0] wprod2_q;
  reg  signed [43:0] wprod3_q;
  reg  signed [34:0] hold_a_q;
  reg  signed [34:0] hold_b_q;
  reg  signed [19:0] pi1_re_q;
  reg  signed [19:0] pi1_im_q;
  reg  signed [19:0] pi2_re_q;
  reg  signed [19:0] pi2_im_q;
  reg  signed [19:0] e_re_q;
  reg  signed [19:0] e_im_q;
  reg  signed [33:0] xpi_acc_q;
  reg  signed [33:0] xpi_q;
  reg         [38:0] u_q;
  reg         [19:0] mant_q;
  reg         [2:0]  expo_q;     // E + 1
  reg         [9:0]  seed_q;
  reg         [18:0] yw_q;
  reg  signed [40:0] acc0_q;
  reg  signed [40:0] acc1_q;
  reg  signed [40:0] acc2_q;
  reg  signed [40:0] acc3_q;
  reg  signed [23:0] qn11_q;
  reg  signed [23:0] qn22_q;
  reg  signed [23:0] qn12_re_q;
  reg  signed [23:0] qn12_im_q;
  reg  signed [23:0] vn1_re_q;
  reg  signed [23:0] vn1_im_q;
  reg  signed [23:0] vn2_re_q;
  reg  signed [23:0] vn2_im_q;
  reg         [19:0] power_q;

  // CONTEXT AND CONSTANTS OF THE UE
  assign k = cur_k_q;

  wire skip_now;
  assign skip_now = (p11_q >= P_CEIL) | (p22_q >= P_CEIL);

  reg  [18:0] inverse_lambda;
  reg  [38:0] lambda_term;       // lambda 2^25 (2^k - 1 or 2^k)

  always @* begin
    case (k)
      3'd4: inverse_lambda = 19'd139810;
      3'd5: inverse_lambda = 19'd67650;
      3'd6: inverse_lambda = 19'd33288;
      3'd7: inverse_lambda = 19'd16513;
      default: inverse_lambda = 19'd299593;
    endcase
  end

  wire [33:0] lambda_25;
  assign lambda_25 = (34'd1 << 25) - (34'd1 << (5'd25 - {2'b00, k}));

  always @* begin
    lambda_term = ({5'd0, lambda_25} << k) - (skip_q ? 39'd0 : {5'd0, lambda_25});
  end

  // UE CONTROL
  assign slot_free = ~rls_out_valid | rls_out_ready;
  assign take = bank_full[pointer_q] & ((fsm_q == IDLE) | ((fsm_q == DONE) & slot_free));
  assign next_ctx = pointer_q ? bank_ctx1 : bank_ctx0;
  assign next_sample = sample_q + 6'd1;
  assign last_sample = (sample_q == 6'd63);
  assign same_index = (prev_known_q | (fsm_q == DONE)) & (next_ctx[7:0] == cur_index_q);

  reg  [14:0] step_next;

  always @* begin
    step_next = step_q;
    if (fsm_q == LOAD) begin
      step_next = 15'd1;
    end
    if (fsm_q == RUN) begin
      step_next = {step_q[13:0], step_q[14]};
      if (step_q[14] & last_sample) begin
        step_next = 15'd0;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      fsm_q <= IDLE;
      step_q <= 15'd0;
      sample_q <= 6'd0;
      pointer_q <= 1'b0;
      prev_known_q <= 1'b0;
      src_restart_q <= 1'b0;
      src_same_q <= 1'b0;
      st_rd_en_q <= 1'b0;
      st_wr_en_q <= 1'b0;
      bank_take <= 2'b00;
      rls_rd_en <= 1'b0;
      rls_rd_bank <= 1'b0;
      rls_rd_addr <= 8'd0;
      rls_out_valid <= 1'b0;
    end else begin
      bank_take <= 2'b00;
      rls_rd_en <= 1'b0;
      st_rd_en_q <= 1'b0;
      st_wr_en_q <= 1'b0;

      // result hand-over
      if ((fsm_q == DONE) & slot_free) begin
        rls_out_valid <= 1'b1;
        prev_known_q <= 1'b1;
      end else if (rls_out_ready) begin
        rls_out_valid <= 1'b0;
      end

      // bank take and start-state choice
      if (take) begin
        bank_take <= pointer_q ? 2'b10 : 2'b01;
        pointer_q <= ~pointer_q;
        src_restart_q <= next_ctx[8];
        src_same_q <= same_index;
        st_rd_en_q <= ~next_ctx[8] & ~same_index;
        rls_rd_en <= 1'b1;
        rls_rd_bank <= pointer_q;
        rls_rd_addr <= 8'd0;
        fsm_q <= FETCH;
      end else if ((fsm_q == DONE) & slot_free) begin
        fsm_q <= IDLE;
      end

      if (fsm_q == FETCH) begin
        fsm_q <= LOAD;
      end

      step_q <= step_next;

      if (fsm_q == LOAD) begin
        sample_q <= 6'd0;
        fsm_q <= RUN;
      end

      // loop steps
      if (fsm_q == RUN) begin
        if (step_q[12] & ~last_sample) begin
          rls_rd_en <= 1'b1;
          rls_rd_addr <= {next_sample[5:2], next_sample[1:0], next_sample[1:0]};
        end
        if (step_q[14]) begin
          sample_q <= next_sample;
        end
        if (step_q[14] & last_sample) begin
          st_wr_en_q <= 1'b1;
          fsm_q <= DONE;
        end
      end
    end
  end

  // The operand selects fan out to some 500 multiplexer inputs, so each pool has its own copy.
  always @(posedge clk) begin
    if (rst) begin
      xsel_q <= 11'd0;
      wsel_q <= 14'd0;
    end else begin
      xsel_q <= step_next[10:0];
      wsel_q <= step_next[13:0];
    end
  end

  always @(posedge clk) begin
    if (take) begin
      cur_index_q <= next_ctx[7:0];
      cur_k_q <= next_ctx[27:25];
      cur_bank_q <= pointer_q;
    end
  end

  always @(posedge clk) begin
    if (step_q[0]) begin
      skip_q <= skip_now;
    end
  end

  // RESULT REGISTERS
  // They load once a UE, so they take a clock of their own.
  wire result_load = (fsm_q == DONE) & slot_free;
  wire clk_result;

  clock_gate u_gate_result (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .rst         (rst),
    .gated_clk   (clk_result)
  );

  always @(posedge clk_result) begin
    if (result_load) begin
      rls_out_bank <= cur_bank_q;
      rls_out_ctx <= cur_bank_q ? bank_ctx1 : bank_ctx0;
      rls_out_w <= {w2_im_q, w2_re_q, w1_im_q, w1_re_q};
      rls_out_errpow <= errpow_q;
    end
  end

  // STATE STORE
  wire [191:0] st_wdata;
  wire [191:0] st_rdata;
  wire         st_rd_valid;

  assign st_wdata = {24'd0, p12_im_q, p12_re_q, 4'd0, errpow_q, p22_q, p11_q, w2_im_q, w2_re_q, w1_im_q, w1_re_q};

  state_store u_state_store (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .rd_en    (st_rd_en_q),
    .wr_en    (st_wr_en_q),
    .addr     (cur_index_q),
    .wdata    (st_wdata),
    .rdata    (st_rdata),
    .rd_valid (st_rd_valid)
  );

  // CLOCK GATES
  // Every register group takes its clock only in the steps that load it, in place of an enable
  // multiplexer on each flop.
  wire load_cycle;
  wire clk_x0;
  wire clk_x1;
  wire clk_x23;
  wire clk_w0;
  wire clk_w1;
  wire clk_w2;
  wire clk_w3;
  wire clk_hold_a;
  wire clk_hold_b;
  wire clk_acc0;
  wire clk_acc1;
  wire clk_acc23;
  wire clk_errpow;
  wire clk_coef;
  wire clk_diag;
  wire clk_cross;
  wire clk_sample;
  wire clk_step1;
  wire clk_step2;
  wire clk_step3;
  wire clk_step5;
  wire clk_step6;
  wire clk_step7;
  wire clk_step8;
  wire clk_step9;
  wire clk_step10;
  wire clk_step11;

  assign load_cycle = (fsm_q == LOAD);

  clock_gate u_gate_x0 (.clk(clk), .enable(|(step_q & 15'b000_0110_0001_1111)), .test_enable(scan_en), .rst(rst), .gated_clk(clk_x0));
  clock_gate u_gate_x1 (.clk(clk), .enable(|step_q[4:0]), .test_enable(scan_en), .rst(rst), .gated_clk(clk_x1));
  clock_gate u_gate_x23 (.clk(clk), .enable(|step_q[6:0]), .test_enable(scan_en), .rst(rst), .gated_clk(clk_x23));
  clock_gate u_gate_w0 (.clk(clk), .enable(|(step_q & 15'b011_1111_0010_0101)), .test_enable(scan_en), .rst(rst), .gated_clk(clk_w0));
  clock_gate u_gate_w1 (.clk(clk), .enable(|(step_q & 15'b011_1111_0010_1001)), .test_enable(scan_en), .rst(rst), .gated_clk(clk_w1));
  clock_gate u_gate_w2 (.clk(clk), .enable(|(step_q & 15'b011_1011_0011_0001)), .test_enable(scan_en), .rst(rst), .gated_clk(clk_w2));
  clock_gate u_gate_w3 (.clk(clk), .enable(|(step_q & 15'b001_1011_0011_0001)), .test_enable(scan_en), .rst(rst), .gated_clk(clk_w3));
  clock_gate u_gate_hold_a (.clk(clk), .enable(step_q[1] | step_q[6]), .test_enable(scan_en), .rst(rst), .gated_clk(clk_hold_a));
  clock_gate u_gate_hold_b (.clk(clk), .enable(step_q[2] | step_q[4]), .test_enable(scan_en), .rst(rst), .gated_clk(clk_hold_b));
  clock_gate u_gate_acc0 (.clk(clk), .enable(step_q[4] | step_q[9]), .test_enable(scan_en), .rst(rst), .gated_clk(clk_acc0));
  clock_gate u_gate_acc1 (.clk(clk), .enable(step_q[5] | step_q[9]), .test_enable(scan_en), .rst(rst), .gated_clk(clk_acc1));
  clock_gate u_gate_acc23 (.clk(clk), .enable(step_q[6] | step_q[10]), .test_enable(scan_en), .rst(rst), .gated_clk(clk_acc23));
  clock_gate u_gate_errpow (.clk(clk), .enable(load_cycle | step_q[12]), .test_enable(scan_en), .rst(rst), .gated_clk(clk_errpow));
  clock_gate u_gate_coef (.clk(clk), .enable(load_cycle | step_q[13]), .test_enable(scan_en), .rst(rst), .gated_clk(clk_coef));
  clock_gate u_gate_diag (.clk(clk), .enable(load_cycle | step_q[2] | step_q[12]), .test_enable(scan_en), .rst(rst), .gated_clk(clk_diag));
  clock_gate u_gate_cross (.clk(clk), .enable(load_cycle | step_q[2] | step_q[12] | step_q[14]), .test_enable(scan_en), .rst(rst), .gated_clk(clk_cross));
  clock_gate u_gate_sample (.clk(clk), .enable(load_cycle | (step_q[14] & ~last_sample)), .test_enable(scan_en), .rst(rst), .gated_clk(clk_sample));

  clock_gate u_gate_step1 (.clk(clk), .enable(step_q[1]), .test_enable(scan_en), .rst(rst), .gated_clk(clk_step1));
  clock_gate u_gate_step2 (.clk(clk), .enable(step_q[2]), .test_enable(scan_en), .rst(rst), .gated_clk(clk_step2));
  clock_gate u_gate_step3 (.clk(clk), .enable(step_q[3]), .test_enable(scan_en), .rst(rst), .gated_clk(clk_step3));
  clock_gate u_gate_step5 (.clk(clk), .enable(step_q[5]), .test_enable(scan_en), .rst(rst), .gated_clk(clk_step5));
  clock_gate u_gate_step6 (.clk(clk), .enable(step_q[6]), .test_enable(scan_en), .rst(rst), .gated_clk(clk_step6));
  clock_gate u_gate_step7 (.clk(clk), .enable(step_q[7]), .test_enable(scan_en), .rst(rst), .gated_clk(clk_step7));
  clock_gate u_gate_step8 (.clk(clk), .enable(step_q[8]), .test_enable(scan_en), .rst(rst), .gated_clk(clk_step8));
  clock_gate u_gate_step9 (.clk(clk), .enable(step_q[9]), .test_enable(scan_en), .rst(rst), .gated_clk(clk_step9));
  clock_gate u_gate_step10 (.clk(clk), .enable(step_q[10]), .test_enable(scan_en), .rst(rst), .gated_clk(clk_step10));
  clock_gate u_gate_step11 (.clk(clk), .enable(step_q[11]), .test_enable(scan_en), .rst(rst), .gated_clk(clk_step11));

  // START STATE
  wire load_initial;
  wire load_stored;

  assign load_initial = (fsm_q == LOAD) & (src_restart_q | (~src_same_q & ~st_rd_valid));
  assign load_stored = (fsm_q == LOAD) & ~src_restart_q & ~src_same_q & st_rd_valid;

  // X MULTIPLIERS
  wire signed [20:0] xa0;
  wire signed [20:0] xa1;
  wire signed [20:0] xa2;
  wire signed [20:0] xa3;
  wire signed [11:0] xb0;
  wire signed [11:0] xb1;
  wire signed [11:0] xb2;
  wire signed [11:0] xb3;
  wire        [19:0] recip_z;

  assign recip_z = ~xprod0_q[29:10];

  assign xa0 = ({21{xsel_q[0]}} & {p11_q[19], p11_q})
             | ({21{xsel_q[1]}} & {p12_re_q[19], p12_re_q})
             | ({21{xsel_q[2]}} & {p22_q[19], p22_q})
             | ({21{xsel_q[3]}} & {pi1_re_q[19], pi1_re_q})
             | ({21{xsel_q[4]}} & {pi2_re_q[19], pi2_re_q})
             | ({21{xsel_q[9]}} & {1'b0, mant_q})
             | ({21{xsel_q[10]}} & {1'b0, recip_z});
  assign xb0 = ({12{xsel_q[0]}} & x1_re_q)
             | ({12{xsel_q[1]}} & x2_im_q)
             | ({12{xsel_q[2]}} & x2_re_q)
             | ({12{xsel_q[3]}} & x1_re_q)
             | ({12{xsel_q[4]}} & x2_re_q)
             | ({12{xsel_q[9] | xsel_q[10]}} & {2'b00, seed_q});

  assign xa1 = ({21{xsel_q[0] | xsel_q[2]}} & {p12_re_q[19], p12_re_q})
             | ({21{xsel_q[1]}} & {p12_im_q[19], p12_im_q})
             | ({21{xsel_q[3]}} & {pi1_im_q[19], pi1_im_q})
             | ({21{xsel_q[4]}} & {pi2_im_q[19], pi2_im_q});
  assign xb1 = ({12{xsel_q[0] | xsel_q[1]}} & x2_re_q)
             | ({12{xsel_q[2] | xsel_q[3]}} & x1_im_q)
             | ({12{xsel_q[4]}} & x2_im_q);

  assign xa2 = ({21{xsel_q[0] | xsel_q[2]}} & {p12_im_q[19], p12_im_q})
             | ({21{xsel_q[1]}} & {p12_re_q[19], p12_re_q})
             | ({21{xsel_q[3] | xsel_q[5]}} & {{5{w1_re_q[15]}}, w1_re_q})
             | ({21{xsel_q[4] | xsel_q[6]}} & {{5{w2_re_q[15]}}, w2_re_q});
  assign xb2 = ({12{xsel_q[0] | xsel_q[4]}} & x2_im_q)
             | ({12{xsel_q[1] | xsel_q[2] | xsel_q[5]}} & x1_re_q)
             | ({12{xsel_q[3]}} & x1_im_q)
             | ({12{xsel_q[6]}} & x2_re_q);

  assign xa3 = ({21{xsel_q[0]}} & {p11_q[19], p11_q})
             | ({21{xsel_q[1]}} & {p12_im_q[19], p12_im_q})
             | ({21{xsel_q[2]}} & {p22_q[19], p22_q})
             | ({21{xsel_q[3] | xsel_q[5]}} & {{5{w1_im_q[15]}}, w1_im_q})
             | ({21{xsel_q[4] | xsel_q[6]}} & {{5{w2_im_q[15]}}, w2_im_q});
  assign xb3 = ({12{xsel_q[0] | xsel_q[1] | xsel_q[5]}} & x1_im_q)
             | ({12{xsel_q[2] | xsel_q[6]}} & x2_im_q)
             | ({12{xsel_q[3]}} & x1_re_q)
             | ({12{xsel_q[4]}} & x2_re_q);

  always @(posedge clk_x0) begin
    xprod0_q <= xa0 * xb0;
  end

  always @(posedge clk_x1) begin
    xprod1_q <= xa1 * xb1;
  end

  always @(posedge clk_x23) begin
    xprod2_q <= xa2 * xb2;
    xprod3_q <= xa3 * xb3;
  end

  // W MULTIPLIERS
  wire signed [23:0] wa0;
  wire signed [23:0] wa1;
  wire signed [23:0] wa2;
  wire signed [23:0] wa3;
  wire signed [19:0] wb0;
  wire signed [19:0] wb1;
  wire signed [19:0] wb2;
  wire signed [19:0] wb3;
  wire signed [19:0] dk;
  wire signed [19:0] recip_y;
  wire signed [19:0] recip_yw;

  assign dk = skip_now ? 20'sd0 : {1'b0, inverse_lambda};
  assign recip_y = {1'b0, xprod0_q[29:11]};
  assign recip_yw = {1'b0, yw_q};

  assign wa0 = ({24{wsel_q[0]}} & {{4{p11_q[19]}}, p11_q})
             | ({24{wsel_q[2] | wsel_q[5] | wsel_q[8]}} & {{4{pi1_re_q[19]}}, pi1_re_q})
             | ({24{wsel_q[9]}} & {{4{pi2_re_q[19]}}, pi2_re_q})
             | ({24{wsel_q[10]}} & {{4{e_re_q[19]}}, e_re_q})
             | ({24{wsel_q[11]}} & qn11_q)
             | ({24{wsel_q[12]}} & vn1_re_q)
             | ({24{wsel_q[13]}} & {{4{p12_re_q[19]}}, p12_re_q});
  assign wb0 = ({20{wsel_q[0]}} & dk)
             | ({20{wsel_q[2]}} & pi1_re_q)
             | ({20{wsel_q[5]}} & pi2_re_q)
             | ({20{wsel_q[8] | wsel_q[9] | wsel_q[10]}} & e_re_q)
             | ({20{wsel_q[11]}} & recip_y)
             | ({20{wsel_q[12]}} & recip_yw)
             | ({20{wsel_q[13]}} & p12_re_q);

  assign wa1 = ({24{wsel_q[0]}} & {{4{p22_q[19]}}, p22_q})
             | ({24{wsel_q[3] | wsel_q[5] | wsel_q[8]}} & {{4{pi1_im_q[19]}}, pi1_im_q})
             | ({24{wsel_q[9]}} & {{4{pi2_im_q[19]}}, pi2_im_q})
             | ({24{wsel_q[10]}} & {{4{e_im_q[19]}}, e_im_q})
             | ({24{wsel_q[11]}} & qn22_q)
             | ({24{wsel_q[12]}} & vn1_im_q)
             | ({24{wsel_q[13]}} & {{4{p12_im_q[19]}}, p12_im_q});
  assign wb1 = ({20{wsel_q[0]}} & dk)
             | ({20{wsel_q[3]}} & pi1_im_q)
             | ({20{wsel_q[5]}} & pi2_im_q)
             | ({20{wsel_q[8] | wsel_q[9] | wsel_q[10]}} & e_im_q)
             | ({20{wsel_q[11]}} & recip_y)
             | ({20{wsel_q[12]}} & recip_yw)
             | ({20{wsel_q[13]}} & p12_im_q);

  assign wa2 = ({24{wsel_q[0]}} & {{4{p12_re_q[19]}}, p12_re_q})
             | ({24{wsel_q[5] | wsel_q[8]}} & {{4{pi1_im_q[19]}}, pi1_im_q})
             | ({24{wsel_q[9]}} & {{4{pi2_im_q[19]}}, pi2_im_q})
             | ({24{wsel_q[4]}} & {{4{pi2_re_q[19]}}, pi2_re_q})
             | ({24{wsel_q[11]}} & qn12_re_q)
             | ({24{wsel_q[12]}} & vn2_re_q)
             | ({24{wsel_q[13]}} & {{4{p11_q[19]}}, p11_q});
  assign wb2 = ({20{wsel_q[0]}} & dk)
             | ({20{wsel_q[4] | wsel_q[5]}} & pi2_re_q)
             | ({20{wsel_q[8] | wsel_q[9]}} & e_re_q)
             | ({20{wsel_q[11]}} & recip_y)
             | ({20{wsel_q[12]}} & recip_yw)
             | ({20{wsel_q[13]}} & p22_q);

  assign wa3 = ({24{wsel_q[0]}} & {{4{p12_im_q[19]}}, p12_im_q})
             | ({24{wsel_q[5] | wsel_q[8]}} & {{4{pi1_re_q[19]}}, pi1_re_q})
             | ({24{wsel_q[9]}} & {{4{pi2_re_q[19]}}, pi2_re_q})
             | ({24{wsel_q[4]}} & {{4{pi2_im_q[19]}}, pi2_im_q})
             | ({24{wsel_q[11]}} & qn12_im_q)
             | ({24{wsel_q[12]}} & vn2_im_q);
  assign wb3 = ({20{wsel_q[0]}} & dk)
             | ({20{wsel_q[4] | wsel_q[5]}} & pi2_im_q)
             | ({20{wsel_q[8] | wsel_q[9]}} & e_im_q)
             | ({20{wsel_q[11]}} & recip_y)
             | ({20{wsel_q[12]}} & recip_yw);

  always @(posedge clk_w0) begin
    wprod0_q <= wa0 * wb0;
  end

  always @(posedge clk_w1) begin
    wprod1_q <= wa1 * wb1;
  end

  always @(posedge clk_w2) begin
    wprod2_q <= wa2 * wb2;
  end

  always @(posedge clk_w3) begin
    wprod3_q <= wa3 * wb3;
  end

  // GAIN NUMERATOR PI = P X
  wire signed [34:0] pi1_re_sum;
  wire signed [34:0] pi1_im_sum;
  wire signed [34:0] pi2_re_sum;
  wire signed [34:0] pi2_im_sum;
  wire signed [19:0] pi1_re_d;
  wire signed [19:0] pi1_im_d;
  wire signed [19:0] pi2_re_d;
  wire signed [19:0] pi2_im_d;

  assign pi1_re_sum = xprod0_q + xprod1_q - xprod2_q;
  assign pi1_im_sum = hold_a_q + xprod0_q + xprod1_q;
  assign pi2_re_sum = hold_b_q + xprod0_q;
  assign pi2_im_sum = xprod1_q - xprod2_q + xprod3_q;

  rls_round #(.IN(35), .OUT(20), .SW(4)) u_round_pi1_re (.value(pi1_re_sum), .shift(4'd13), .result(pi1_re_d));
  rls_round #(.IN(35), .OUT(20), .SW(4)) u_round_pi1_im (.value(pi1_im_sum), .shift(4'd13), .result(pi1_im_d));
  rls_round #(.IN(35), .OUT(20), .SW(4)) u_round_pi2_re (.value(pi2_re_sum), .shift(4'd13), .result(pi2_re_d));
  rls_round #(.IN(35), .OUT(20), .SW(4)) u_round_pi2_im (.value(pi2_im_sum), .shift(4'd13), .result(pi2_im_d));

  // A PRIORI ERROR
  wire signed [34:0] e_im_sum;
  wire signed [34:0] e_re_sum;
  wire signed [19:0] e_im_d;
  wire signed [19:0] e_re_d;

  assign e_im_sum = hold_b_q - xprod2_q + xprod3_q;
  assign e_re_sum = hold_a_q - xprod2_q - xprod3_q;

  rls_round #(.IN(35), .OUT(20), .SW(4)) u_round_e_im (.value(e_im_sum), .shift(4'd9), .result(e_im_d));
  rls_round #(.IN(35), .OUT(20), .SW(4)) u_round_e_re (.value(e_re_sum), .shift(4'd9), .result(e_re_d));

  // KAPPA AND RECIPROCAL INPUT
  wire [32:0] xpi_positive;
  wire [38:0] u_d;

  assign xpi_positive = xpi_q[33] ? 33'd0 : xpi_q[32:0];
  assign u_d = ({6'd0, xpi_positive} << k) - (skip_q ? 39'd0 : {6'd0, xpi_positive}) + lambda_term;

  // NORMALISATION
  reg  [5:0]  lead;
  wire [19:0] mant_d;
  wire [5:0]  expo_d;
  integer     bit_index;

  always @* begin
    lead = 6'd27;
    for (bit_index = 27; bit_index <= 38; bit_index = bit_index + 1) begin
      if (u_q[bit_index]) begin
        lead = bit_index[5:0];
      end
    end
  end

  assign mant_d = u_q >> (lead - 6'd19);
  assign expo_d = lead - 6'd24 - {3'd0, k};

  // SEED
  wire [9:0] seed_d;

  rls_seed u_seed (
    .index (mant_q[18:12]),
    .seed  (seed_d)
  );

  // NORMALISED OUTER PRODUCT AND ERROR TERM
  // Two normalisers serve Qn in steps 8 and 9 and vn in steps 10 and 11.
  wire signed [40:0] norm_a_in;
  wire signed [40:0] norm_b_in;
  wire        [4:0]  norm_shift;
  wire signed [23:0] norm_a;
  wire signed [23:0] norm_b;

  assign norm_a_in = (step_q[8] | step_q[10]) ? acc0_q : acc2_q;
  assign norm_b_in = (step_q[8] | step_q[10]) ? acc1_q : acc3_q;
  assign norm_shift = ((step_q[10] | step_q[11]) ? 5'd13 : 5'd9) + {2'd0, expo_q};

  rls_round #(.IN(41), .OUT(24), .SW(5)) u_round_norm_a (.value(norm_a_in), .shift(norm_shift), .result(norm_a));
  rls_round #(.IN(41), .OUT(24), .SW(5)) u_round_norm_b (.value(norm_b_in), .shift(norm_shift), .result(norm_b));

  // lambda y is 1/kappa when P grows
  wire [18:0] yw_d;

  assign yw_d = skip_q ? xprod0_q[29:11] : (xprod0_q[29:11] - (xprod0_q[29:11] >> k));

  // ERROR POWER
  wire signed [40:0] power_sum;
  wire signed [28:0] power_rounded;
  wire [19:0]        power_d;
  wire signed [20:0] power_step;
  wire signed [20:0] power_delta;
  wire signed [21:0] errpow_sum;
  wire [19:0]        errpow_d;

  assign power_sum = wprod0_q[40:0] + wprod1_q[40:0];

  rls_round #(.IN(41), .OUT(29), .SW(4)) u_round_power (.value(power_sum), .shift(4'd12), .result(power_rounded));

  assign power_d = (power_rounded[28:20] != 9'd0) ? 20'hFFFFF : power_rounded[19:0];
  assign power_step = $signed({1'b0, power_q}) - $signed({1'b0, errpow_q});

  rls_round #(.IN(21), .OUT(21), .SW(3)) u_round_errpow (.value(power_step), .shift(k), .result(power_delta));

  assign errpow_sum = $signed({2'b00, errpow_q}) + power_delta;
  assign errpow_d = errpow_sum[21] ? 20'd0 : (errpow_sum[20] ? 20'hFFFFF : errpow_sum[19:0]);

  // P TIMES 1/LAMBDA, WRITTEN OVER P IN STEP 2
  wire signed [19:0] grow11;
  wire signed [19:0] grow22;
  wire signed [19:0] grow12_re;
  wire signed [19:0] grow12_im;
  wire signed [20:0] scaled11;
  wire signed [20:0] scaled22;
  wire signed [20:0] scaled12_re;
  wire signed [20:0] scaled12_im;
  wire signed [19:0] ps11_d;
  wire signed [19:0] ps22_d;
  wire signed [19:0] ps12_re_d;
  wire signed [19:0] ps12_im_d;

  rls_round #(.IN(44), .OUT(20), .SW(5)) u_round_grow11 (.value(wprod0_q), .shift(5'd21), .result(grow11));
  rls_round #(.IN(44), .OUT(20), .SW(5)) u_round_grow22 (.value(wprod1_q), .shift(5'd21), .result(grow22));
  rls_round #(.IN(44), .OUT(20), .SW(5)) u_round_grow12_re (.value(wprod2_q), .shift(5'd21), .result(grow12_re));
  rls_round #(.IN(44), .OUT(20), .SW(5)) u_round_grow12_im (.value(wprod3_q), .shift(5'd21), .result(grow12_im));

  assign scaled11 = p11_q + grow11;
  assign scaled22 = p22_q + grow22;
  assign scaled12_re = p12_re_q + grow12_re;
  assign scaled12_im = p12_im_q + grow12_im;

  assign ps11_d = (scaled11[20] == scaled11[19]) ? scaled11[19:0] : {scaled11[20], {19{~scaled11[20]}}};
  assign ps22_d = (scaled22[20] == scaled22[19]) ? scaled22[19:0] : {scaled22[20], {19{~scaled22[20]}}};
  assign ps12_re_d = (scaled12_re[20] == scaled12_re[19]) ? scaled12_re[19:0] : {scaled12_re[20], {19{~scaled12_re[20]}}};
  assign ps12_im_d = (scaled12_im[20] == scaled12_im[19]) ? scaled12_im[19:0] : {scaled12_im[20], {19{~scaled12_im[20]}}};

  // W PRODUCTS ROUNDED BY 20 BITS, FOR P' IN STEP 12 AND W IN STEP 13
  wire signed [23:0] wround0;
  wire signed [23:0] wround1;
  wire signed [23:0] wround2;
  wire signed [23:0] wround3;

  rls_round #(.IN(44), .OUT(24), .SW(5)) u_round_w0 (.value(wprod0_q), .shift(5'd20), .result(wround0));
  rls_round #(.IN(44), .OUT(24), .SW(5)) u_round_w1 (.value(wprod1_q), .shift(5'd20), .result(wround1));
  rls_round #(.IN(44), .OUT(24), .SW(5)) u_round_w2 (.value(wprod2_q), .shift(5'd20), .result(wround2));
  rls_round #(.IN(44), .OUT(24), .SW(5)) u_round_w3 (.value(wprod3_q), .shift(5'd20), .result(wround3));

  // P BEFORE THE CROSS CLAMP, WRITTEN IN STEP 12
  wire signed [24:0] n11;
  wire signed [24:0] n22;
  wire signed [24:0] n12_re;
  wire signed [24:0] n12_im;
  wire signed [19:0] pn11_d;
  wire signed [19:0] pn22_d;
  wire signed [19:0] pn12_re_d;
  wire signed [19:0] pn12_im_d;

  assign n11 = p11_q - wround0;
  assign n22 = p22_q - wround1;
  assign n12_re = p12_re_q - wround2;
  assign n12_im = p12_im_q - wround3;

  // diagonals are kept in [1, 2^19 - 1]
  assign pn11_d = (n11 < 25'sd1) ? 20'sd1 : ((n11 > 25'sd524287) ? 20'sd524287 : n11[19:0]);
  assign pn22_d = (n22 < 25'sd1) ? 20'sd1 : ((n22 > 25'sd524287) ? 20'sd524287 : n22[19:0]);
  assign pn12_re_d = (n12_re > 25'sd524287) ? 20'sh7FFFF : ((n12_re < -25'sd524288) ? 20'sh80000 : n12_re[19:0]);
  assign pn12_im_d = (n12_im > 25'sd524287) ? 20'sh7FFFF : ((n12_im < -25'sd524288) ? 20'sh80000 : n12_im[19:0]);

  // COEFFICIENT UPDATE
  wire signed [24:0] w1_re_sum;
  wire signed [24:0] w1_im_sum;
  wire signed [24:0] w2_re_sum;
  wire signed [24:0] w2_im_sum;
  wire signed [15:0] w1_re_d;
  wire signed [15:0] w1_im_d;
  wire signed [15:0] w2_re_d;
  wire signed [15:0] w2_im_d;

  assign w1_re_sum = w1_re_q + wround0;
  assign w1_im_sum = w1_im_q + wround1;
  assign w2_re_sum = w2_re_q + wround2;
  assign w2_im_sum = w2_im_q + wround3;

  assign w1_re_d = (w1_re_sum > 25'sd32767) ? 16'sh7FFF : ((w1_re_sum < -25'sd32768) ? 16'sh8000 : w1_re_sum[15:0]);
  assign w1_im_d = (w1_im_sum > 25'sd32767) ? 16'sh7FFF : ((w1_im_sum < -25'sd32768) ? 16'sh8000 : w1_im_sum[15:0]);
  assign w2_re_d = (w2_re_sum > 25'sd32767) ? 16'sh7FFF : ((w2_re_sum < -25'sd32768) ? 16'sh8000 : w2_re_sum[15:0]);
  assign w2_im_d = (w2_im_sum > 25'sd32767) ? 16'sh7FFF : ((w2_im_sum < -25'sd32768) ? 16'sh8000 : w2_im_sum[15:0]);

  // CROSS CLAMP
  wire [40:0] cross_power;
  wire [40:0] diag_product;
  wire        keep_cross;
  wire        fit_half;
  wire        fit_quarter;
  wire signed [19:0] half_re;
  wire signed [19:0] half_im;
  wire signed [19:0] quarter_re;
  wire signed [19:0] quarter_im;
  wire signed [19:0] clamp_re;
  wire signed [19:0] clamp_im;

  assign cross_power = wprod0_q[40:0] + wprod1_q[40:0];
  assign diag_product = wprod2_q[40:0];

  assign keep_cross = cross_power < diag_product;
  assign fit_half = {2'd0, cross_power} < {diag_product, 2'd0};
  assign fit_quarter = {4'd0, cross_power} < {diag_product, 4'd0};

  // a bias before the arithmetic shift truncates negative values toward zero
  assign half_re = $signed(p12_re_q + {19'd0, p12_re_q[19]}) >>> 1;
  assign half_im = $signed(p12_im_q + {19'd0, p12_im_q[19]}) >>> 1;
  assign quarter_re = $signed(p12_re_q + {18'd0, {2{p12_re_q[19]}}}) >>> 2;
  assign quarter_im = $signed(p12_im_q + {18'd0, {2{p12_im_q[19]}}}) >>> 2;

  assign clamp_re = keep_cross ? p12_re_q : (fit_half ? half_re : (fit_quarter ? quarter_re : 20'sd0));
  assign clamp_im = keep_cross ? p12_im_q : (fit_half ? half_im : (fit_quarter ? quarter_im : 20'sd0));

  // LOOP REGISTERS
  always @(posedge clk_step1) begin
    pi1_re_q <= pi1_re_d;
  end

  always @(posedge clk_hold_a) begin
    if (step_q[1]) begin
      hold_a_q <= {{2{xprod3_q[32]}}, xprod3_q};
    end else begin
      hold_a_q <= $signed({{9{d_re_q[11]}}, d_re_q, 14'd0}) - xprod2_q - xprod3_q;
    end
  end

  always @(posedge clk_step2) begin
    pi1_im_q <= pi1_im_d;
  end

  // xpi_acc also loads in step 2, which is harmless as it is first read in step 5
  always @(posedge clk_hold_b) begin
    xpi_acc_q <= xprod0_q + xprod1_q;
    if (step_q[2]) begin
      hold_b_q <= xprod2_q + xprod3_q;
    end else begin
      hold_b_q <= $signed({{9{d_im_q[11]}}, d_im_q, 14'd0}) - xprod2_q + xprod3_q;
    end
  end

  always @(posedge clk_step3) begin
    pi2_re_q <= pi2_re_d;
    pi2_im_q <= pi2_im_d;
  end

  always @(posedge clk_acc0) begin
    acc0_q <= wprod0_q[40:0] + wprod1_q[40:0];
  end

  always @(posedge clk_acc1) begin
    if (step_q[5]) begin
      acc1_q <= wprod2_q[40:0] + wprod3_q[40:0];
    end else begin
      acc1_q <= wprod2_q[40:0] - wprod3_q[40:0];
    end
  end

  always @(posedge clk_acc23) begin
    acc2_q <= wprod0_q[40:0] + wprod1_q[40:0];
    acc3_q <= wprod2_q[40:0] - wprod3_q[40:0];
  end

  always @(posedge clk_step5) begin
    xpi_q <= xpi_acc_q + xprod0_q + xprod1_q;
    e_im_q <= e_im_d;
  end

  always @(posedge clk_step6) begin
    u_q <= u_d;
  end

  always @(posedge clk_step7) begin
    mant_q <= mant_d;
    expo_q <= expo_d[2:0];
    e_re_q <= e_re_d;
  end

  always @(posedge clk_step8) begin
    seed_q <= seed_d;
    qn11_q <= norm_a;
    qn22_q <= norm_b;
  end

  always @(posedge clk_step9) begin
    qn12_re_q <= norm_a;
    qn12_im_q <= norm_b;
  end

  always @(posedge clk_step10) begin
    vn1_re_q <= norm_a;
    vn1_im_q <= norm_b;
  end

  always @(posedge clk_step11) begin
    yw_q <= yw_d;
    vn2_re_q <= norm_a;
    vn2_im_q <= norm_b;
    power_q <= power_d;
  end

  // STATE REGISTERS
  always @(posedge clk_errpow) begin
    if (load_initial) begin
      errpow_q <= ERR_INIT;
    end else if (load_stored) begin
      errpow_q <= st_rdata[123:104];
    end else if (~load_cycle) begin
      errpow_q <= errpow_d;
    end
  end

  always @(posedge clk_coef) begin
    if (load_initial) begin
      w1_re_q <= 16'sd0;
      w1_im_q <= 16'sd0;
      w2_re_q <= 16'sd0;
      w2_im_q <= 16'sd0;
    end else if (load_stored) begin
      w1_re_q <= st_rdata[15:0];
      w1_im_q <= st_rdata[31:16];
      w2_re_q <= st_rdata[47:32];
      w2_im_q <= st_rdata[63:48];
    end else if (~load_cycle) begin
      w1_re_q <= w1_re_d;
      w1_im_q <= w1_im_d;
      w2_re_q <= w2_re_d;
      w2_im_q <= w2_im_d;
    end
  end

  always @(posedge clk_diag) begin
    if (load_initial) begin
      p11_q <= P_INIT;
      p22_q <= P_INIT;
    end else if (load_stored) begin
      p11_q <= st_rdata[83:64];
      p22_q <= st_rdata[103:84];
    end else if (step_q[2]) begin
      p11_q <= ps11_d;
      p22_q <= ps22_d;
    end else if (step_q[12]) begin
      p11_q <= pn11_d;
      p22_q <= pn22_d;
    end
  end

  always @(posedge clk_cross) begin
    if (load_initial) begin
      p12_re_q <= 20'sd0;
      p12_im_q <= 20'sd0;
    end else if (load_stored) begin
      p12_re_q <= st_rdata[147:128];
      p12_im_q <= st_rdata[167:148];
    end else if (step_q[2]) begin
      p12_re_q <= ps12_re_d;
      p12_im_q <= ps12_im_d;
    end else if (step_q[12]) begin
      p12_re_q <= pn12_re_d;
      p12_im_q <= pn12_im_d;
    end else begin
      p12_re_q <= clamp_re;
      p12_im_q <= clamp_im;
    end
  end

  // SAMPLE REGISTERS
  always @(posedge clk_sample) begin
    x2_re_q <= rls_rd_data[11:0];
    x2_im_q <= rls_rd_data[27:16];
    x1_re_q <= rls_rd_data[43:32];
    x1_im_q <= rls_rd_data[59:48];
    d_re_q <= rls_rd_data[75:64];
    d_im_q <= rls_rd_data[91:80];
  end

endmodule
