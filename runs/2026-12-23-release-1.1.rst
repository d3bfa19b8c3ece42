Release 1.1: counter clear and revision as a functional ECO
===========================================================

Release 1.1 adds a clear of each counter by a write and sets the ``ID`` revision to 0x02. The change is
made as an ECO on release 1.0's ECO-stage database (before fill), with release 1.0's RTL, constraints and
flow scripts unchanged. ``make signoff-1.1`` builds it from a clean checkout. The record run was made in a fresh clone of commit
aaefc02 with an empty HOME, and the release run in a clone of ad9005b (the same build inputs, with the
recorded figures), on the first clone's build. Every figure below comes from that build unless stated.

Patched cones
-------------

The RTL change is ``eco/rtl.patch`` (``cfg_regs``, ``intake``, ``result_out`` and the top's wiring).
Synthesis of the patched copy by the same script gives a netlist that differs from release 1.0's almost
everywhere in its gates, because the whole design is mapped anew (the lanes, for example, have 23,003
and 22,890 cells against 22,567 and 22,734). The registers that actually change are therefore taken from
an equivalence job between the two synthesized netlists with registers paired by name
(``eq_differences``, 54 s): 51 registers whose next state differs and 6 without a partner.

===========================================  =========  ==============================================
Registers                                    Count      Change
===========================================  =========  ==============================================
``u_intake.drop_count``, ``ue_count``        32         clear, with a same-edge event counted after it
``u_result_out.result_count``                16         the same
``u_cfg_regs.s_axil_bresp[1]``               1          OKAY for writes to the counters
``u_cfg_regs.s_axil_rdata[1:0]``             2          ``ID`` revision 0x02
``u_cfg_regs.clear_toggle[2:0]``             3 (new)    ``cfg_clk`` toggles
``u_intake.clear_seen[1:0]``,                3 (new)    ``clk`` copies of the toggles
``u_result_out.clear_seen``
===========================================  =========  ==============================================

``eco/cones.py`` cuts the input cones of these 57 registers out of the patched netlist, back to register
outputs, input ports and SRAM outputs: 313 gates over 110 boundary nets (175 in the intake, 70 in the
result stage, 65 in ``cfg_regs`` and 3 at the top). ``eco/1_patch.tcl`` copies them into the database,
connects the changed registers' D pins to them, and sweeps every gate that then drives nothing: 179 gates,
of which 21 were repair buffers of release 1.0. New cells start at the mean place of the placed cells they
share nets with and are legalised with every other cell locked. Each new flop is an SDFH on the clock
leaf of its nearest flop of the same clock and on the nearest ``scan_en`` net with fewer than 64 pins. The
three ``cfg_clk`` toggles join the tail of chain 15 behind its lockup latch, and the three ``clk`` copies
join chain 14 at their nearest ``clk`` flop, so chains 14 and 15 grow from 914 to 917 flops (design
review E2). 506 nets lost their wires and were routed again incrementally; detailed routing ended with 0
violations. The same patch on release 1.0's synthesized netlist (``eco/patch_netlist.py``) gives the
netlist that sign-off compares the routed one with (``files.synth``).

ECO stage
---------

The ECO stage of release 1.0 (``flow/11_eco.tcl``) then ran on the patched database with a hold margin of
14 ps (below). One end missed setup, the new saturating increment of ``DROP_COUNT``, whose cone came from
synthesis in LVT and RVT cells over 17 levels::

    ECO before   setup   -15.9 ps (1 ends), hold     9.8 ps (0 ends), slew 0, capacitance 0, fanout 0, router 0
    u_intake.drop_count[7]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1154.3 1170.1  -15.9 (VIOLATED)
    ECO setup round 1: 3 cells changed, 0 removed, 10 nets to route again
    ECO hold round 1: 121 cells changed, 0 removed, 75 nets to route again
    ECO after    setup    13.9 ps (0 ends), hold    14.1 ps (0 ends), slew 0, capacitance 0, fanout 0, router 0

Fill, GDS and views followed as for release 1.0.

Changes against release 1.0
---------------------------

The frozen check of release 1.1's sign-off configuration counts the changes from release 1.0's
ECO-stage database to the final layout:

==================  ======  ==========================================================================
Figure              Value   Made of
==================  ======  ==========================================================================
``cells_added``     413     6 flops and 313 gates of the patch, 94 hold buffers of the ECO stage
``cells_removed``   179     the swept gates of the old cones
``cells_resized``   3       hold buffers upsized by the ECO stage (one of them also moved)
``cells_moved``     24      start cells shifted by one or two sites (0.054 to 0.108 um) when the ECO
                            stage legalised its buffers beside them, in the ``cfg_regs`` corner and at
                            one SRAM input
``nets_rerouted``   967     506 nets of the patch, 85 of the ECO rounds, and neighbours that the router
                            moved
==================  ======  ==========================================================================

Filler cells are not counted. The removed and moved cells are listed by name under ``[frozen]`` except,
written by ``eco/frozen_except.py`` from the trial's frozen check. Resized cells that stayed in place are
not listed (design review E3).

Goals
~~~~~

The goals were fixed from a trial ECO on a copy of release 1.0's database (``build/release_1_1`` in the
working tree, the same scripts and the same 14 ps margin), before the signed-off run (design review E4).
Goals taken from the cones alone would have been 319 cells added and 179 removed, with the nets of the
313 gates and their 110 boundary nets. The trial added 94 hold buffers outside every cone, and routed 967 nets
again: the cones' nets, the new flops' clock leaves, ``scan_en`` nets and scan links, the hold buffers'
nets, and neighbours that the router moved. Each goal is the trial's figure with 10% for the repair:
``cells_added`` at most 455, ``cells_removed`` at most 197, ``nets_rerouted`` at most 1,064.

