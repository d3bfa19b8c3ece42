Release 2.0: the low-power revision
===================================

Release 2.0 is release 1.1's function at lower power, as a new netlist and a new layout on release 1.0's
floorplan, pins and outline. Each SRAM's clock is gated by its access, five register groups that load in
few cycles get a clock gate each, and a Vt recovery stage on the routed database takes most SLVT cells
back to LVT. The bench is release 1.1's and is frozen for this release. All SRAM power figures below
rest on the kit's abstract SRAM model (typical Liberty only, 1.345 pJ at each clock edge whatever
``ce_in`` is, plus the specification's fixed figure per macro) and are estimates.

Release 1.1's power
-------------------

The figures come from a sign-off power run of release 1.1 (``signoff run signoff/boldo_rsel_eco.toml
--only power`` on a rebuild of commit e614813): the workload bench (``+test=workload``, 26,458 ``clk``
cycles, 24,897 ns) on the final netlist at TT with extracted parasitics. ``make power-breakdown`` printed
the tables (``checks/power_breakdown.py``).

==========================  ======  =====
Figure                      mW      Share
==========================  ======  =====
``power_mw``                74.714  100%
``internal_power_mw``       45.580  61.0%
``switching_power_mw``      11.231  15.0%
``leakage_power_mw``        1.403   1.9%
``clock_power_mw``          6.063   8.1%
``sequential_power_mw``     14.138  18.9%
``combinational_power_mw``  11.047  14.8%
``macro_power_mw``          43.466  58.2%
==========================  ======  =====

``power_mw`` is internal, switching and leakage plus 16.5 mW of the configuration's fixed macro figures
(6 x 1.5 and 3 x 2.5 mW), which appear in ``macro_power_mw`` only. Each macro's Liberty adds 2.86 mW of
internal power, the same in every macro because the model charges every clock edge.

=====================  ======  ========  =========  =======  ==========  ========
Unit                   Cells   Internal  Switching  Leakage  Macro fig.  Total mW
=====================  ======  ========  =========  =======  ==========  ========
``u_history_buffer``   166     17.169    0.109      0.773    9.0         27.052
``u_rls_engine``       19,500  11.373    2.200      0.476    7.5         21.549
``g_lane[0]``          22,131  3.976     1.333      0.048    \-          5.357
``g_lane[1]``          22,253  4.013     1.339      0.049    \-          5.400
``u_gram``             17,046  2.976     0.488      0.010    \-          3.474
``u_predictor``        5,813   1.404     0.304      0.007    \-          1.715
``u_intake``           2,474   1.155     0.031      0.001    \-          1.187
clock tree             760     2.181     3.850      0.002    \-          6.033
repair buffers         6,997   0.367     1.491      0.034    \-          1.892
other units and cells  8,039   0.967     0.084      0.003    \-          1.054
=====================  ======  ========  =========  =======  ==========  ========

SRAM access on the workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make gate-pulses-before`` runs the frozen bench's workload on release 1.1's RTL with a monitor beside
it and counts each macro's ``ce`` cycles. The occasions differ, as the design review's P4 says: occasion 0
is written and read by the RLS engine only, occasions 1 and 2 also by the predictor.

=================================  ======  ======  =====  =====  ==========================
SRAM                               ce      Writes  Reads  Duty   Clock edges, release 1.1
=================================  ======  ======  =====  =====  ==========================
history, occasion 0 (two banks)    3,840   3,072   768    14.5%  26,458
history, occasions 1, 2 (four)     6,912   3,072   3,840  26.1%  26,458
state words 0 to 2                 48      24      24     0.18%  26,458
=================================  ======  ======  =====  =====  ==========================

Register groups
~~~~~~~~~~~~~~~

``make gate-candidates`` binds a counter to each enable of the register groups that had no clock gate
(``checks/enable_duty.sv``), runs the workload on the RTL and takes each group's flops' internal power
from the run's ``power/instances.tsv`` (``checks/gate_candidates.py``). A gate saves about the flops'
clock power in the cycles in which the enable is low, less its own 0.96 uW (the mean of the 31 existing
gates). Forty groups were listed. The six at the top were gated, five gates in all, since both skid
entries load under one condition:

=================================  =====  ===============  =====  =============
Group                              Flops  Clock power uW   Duty   Saving uW
=================================  =====  ===============  =====  =============
Gram accumulator rings             464    629.0            23.4%  481
state valid map                    256    328.9            0.22%  327
predictor UE registers             235    284.2            0.22%  283
intake skid entries, 0 and 1       378    460.3            0.4%   457
RLS result registers               171    208.4            0.22%  207
=================================  =====  ===============  =====  =============

