module gate_pulse_monitor;

  timeunit 1ns;
  timeprecision 1ps;

  // The release before the SRAM and register gates is read with WITHOUT_NEW_GATES defined
`ifdef WITHOUT_NEW_GATES
  localparam NEW_GATES = 0;
`else
  localparam NEW_GATES = 14;
`endif
`ifdef WITHOUT_NEW_GATES
  localparam GROUP_GATES = 0;
`else
  localparam GROUP_GATES = 2;
`endif
  localparam GATES = NEW_GATES + GROUP_GATES + 31;
  localparam SRAMS = 9;

  wire clk = boldo_rsel_tb.dut.clk;

  // GATE TAPS
  // The enable is taken at the gate's pins as the latch sees it: enable, test enable and reset ORed.
  wire [GATES-1:0] gate_enable;
  wire [GATES-1:0] gate_clk;
  string           gate_name [0:GATES-1];

`define GATE_TAP(INDEX, PATH) \
  assign gate_enable[INDEX] = boldo_rsel_tb.dut.PATH.enable | boldo_rsel_tb.dut.PATH.test_enable | boldo_rsel_tb.dut.PATH.rst; \
  assign gate_clk[INDEX] = boldo_rsel_tb.dut.PATH.gated_clk; \
  initial gate_name[INDEX] = `"PATH`";

`ifndef WITHOUT_NEW_GATES
  `GATE_TAP(0, u_history_buffer.u_sram_b0_o0.u_clock_gate)
  `GATE_TAP(1, u_history_buffer.u_sram_b0_o1.u_clock_gate)
  `GATE_TAP(2, u_history_buffer.u_sram_b0_o2.u_clock_gate)
  `GATE_TAP(3, u_history_buffer.u_sram_b1_o0.u_clock_gate)
  `GATE_TAP(4, u_history_buffer.u_sram_b1_o1.u_clock_gate)
  `GATE_TAP(5, u_history_buffer.u_sram_b1_o2.u_clock_gate)
  `GATE_TAP(6, u_rls_engine.u_state_store.u_word0.u_clock_gate)
  `GATE_TAP(7, u_rls_engine.u_state_store.u_word1.u_clock_gate)
  `GATE_TAP(8, u_rls_engine.u_state_store.u_word2.u_clock_gate)
  `GATE_TAP(9, u_rls_engine.u_state_store.u_map_gate)
  `GATE_TAP(10, u_rls_engine.u_gate_result)
  `GATE_TAP(11, u_predictor.u_ue_gate)
  `GATE_TAP(12, u_intake.u_skid_gate)
  `GATE_TAP(13, u_gram.u_rows.u_acc_gate)
`endif
  `GATE_TAP(NEW_GATES + 0, u_rls_engine.u_gate_x0)
  `GATE_TAP(NEW_GATES + 1, u_rls_engine.u_gate_x1)
  `GATE_TAP(NEW_GATES + 2, u_rls_engine.u_gate_x23)
  `GATE_TAP(NEW_GATES + 3, u_rls_engine.u_gate_w0)
  `GATE_TAP(NEW_GATES + 4, u_rls_engine.u_gate_w1)
  `GATE_TAP(NEW_GATES + 5, u_rls_engine.u_gate_w2)
  `GATE_TAP(NEW_GATES + 6, u_rls_engine.u_gate_w3)
  `GATE_TAP(NEW_GATES + 7, u_rls_engine.u_gate_hold_a)
  `GATE_TAP(NEW_GATES + 8, u_rls_engine.u_gate_hold_b)
  `GATE_TAP(NEW_GATES + 9, u_rls_engine.u_gate_acc0)
  `GATE_TAP(NEW_GATES + 10, u_rls_engine.u_gate_acc1)
  `GATE_TAP(NEW_GATES + 11, u_rls_engine.u_gate_acc23)
  `GATE_TAP(NEW_GATES + 12, u_rls_engine.u_gate_errpow)
  `GATE_TAP(NEW_GATES + 13, u_rls_engine.u_gate_coef)
  `GATE_TAP(NEW_GATES + 14, u_rls_engine.u_gate_diag)
  `GATE_TAP(NEW_GATES + 15, u_rls_engine.u_gate_cross)
  `GATE_TAP(NEW_GATES + 16, u_rls_engine.u_gate_sample)
  `GATE_TAP(NEW_GATES + 17, u_rls_engine.u_gate_step1)
  `GATE_TAP(NEW_GATES + 18, u_rls_engine.u_gate_step2)
  `GATE_TAP(NEW_GATES + 19, u_rls_engine.u_gate_step3)
  `GATE_TAP(NEW_GATES + 20, u_rls_engine.u_gate_step5)
  `GATE_TAP(NEW_GATES + 21, u_rls_engine.u_gate_step6)
  `GATE_TAP(NEW_GATES + 22, u_rls_engine.u_gate_step7)
  `GATE_TAP(NEW_GATES + 23, u_rls_engine.u_gate_step8)
  `GATE_TAP(NEW_GATES + 24, u_rls_engine.u_gate_step9)
  `GATE_TAP(NEW_GATES + 25, u_rls_engine.u_gate_step10)
  `GATE_TAP(NEW_GATES + 26, u_rls_engine.u_gate_step11)
`ifdef WITHOUT_NEW_GATES
  `GATE_TAP(NEW_GATES + 27, g_lane[0].u_eval_lane.u_clock_gate)
  `GATE_TAP(NEW_GATES + 28, g_lane[1].u_eval_lane.u_clock_gate)