Slack by path class
-------------------

``make margins`` on both layouts, with the flow's extraction of the finished database (release 1.0 in
the main build, release 1.1 in the fresh clone's). Setup at SS in ``func``, hold at FF, worst over both
modes, in ps:

=========================  ==============  ==============  ==============  ==============
Class                      Setup 1.0       Setup 1.1       Hold 1.0        Hold 1.1
=========================  ==============  ==============  ==============  ==============
whole block                +24.7           +13.9 (a)       +10.3           +14.1
RLS engine registers       +33.9           +33.9           +11.6           +14.2
predictor registers        +24.7           +24.7           +14.1           +14.1
Gram registers             +38.1           +38.1           +10.3           +14.2
evaluator lane registers   +32.1           +32.1           +11.3           +14.1
SRAM inputs                +151.5          +151.5          +11.2           +18.3
intake ports               +167.1          +167.2          +21.5           +24.1
output ready               +143.3          +141.4          +29.7           +27.8
AXI4-Lite inputs           +799.5          +772.9          +11.1           +18.1
clock-gate enables         +143.0          +118.2          +112.3          +112.3
cfg_clk to clk             +134.3          +114.6          +29.4           +27.8
scan inputs of flops       +192.5          +192.1          +10.3           +14.1
=========================  ==============  ==============  ==============  ==============

(a) ``u_result_out.result_count[15]``, the new result counter's increment.

The new paths from the toggles in ``cfg_regs`` (north-east) to the counters in the intake (west edge) and
the result stage (east edge) fall in the class ``cfg_clk to clk``, whose worst end is still
``scan_out[15]``.

Hold correlation
----------------

``make hold-correlation`` compares sign-off's hold slack at FF with the ECO stage's own extraction, at
sign-off's worst 20 ends over both modes. On release 1.0 (sign-off timing of the rebuilt release 1.0
layout in the main build, which is byte-equal to release 1.0)::

    u_history_buffer.u_sram_b0_o0.u_macro/wd_in[15]          8.0      11.2     3.2
    u_gram.u_recip.divisor[2]$_DFFE_PP_/SI                  10.6      10.9     0.3
    u_gram.u_output.matrix[175]$_DFF_P_/SI                  11.0      10.3    -0.7
    ...
    HOLD CORRELATION 20 ends, ECO stage minus sign-off (ps): mean 0.0, median -0.2, largest 3.2, smallest -0.7

The ECO stage reads within 0.7 ps of sign-off everywhere except at the SRAM data input, where sign-off
reads 3.2 ps less. The SRAM's timing view is typical only, and sign-off times it under its own derate. To
keep sign-off at the 10 ps that release 1.0's flow aims at, the ECO stage of release 1.1 repairs to 14 ps
(``eco/settings.tcl``): 10 ps plus the largest offset, rounded up. At 13 ps a first trial left the flow at
13.1 ps. On release 1.1 the same comparison gave:

::

    g_lane[1].u_eval_lane.group_q[257]$_DFFE_PP_/SI         13.4      15.7     2.3
    u_rls_engine.wprod1_q[1]$_DFF_P_/SI                     13.4      14.2     0.8
    ...
    u_intake.skid0_data[92]$_DFFE_PP_/SI                    13.9      15.3     1.4
    u_gram.u_rows.acc1_0[0]$_DFFE_PP_/SI                    14.0      16.0     2.0
    HOLD CORRELATION 20 ends, ECO stage minus sign-off (ps): mean 0.7, median 0.5, largest 2.3, smallest 0.3

