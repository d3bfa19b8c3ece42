ECO stage and the rebuilt layout
================================

The repairs on extracted wires used to run at the end of the detailed-route stage. They are now a stage
of their own, ``flow/11_eco.tcl``, between detailed routing and finish, so that the database that finish
fills and sign-off reads is the ECO stage's output (doc/floorplan.rst, section ECO stage). The stage
times both modes at SS and FF on its own extraction, reports what is left by class, repairs each open
class in rounds with incremental routing and extraction, and keeps a round only if its class gains and
no closed class opens. The floorplan and slice checks run on its database before finish.

Runs: ``make gds picture-final views`` from the synthesized netlist on eight threads (synthesis to the
filled database in seven minutes), then ``make eco-demo`` and ``make margins`` on that build, then
``signoff run signoff/boldo_rsel.toml -j 4 --record``. The layout scripts are those of commit bb4d286.

On the frozen design
--------------------

After detailed routing only hold was short of its 10 ps margin. One round closed it:

::

    ECO before   setup    24.7 ps (0 ends), hold     8.5 ps (0 ends), slew 0, capacitance 0, fanout 0, router 0
    ECO hold round 1: 6 cells changed, 0 removed, 4 nets to route again
    ECO hold round 1 kept
    ECO after    setup    24.7 ps (0 ends), hold    10.3 ps (0 ends), slew 0, capacitance 0, fanout 0, router 0

The three ends below the margin at FF were scan inputs in the Gram's output registers
(``u_gram.u_output.matrix[900]``, 8.5 ps) and an intake port register (``u_intake.port_user[1]``,
8.6 ps). The round resized two cells and added four hold buffers.

A first version of the stage repaired hold at every end within the margin, not only at those that
missed it. From the same detailed-route database it changed 1,738 cells, 1,542 of them new buffers, for
11.3 ps against 10.3 ps, and finish reported 19,845 um2 of cells against 19,727 um2 now. Hold repair in
the stage therefore works on the missing ends only (tools/README.rst names the option). The logs of
that trial were not kept.

On a damaged copy
-----------------

``make eco-demo`` copies the detailed-route database, takes three cells on the worst setup path down to
x1 and removes the hold buffer in front of one SRAM data input (``tests/eco/damage.tcl``), then runs the
stage on the copy in ``build/eco_demo``:

::

    DAMAGE u_predictor._06846_: INVx4_ASAP7_75t_SL to INVx1_ASAP7_75t_SL
    DAMAGE u_predictor._07979_: OR3x2_ASAP7_75t_SL to OR3x1_ASAP7_75t_SL
    DAMAGE u_predictor._10908_: XOR2x2_ASAP7_75t_R to XOR2x1_ASAP7_75t_R
    DAMAGE removed hold10962 (BUFx2_ASAP7_75t_R) before u_history_buffer.u_sram_b0_o2.u_macro/wd_in[23]
    ECO before   setup   -74.5 ps (31 ends), hold    -0.2 ps (1 ends), slew 0, capacitance 0, fanout 0, router 2
    ECO setup round 1: 12 cells changed, 0 removed, 47 nets to route again
    ECO setup round 1 kept
    ECO hold round 1: 7 cells changed, 0 removed, 2 nets to route again
    ECO hold round 1 kept
    ECO after    setup    10.2 ps (0 ends), hold    10.3 ps (0 ends), slew 0, capacitance 0, fanout 0, router 0

======================================  ===============  ===============  ===============
Figure                                  Undamaged        Damaged          After the ECO
======================================  ===============  ===============  ===============
Setup, worst of both modes at SS        +24.7 ps         -74.5 ps         +10.2 ps
Setup ends missing, TNS                 0                31, -1,739 ps    0
Hold at ``wd_in[23]`` of that SRAM, FF  +18.3 ps         -0.2 ps          met (worst +10.3)
Router markers                          0                2                0
======================================  ===============  ===============  ===============