The next groups save at most 128 uW each (selector results, intake context words, Gram rows, result
FIFO entries), 1.03 mW over the remaining 34 that gain at all. We left them, because the power goal is
met without them and each gate adds a branch to the tree. The lanes' flops are behind gates already, and
their gates were open in 93% of the workload's cycles, so they gain nothing more.

Leakage
~~~~~~~

At TT the macros leak 1.1601 mW (128.9 uW each in their Liberty) and the standard cells 0.2428 mW, 82%
of it in the 19,849 SLVT cells (18.9% of the cells). ``make leakage-report`` runs ``report_power`` on
the routed database at SS (0.63 V, 100 C) and TT, with the workload's pin states
(``checks/leakage_report.tcl``, ``ACTIVITY`` from the sign-off run):

==========  =======  ======  ======  ==============  ======
Corner      SLVT mW  LVT mW  RVT mW  Cells mW        Macros
==========  =======  ======  ======  ==============  ======
TT, 25 C    0.1980   0.0371  0.0077  0.2428          1.1601
SS, 100 C   1.2301   0.3589  0.1037  1.6927          1.1601
==========  =======  ======  ======  ==============  ======

The TT row equals sign-off's figure. The macros have a typical view only, so the SS row gives them
their TT leakage. The release 2.0 goal on ``leakage_power_mw`` is the macros' 1.1601 mW plus 60% of the
cells' 0.2428 mW, 1.3058 mW, which cuts the total by 7%. The same share at SS is 1.1601 + 0.6 x 1.6927
= 2.1757 mW.

Expected savings
~~~~~~~~~~~~~~~~

=================================  ==========================================================  =========
Change                             Reasoning                                                   Saving mW
=================================  ==========================================================  =========
SRAM clock gates                   2.86 mW per macro times the cycles without access           21.9
register gates                     the table above                                             1.76
Vt recovery                        about 60% of the cells' leakage                             0.15
=================================  ==========================================================  =========

That gives about 50.9 mW against the goal of 56.0 mW.

Changes
-------

- Merge: the patches of release 1.1 went into ``rtl/``, ``model/``, ``tb/``, ``tests/cases/generate.py``
  and ``design.json`` (commit cf44206). The generated cases are byte-equal to release 1.1's build (23
  files, sha256 compared one by one), ``tb/boldo_rsel_tb.sv`` equals the frozen bench, and ``signoff run
  --only lock,design,bench`` passed with 15 bench items and 1,028 cycles per decision.
- SRAM clock gates in both wrappers, enabled by ``ce``, test enable ``scan_en``, open in reset. Layout
  swaps each to ``ICGx5_ASAP7_75t_L`` and fixes it 0.80 to 0.83 um from its macro's clock pin.
- Register gates: the five groups of the table above, each enabled by the condition under which it
  already loads, which stays in its ``always`` block too.
- Layout: the outline is built at the frozen width (the new netlist asked for 234.464 um) and the pins
  are placed from a list written from release 1.0's final DEF. The first release 2.0 layout had let the
  pin placer place them for the new netlist, and sign-off's ``frozen`` check failed it on 309 pins and
  178 order changes (``m_axis_tdata[0]`` was M6 at y 38.144, became M4 at y 110.304). The tree stage
  hangs each SRAM gate on the net that feeds the nearest leaf buffer, and the clock report runs on the
  tree before global routing. A Vt recovery stage (``flow/12_vt_recovery.tcl``) sits between the ECO
  stage and fill.

Layouts
-------

Each layout was judged at placement and global routing before it went on. Slack in ps, the flow's own
figures (estimated wires until routing, then extracted), setup at SS and hold at FF.

=========================================  ========  =========  ==========  =========  ==========
Layout                                     Placed    Global     ECO setup   ECO hold   After Vt
=========================================  ========  =========  ==========  =========  ==========
SRAM gates only                            -24.9     met        +16.1       +10.7      \-
SRAM and register gates                    -33.4     met        +15.0       +10.1      +6.0
and pins from release 1.0 (signed off)     -184.3    met        +27.7       +10.3      +6.0
=========================================  ========  =========  ==========  =========  ==========

The fixed pins moved placement enough that one lane adder path read -184.3 ps at placement (an
``FAx1`` sum output driving 7.5 fF with 265 ps of slew). Repair after the tree closed it, and global
routing met setup and hold. The second layout's power run on its database before Vt recovery
(``--only power``) gave 50.64 mW, which settled that the register gates chosen above were enough.