Sign-off's worst hold slack at FF is now 13.4 ps, at a scan input, and no SRAM input is among the worst
20 ends. The 14 ps margin raised every end that the ECO stage read below it, 94 buffers in one round.

Equivalence
-----------

- The patched synthesized netlist against the patched RTL (``make equivalence-1.1``, first job): exit 0 in
  79 s, with the patched synthesis's hints.
- The routed netlist of release 1.1 against the patched netlist (second job, registers free, ``scan_en``
  held at 0): exit 0 in 104 s.
- One job of the routed netlist against the patched RTL was left undecided: INCONCLUSIVE after 600 s with
  the patched synthesis's hints, and after 900 s with release 1.0's hints or with both. The routed netlist
  keeps release 1.0's gates outside the cones, which the patched synthesis's hints don't describe, and 870
  registers of the reference stayed unrelated. Sign-off's rtl check compares the routed netlist with the
  patched RTL and passed, with 1,597 of 44,487 compare points resting on random cycles (lane sums, as in
  release 1.0, where it was 1,617 of 44,469). Its equiv check proves the routed netlist against the
  patched netlist.
- The missing link was closed afterwards (commit e614813, on a rebuild of release 1.1 from that commit's
  make rules, 8 threads): the patched netlist against the patched synthesis, both without scan, exit 0
  in 482 s and again in 461 s (``make equivalence-1.1-patched``, budget 1,800 s). ``make equivalence-1.1``
  then ran all three jobs in a row on that build:

  ====================================================  ====  =======
  Job                                                   Exit  Time
  ====================================================  ====  =======
  patched synthesis against the patched RTL             0     34 s
  patched netlist against the patched synthesis         0     461 s
  routed netlist against the patched netlist            0     41 s
  ====================================================  ====  =======

  Each is a complete proof in mode ``replace`` that the checker's certificate judge accepted, with
  registers free rather than paired by name, ``scan_en`` held at 0 in the netlist jobs, and the glitch
  and crossing rule off (two clocks). Equivalence of this kind chains, so the routed netlist of release
  1.1 is proved against the patched RTL: routed, patched netlist, patched synthesis, RTL.
- Sign-off's equiv check first compared the routed netlist with the whole patched synthesis and left 523
  lane registers undecided (their multipliers are mapped anew there). ``files.synth`` is therefore the
  patched netlist.

Sign-off
--------

``make signoff-1.1 R11_SIGNOFF_FLAGS=--record`` in the fresh clone of aaefc02 rebuilt release 1.0's
database, the patched sources, synthesis, the patch, the ECO stage, fill and views, and then ran the
whole sign-off command of ``signoff/boldo_rsel_eco.toml`` (``-j 4``, 5,642 s, beside release 1.0's own
sign-off run)::

    PASS  frozen       6 of 6 items passed, ...
            note: placement: frozen.except allows 203 changes
    PASS  equiv ...
    PASS  parasitics ...
    PASS  slack        36 of 36 items passed, 1959 s
    PASS  drc          3 of 3 items passed, 5375 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_decision=1028 synth_cells=95728 ... cell_area_um2=15355 wire_length_um=6.8265e+05
             power_mw=74.713 ... setup_slack_ns=0.025508 hold_slack_ns=0.013364 ...
    SIGNOFF PASS boldo_rsel_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check is not applicable in that clone, which stands beside no locked limits. The release run
(``signoff run signoff/boldo_rsel_eco.toml --release -j 4``) from a clone of ad9005b, beside the locked
limits, checks the lock and compares the recorded figures:

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  drc          3 of 3 items passed, 4428 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS boldo_rsel_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 77 minutes, beside release 1.0's ``make signoff``, and gave the same figures as the record run.

In the fresh clone of aaefc02, ``make signoff SIGNOFF_FULL_JOBS=2`` for release 1.0 ended with status 0
(the build before it gave netlist, DEF and GDS with release 1.0's sha256 f5cb7b30..., 7074f189...,
cdf769a4...): ``SIGNOFF PASS boldo_rsel: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
levels, faults``, and every project check passed.

=========================  ====================  ====================
Figure                     Release 1.0           Release 1.1
=========================  ====================  ====================
Setup at SS, ``func``      +32.7 ps (predictor)  +25.5 ps (``u_result_out.result_count[15]``)
Setup at TT, FF            +220.0, +279.8 ps     +220.9, +280.4 ps
Setup in ``shift``         +776.4 ps             +776.4 ps
Hold at FF                 +8.0 ps (SRAM input)  +13.4 ps (scan input of a lane flop)
Hold at SS                 +29.8 ps              +30.9 ps
Placed cells               104,936               105,170
Cell area                  15,336 um2            15,355 um2
Wire length                680,542 um            682,655 um
Power on the workload, TT  74.70 mW              74.71 mW
Static drop                1.14% (8.01 mV)       1.14% (8.01 mV)
Coverage, lines/branches   97.9% / 96.3%         98.1% / 96.6%
Mutants, all / control     27 of 30 / 20 of 20   27 of 30 / 20 of 20
=========================  ====================  ====================

