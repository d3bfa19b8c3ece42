Release 4.0: release 3.2's function in the RTL, and a compact derivative
========================================================================

Release 4.0 folds release 3.2's change of function into main's RTL, rebuilds both full-size grades from
it on all layers, and adds a third configuration, ``boldo_rsel_compact``: the 1.0625 GHz grade's netlist,
constraints and goals in a 1.5:1 outline 14.1% smaller than the full-size one.

The fold
--------

In commit affee37 release 3.2's patches to the RTL, model, case generator and bench were applied to
main's files, the cases generated again (the new run ``reserved`` is the bench's twelfth), and the
locked files copied in, so that ``signoff lock`` passes and main's ``tb/`` equals the lock. ``ID`` reads
0x52534C03 in every configuration. The patched copies of the fold are byte-equal to the copy that
release 3.2's record build had made (``build/metal_eco/src``), file for file. On main's RTL:

- the model's unit tests pass, and sign-off's lock, design, bench, coverage and mutants checks pass at the
  1.0625 GHz grade (``make bench``: bench 16 of 16 items, coverage 3 of 3, mutants as before);
- ``make change-mutants`` kills 10 of 10 hand-written mutants of the change, each by ``test=reserved``,
  and ``make change-mutants-selftest`` fails the check on a list with a mutant that changes nothing.

Release 3.2's change stage, patches, configurations, patched-bench targets and their 28 rows of
runs/signoff.csv left main; they stay in release 3.2's commit a76a7fe. ``make earlier-release
RELEASE=3.2`` rebuilt release 3.2 from that commit in a work tree, both grades' release 3.1 bases and the
change in metal on each, to their GDS and views in 1,144 s: DEF 0bc6228e and 5d540747 and GDS f3ddc28d
and 25ae2585 at 1.0625 and 1.2 GHz (first eight hex digits of SHA-256), byte-equal to release 3.2's
record build.

The compact floorplan
---------------------

The floorplan notes (section Compact part) derive the outline, pins, bands, grid, slices, spares and the
placed utilisation limit. Release 4.0's netlist of the 1.0625 GHz grade has 14,676.8 um2 of cells with
scan flops, 103 um2 more than release 3.1's, so the freeze method at exactly 62% asks for a die 217.492 um
wide (31,535.2 um2), over the locked 31,400 um2. The die is fixed at the largest whole-site 1.5:1 outline
under the limit, 216.972 x 144.648 um (31,384.6 um2), at a starting utilisation of 62.21%.

The floorplan was judged at placement and global route before the first detailed route:

============================================  ==========================  ==========================
Trial on release 4.0's netlist                Compact                     Full-size 1.0625 GHz
============================================  ==========================  ==========================
1. Lane strips sized from the lane table at   slice stage stops: 92       (full-size strips: 92
   45 bits a column (the plan)                columns of 45 bits need 2   columns of 43 bits, one
                                              bands, the strip holds 1    band)
2. 48 bits a column, south band 56.16 um      84 columns a lane, 90 held  \-
   Utilisation after global placement         63.4 %                      55 %
   Placed setup at SS (ideal clocks)          -33.2 ps, 278 endpoints     -30.5 ps, 119 endpoints
   Global route usage, overflow               22.1 %, 0                   19.0 %, 0
   After the tree and repair                  66.1 %                      57 %
   Global route: usage, hottest tile          23.2 %, 115 %, 1.7 % of     20.0 %, 117 %, 2.2 % of
                                              the die over 100 %          the die over 100 %
   Global route setup / hold, before repair   -1.2 / -7.1 ps              -1.4 / -7.7 ps
   After repair at global route               0.0 / 0.0 ps                0.0 / 0.0 ps
============================================  ==========================  ==========================

The first trial stopped in the slice stage, as the stage should on an overflowing table. Each register
of the lane table starts a column of its own, so 45-bit columns give the same 92 columns as 44-bit ones;
only at 48 bits does each of the seven 48-bit registers fit one column, which gives 84. Between the two
trials only the lane table's column height changed. With no overflow at global route and setup and hold
met there, the second trial went on to detailed routing, the ECO and Vt recovery stages and fill with no
change: 0 router markers, the ECO stage at +13.2 ps setup and +10.1 ps hold (flow constraints, extracted),
and the flow's setup and hold met after fill. Its whole sign-off run in the working tree passed every
check but ``record`` (no row yet), and its final DEF is the one the record run built.