The two router markers (an M1 spacing and a short at ``u_predictor._10908_``) came from the smaller
cell's pins against wires routed for the larger one. The setup round resized eleven cells and rerouted
47 nets, which also cleared both markers. Setup came back to +10.2 ps, not to the undamaged +24.7 ps,
because repair stops once the 5 ps margin is met. The damage and the stage together took 90 seconds.

Margins by class
----------------

``make margins`` on the finished database with the flow's extraction (``flow/margins.tcl``, one session
for each mode and corner). Setup is at SS, hold at FF, both with the 5% derates. Each row gives the
class's worst slack and its three worst ends. Paths into or out of an SRAM are estimates, since the
SRAMs have typical timing views only, timed at SS and FF under twice the cells' derate.

``func`` mode, setup at SS:

==========================  =========  ==================================================================
Class                       Slack      Worst three ends (ps)
==========================  =========  ==================================================================
Whole block                 +24.7 ps   ``u_predictor.prod_re1[21]`` +24.7, ``prod_re1[24]`` +26.0,
                                       ``prod_re1[22]`` +26.5
RLS engine                  +33.9 ps   ``u_rls_engine.w2_im_q[4]`` +33.9, ``wprod2_q[17]`` +34.6,
                                       ``w2_im_q[6]`` +34.9
Predictor                   +24.7 ps   ``u_predictor.prod_re1[21]`` +24.7, ``prod_re1[24]`` +26.0,
                                       ``prod_re1[22]`` +26.5
Gram                        +38.1 ps   ``u_gram.u_rows.prod1[22]`` +38.1, ``prod2[16]`` +39.6,
                                       ``prod5[20]`` +41.1
Evaluator lanes             +32.1 ps   ``g_lane[0]...u_step_b.product1_q[37]`` +32.1,
                                       ``product0_q[33]`` +36.9, ``guarded_q[0]`` +37.2
SRAM read data (estimate)   +347.1 ps  ``u_predictor.tap_h1_i[2]`` +347.1, ``u_rls_engine.x2_re_q[7]``
                                       +351.1, ``u_predictor.tap_h1_i[7]`` +357.0
SRAM inputs (estimate)      +151.5 ps  ``addr_in[4]`` of ``u_sram_b1_o0`` +151.5, ``u_sram_b1_o2`` +170.7,
                                       ``u_sram_b1_o1`` +172.6
Intake ports                +167.1 ps  ``u_intake.port_valid`` +167.1, ``port_data[50]`` +183.3,
                                       ``port_data[26]`` +187.1; ``s_axis_tready`` +209.6
Result ports                +143.3 ps  ``u_result_out.fill[1]`` +143.3 (from ``m_axis_tready``),
                                       ``m_axis_tdata[43]`` +154.7, ``m_axis_tdata[45]`` +154.7
AXI4-Lite ports             +788.7 ps  ``s_axil_bvalid`` +788.7, ``s_axil_wready`` +791.3,
                                       ``u_cfg_regs.w_data_port[25]`` +799.5
Clock-gate enables          +143.0 ps  ``g_lane[1]`` lane gate +143.0, ``u_rls_engine.u_gate_x23``
                                       +144.0, ``u_gate_x0`` +147.7
``clk`` to ``cfg_clk``      +307.6 ps  ``u_cfg_rst_sync.stage1_q`` (SI) +307.6,
                                       ``u_cfg_regs.s_axil_rdata[0]`` +537.7, ``s_axil_rdata[3]`` +546.7
``cfg_clk`` to ``clk``      +134.3 ps  ``scan_out[15]`` +134.3, ``u_intake.cfg_reset_q`` +444.4,
                                       ``u_intake.port_forget[0]`` +631.9
Scan inputs of flops        +192.5 ps  ``u_gram.u_scale.part_1[1]`` +192.5, ``u_gram.u_staging.ctx[59]``
                                       +196.6, ``u_intake.skid0_data[62]`` +212.2
Scan outputs                +60.7 ps   ``scan_out[5]`` +60.7, ``scan_out[12]`` +121.0,
                                       ``scan_out[15]`` +134.3