`else
  `GATE_TAP(NEW_GATES + 27, g_lane[0].g_full.u_eval_lane.u_clock_gate)
  `GATE_TAP(NEW_GATES + 28, g_lane[1].g_pair.u_eval_lane.u_clock_gate)
  `GATE_TAP(NEW_GATES + 31, g_lane[0].g_full.u_eval_lane.u_group_gate)
  `GATE_TAP(NEW_GATES + 32, g_lane[1].g_pair.u_eval_lane.u_group_gate)
`endif
  `GATE_TAP(NEW_GATES + 29, u_gram.u_staging.u_gate)
  `GATE_TAP(NEW_GATES + 30, u_gram.u_output.u_gate)

  // SRAM TAPS
  // A macro is due a clock edge in a cycle with ce, scan_en or reset, and in every cycle where the wrapper
  // has no gate. This is the wrapper's intent, independent of what reaches the gate's own pins.
  wire [SRAMS-1:0] sram_ce;
  wire [SRAMS-1:0] sram_we;
  wire [SRAMS-1:0] sram_due;
  wire [SRAMS-1:0] sram_clk;
  string           sram_name [0:SRAMS-1];

`ifdef WITHOUT_NEW_GATES
`define SRAM_DUE(PATH) 1'b1
`else
`define SRAM_DUE(PATH) boldo_rsel_tb.dut.PATH.ce | boldo_rsel_tb.dut.PATH.scan_en | boldo_rsel_tb.dut.PATH.rst
`endif

`define SRAM_TAP(INDEX, PATH) \
  assign sram_ce[INDEX] = boldo_rsel_tb.dut.PATH.u_macro.ce_in; \
  assign sram_we[INDEX] = boldo_rsel_tb.dut.PATH.u_macro.we_in; \
  assign sram_due[INDEX] = `SRAM_DUE(PATH); \
  assign sram_clk[INDEX] = boldo_rsel_tb.dut.PATH.u_macro.clk; \
  initial sram_name[INDEX] = `"PATH`";

  `SRAM_TAP(0, u_history_buffer.u_sram_b0_o0)
  `SRAM_TAP(1, u_history_buffer.u_sram_b0_o1)
  `SRAM_TAP(2, u_history_buffer.u_sram_b0_o2)
  `SRAM_TAP(3, u_history_buffer.u_sram_b1_o0)
  `SRAM_TAP(4, u_history_buffer.u_sram_b1_o1)
  `SRAM_TAP(5, u_history_buffer.u_sram_b1_o2)
  `SRAM_TAP(6, u_rls_engine.u_state_store.u_word0)
  `SRAM_TAP(7, u_rls_engine.u_state_store.u_word1)
  `SRAM_TAP(8, u_rls_engine.u_state_store.u_word2)

  // GATED CLOCK EDGES
  // An edge from or to X counts once, when the clock reaches 1.
  int gate_rises [0:GATES-1];
  int sram_rises [0:SRAMS-1];

  genvar tap;
  generate
    for (tap = 0; tap < GATES; tap = tap + 1) begin : g_gate_edges
      initial gate_rises[tap] = 0;
      always @(posedge gate_clk[tap])
        if (gate_clk[tap] === 1'b1)
          gate_rises[tap] = gate_rises[tap] + 1;
    end
    for (tap = 0; tap < SRAMS; tap = tap + 1) begin : g_sram_edges
      initial sram_rises[tap] = 0;
      always @(posedge sram_clk[tap])
        if (sram_clk[tap] === 1'b1)
          sram_rises[tap] = sram_rises[tap] + 1;
    end
  endgenerate

  // COUNTS PER CYCLE
  // The enables are sampled at the rising edge, before the design's registers update. The edges of a cycle
  // are taken at the falling edge and compared with that cycle's enable, so a pulse in the wrong cycle shows
  // even where the totals agree. An unknown enable is a mismatch once the gate's enable has been known,
  // because only the cycles before the reset synchroniser's output settles may be X.
  int cycles = 0;
  int gate_enabled [0:GATES-1];
  int gate_pulses [0:GATES-1];
  int gate_wrong [0:GATES-1];
  int gate_unknown [0:GATES-1];
  reg [GATES-1:0] gate_expect = '0;
  reg [GATES-1:0] gate_known = '0;
  int sram_access [0:SRAMS-1];
  int sram_write [0:SRAMS-1];
  int sram_read [0:SRAMS-1];
  int sram_pulses [0:SRAMS-1];
  int sram_unknown [0:SRAMS-1];
  int sram_due_cycles [0:SRAMS-1];
  int sram_wrong [0:SRAMS-1];
  reg [SRAMS-1:0] sram_expect = '0;
  reg [SRAMS-1:0] sram_known = '0;

  initial begin
    for (int i = 0; i < GATES; i = i + 1) begin
      gate_enabled[i] = 0;
      gate_pulses[i] = 0;
      gate_wrong[i] = 0;
      gate_unknown[i] = 0;
    end
    for (int i = 0; i < SRAMS; i = i + 1) begin
      sram_access[i] = 0;
      sram_write[i] = 0;
      sram_read[i] = 0;
      sram_pulses[i] = 0;
      sram_unknown[i] = 0;
      sram_due_cycles[i] = 0;
      sram_wrong[i] = 0;
    end
  end

  reg cycle_open = 1'b0;

  always @(posedge clk) begin
    cycles = cycles + 1;
    cycle_open = 1'b1;
    for (int i = 0; i < GATES; i = i + 1) begin
      gate_expect[i] = gate_enable[i] === 1'b1;
      if (gate_enable[i] === 1'b1) begin
        gate_enabled[i] = gate_enabled[i] + 1;
      end else if (gate_enable[i] !== 1'b0) begin
        gate_unknown[i] = gate_unknown[i] + 1;
        if (gate_known[i])
          gate_wrong[i] = gate_wrong[i] + 1;
      end
      if (gate_enable[i] === 1'b1 || gate_enable[i] === 1'b0)
        gate_known[i] = 1'b1;
    end
    for (int i = 0; i < SRAMS; i = i + 1) begin
      if (sram_ce[i] === 1'b1) begin
        sram_access[i] = sram_access[i] + 1;
        if (sram_we[i] === 1'b1)
          sram_write[i] = sram_write[i] + 1;
        else if (sram_we[i] === 1'b0)
          sram_read[i] = sram_read[i] + 1;
        else
          sram_unknown[i] = sram_unknown[i] + 1;
      end else if (sram_ce[i] !== 1'b0) begin
        sram_unknown[i] = sram_unknown[i] + 1;
      end
      sram_expect[i] = sram_due[i] === 1'b1;
      if (sram_due[i] === 1'b1)
        sram_due_cycles[i] = sram_due_cycles[i] + 1;
      else if (sram_due[i] !== 1'b0 && sram_known[i])
        sram_wrong[i] = sram_wrong[i] + 1;
      if (sram_due[i] === 1'b1 || sram_due[i] === 1'b0)
        sram_known[i] = 1'b1;
    end
  end

  function automatic void close_cycle();
    cycle_open = 1'b0;
    for (int i = 0; i < GATES; i = i + 1) begin
      if (gate_rises[i] != (gate_expect[i] ? 1 : 0))
        gate_wrong[i] = gate_wrong[i] + 1;
      gate_pulses[i] = gate_pulses[i] + gate_rises[i];
      gate_rises[i] = 0;
    end
    for (int i = 0; i < SRAMS; i = i + 1) begin
      if (sram_rises[i] != (sram_expect[i] ? 1 : 0))
        sram_wrong[i] = sram_wrong[i] + 1;
      sram_pulses[i] = sram_pulses[i] + sram_rises[i];
      sram_rises[i] = 0;
    end
  endfunction

  always @(negedge clk)
    close_cycle();

  // TABLES
  function automatic string percent(input int part, input int whole);
    return $sformatf("%6.2f", whole == 0 ? 0.0 : 100.0 * part / whole);
  endfunction

  function automatic string pad(input string text, input int width);
    string padded;
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  final begin
    int failed;
    string verdict;

    // The bench may stop before the last cycle's falling edge
    if (cycle_open)
      close_cycle();

    failed = 0;
    $display("GATE PULSES %0d clock gates, %0d cycles of the core clock", GATES, cycles);
    $display("%s %8s %8s %8s %7s %8s %7s %s", pad("clock gate", 52), "cycles", "enabled", "pulses", "duty %",
             "mismatch", "unknown", "verdict");
    for (int i = 0; i < GATES; i = i + 1) begin
      verdict = "ok";
      if (gate_pulses[i] != gate_enabled[i] || gate_wrong[i] != 0) begin
        verdict = "FAIL";
        failed = failed + 1;
      end
      $display("%s %8d %8d %8d %7s %8d %7d %s", pad(gate_name[i], 52), cycles, gate_enabled[i], gate_pulses[i],
               percent(gate_pulses[i], cycles), gate_wrong[i], gate_unknown[i], verdict);
    end

    $display("GATE PULSES SRAM accesses and macro clock");
    $display("%s %8s %8s %8s %8s %7s %8s %8s %8s %7s %s", pad("SRAM", 40), "cycles", "ce", "writes", "reads", "ce %",
             "due", "clocked", "mismatch", "unknown", "verdict");
    for (int i = 0; i < SRAMS; i = i + 1) begin
      verdict = "ok";
      if (sram_pulses[i] != sram_due_cycles[i] || sram_wrong[i] != 0) begin
        verdict = "FAIL";
        failed = failed + 1;
      end
      $display("%s %8d %8d %8d %8d %7s %8d %8d %8d %7d %s", pad(sram_name[i], 40), cycles, sram_access[i],
               sram_write[i], sram_read[i], percent(sram_access[i], cycles), sram_due_cycles[i], sram_pulses[i],
               sram_wrong[i], sram_unknown[i], verdict);
    end

    if (cycles == 0)
      failed = failed + 1;
    if (failed == 0) begin
      $display("GATE PULSES PASS %0d clock gates and %0d SRAMs, pulses as due in every cycle", GATES, SRAMS);
    end else begin
      $display("GATE PULSES FAIL %0d rows of %0d clock gates and %0d SRAMs", failed, GATES, SRAMS);
      $error("gate pulses");
    end
  end

endmodule
