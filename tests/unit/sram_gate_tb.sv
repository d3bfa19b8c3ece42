`timescale 1ns/1ps

module sram_gate_tb;

  localparam MODE_IDLE = 2'd0;
  localparam MODE_SWEEP = 2'd1;
  localparam MODE_RANDOM = 2'd2;

  reg       clk = 1'b0;
  reg       rst = 1'b1;
  reg       scan_en = 1'b0;
  reg       checking = 1'b0;
  reg [1:0] mode = MODE_RANDOM;

  always #0.4705 clk = ~clk;

  // ONE CHECKER PER WRAPPER
  sram_gate_check #(.WIDTH(32)) u_narrow (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .checking (checking),
    .mode     (mode)
  );

  sram_gate_check #(.WIDTH(64)) u_wide (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .checking (checking),
    .mode     (mode)
  );

  // STIMULUS
  // The checkers sample rst, scan_en and mode at the rising edge, so they change inside the high phase,
  // where the gate's latch is closed.
  task automatic idle(input integer cycles);
    integer n;
    begin
      for (n = 0; n < cycles; n = n + 1) begin
        @(posedge clk);
        #0.2;
      end
    end
  endtask

  integer errors;
  reg     covered;
  reg     counted;

  initial begin
    // The gate's latch is unknown until the first low phase has passed
    idle(2);
    checking = 1'b1;
    idle(10);
    rst = 1'b0;

    mode = MODE_SWEEP;
    idle(256);
    mode = MODE_RANDOM;
    idle(1500);

    // Reset in the middle of traffic
    rst = 1'b1;
    idle(12);
    rst = 1'b0;
    idle(500);

    scan_en = 1'b1;
    idle(200);
    scan_en = 1'b0;
    idle(1500);

    mode = MODE_IDLE;
    idle(100);
    mode = MODE_RANDOM;
    idle(50);
    checking = 1'b0;
    idle(2);

    u_narrow.summary("sram_256x32");
    u_wide.summary("sram_256x64");
    errors = u_narrow.errors + u_wide.errors;
    covered = u_narrow.covered() && u_wide.covered();
    counted = u_narrow.pulses == u_narrow.enable_cycles && u_wide.pulses == u_wide.enable_cycles;
    if (errors == 0 && covered && counted) begin
      $display("SRAM GATE PASS %0d cycles, narrow %0d pulses for %0d enable cycles, wide %0d pulses for %0d enable cycles",
               u_narrow.cycles, u_narrow.pulses, u_narrow.enable_cycles, u_wide.pulses, u_wide.enable_cycles);
      $finish;
    end else begin
      $display("SRAM GATE FAIL %0d errors%0s%0s", errors, counted ? "" : ", pulses differ from enable cycles",
               covered ? "" : ", a case was not reached");
      $error("SRAM gate");
      $finish;
    end
  end

  // WATCHDOG
  initial begin
    #20000;
    $display("SRAM GATE FAIL watchdog");
    $fatal(1, "SRAM gate watchdog");
  end

endmodule

// Drives one wrapper with its own traffic and checks the macro's clock pin and read data every cycle.
module sram_gate_check #(
  parameter WIDTH = 32
) (
  input wire       clk,
  input wire       rst,
  input wire       scan_en,
  input wire       checking,
  input wire [1:0] mode
);

  localparam MAX_ERRORS = 10;
  localparam MODE_SWEEP = 2'd1;
  localparam MODE_RANDOM = 2'd2;

  reg              ce = 1'b0;
  reg              we = 1'b0;
  reg  [7:0]       addr = 8'd0;
  reg  [WIDTH-1:0] wdata = {WIDTH{1'b0}};
  wire [WIDTH-1:0] rdata;
  wire             macro_clk;

  // WRAPPER
  generate
    if (WIDTH == 32) begin : g_narrow
      sram_256x32 u_sram (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .ce      (ce),
        .we      (we),
        .addr    (addr),
        .wdata   (wdata),
        .rdata   (rdata)
      );
      assign macro_clk = u_sram.u_macro.clk;
    end else begin : g_wide
      sram_256x64 u_sram (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .ce      (ce),
        .we      (we),
        .addr    (addr),
        .wdata   (wdata),
        .rdata   (rdata)
      );
      assign macro_clk = u_sram.u_macro.clk;
    end
  endgenerate

  // TRAFFIC
  // Each block of 32 cycles has its own access density, from none to every cycle, but reset and scan
  // stretches take half, so that both accesses and idle cycles fall into them. Inputs change at a random
  // point of the high phase.
  reg  [1:0]       drive_mode;
  reg  [7:0]       sweep_addr = 8'd0;
  integer          density = 50;
  integer          block = 0;
  integer          seed;

  // Each wrapper draws from its own seed, so that the two see different traffic
  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed = seed * 1103515245 ^ WIDTH * 40503;
  end

  function automatic integer draw(input integer range);
    return $unsigned($random(seed)) % range;
  endfunction

  always @(posedge clk) begin
    drive_mode = mode;
    #(0.05 + 0.01 * draw(30));
    if (block == 0) begin
      case (draw(5))
        0: density = 0;
        1: density = 25;
        2: density = 50;
        3: density = 90;
        default: density = 100;
      endcase
    end
    block = (block + 1) % 32;
    case (drive_mode)
      MODE_SWEEP: begin
        ce <= 1'b1;
        we <= 1'b1;
        addr <= sweep_addr;
        sweep_addr <= sweep_addr + 8'd1;
      end
      MODE_RANDOM: begin
        ce <= draw(100) < ((rst | scan_en) ? 50 : density);
        we <= draw(5) < 2;
        addr <= 8'(draw(256));
      end
      default: begin
        ce <= 1'b0;
        we <= 1'(draw(2));
        addr <= 8'(draw(256));
      end
    endcase
    wdata <= WIDTH'({$random(seed), $random(seed)});
  end

  // EXPECTATION AND REFERENCE MEMORY
  reg  [WIDTH-1:0] reference [0:255];
  reg  [255:0]     written = 256'd0;
  reg              expect_pulse = 1'b0;
  reg              cycle_ce = 1'b0;
  reg              cycle_we = 1'b0;
  reg              cycle_scan = 1'b0;
  reg              cycle_rst = 1'b0;
  reg              read_due = 1'b0;
  reg  [7:0]       read_addr = 8'd0;
  reg  [WIDTH-1:0] read_expect;
  real             clk_rise_time = 0.0;
  real             clk_fall_time = 0.0;

  always @(posedge clk) begin
    clk_rise_time = $realtime;
    expect_pulse = ce | scan_en | rst;
    cycle_ce = ce;
    cycle_we = we;
    cycle_scan = scan_en;
    cycle_rst = rst;
    read_due = 1'b0;
    if (ce & we) begin
      reference[addr] = wdata;
      written[addr] = 1'b1;
    end else if (ce) begin
      read_due = written[addr];
      read_addr = addr;
      read_expect = reference[addr];
    end
  end

  always @(negedge clk)
    clk_fall_time = $realtime;

  // MACRO CLOCK EDGES
  integer rises = 0;
  integer falls = 0;
  real    pulse_rise_time = 0.0;
  real    pulse_fall_time = 0.0;

  always @(posedge macro_clk) begin
    rises = rises + 1;
    pulse_rise_time = $realtime;
  end

  always @(negedge macro_clk) begin
    falls = falls + 1;
    pulse_fall_time = $realtime;
  end

  // COUNTS
  integer errors = 0;
  integer cycles = 0;
  integer enable_cycles = 0;
  integer pulses = 0;
  integer ce_cycles = 0;
  integer test_cycles = 0;
  integer reset_cycles = 0;
  integer overlap_cycles = 0;
  integer write_cycles = 0;
  integer read_cycles = 0;
  integer reads_checked = 0;

  task automatic fail(input string what);
    begin
      errors = errors + 1;
      if (errors <= MAX_ERRORS)
        $display("SRAM GATE ERROR sram_256x%0d cycle %0d: %0s (ce %b, scan_en %b, rst %b, pulse expected %b)", WIDTH,
                 cycles, what, cycle_ce, cycle_scan, cycle_rst, expect_pulse);
    end
  endtask

  // HIGH PHASE
  // Between the middle of the low phase and a point late in the high phase the pin must rise once, at the
  // clock's own edge, if the cycle's enable was high, and otherwise stay low.
  always @(posedge clk) begin
    #0.43;
    if (checking) begin
      cycles = cycles + 1;
      pulses = pulses + rises;
      if (expect_pulse)
        enable_cycles = enable_cycles + 1;
      if (cycle_ce) begin
        ce_cycles = ce_cycles + 1;
        if (cycle_scan | cycle_rst)
          overlap_cycles = overlap_cycles + 1;
        if (cycle_we)
          write_cycles = write_cycles + 1;
        else
          read_cycles = read_cycles + 1;
      end else if (cycle_scan & ~cycle_rst) begin
        test_cycles = test_cycles + 1;
      end else if (cycle_rst & ~cycle_scan) begin
        reset_cycles = reset_cycles + 1;
      end
      if (rises == 0 && expect_pulse)
        fail("no pulse in an enabled cycle");
      else if (rises != 0 && !expect_pulse)
        fail("pulse in a cycle without enable");
      else if (rises > 1)
        fail($sformatf("%0d rising edges in one cycle", rises));
      else if (rises == 1 && pulse_rise_time != clk_rise_time)
        fail("rising edge away from the clock's rising edge");
      if (falls != 0)
        fail("falling edge before the clock's falling edge");
      if (macro_clk !== expect_pulse)
        fail($sformatf("macro clock at %b in the high phase", macro_clk));
    end
    rises = 0;
    falls = 0;
  end

  // LOW PHASE AND READ DATA
  always @(negedge clk) begin
    #0.3;
    if (checking) begin
      if (falls != (expect_pulse ? 1 : 0))
        fail($sformatf("%0d falling edges in the low phase", falls));
      else if (falls == 1 && pulse_fall_time != clk_fall_time)
        fail("falling edge away from the clock's falling edge");
      if (rises != 0)
        fail("rising edge away from the clock's rising edge");
      if (macro_clk !== 1'b0)
        fail($sformatf("macro clock at %b in the low phase", macro_clk));
      if (read_due) begin
        reads_checked = reads_checked + 1;
        if (rdata !== read_expect)
          fail($sformatf("read of address %0d gave %h, expected %h", read_addr, rdata, read_expect));
      end
    end
    rises = 0;
    falls = 0;
  end

  task automatic summary(input string name);
    $display("%0s: %0d cycles, %0d enable cycles (%0d with ce, %0d of them in scan or reset, %0d with scan_en alone, %0d with rst alone), %0d pulses, %0d closed cycles, %0d writes, %0d reads, %0d reads checked, %0d errors",
             name, cycles, enable_cycles, ce_cycles, overlap_cycles, test_cycles, reset_cycles, pulses, cycles - enable_cycles,
             write_cycles, read_cycles, reads_checked, errors);
  endtask

  // Every kind of cycle must have been seen, so that a pass says something about each
  function automatic bit covered();
    return cycles > enable_cycles && ce_cycles > 0 && overlap_cycles > 0 && test_cycles > 0 && reset_cycles > 0
           && write_cycles > 0 && reads_checked > 0;
  endfunction

endmodule