==========================  =========  ==================================================================

Hold at FF, the same in both modes (the worst hold ends are scan and port inputs, which both modes
time alike):

==========================  =========  ==================================================================
Class                       Slack      Worst three ends (ps)
==========================  =========  ==================================================================
Whole block                 +10.3 ps   ``u_gram.u_output.matrix[175]`` (SI) +10.3, ``matrix[179]`` +10.5,
                                       ``u_gram.u_staging.matrix[565]`` +10.7
RLS engine                  +11.6 ps   ``u_rls_engine.power_q[10]`` (SI) +11.6, ``power_q[0]`` +12.4,
                                       ``wprod0_q[25]`` +13.1
Predictor                   +14.1 ps   ``u_predictor.ue_ctx[79]`` (SI) +14.1, ``ue_errpow[12]`` +14.3,
                                       ``ue_ctx[59]`` +15.0
Evaluator lanes             +11.3 ps   ``g_lane[1]...u_step_a.digits0_q[0]`` (SI) +11.3,
                                       ``g_lane[0]...coefficients_q[34]`` +12.8, ``col_scale_q[0]`` +13.2
SRAM read data (estimate)   +223.6 ps  ``u_rls_engine.x1_im_q[10]`` +223.6, ``errpow_q[3]`` +225.0,
                                       ``w2_im_q[10]`` +225.6
SRAM inputs (estimate)      +11.2 ps   ``wd_in[15]`` of ``u_sram_b0_o0`` +11.2, ``wd_in[23]`` of
                                       ``u_sram_b0_o2`` +18.3, ``wd_in[13]`` of ``u_sram_b0_o0`` +18.5
Intake ports                +21.5 ps   ``u_intake.port_user[1]`` +21.5, ``port_user[4]`` +24.1,
                                       ``port_last`` +27.3; ``s_axis_tready`` +63.5
Result ports                +29.7 ps   ``u_result_out.m_axis_tvalid`` +29.7, ``m_axis_tlast`` (register)
                                       +33.5, ``m_axis_tlast`` (port) +31.3
AXI4-Lite ports             +11.1 ps   ``u_cfg_regs.ar_word_port[5]`` +11.1, ``w_data_port[23]`` +11.3,
                                       ``w_strb_port[2]`` +11.4
Clock-gate enables          +112.3 ps  ``u_rls_engine.u_gate_step10`` +112.3, ``u_gate_step3`` +112.3,
                                       ``u_gate_x1`` +118.1
``clk`` to ``cfg_clk``      +28.4 ps   ``u_cfg_regs.s_axil_rdata[4]`` +28.4, ``s_axil_rdata[9]`` +30.9,
                                       ``s_axil_rdata[7]`` +31.6
``cfg_clk`` to ``clk``      +29.4 ps   ``u_intake.port_mask[54]`` +29.4, ``port_mask[52]`` +29.6,
                                       ``port_mask[26]`` +29.7
Scan ports                  +22.9 ps   ``u_gram.u_staging.matrix[51]`` (SI) +22.9, ``g_lane[0]``
                                       ``digits0_q[11]`` +25.9, ``u_gram.u_staging.matrix[1248]`` +26.1
Scan outputs                +46.0 ps   ``scan_out[1]`` +46.0, ``scan_out[2]`` +54.4, ``scan_out[3]`` +65.3
==========================  =========  ==================================================================

``shift`` mode, setup at SS: every scan and port class has more than 2,580 ps (``scan_out[5]``
+2,589.7 ps, the output ready path +2,582.3 ps), and the worst bound is the reset pin's 941 ps maximum
delay, met by +774.7 ps.

Two classes limit the block. Setup is limited by the multiplies of the predictor (``prod_re1``) and,
about 8 ps behind, of the lanes and the RLS engine, each a product of 24 x 20 bits or wider in one cycle.
A pipeline register inside those multiplies would recover it, but that is an RTL change that adds a
cycle to the predictor's and the RLS engine's loops, and the RTL is frozen. Hold is limited by scan
inputs, AXI4-Lite and intake input registers and SRAM data inputs, whose worst ends sit just above the
10 ps margin after hold buffers, so the hold figure is the repair margin and not a structure. A larger
margin would raise it at the price of more hold buffers.