SRAM clock pins
~~~~~~~~~~~~~~~

The clock report, one corner a session, on release 1.1's routed database and on release 2.0's, after the
tree before routing (``build/boldo_rsel/pnr/8_cts.clocks``) and routed (``make clock-report`` in ``make
signoff``). Each macro's pin is compared with the mean late arrival at the registers that feed it and
take its read data, over the nine macros.

======  ===================  ===================  ===================  ================
Corner  Release 1.1, routed  Release 2.0, tree    Release 2.0, routed  Release 2.0 slew
======  ===================  ===================  ===================  ================
SS      +7.4 to +28.8 ps     +6.1 to +21.2 ps     +1.6 to +16.7 ps     51.0 to 52.0 ps
TT      +6.7 to +20.1 ps     +4.6 to +18.9 ps     +2.3 to +13.8 ps     33.8 to 34.5 ps
FF      +6.7 to +14.9 ps     +3.4 to +18.2 ps     +2.0 to +12.5 ps     24.7 to 25.4 ps
======  ===================  ===================  ===================  ================

Release 1.1's macro pins had 41.5 ps of slew at TT behind their ``BUFx4``. With the ``ICGx5`` in that
place the macro clock lands closer to its registers than before and its slew is lower, so the gate's
delay is not added to the macro's latency, as the design review's P2 feared. P2 estimated that an
unbalanced gate would cost about 84 ps of hold at FF; that figure is the review's estimate, and no run
measured it, since no layout was built with an unbalanced gate.
The tree's skew on the routed database is 45.4 ps at SS, 35.8 ps at TT and 32.7 ps at FF (limit 60 ps).

Margins by class
~~~~~~~~~~~~~~~~

``flow/margins.tcl`` on each routed database with its extraction, one mode and corner a session:

=====================================  ===========  ===========
Class                                  Release 1.1  Release 2.0
=====================================  ===========  ===========
whole block, setup at SS (``func``)    +13.9        +6.0
SRAM read data, setup at SS            +347.1       +364.8
SRAM inputs, setup at SS               +151.5       +138.8
whole block, hold at FF                +14.1        +10.3
SRAM inputs, hold at FF                +18.3        +14.5
SRAM read data, hold at FF             +223.6       +210.4
=====================================  ===========  ===========

The whole block's setup is down to the flow's margin because the Vt recovery stage spends slack down
to its 5 ps margin and 1 ps of guard. Hold at the SRAM inputs lost 3.8 ps and is still above the 10 ps
hold margin.

Vt recovery
~~~~~~~~~~~

=====================  ==============  ==============
Item                   Before          After
=====================  ==============  ==============
SLVT cells             25,809 (24.2%)  4,483 (4.2%)
LVT cells              25,942          47,268
RVT cells              55,062          55,062
func, setup at SS      +27.7 ps        +6.0 ps
func, hold at FF       +10.3 ps        +10.3 ps
shift, hold at FF      +10.3 ps        +10.3 ps
cells' leakage at TT   219.46 uW       75.77 uW
=====================  ==============  ==============

The stage swapped 21,326 SLVT cells to LVT in two rounds and took 4,373 back on paths that fell short of
the margin. Its LVT to RVT step tried 45,871 cells and kept none, since setup was at the margin after
the first step. The leakage above is the stage's own ``report_power`` at TT with default pin states,
macros left out (34.5% of before). Slew, capacitance and fanout stayed at no violation, and the run
took 167 s. On release 1.1's database, where the stage was developed, it swapped 24,150 cells (12,745
SLVT to LVT, 1,955 SLVT to RVT, 9,450 LVT to RVT) and left 40.6% of the leakage. A final check that fails
the stage below the margins was seen to fail once with a margin of 10 ps set for the test.

Power after
-----------

From the record run of release 2.0's sign-off (``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone
of 42de029, same workload, same corner), read by ``make power-breakdown``:

==========================  ===========  ===========  ========
Figure                      Release 1.1  Release 2.0  Change
==========================  ===========  ===========  ========
``power_mw``                74.714       49.825       -24.889
``internal_power_mw``       45.580       21.350       -24.230
``switching_power_mw``      11.231       10.706       -0.525
``leakage_power_mw``        1.403        1.268        -0.135
``clock_power_mw``          6.063        5.086        -0.977
``sequential_power_mw``     14.138       12.410       -1.728
``combinational_power_mw``  11.047       10.740       -0.307
``macro_power_mw``          43.466       21.588       -21.878
==========================  ===========  ===========  ========

