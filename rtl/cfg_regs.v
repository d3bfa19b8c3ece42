// AXI4-Lite register file in the configuration clock domain.
module cfg_regs #(
  parameter LANES = 2
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        rst_early,
  input  wire        core_reset,

  input  wire [7:0]  s_axil_awaddr,
  input  wire        s_axil_awvalid,
  output reg         s_axil_awready,
  input  wire [31:0] s_axil_wdata,
  input  wire [3:0]  s_axil_wstrb,
  input  wire        s_axil_wvalid,
  output reg         s_axil_wready,
  output reg  [1:0]  s_axil_bresp,
  output reg         s_axil_bvalid,
  input  wire        s_axil_bready,
  input  wire [7:0]  s_axil_araddr,
  input  wire        s_axil_arvalid,
  output reg         s_axil_arready,
  output reg  [31:0] s_axil_rdata,
  output reg  [1:0]  s_axil_rresp,
  output reg         s_axil_rvalid,
  input  wire        s_axil_rready,

  input  wire [15:0] drop_count,
  input  wire [15:0] ue_count,
  input  wire [15:0] result_count,
  input  wire [1:0]  bank_busy,
  input  wire        result_pending,

  output reg  [2:0]  cfg_forget_k,
  output reg  [61:0] cfg_cand_mask,
  output reg  [2:0]  clear_toggle       // drop, UE, result
);

  localparam [31:0] BLOCK_ID = 32'h5253_4C03;
  localparam [1:0]  RESP_OKAY = 2'b00;
  localparam [1:0]  RESP_SLVERR = 2'b10;

  localparam [5:0]  REG_ID = 6'h00;
  localparam [5:0]  REG_FORGET = 6'h01;
  localparam [5:0]  REG_MASK_LO = 6'h02;
  localparam [5:0]  REG_MASK_HI = 6'h03;
  localparam [5:0]  REG_DROP_COUNT = 6'h04;
  localparam [5:0]  REG_UE_COUNT = 6'h05;
  localparam [5:0]  REG_RESULT_COUNT = 6'h06;
  localparam [5:0]  REG_STATUS = 6'h07;

  localparam [1:0]  LANES_FIELD = LANES;

  // PORT REGISTERS
  // Inputs are captured unconditionally. A handshake is rebuilt one cycle
  // later from the registered valid and a delayed copy of the ready flop.
  reg        aw_valid_port;
  reg  [5:0] aw_word_port;
  reg        aw_ready_delayed;
  reg        w_valid_port;
  reg [31:0] w_data_port;
  reg  [3:0] w_strb_port;
  reg        w_ready_delayed;
  reg        ar_valid_port;
  reg  [5:0] ar_word_port;
  reg        ar_ready_delayed;

  always @(posedge clk) begin
    aw_word_port <= s_axil_awaddr[7:2];
    w_data_port <= s_axil_wdata;
    w_strb_port <= s_axil_wstrb;
    ar_word_port <= s_axil_araddr[7:2];
  end

  always @(posedge clk) begin
    if (rst) begin
      aw_valid_port <= 1'b0;
      aw_ready_delayed <= 1'b0;
      w_valid_port <= 1'b0;
      w_ready_delayed <= 1'b0;
      ar_valid_port <= 1'b0;
      ar_ready_delayed <= 1'b0;
    end else begin
      aw_valid_port <= s_axil_awvalid;
      aw_ready_delayed <= s_axil_awready;
      w_valid_port <= s_axil_wvalid;
      w_ready_delayed <= s_axil_wready;
      ar_valid_port <= s_axil_arvalid;
      ar_ready_delayed <= s_axil_arready;
    end
  end

  wire aw_fire;
  wire w_fire;
  wire ar_fire;

  assign aw_fire = aw_valid_port & aw_ready_delayed;
  assign w_fire = w_valid_port & w_ready_delayed;
  assign ar_fire = ar_valid_port & ar_ready_delayed;

  // WRITE CHANNELS
  reg        aw_held;
  reg  [5:0] aw_word;
  reg        w_held;
  reg [31:0] w_data;
  reg  [3:0] w_strb;
  wire       write_go;

  assign write_go = aw_held & w_held;

  always @(posedge clk) begin
    if (aw_fire) begin
      aw_word <= aw_word_port;
    end
    if (w_fire) begin
      w_data <= w_data_port;
      w_strb <= w_strb_port;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
    end else begin
      aw_held <= (aw_held | aw_fire) & ~write_go;
      w_held <= (w_held | w_fire) & ~write_go;
    end
  end

  // Each ready is a one-cycle pulse raised once a valid has been seen, so
  // one write and one read at most are in flight.
  always @(posedge clk) begin
    if (rst | rst_early) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      s_axil_awready <= aw_valid_port & ~s_axil_awready & ~aw_fire & ~aw_held & ~s_axil_bvalid;
      s_axil_wready <= w_valid_port & ~s_axil_wready & ~w_fire & ~w_held & ~s_axil_bvalid;
      s_axil_arready <= ar_valid_port & ~s_axil_arready & ~ar_fire & ~s_axil_rvalid;
    end
  end

  // REGISTER WRITE
  wire       write_forget;
  wire       write_mask_lo;
  wire       write_mask_hi;
  wire [2:0] write_clear;
  wire       write_ok;
  wire [2:0] forget_clamped;

  assign write_forget = write_go & (aw_word == REG_FORGET);
  assign write_mask_lo = write_go & (aw_word == REG_MASK_LO);
  assign write_mask_hi = write_go & (aw_word == REG_MASK_HI);
  assign write_clear[0] = write_go & (aw_word == REG_DROP_COUNT);
  assign write_clear[1] = write_go & (aw_word == REG_UE_COUNT);
  assign write_clear[2] = write_go & (aw_word == REG_RESULT_COUNT);
  assign write_ok = write_forget | write_mask_lo | write_mask_hi | (|write_clear);

  // Byte 0 is the whole exponent, clamped to the supported 3 to 7
  assign forget_clamped = (w_data[7:0] < 8'd3) ? 3'd3 : ((w_data[7:0] > 8'd7) ? 3'd7 : w_data[2:0]);

  always @(posedge clk) begin
    if (rst) begin
      cfg_forget_k <= 3'd4;
      cfg_cand_mask <= {62{1'b1}};
    end else begin
      if (write_forget & w_strb[0]) begin
        cfg_forget_k <= forget_clamped;
      end
      if (write_mask_lo & w_strb[0]) begin
        cfg_cand_mask[7:0] <= w_data[7:0];
      end
      if (write_mask_lo & w_strb[1]) begin
        cfg_cand_mask[15:8] <= w_data[15:8];
      end
      if (write_mask_lo & w_strb[2]) begin
        cfg_cand_mask[23:16] <= w_data[23:16];
      end
      if (write_mask_lo & w_strb[3]) begin
        cfg_cand_mask[31:24] <= w_data[31:24];
      end
      if (write_mask_hi & w_strb[0]) begin
        cfg_cand_mask[39:32] <= w_data[7:0];
      end
      if (write_mask_hi & w_strb[1]) begin
        cfg_cand_mask[47:40] <= w_data[15:8];
      end
      if (write_mask_hi & w_strb[2]) begin
        cfg_cand_mask[55:48] <= w_data[23:16];
      end
      if (write_mask_hi & w_strb[3]) begin
        cfg_cand_mask[61:56] <= w_data[29:24];
      end
    end
  end

  // WRITE RESPONSE
  // The ready input selects the valid flop directly, so a response held
  // under a high BREADY is sent once.
  always @(posedge clk) begin
    if (rst | rst_early) begin
      s_axil_bvalid <= 1'b0;
    end else if (s_axil_bvalid) begin
      s_axil_bvalid <= ~s_axil_bready;
    end else begin
      s_axil_bvalid <= write_go;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      s_axil_bresp <= RESP_OKAY;
    end else if (write_go) begin
      s_axil_bresp <= write_ok ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // COUNTER CLEAR
  // A toggle flips at the edge at which BVALID rises, with the same
  // condition as that flop, so a clear is sent exactly when OKAY is.
  wire       response_rise;
  wire       strobe_any;

  assign response_rise = ~(rst | rst_early) & ~s_axil_bvalid & write_go;
  assign strobe_any = |w_strb;

  always @(posedge clk) begin
    if (rst) begin
      clear_toggle <= 3'd0;
    end else begin
      clear_toggle <= clear_toggle ^ ({3{response_rise & strobe_any}} & write_clear);
    end
  end

  // READ
  reg  [31:0] read_value;
  reg         read_mapped;
  always @(*) begin
    read_mapped = 1'b1;
    case (ar_word_port)
      REG_ID: read_value = BLOCK_ID;
      REG_FORGET: read_value = {29'd0, cfg_forget_k};
      REG_MASK_LO: read_value = cfg_cand_mask[31:0];
      REG_MASK_HI: read_value = {2'd0, cfg_cand_mask[61:32]};
      REG_DROP_COUNT: read_value = {16'd0, drop_count};
      REG_UE_COUNT: read_value = {16'd0, ue_count};
      REG_RESULT_COUNT: read_value = {16'd0, result_count};
      REG_STATUS: read_value = {26'd0, LANES_FIELD, result_pending, bank_busy, core_reset};
      default: begin
        read_value = 32'd0;
        read_mapped = 1'b0;
      end
    endcase
  end

  always @(posedge clk) begin
    if (rst | rst_early) begin
      s_axil_rvalid <= 1'b0;
    end else if (s_axil_rvalid) begin
      s_axil_rvalid <= ~s_axil_rready;
    end else begin
      s_axil_rvalid <= ar_fire;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      s_axil_rdata <= 32'd0;
      s_axil_rresp <= RESP_OKAY;
    end else if (ar_fire) begin
      s_axil_rdata <= read_value;
      s_axil_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