Sign-off of the rebuilt layout
------------------------------

``signoff run signoff/boldo_rsel.toml -j 4 --record`` on the finished layout took 82 minutes (the
drc, mutants and gatesim checks at the end took most of it) and rewrote ``runs/signoff.csv``:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed      (77 of 384 windows; 97563 stock markers, not judged)
    PASS  mutants      2 of 2 items passed      (27 of 30; survivors 8, 27 and 30)
    figures: ... cell_area_um2=15336 ... power_mw=74.702 ... setup_slack_ns=0.032668 hold_slack_ns=0.008027 ...
    SIGNOFF PASS boldo_rsel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ===================  ===================
Figure                                 a750116              bb4d286 (ECO stage)
=====================================  ===================  ===================
Setup slack, ``func`` at SS            +32.7 ps             +32.7 ps
Setup slack, ``func`` at TT, FF        +220.0, +280.5 ps    +220.0, +279.8 ps
Setup slack, ``shift`` at SS           +776.4 ps            +776.4 ps
Hold slack at FF, both modes           +12.2 ps             +8.0 ps
Hold slack at SS                       +37.1 ps             +29.8 ps
Clock skew, clock pin slew at TT       30.1 ps, 28.2 ps     30.1 ps, 28.2 ps
Port skew                              13.6 ps              13.5 ps
Static IR drop, worst rail             1.14% (8.0 mV)       1.14% (8.0 mV)
Power on the workload                  74.74 mW             74.70 mW
Placed cells (no fill or taps)         106,475              104,936
Cell area                              15,454 um2           15,336 um2
Utilisation                            55.8%                55.5%
Wire length                            684,429 um           680,542 um
=====================================  ===================  ===================

Sign-off's worst hold end at FF is an SRAM data input, ``wd_in[15]`` of
``u_history_buffer.u_sram_b0_o0``, at +8.0 ps, where the flow's extraction gave +11.2 ps. The ECO stage
repairs hold to its 10 ps margin on its own extraction, and sign-off's extraction takes about 3 ps more
off that path. The path is an estimate under the SRAMs' typical-only view, and it meets with 8.0 ps
left. The layout of a750116, whose detailed-route stage repaired hold on extracted wires at every end
within the margin, had 12.2 ps and 1,539 more placed cells.

The project's checks on the same database all passed (``make -k project-checks``, six minutes): SLVT
share 18.95% of 104,936 cells, utilisation 55.46%, 16 chains of 914 to 915 flops with one lockup latch,
the floorplan and slice checks (7,323 bits in their slices), the clock report (crossing registers 11.8,
6.7 and 2.0 ps apart at SS, TT and FF), the scan shift simulation and its self-test (5 bad inputs
caught), the routed netlist's equivalence to the RTL (exit 0, 61 s), the four-state reset simulation,
the lane's clock-gate bench and its self-test, and the view check (worst port slack difference -3.31 ps
at setup and +3.52 ps at hold, both at ``scan_in[14]``, tolerance 5 ps; GDS top cell and 330 pins
against the LEF) with its self-test (2 bad copies caught).

The view check's band test was seen to fail once, on the abstract LEF of commit a750116, whose M7
obstruction covered the whole outline (0 of 3 bands open); the LEF of this run leaves all three open.

Not run or not judged here: the drc deck ran on 77 of the die's 384 windows, the rtl check rests 1,617 of
44,469 compare points on 20,000 random cycles, and one set of RC rules serves every corner. The lock
check passed in this run, since the locked limits lie beside the checkout.

The synthesized netlist is byte for byte that of a750116 (sha256 f5cb7b30...). The final DEF differs
(sha256 7074f189... against 25dee1de...), as the detailed-route stage no longer repairs and the ECO
stage does instead.