=====================  ===========  ===========
Unit, total mW         Release 1.1  Release 2.0
=====================  ===========  ===========
``u_history_buffer``   27.052       13.750
``u_rls_engine``       21.549       12.362
``g_lane[0]``          5.357        5.331
``g_lane[1]``          5.400        5.354
``u_gram``             3.474        3.057
``u_predictor``        1.715        1.419
``u_intake``           1.187        0.731
clock tree             6.033        5.028
repair buffers         1.892        1.733
hold buffers           0.162        0.169
=====================  ===========  ===========

Each gate's saving, measured as the drop in what it gates between the two runs, less its own power in
the release 2.0 run. The pulse counts come from ``make gate-pulses`` on the workload (RTL simulation,
every pulse in a cycle with its enable, reset or ``scan_en`` and none elsewhere).

======================================  ===============  ================  ========  ==========
Gate                                    Gated, before    Gated, after      Gate uW   Pulses
======================================  ===============  ================  ========  ==========
each history SRAM, occasion 0 (two)     2,859.5 uW       419.4 uW          2.95      3,872
each history SRAM, occasions 1, 2       2,859.5 uW       751.4 uW          2.95      6,944
each state SRAM (three)                 2,858.7 uW       8.9 uW            0.48      80
Gram accumulator rings                  629.0 uW         219.8 uW          0.97      6,176
state valid map                         328.9 uW         0.7 uW            0.37      56
predictor UE registers                  284.2 uW         0.8 uW            0.38      56
intake skid entries                     460.3 uW         2.4 uW            0.40      120
RLS result registers                    208.4 uW         0.5 uW            0.38      56
======================================  ===============  ================  ========  ==========

The SRAM rows are the macro's own Liberty internal power, which follows its clock edges exactly
(3,872 of 26,458 is 14.6%, 419.4 uW of 2,859.5 uW). The SRAM gates saved 21.86 mW and the five register
gates 1.69 mW less 2.5 uW of their own; the rings keep 219.8 uW because their flops still load in 23% of
the cycles. The first gate shown (``ICGx5``) is the SRAM gate, sized up for its pin. The 56 pulses of the
UE-rate gates are 24 loads and the 32 reset cycles of the workload, in which every gate is open.

Leakage after
~~~~~~~~~~~~~

========================  ===========  ===========  ===========  ========
Leakage                   Release 1.1  Release 2.0  Goal         Share
========================  ===========  ===========  ===========  ========
TT, sign-off, total       1.4029 mW    1.2683 mW    1.3058 mW    \-
TT, standard cells        0.2428 mW    0.1082 mW    0.1457 mW    44.6%
SS 100 C, router, total   2.8528 mW    2.0818 mW    2.1757 mW    \-
SS 100 C, standard cells  1.6927 mW    0.9217 mW    1.0156 mW    54.5%
========================  ===========  ===========  ===========  ========

The SS rows are ``make leakage-report`` with the workload's pin states, the macros at their TT 1.1601 mW
in both releases. At TT 41% of the cells' remaining leakage is in the 4,483 SLVT cells (0.0444 mW) and 52%
in the LVT cells, at SS 30% and 60%.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 42de029 beside the locked limits, with an
empty HOME, rebuilt synthesis, the layout to GDS, the views, release 1.0 from its commit (for the frozen
table), then ran the whole sign-off command (``-j 4``) and every project check::

    PASS  frozen       4 of 4 items passed, 347 s
    PASS  parasitics   3 of 3 items passed, 998 s
    PASS  slack        36 of 36 items passed, 1002 s
    PASS  power        4 of 4 items passed, 1183 s
    PASS  drc          3 of 3 items passed, 3150 s
    PASS  mutants      2 of 2 items passed, 3383 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... power_mw=49.825 ... setup_slack_ns=0.012024 hold_slack_ns=0.009101 ...
    SIGNOFF PASS boldo_rsel: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project checks that followed all passed: SLVT share 4.20% of 106,813 cells, floorplan and slice
checks on the routed database, the clock report at SS, TT and FF, the scan shift simulation of 16 chains
of 914 to 915 flops and its self-test (5 bad inputs caught), the routed netlist proved against the RTL
(exit 0 in 32 s), the four-state reset simulation, the lane gate bench, the SRAM gate bench and the
workload's pulse count with their self-tests, and the view check with its self-test.

