`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chain_list::*;

  localparam real HALF_PERIOD = 2.5;            // 200 MHz shift clock
  localparam int PREROLL = 4;
  localparam int FLUSH = 128;                   // 0011 repeated
  localparam int CYCLES = FLUSH + 2 * WIDTH + 64;

  reg         core_clock = 1'b0;
  reg         config_clock = 1'b0;
  reg  [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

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

  boldo_rsel dut (
    .clk            (core_clock),
    .cfg_clk        (config_clock),
    .rst_n          (1'b1),
    .cfg_rst_n      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tdata   (96'd0),
    .s_axis_tuser   (27'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (1'b0),
    .s_axil_awaddr  (8'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (8'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0)
  );

  wire [CHAINS*WIDTH-1:0] flop_qn;
  wire [LOCKUP_SLOTS-1:0] lockup_q;

  scan_chain_probe probe (
    .flop_qn  (flop_qn),
    .lockup_q (lockup_q)
  );

  // PATTERNS
  // A random sequence of its own for each chain follows the common flush, so that links swapped between
  // chains show.
  bit pattern [CHAINS][CYCLES];
  bit [31:0] state;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      for (int index = 0; index < CYCLES; index++) begin
        if (index < FLUSH) begin
          pattern[chain][index] = index[1];
        end else begin
          state = state ^ (state << 13);
          state = state ^ (state >> 17);
          state = state ^ (state << 5);
          pattern[chain][index] = state[0];
        end
      end
    end
  end

  // A bit driven in cycle c leaves a chain of N flops in cycle c + N, inverted when N is odd.
  function automatic bit expected(int chain, int cycle, int flops);
    return pattern[chain][cycle - flops] ^ flops[0];
  endfunction

  // The clocks rise at the start of a cycle and fall halfway. Outputs are sampled, and the next inputs
  // driven, a quarter period after the fall, once every latch has settled.
  task automatic pulse(bit core_edge, bit config_edge);
    #(HALF_PERIOD);
    core_clock = core_edge;
    config_clock = config_edge;
    #(HALF_PERIOD);
    core_clock = 1'b0;
    config_clock = 1'b0;
    #(HALF_PERIOD / 2);
  endtask

  int output_errors [CHAINS];
  int first_output_error [CHAINS];
  int order_errors [CHAINS];
  int first_order_error [CHAINS];
  int clock_errors [CHAINS];
  int first_clock_error [CHAINS];
  int lockup_errors;
  int failed;
  int shortest;
  int longest;
  logic seen;
  bit wanted;
  logic [CHAINS*WIDTH-1:0] previous_qn;

  // One pulse of a single clock: the flops of that clock take their neighbour's value, the others hold.
  task automatic check_clock(bit on_cfg_clk);
    int bit_index;
    previous_qn = flop_qn;
    pulse(!on_cfg_clk, on_cfg_clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 1; position <= LISTED[chain]; position++) begin
        bit_index = chain * WIDTH + position - 1;
        seen = flop_qn[bit_index];
        if (CONFIG_FLOPS[bit_index] != on_cfg_clk) begin
          wanted = previous_qn[bit_index];
        end else if (position == 1) begin
          wanted = !scan_in[chain];
        end else begin
          wanted = !previous_qn[bit_index - 1];
        end
        if (seen !== wanted) begin
          if (clock_errors[chain] == 0) begin
            first_clock_error[chain] = position;
            $display("SCAN chain %0d: flop %0d of the list holds %b after a %s pulse alone, expected %b", chain,
                     position, seen, on_cfg_clk ? "cfg_clk" : "clk", wanted);
          end
          clock_errors[chain]++;
        end
      end
    end
  endtask

  // SHIFT
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      output_errors[chain] = 0;
      order_errors[chain] = 0;
      clock_errors[chain] = 0;
    end
    lockup_errors = 0;

    repeat (PREROLL) begin
      pulse(1'b1, 1'b1);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      pulse(1'b1, 1'b1);

      // Every output bit once the chain's latency has passed
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          seen = scan_out[chain];
          wanted = expected(chain, cycle, LENGTH[chain]);
          if (seen !== wanted) begin
            if (output_errors[chain] == 0) begin
              first_output_error[chain] = cycle;
              $display("SCAN chain %0d: scan_out %b in cycle %0d, expected %b", chain, seen, cycle, wanted);
            end
            output_errors[chain]++;
          end
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // ORDER
    // Every listed element against its place in the list, with random bits in every flop
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 1; position <= LISTED[chain]; position++) begin
        seen = flop_qn[chain * WIDTH + position - 1];
        wanted = expected(chain, CYCLES - 1, position);
        if (seen !== wanted) begin
          if (order_errors[chain] == 0) begin
            first_order_error[chain] = position;
            $display("SCAN chain %0d: flop %0d of the list holds %b, expected %b", chain, position, seen, wanted);
          end
          order_errors[chain]++;
        end
      end
    end
    for (int latch = 0; latch < LOCKUPS; latch++) begin
      seen = lockup_q[latch];
      if (LOCKUP_AFTER[latch] == 0) begin
        wanted = scan_in[LOCKUP_CHAIN[latch]];
      end else begin
        wanted = expected(LOCKUP_CHAIN[latch], CYCLES - 1, LOCKUP_AFTER[latch]);
      end
      if (seen !== wanted) begin
        $display("SCAN chain %0d: lockup latch after flop %0d holds %b, expected %b", LOCKUP_CHAIN[latch],
                 LOCKUP_AFTER[latch], seen, wanted);
        lockup_errors++;
      end
    end

    // CLOCK OF EACH FLOP
    check_clock(1'b0);
    check_clock(1'b1);

    // ORDER AGAIN
    // A constant input leaves neighbouring flops unequal, because the chain inverts, so that two
    // neighbours swapped in the list always show, whatever the random bits were.
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = 1'b0;
    end
    for (int cycle = 0; cycle <= WIDTH; cycle++) begin
      pulse(1'b1, 1'b1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 1; position <= LISTED[chain]; position++) begin
        seen = flop_qn[chain * WIDTH + position - 1];
        wanted = position[0];
        if (seen !== wanted) begin
          if (order_errors[chain] == 0) begin
            first_order_error[chain] = position;
            $display("SCAN chain %0d: flop %0d of the list holds %b after a constant input, expected %b", chain,
                     position, seen, wanted);
          end
          order_errors[chain]++;
        end
      end
    end

    // CLOCK OF EACH FLOP AGAIN
    // An alternating input leaves each flop equal to the one before it. A flop that holds where it should
    // shift, or shifts where it should hold, then differs from what is wanted, whatever the random bits
    // were.
    for (int cycle = 0; cycle <= WIDTH; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle[0];
      end
      pulse(1'b1, 1'b1);
    end
    check_clock(1'b0);
    check_clock(1'b1);

    // SUMMARY
    failed = 0;
    shortest = LENGTH[0];
    longest = LENGTH[0];
    for (int chain = 0; chain < CHAINS; chain++) begin
      shortest = LENGTH[chain] < shortest ? LENGTH[chain] : shortest;
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      if (LISTED[chain] != LENGTH[chain]) begin
        $display("SCAN chain %0d: header gives %0d flops, the list names %0d", chain, LENGTH[chain], LISTED[chain]);
      end
      if (output_errors[chain] != 0) begin
        $display("SCAN chain %0d: %0d of %0d output bits wrong, first in cycle %0d", chain, output_errors[chain],
                 CYCLES - LENGTH[chain], first_output_error[chain]);
      end
      if (order_errors[chain] != 0) begin
        $display("SCAN chain %0d: %0d of %0d listed flops out of place, first at %0d", chain, order_errors[chain],
                 LISTED[chain], first_order_error[chain]);
      end
      if (clock_errors[chain] != 0) begin
        $display("SCAN chain %0d: %0d flop states wrong after single-clock pulses, first at %0d", chain,
                 clock_errors[chain], first_clock_error[chain]);
      end
      if (LISTED[chain] != LENGTH[chain] || output_errors[chain] != 0 || order_errors[chain] != 0
          || clock_errors[chain] != 0) begin
        failed++;
      end
    end
    if (failed == 0 && lockup_errors == 0) begin
      $display("SCAN SHIFT PASS %0d chains, lengths %0d..%0d", CHAINS, shortest, longest);
    end else begin
      $display("SCAN SHIFT FAIL %0d of %0d chains, %0d lockup latches wrong, lengths %0d..%0d", failed, CHAINS,
               lockup_errors, shortest, longest);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
