// Result FIFO and AXI4-Stream master with one beat per UE.
module result_out (
  input  wire        clk,
  input  wire        rst,
  input  wire        rst_early,
  input  wire        cfg_rst,
  input  wire        clear_toggle,

  input  wire        res_valid,
  output wire        res_ready,
  input  wire [63:0] res_data,

  output reg  [63:0] m_axis_tdata,
  output reg         m_axis_tvalid,
  output reg         m_axis_tlast,
  input  wire        m_axis_tready,

  output reg  [15:0] result_count,
  output wire        result_pending
);

  // FIFO
  reg  [63:0] entry0;
  reg  [63:0] entry1;
  reg         write_ptr;
  reg         read_ptr;
  reg  [1:0]  fill;

  wire        push;
  wire        load;
  wire        pop;
  wire [63:0] head;

  assign res_ready = (fill != 2'd2);
  assign push = res_valid & res_ready;

  // The ready input selects the output register load and the pop directly,
  // because a registered ready would send each beat twice.
  assign load = ~m_axis_tvalid | m_axis_tready;
  assign pop = load & (fill != 2'd0);
  assign head = read_ptr ? entry1 : entry0;

  always @(posedge clk) begin
    if (push & ~write_ptr) begin
      entry0 <= res_data;
    end
    if (push & write_ptr) begin
      entry1 <= res_data;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      fill <= 2'd0;
    end else begin
      if (push) begin
        write_ptr <= ~write_ptr;
      end
      if (pop) begin
        read_ptr <= ~read_ptr;
      end
      fill <= fill + {1'b0, push} - {1'b0, pop};
    end
  end

  // OUTPUT REGISTER
  always @(posedge clk) begin
    if (rst | rst_early) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= (fill != 2'd0);
      m_axis_tlast <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      m_axis_tdata <= head;
    end
  end

  // COUNTER CLEAR
  // Masked as in the intake: cleared with the configuration flops, followed
  // during the core reset.
  reg          clear_seen;
  wire         clear;
  wire         result_sent;

  assign clear = (clear_toggle ^ clear_seen) & ~rst & ~cfg_rst;
  assign result_sent = m_axis_tvalid & m_axis_tready;

  always @(posedge clk) begin
    if (cfg_rst) begin
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= clear_toggle;
    end
  end

  // STATUS
  // A result sent in the cycle of a clear is counted after it.
  always @(posedge clk) begin
    if (rst) begin
      result_count <= 16'd0;
    end else if (clear) begin
      result_count <= {15'd0, result_sent};
    end else if (result_sent) begin
      result_count <= result_count + 16'd1;
    end
  end

  assign result_pending = m_axis_tvalid | (fill != 2'd0);

endmodule