The new result counter's 16-bit increment is the worst setup path at SS, 7.2 ps behind release 1.0's
worst path, whose slack is unchanged. Paths and power of the SRAMs are estimates, as before. The drc deck
ran on 77 of the die's 384 windows.

Project checks
--------------

After the sign-off run, the project's checks ran on release 1.1's database, netlist, chains and RTL:

- SLVT share 18.87% of 105,170 cells; outline, utilisation 55.51%; floorplan and slice checks (7,323 bits)
  on the ECO stage's database and again on the finished one: pass.
- Scan check: 16 chains of 914 to 917 flops, one lockup latch, the new ``cfg_clk`` flops behind it: pass.
  Shift simulation: pass; its self-test caught all 5 bad inputs.
- Clock report at SS, TT and FF: pass. At TT the ``clk`` tree has 34.8 ps of skew and 41.5 ps of slew at
  an SRAM pin, and the new ``cfg_clk`` flops are on leaves of 21.2 ps slew.
- Four-state reset simulation of the patched RTL: no control output unknown in 64 cycles after reset, pass.
- View check of ``build/release_1_1/final``: worst setup difference -3.69 ps, hold +3.52 ps (tolerance
  5 ps), GDS top cell and pins against the LEF: pass. Its self-test caught both bad copies.
- Equivalence: the patched synthesis against the patched RTL, exit 0 in 66 s. The second job of that
  run compared the routed netlist with the whole patched synthesis, a wrong input in the make rule,
  and ended INCONCLUSIVE after 592 s with 196 lane points open, so ``make signoff-1.1`` ended with status 1.
  The rule now names the patched netlist (commit a5213c9), and ``make equivalence-1.1`` run again in the
  same clone passed both jobs: exit 0 in 79 s and exit 0 in 104 s.

Failures on the way
-------------------

- The first patch named the new flops and nets with bare brackets, where the database keeps the flow's
  own names with escaped ones. Sign-off's DEF reader then left 18 nets of the new flops without
  parasitics (``parasitics`` failed at SS, TT and FF). The names are now escaped as the flow's are.
- The first patch took each new flop's scan enable from its nearest flop, which put 66 pins on one net of
  the ``scan_en`` tree. The floorplan check failed it, and the flop now takes the nearest net with room.
- On release 1.1's chains, the relabelled-clock bad input of the scan shift simulation's self-test
  passed, since a flop on the wrong clock showed only if its random bit differed from its neighbour's.
  The simulation now also checks the list order after a constant input and the clocks after an
  alternating one, and the self-test catches all five bad inputs on both releases.

Release 1.0's documents
-----------------------

- The README named a tag ``v1.0`` that the repository does not carry. The releases are now named by
  their commits only (release 1.0 is a14af58).
- The floorplan notes gave ``scan_en`` reaching its last SE pin 1,210 ps after the port, against 1,680 ps
  in the record "Placement timing with the bit slices", which is the placement stage's figure with the
  placer's wire estimate. 1,210 ps matches neither stage measured here. On the layout of bb4d286 (byte-equal to release 1.0) that stage gives 1,695 ps,
  at ``g_lane[1].u_eval_lane.u_step_b.product1_q[4]$_DFF_P_/SE``, and the routed database with
  extracted wires 1,750 ps, at ``u_intake.beat_count[4]$_SDFFE_PP0P_/SE`` (both at SS, against a bound
  of 3,470 ps). The floorplan notes were wrong and now give both figures.
- The floorplan notes called the congestion of the higher placement density the same, 1.9% of the die
  above what detailed routing can fill, against 1.5%. The record gives 1.6% before and 1.9% after, both
  from global routing. The notes now give 1.9% against 1.6%.
- Neither Liberty nor the SDC limits fanout, and the flow sets no limit of its own. The integration notes now
  list the transition, capacitance and fanout limits that the flow applies, section Electrical limits.

Not run or not checked
----------------------

- The direct proof of the routed netlist against the patched RTL (undecided, above).
- The SRAM timing and power rest on typical-only views, as in release 1.0.
- The direct proof of the patched netlist against the patched RTL (undecided with either synthesis's
  hints or both).
- The release 1.1 layout was not rebuilt from a second fresh clone for the release run; the release run
  read the record run's build.