The full-size grades on the folded RTL
--------------------------------------

Both grades were synthesized from the folded RTL and laid out on all layers with spares, on release
1.0's outline, pins and pin order, by release 3.1's flow; the 1.2 GHz grade's Vt recovery then took the
fix below. The working tree's builds and the record runs' are byte-equal (final DEF 8ed3e38c at 1.0625
GHz in the first record run, cba0686b at 1.2 GHz in the second). Slack by path class
(``flow/margins.tcl``, ``func`` mode, setup at SS and hold at FF, flow constraints read before each
database's extraction, as the tool reads them), release 3.2 against release 4.0:

=========================  =====================  =====================  ============
Setup at SS                1.0625 GHz, 3.2 / 4.0  1.2 GHz, 3.2 / 4.0     Compact
=========================  =====================  =====================  ============
whole block                +6.0 / +6.0 ps         -3.4 / -0.2 ps (a)     +6.0 ps
intake ports               +128.0 / +173.8 ps     +42.7 / +63.3 ps       +114.1 ps
output ready               +58.2 / +48.3 ps       +8.0 / -0.2 ps (b)     +17.8 ps
output ports               \- / +101.7 ps         \- / +24.6 ps          +126.4 ps
AXI4-Lite outputs          +803.0 / +796.1 ps     +579.4 / +551.5 ps     +794.2 ps
clock-gate enables         \- / +10.3 ps          \- / +22.0 ps          +8.9 ps
scan outputs               \- / +59.6 ps          \- / +29.0 ps          +87.7 ps
=========================  =====================  =====================  ============

=========================  =====================  =====================  ============
Hold at FF                 1.0625 GHz, 3.2 / 4.0  1.2 GHz, 3.2 / 4.0     Compact
=========================  =====================  =====================  ============
whole block                +10.9 / +7.2 ps (c)    +10.9 / +10.6 ps       +10.1 ps
intake ports               +22.0 / +7.2 ps (c)    +17.5 / +19.5 ps       +28.1 ps
output ready               +22.9 / +19.9 ps       +40.1 / +32.1 ps       +39.7 ps
AXI4-Lite outputs          +47.2 / +48.3 ps       +44.9 / +49.6 ps       +49.9 ps
=========================  =====================  =====================  ============

"\-" marks a class that release 3.2's record did not list. (a) release 3.2: the scan outputs, as traced
in its record. (b) the ``m_axis_tready`` paths, read here with the reference register chosen before the
extraction; with it chosen after, +11.3 ps, and sign-off's reading is in the sign-off lines below. (c) the
intake ports' hold by the same reading, below the flow's 10 ps margin; sign-off's hold at FF is +9.9 ps
over both modes.

The 1.2 GHz grade's miss and its fix
------------------------------------

In the first record run (commit 89f392c) the 1.2 GHz grade failed sign-off's slack check by 1.2 ps:

::

    FAIL  slack        35 of 36 items passed, 1648 s
            fail setup/func/SS: -0.001245 ns (at least 0), m_axis_tready to u_result_out.m_axis_tdata[30]$_DFFE_PP_/D; 2 of 29739 endpoints miss, by 0.002237 ns in all
    SIGNOFF FAIL boldo_rsel_1200mhz (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record

The path runs from the ``m_axis_tready`` input (budget 380 ps) through its port buffer and seven gates to
a result data register. The Vt recovery stage had ended with +6.0 ps of setup at SS by its own reading.
The same path, read on the final database at SS:

===============================================  =========================================  ========
Reading                                          Port budgets' reference register at SS     Setup
===============================================  =========================================  ========
flow constraints and extraction, constraints     ``u_intake.beat_count[0]``, 319.6 ps       -9.7 ps
read first
flow constraints and extraction, constraints     ``g_lane[0].u_eval_lane.s1_32_re_q[5]``,   +2.1 ps
read after the extraction                        307.7 ps
sign-off's effective constraints and SS          ``u_gram.u_staging.matrix[190]``,          -1.2 ps
extraction                                       309.5 ps
the same path before the Vt recovery stage,      \-                                         +61.1 ps
constraints read after the extraction
===============================================  =========================================  ========

The port budgets count from the register whose clock arrival lies nearest the mean
(``at_mean_arrival``), and the flow's stages choose that register when they read the constraints, before
they read their extraction, and, in the ECO and Vt recovery stages, over three corners at once. Sign-off
chooses it on its own extraction one corner a session. The Vt recovery stage's reference therefore read
this path about 7 ps better than sign-off, and it swapped the path's cells down to what it took for
+6.0 ps. The 1.0625 GHz grade and the compact keep +48 and +18 ps on that class, so only the 1.2 GHz
grade is short.

Three trials on the 1.2 GHz grade in the working tree, judged by the flow's reading with the reference
taken after extraction on the final database (the second row of the table above, +2.1 ps for the first
record run's layout):

==============================================================  ==================  ============
Vt recovery of the 1.2 GHz grade                                ``m_axis_tready``   SLVT after
                                                                paths
==============================================================  ==================  ============
guard 1 ps (first record run)                                   +2.1 ps             14.6 %
guard 9 ps                                                      +5.1 ps             15.6 %
guard 15 ps (the same layout as at 9 ps: the stage's limit is   +5.1 ps             15.6 %
the lower of margin plus guard and the slack before it, 10.6)
guard 15 ps, constraints read again after the extraction        +11.3 ps            15.6 %
==============================================================  ==================  ============

The guard alone moves the limit of the stage's own reading, which stays up to 5.5 ps above the reading
with the reference taken after extraction, so the fix is at the cause: the stage reads its mode
constraints again after its extraction (``vt_reference_after_extraction``), with the guard of 15 ps. It
is on for the 1.2 GHz grade only (``flow/grades.tcl``), which leaves the 1.0625 GHz grade's and the
compact's layouts, both passed by sign-off in the first record run, as they were. The ECO stage, the
margins and the port paths still choose the reference before their extraction. The second record run of
the 1.2 GHz grade (below) takes the fourth trial's settings; its final DEF is the trial's (cba0686b).

The compact part against the full-size 1.0625 GHz grade
--------------------------------------------------------

Both are built from the same netlist (``build/boldo_rsel/synth/boldo_rsel.v``, byte-equal in the working
tree and the record run), with the same constraints, margins and Vt steps; the figures are those of the
first record run (commit 89f392c) and its make's project checks.

==================================  ===========================  ===========================
Item                                Full-size 1.0625 GHz         Compact
==================================  ===========================  ===========================
Die                                 234.090 x 156.060 um,        216.972 x 144.648 um,
                                    36,532.1 um2                 31,384.6 um2 (-14.1 %)
Starting utilisation                53.32 %                      62.21 %
Utilisation, final (cells, taps,    57.01 %                      65.92 %
macros; limit)                      (62 %)                       (70 %)
Standard-cell area, final           15,888.4 um2                 15,812.1 um2
Wire length (sign-off)              688,053 um                   676,730 um
Global route usage, hottest tile    20.0 %, 117 %                23.2 %, 115 %
Setup at SS, hold at FF (sign-off)  +10.5, +9.9 ps               +11.0, +8.9 ps
Clock skew at SS, ``clk`` /         36.0 / 3.2 ps                55.0 / 5.2 ps
``cfg_clk`` (clock report)
Sign-off clock skew, port skew,     23.2 ps, 11.4 ps, 27.1 ps    33.8 ps, 21.7 ps, 29.2 ps
clock slew
Power on the workload at TT         49.95 mW                     49.99 mW
Leakage                             1.2612 mW                    1.2555 mW
Static IR drop, worst rail          0.59 % (4.15 mV)             0.51 % (3.56 mV)
SLVT share (spares left out)        4.69 %                       4.19 %
Spares                              179 clusters, 3,043 cells    154 clusters, 2,618 cells
                                    (2.73 %)                     (2.39 %)
Worst control register's free       56, 16, 8                    67, 14, 7
spares (two-input, inv., buffer)
Lane slices                         92 and 93 columns of 43 and  84 columns of 48 bits each,
                                    42 bits, 98 held             90 held
==================================  ===========================  ===========================

The compact's wires are 1.6% shorter and its power and leakage within 0.04 mW and 6 uW of the
full-size part's. Sign-off's worst drop lies at a history SRAM on both (``u_sram_b1_o1`` at 4.15 mV on the
full-size part, ``u_sram_b1_o0`` at 3.56 mV on the compact). The compact's ``clk`` skew at SS is higher,
55.0 ps of the 60 ps that the project's clock check allows; its cause was not traced. Slack by path class
is in the table under "The full-size grades on the folded RTL".

Sign-off
--------

The first record run is ``make signoff SIGNOFF_FLAGS=--record`` of commit 89f392c in a fresh clone
beside the locked limits, with a new, empty build folder and an empty HOME. make rebuilt release 1.0 for
the frozen tables, synthesized the 1.0625 GHz grade once, built and signed off both grades side by side,
and the compact part after the 1.0625 GHz grade; every project check of each routed database followed its
sign-off run. The 1.0625 GHz grade's and the compact's makes ended with exit 0:

- 1.0625 GHz grade (``signoff/boldo_rsel.toml``)::

      PASS  frozen       4 of 4 items passed, 342 s
      PASS  goals        4 of 4 items passed, 0 s
      figures: bench_cycles_per_decision=1028 synth_cells=97055 die_area_um2=36532 core_area_um2=35569 cell_area_um2=15888 wire_length_um=6.8805e+05 power_mw=49.953 period_ns=0.941 setup_slack_ns=0.010485 hold_slack_ns=0.009907 ...
      SIGNOFF PASS boldo_rsel: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  Frozen: ports, pins, pin order and outline with 0 changes against release 1.0's final DEF. Goals:
  ``bench_cycles_per_decision`` 1028 (at most 1120), ``die_area_um2`` 36532 (at most 36532),
  ``power_mw`` 49.953 (at most 56), ``leakage_power_mw`` 1.2612 (at most 1.3058).

- Compact (``signoff/boldo_rsel_compact.toml``)::

      PASS  frozen       2 of 2 items passed, 294 s
      PASS  goals        4 of 4 items passed, 0 s
      figures: bench_cycles_per_decision=1028 synth_cells=97055 die_area_um2=31385 core_area_um2=30624 cell_area_um2=15812 wire_length_um=6.7673e+05 power_mw=49.988 period_ns=0.941 setup_slack_ns=0.011015 hold_slack_ns=0.00893 ...
      SIGNOFF PASS boldo_rsel_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  Frozen: ports and pin order with 0 changes against release 1.0's final DEF. Goals: cycles 1028 (at most
  1120), ``power_mw`` 49.988 (at most 56), ``leakage_power_mw`` 1.2555 (at most 1.3058),
  ``die_area_um2`` 31385 (at most 31400). ``files.synth`` is the 1.0625 GHz grade's netlist.

- 1.2 GHz grade: ``SIGNOFF FAIL`` on setup, -1.2 ps (section "The 1.2 GHz grade's miss and its fix");
  its row of that run is not kept.

The second record run, of the 1.2 GHz grade alone, is ``make signoff-boldo_rsel_1200mhz
SIGNOFF_FLAGS=--record`` of commit d9376bf in a fresh clone with a new, empty build folder and an empty
HOME, which rebuilt release 1.0 for the frozen table, synthesized and laid out the grade, ran the sign-off
command and the grade's project checks:

- 1.2 GHz grade (``signoff/boldo_rsel_1200mhz.toml``), second record run::

      PASS  frozen       4 of 4 items passed, 302 s
      PASS  slack        36 of 36 items passed, 974 s
      PASS  goals        3 of 3 items passed, 0 s
      figures: bench_cycles_per_decision=1028 synth_cells=94813 die_area_um2=36532 core_area_um2=35569 cell_area_um2=16157 wire_length_um=7.0335e+05 power_mw=55.569 period_ns=0.833 setup_slack_ns=0.011058 hold_slack_ns=0.009928 ...
      SIGNOFF PASS boldo_rsel_1200mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  Frozen: ports, pins, pin order and outline with 0 changes. Goals: cycles 1028, ``power_mw`` 55.569 (at
  most 57.5), ``die_area_um2`` 36532; the grade has no leakage goal (1.4199 mW). Against the first record
  run's layout setup moved from -1.2 to +11.1 ps and power from 55.518 to 55.569 mW, with SLVT at 16.04%
  of the cells (clock report at SS: ``clk`` skew 43.4 ps, ``cfg_clk`` 6.6 ps; static drop 0.61%,
  4.30 mV; 2,856 spares in 168 clusters, worst control register 60, 14 and 7 free). The grade's make
  ended with exit 0.

Commit d9376bf differs from 89f392c, the first record run's, in the 1.2 GHz grade's entry of
``flow/grades.tcl``, the Vt recovery stage's reading of the constraints after extraction (off for the two
other configurations, so their stages run as before), the tools' README, the floorplan notes, the design
review and the integration notes. Release 4.0 is the commit that records the three configurations' rows
in runs/signoff.csv from these runs: 69b3520.

The release runs, ``signoff run signoff/GRADE.toml --release -j 3`` from commit 69b3520 on each
record run's build with an empty HOME, the compact's and the 1.2 GHz grade's side by side::

      SIGNOFF PASS boldo_rsel_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

      SIGNOFF PASS boldo_rsel_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The 1.0625 GHz grade's release run was made from commit 69b3520 on a fresh clone with an empty build
folder and an empty HOME, by ``make earlier-release RELEASE=1.0``, ``make synth GRADE=boldo_rsel`` and
``make signoff-grade GRADE=boldo_rsel SIGNOFF_FLAGS=--release``. The layout came out byte for byte as
the first record run's (DEF 8ed3e38c), and the run gave the record's figures (setup +10.5 ps, hold +9.9
ps, 49.95 mW)::

      SIGNOFF PASS boldo_rsel: 30 passed; not applicable: antenna, rebuilt, levels, faults

Project checks of each configuration's routed database in the same makes, all passing: the routed checks
(floorplan, slices, scan chains, outline and utilisation, SLVT share with every spare RVT, the spare
count against the rule), the clock report at SS, TT and FF, the scan shift simulation of 16 chains of 914
to 915 flops and its self-test (5 bad inputs caught), the spare count's self-test, equivalence of the
routed netlist against the RTL (exit 0), the four-state reset simulation, the lane's and the SRAMs'
clock-gate benches with their self-tests, the pulse count of every clock gate on the workload with its
self-test, the view check (timing at SS and FF, GDS against the LEF) with its self-test, the slice check
on the final database and the slice stage's overflow self-test; for the compact also the outline check's
self-test (a die 40 sites wider fails on its 32,012.6 um2).

Peak memory of each sign-off run, the summed resident memory of the run's processes sampled every 10 s:

===================================================  ==============  ==========================================
Sign-off run                                         Peak            Beside it
===================================================  ==============  ==========================================
1.0625 GHz grade, first record run (75 min)          23.0 GB         the 1.2 GHz grade's run
1.2 GHz grade, first record run (73 min)             21.6 GB         the 1.0625 GHz grade's run
compact, first record run (61 min)                   22.4 GB         the 1.2 GHz grade's layout, then its run
1.2 GHz grade, second record run (61 min)            22.0 GB         the compact's run, then none
compact, release run (53 min)                        21.0 GB         the 1.2 GHz grade's release run
1.2 GHz grade, release run (57 min)                  19.8 GB         the compact's release run
1.0625 GHz grade, release run (81 min)               not sampled     trials of the next change's synthesis
===================================================  ==============  ==========================================

No more than two sign-off runs stood on the machine at once. CI (867 s, commit 89f392c) ran beside the
first record run's layouts; its last early run (the compact's) ended a minute after the 1.0625 GHz
grade's sign-off run began, two runs in all then; release 3.2's rebuild (``make
earlier-release RELEASE=3.2``) and the working-tree trials ran beside two sign-off runs, with at most
two layouts at once. A memory watchdog (pausing a run below 5 GB free) stood by and paused nothing.

Not run or not checked
----------------------

- The compact's record and release runs are of commit 89f392c's layout; release 4.0's commit differs
  from it in the 1.2 GHz grade's settings and the Vt recovery stage's reading of the constraints, which is
  off for the compact, and in documents. The compact's layout was not built again from release 4.0's
  commit (the 1.0625 GHz grade's was, byte for byte).
- The peak memory of the 1.0625 GHz grade's release run was not sampled.
- The ECO stage, the margins and the port-path tools still choose the port budgets' reference register
  before their extraction; only the 1.2 GHz grade's Vt recovery reads its constraints again after it.
- The compact's higher ``clk`` skew (55.0 ps at SS) was not traced.
- The full-size grades keep release 1.0's outline; the compact was laid out in R0 only, like them.
- DRC is sign-off's sampled windows; the SRAM figures are estimates on the kit's abstract model.
