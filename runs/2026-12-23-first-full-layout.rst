First full layout and sign-off
==============================

Run: ``make finish gds picture-final`` on the netlist of 95,567 cells (``LANES`` = 2), eight threads,
about four minutes from the floorplan to the filled, routed database, then ``signoff run
signoff/boldo_rsel.toml -j 4`` on its DEF and GDS. Timing below is setup at SS and hold at FF with the
flow constraints unless it says sign-off.

The flow now goes on from global placement: scan stitch, resize, clock trees with repair, global route
with repair, detailed route with repair on extracted wires, fill, DEF, GDS. The first pass routed with
no violations and no global-route overflow, and hold met at FF. Setup did not, and sign-off found two
kinds of port and structure misses that the flow did not look for.

First pass
----------

================================  ================  ===================  =====================
Stage                             Setup WNS (ps)    Setup TNS (ns)       Hold WNS at FF (ps)
================================  ================  ===================  =====================
Resize, ideal clocks              -77.8             -14.8                \-
Clock trees and repair            -23.8             -2.2                 0.0
Global route and repair           -39.0             -8.6                 0.0
Detailed route, extracted         -32.9             -4.7                 +1.5
Routed repair, extracted          -29.1             -3.2                 +4.0
Sign-off, ``func`` at SS          -23.5             -1.58 (207 ends)     +1.8
================================  ================  ===================  =====================

The routed repair gained 4 ps in five rounds and reported the wires as crowded. The worst paths were all
in the RLS engine. One of them, ``wsel_q[10]`` to ``wprod1_q[41]``, had 53 ps of clock skew against it
(launch at 313 ps, capture behind ``u_gate_w1`` at 260 ps). Sign-off also failed ``port_buffers``, because
six input ports (``rst_n``, four AXI4-Lite handshakes and ``m_axis_tready``) drove gates directly.

Trials from the same resized database
-------------------------------------

Each trial ran the clock tree, both routes and the routed repair again. The option names are those of
the router's hooks (tools/pnr_hooks.tcl).

=====================================  ===========  ===========  ===========  ==========
Trial                                  Tree         Global       Extracted    Cell area
=====================================  ===========  ===========  ===========  ==========
skew bound 30 ps (first pass)          -23.8/-2.2   -39.0/-8.6   -29.1/-3.2   15,641
no skew bound (skew for timing)        -27.2/-3.9   -39.8/-9.7   -29.7/-4.7   15,645
skew bound, area price 10              -20.8/-1.2   -31.2/-3.9   -24.4/-1.6   15,883
skew bound, area price 25              -23.2/-1.2   -34.8/-3.2   stopped      16,012
skew bound, area price 10, SLVT        met          met          met          15,385
=====================================  ===========  ===========  ===========  ==========

Figures are WNS in ps and TNS in ns, and cell area is that of the standard cells without taps at the last
stage reached. The tree builder's own skew for timing lost, so the bound stays. An
area price of 10 helped the RLS paths at every stage, 25 did not help further, and the trial was stopped
at global route. With the price of 10 the gated branches came out balanced (every clock gate's
registers within 280 to 304 ps at SS), so the remaining misses were logic: every one of the 40 worst
endpoints was a ``wprod`` or ``p12`` register of the RLS engine, behind a 24 x 20 multiply whose
operands pass a one-hot select.

SLVT cells had been left out of the flow since synthesis. Letting repair use them from the resize stage
on (their LEF is read from the floorplan, so placement does not change) met setup at every stage and
took less area, because repair no longer had to upsize and buffer. The routed database then held 18.7%
SLVT cells (19,881 of 106,475), under the cap of 35%.

First full sign-off run
-----------------------

The full run on the second row of the trials (area price 10, no SLVT) took 45 minutes on four jobs.

::

    FAIL  structure    4 of 6 items passed
            fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_15
            fail unread_input: 4 unread inputs ...: s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1]
    FAIL  crossings    4 of 5 items passed
            fail other/rst_n: rst_n, cfg_rst_n: matches no crossing that an earlier entry has not taken
            note: mode shift only shifts scan chains, and was not searched
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.016928 ns (at least 0), u_rls_engine.xprod0_q[12]$_DFF_P_/QN to
            u_rls_engine.wprod3_q[38]$_DFF_P_/D; 87 of 29713 endpoints miss, by 0.5396 ns in all
    PASS  lvs, grid, equiv, placement, parasitics, corners, power, ir, rtl, macros, exceptions,
          clocks, constrained, sdc, coverage, bench, design, size, lock

Fixes, each in the next layout:

- The lockup latch and the byte-address bits 1:0, which the interface ignores, are listed under
  ``[[allow]]`` with their reasons.
- The shift-mode reset crossing is removed, since the command does not search shift mode.
- The port buffer on ``rst_n`` had been taken out again by repair, as a lone buffer before a flop. The
  port buffers are now ``dont_touch``.
- SLVT for repair, as in the last trial.

Not run or not judged here: the drc deck ran on a sample of 77 of the die's 384 windows, as the command
chooses, and the record check has no ``runs/signoff.csv`` yet.

Second full sign-off run
------------------------

The layout of commit a750116 (SLVT for repair, port buffers kept) was built with ``make finish gds
picture-final`` and run in full with ``signoff run signoff/boldo_rsel.toml -j 4 --record``, 45 minutes.
The run wrote ``runs/signoff.csv``.