=====================  ===========  ===========
Figure                 Release 1.1  Release 2.0
=====================  ===========  ===========
setup at SS, ``func``  +25.5 ps     +12.0 ps
hold at FF             +13.4 ps     +9.1 ps
clock skew             30.1 ps      29.1 ps
clock pin slew         28.2 ps      35.5 ps
placed cells           105,170      106,813
static IR drop         1.14%        0.59%
coverage, lines        98.1%        98.1%
mutants                27 of 30     27 of 30
control mutants        20 of 20     20 of 20
=====================  ===========  ===========

The three mutants that survive the frozen bench are the three of the earlier releases (run record
"Mutation check and the codebook's lane slots"): the lane's busy term stuck at 1 (``rtl/eval_lane.v``
line 22), which the lane's clock-gate unit bench kills (``make lane-gate``, in CI and ``make signoff``) but
which the mutation check cannot count, and two bits that range arguments worked by hand put out of
reach (``rtl/rls_round.v`` line 32, ``rtl/eval_lane.v`` line 39), not proved. The check passes at 27 of
30, so they are not rows of ``tb/pending``: sign-off refuses a row under which nothing fails. No survivor lies in the
new gates. The draw put no mutant on a gate's enable pin itself; it hit the gated groups' logic (the
rings' load condition, control mutant 94, caught) and the SRAM wrappers' data pins (23 and 24, caught). The rtl check rests 1,623 of 44,496 compare points on
random cycles (lane sums, as before), and the project's proof of the routed netlist is complete.

Then ``runs/signoff.csv`` from that run was committed as the release commit 398711e, pulled into the same
clone, and ``signoff run signoff/boldo_rsel.toml --release -j 4`` ran on the record run's build with an
empty HOME (3,407 s to the last check)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 307 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS boldo_rsel: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 2.0 was not rebuilt a second time for the release run.

Release 1.0, the frozen table's start, was rebuilt by ``make earlier-release RELEASE=1.0`` from commit
a14af58: netlist, DEF and GDS have release 1.0's sha256 (f5cb7b30..., 7074f189..., cdf769a4...).
``make earlier-release RELEASE=1.1`` rebuilt release 1.1 from e614813 with DEF, GDS and netlist equal to
the build of 48f2ea9 on which its equivalence was closed (8c376ba5..., b132466d..., 57f64666...).

Failures on the way
-------------------

- The first sign-off run of release 2.0 failed ``frozen`` on pins and pin order (above), in a quick run
  of some groups on the working tree. The pins now come from the fixed list.
- The second, a ``--record`` run of ``make signoff`` in a fresh clone of a465123, failed ``parasitics``
  at SS, TT and FF: 4 of 114,813 loaded nets had no or partial parasitics (``s_axis_tuser[24]``,
  ``s_axis_tuser[25]``, ``net7082``, ``net7083``). Release 2.0's netlist buffers those two inputs, and
  the flow had named the buffers after the port with its brackets (``s_axis_tuser[24]_port7082``), which
  sign-off's DEF reader takes for a bus bit. The buffers now take the name without brackets (commit
  42de029). That run was stopped after its ``rtl``, ``clocks`` and ``routing`` checks had passed, and the
  record run below was made again in a new fresh clone.
- A make call with the router's thread count on its command line reran the floorplan stages of a working
  build, because each stage's stamp holds its command line. It was stopped at the slice stage, and no
  signed-off build was touched.

What was not run, and what rests on estimates
---------------------------------------------

- Every SRAM figure rests on the kit's abstract SRAM model: typical Liberty only, a fixed energy at each
  clock edge and the specification's fixed 1.5 and 2.5 mW per macro. The 21.9 mW that the SRAM gates save
  is therefore an estimate; a compiled SRAM with ``ce_in`` low draws far less clock power than this
  model. Hold at the SRAM inputs and the macros' SS leakage are estimates for the same reason.
- The pulse counts come from the RTL simulation of the workload. The sign-off run's netlist workload
  gave the power, but its gated clocks were not counted separately.
- The Vt recovery stage's LVT to RVT step kept no swap on the signed-off layout, since setup at SS was
  at the flow's margin after the first step. The stage's leakage figures use default pin states; the
  tables above use the workload's.
- 34 register groups that would save 1.03 mW between them were not gated.
- Hold at FF is +9.1 ps at sign-off, 4.3 ps less than release 1.1, with the flow's 10 ps margin read
  1.2 ps optimistic against sign-off.
- DRC is sampled on 77 of the 384 windows, one RC rule set serves every corner, and the block is checked
  in R0 only, as in the earlier releases.