::

    PASS  structure    7 of 7 items passed      (latches that are listed: 1; unread inputs that are listed: 4)
    PASS  crossings    4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed      (77 of 384 windows; 97585 stock markers, not judged)
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    figures: ... setup_slack_ns=0.032658 hold_slack_ns=0.012204 power_mw=74.737 ...
    SIGNOFF PASS boldo_rsel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ===========  ===========
Figure                                 First run    Second run
=====================================  ===========  ===========
Setup slack, ``func`` at SS            -16.9 ps     +32.7 ps
Setup slack, ``func`` at TT, FF        \-           +220.0, +280.5 ps
Setup slack, ``shift`` at SS           \-           +776.4 ps
Hold slack at FF, both modes           +10.4 ps     +12.2 ps
Hold slack at SS                       \-           +37.1 ps
Failing setup endpoints at SS          87           0
Clock skew (sign-off's figure)         \-           30.1 ps
Clock pin slew at TT                   \-           28.2 ps
Port skew                              \-           13.6 ps
Static IR drop, worst rail             \-           1.14% (8.0 mV)
Power on the workload                  74.97 mW     74.74 mW
Placed cells (no fill or taps)         110,312      106,475
Cell area                              15,883 um2   15,454 um2
Utilisation                            57.0%        55.8%
Wire length                            700,040 um   684,429 um
=====================================  ===========  ===========

What the run leaves open or only estimates, from its notes:

- The drc deck ran on 77 of the die's 384 windows, as the command samples them.
- The rtl check is not a full proof: 1,605 of 44,469 compare points (``sum_a_q`` and others in the
  evaluator lanes) rest on 20,000 random cycles. The project's own equivalence job proved the routed
  netlist equal to the RTL in full (exit 0, 35 s).
- The SRAMs have typical timing views only, so their paths are estimates under the doubled derate, and
  their power is only what Liberty and the specification's 1.5 and 2.5 mW give.
- The IR drop is static, with the supplies ideal at the block's 21 VDD and 22 VSS pin shapes on M9;
  package and bump resistance are the parent's.
- One set of RC rules serves the slow and the fast corner.
- Three mutants survive (27 of 30), the same as before: a saturation arm of ``rls_round`` that the
  values never reach, the low stage of a lane's leading-one position, and a lane's clock-gate busy term
  (runs/2026-12-23-mutants.rst).

The project's checks on the same routed database all passed: the routed checks (SLVT share 18.67% of
106,475 cells, utilisation 55.79%, 16 chains of 914 to 915 flops with one lockup latch, floorplan and
slices), the clock report (skew 52.4, 34.9 and 27.2 ps at SS, TT and FF over all register clock pins,
SRAMs included; crossing registers 12.3, 7.0 and 2.3 ps apart; worst clock pin slew at TT 41.5 ps, at an
SRAM), the scan shift simulation and its self-test, the routed netlist's equivalence to the RTL and the
four-state reset simulation.

Project checks seen failing
---------------------------

Each check of the routed design was run once on a damaged copy made at run time (a few odb edits in a
scratch script, or a changed input file), and failed as it should:

==============================  =========================================================  ===============
Check                           Damage                                                     Result
==============================  =========================================================  ===============
``checks/vt_share.tcl``         40% of the cells swapped to their SLVT masters              FAIL, 39.98%
``checks/outline_check.tcl``    one cell unplaced, one moved off its site, the die one      four FAIL lines
                                row taller, the netlist area property raised 5%
``checks/scan_check.tcl``       lockup latch on ``cfg_clk``, an inverter in a link, one     four FAIL lines
                                SE left open, one flop on an inverted clock
``checks/scan_check.tcl``       chain 14 cut to end on ``u_rst_sync.stage1_q``, lockup      five FAIL lines
                                latch bypassed
``checks/floorplan_check.tcl``  every INVx1 grown to INVx13; an M7 wire and via in a band   FAIL
``checks/clock_report.tcl``     six buffers more at the ``cfg_clk`` root                    FAIL, 168.6 ps
``tests/scan`` (self-test)      header one flop long, list swapped, clock relabelled, SI    5 of 5 FAIL
                                moved, link broken
``flow/gds_merge.py``           a master with no layout, an undefined via, an unmapped      exit 1 each
                                layer, LEF paths left relative (vias lost)
==============================  =========================================================  ===============

The clock report's first version passed its own figures falsely: it extracted the wires but never read
them back, and so timed the trees with no wire at all. It was found when its crossing figure disagreed
with the estimate by 120 ps, and is fixed.

Rebuild from a clean checkout
-----------------------------

``make signoff`` in a fresh clone of commit c9a33c9, with an empty HOME, took 52 minutes: synthesis,
layout, GDS, pictures and views, the whole sign-off run and then the project's checks. The synthesized
netlist and the final DEF came out byte for byte equal to those of the run above (sha256 f5cb7b30... and
25dee1de...), the command ended ``SIGNOFF PASS boldo_rsel: 28 passed`` with its ``record`` check within
2% of ``runs/signoff.csv`` (16 of 16 items), and every project check passed (the self-test's five
expected failures included). The lock check was not applicable there, because the clone has no locked
files beside it.

Release run
-----------

``signoff run signoff/boldo_rsel.toml --release -j 4`` on the same layout took 46 minutes and ended
``SIGNOFF PASS boldo_rsel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with
the lock and the record check passing. Its drc deck ran on the same 77 of 384 windows, and its rtl
check rests on random cycles for the same 1,605 compare points.
