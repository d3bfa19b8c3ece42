Release 3.0: a 1.2 GHz speed grade
==================================

Release 3.0 builds one RTL as two speed grades on release 1.0's floorplan, pins and outline: the
1.0625 GHz grade (``boldo_rsel``, 941 ps) and the 1.2 GHz grade (``boldo_rsel_1200mhz``, 833 ps,
``cfg_clk`` at 1,666 ps). Both keep release 2.0's function at every port and register. We measured
release 2.0's RTL at 833 ps first, as planned, and the measurement closed without new pipeline stages,
so the RTL, the model, the cases and the frozen bench are release 2.0's. The work went into the flow:
two grades from one set of scripts, a second look at the SRAM clock gates after the tree, and a Vt
recovery that no longer gives up a round for one broken slew. The SRAM power figures below rest on the
kit's abstract, typical-only macro model and are estimates.

First measurement
-----------------

Release 2.0's RTL was synthesized with the 1.2 GHz constraints and placed on the frozen floorplan
(trial in a scratch clone with the periods edited, then the same netlist as the 1.2 GHz grade of commit
f13818b). ``make endpoint-table`` times the placed database at SS with the flow constraints and ideal
clocks, first with every wire at zero and then with the placement's wires. Depth is the number of cells
on the group's worst path, wire the share of that path's delay that is net delay. The placement's loads
matter far more than the wire delays themselves: the same paths lose 40 to 100 ps when the wires are
added, with only 1 to 18% of the delay in the nets.

=======================  ========================  =========================================
Unit                     Zero wires                Placement wires
                         count  TNS ns  WNS ps     count  TNS ns  WNS ps  depth  wire
=======================  ========================  =========================================
RLS engine               188    -2.53   -42.1      605    -38.31  -108.3  25     9%
lanes, step B            119    -1.75   -39.7      305    -16.38  -106.0  19     9%
lanes, step A            59     -0.55   -34.4      285    -12.50  -94.6   25     7%
predictor                70     -0.98   -43.3      161    -8.99   -149.9  22     1%
Gram rows                75     -1.72   -68.3      147    -8.79   -113.9  21     1%
lanes, form y            38     -0.58   -27.3      49     -3.62   -96.1   20     3%
lanes, form x            22     -0.29   -37.1      48     -3.56   -97.7   21     4%
Gram scale               18     -0.44   -48.9      82     -3.44   -94.3   17     18%
lanes, log               2      -0.04   -21.0      44     -0.86   -73.6   21     8%
codebook                 3      -0.01   -5.5       9      -0.65   -95.0   20     2%
lanes, control           0                         12     -0.20   -27.4   16     1%
Gram reciprocal          0                         5      -0.04   -27.0   17     0%
whole block              594    -8.89   -68.3      1,752  -97.34  -149.9
=======================  ========================  =========================================

Every failing endpoint is register to register inside one unit. No port, SRAM or clock-gate path fails,
and none crosses between units. The families with the most negative slack are the lane units' product
registers (``u_step_b.product0_q`` to ``product2_q``, ``u_step_a.product*_q``), the form sums, the RLS
engine's multiplier products (``wprod0_q`` to ``wprod3_q``, ``xprod*_q``), its ``p12``, ``pi`` and ``e``
registers, the predictor's tap products (``prod_im*``, ``prod_re*``) and the Gram rows' products
(``prod0`` to ``prod7``). These are the plan's known long stages. They are single multiplies or a
multiply and a sum, 17 to 25 cells deep in the LVT and RVT cells that synthesis maps to. The same
netlist at 941 ps has no failing endpoint with zero wires and 362 with the placement's (worst -184.3 ps
in a lane's form sum).

Repair at the tree may use SLVT cells, and it closed all of them. On the trial the tree stage's repair
went from -177.5 ps over 2,060 endpoints to +15.6 ps (estimated wires), global routing read -1.3 ps
before its repair and met after it, and the routed database had +18.2 ps of setup at SS before the
ECO stage. We therefore added no pipeline stage. Adding a register after each lane product (12 columns)
would also have overflowed the lane slices (design review G1), and a 16th RLS step would not shorten
the multiplier stages that fail, since each multiply stays in one step.

The candidates for a later change stay those of the table: the Gram rows' products (the deepest at zero
wires, -68.3 ps), the predictor's tap products (the worst with wires) and the lane products. None is
needed for either grade today.

Two grades from one flow
------------------------

``GRADE`` names the grade in every make target, and ``flow/grades.tcl`` holds what differs: the
period, the repair margins and the Vt recovery's steps and guards. The constraints read the period from
it, so the SDC files serve both grades and both modes, and sign-off passes the grade to them by the
modes' ``vars``. Each grade has its own design description (``design.json``, ``design_1200mhz.json``),
sign-off configuration and build folder, and is synthesized at its own period. Today the grades differ
in the period only.

- Synthesis first lost the clocks: its constraint reader may only read the constraints' own folder, so
  the period in ``flow/grades.tcl`` was unreadable, every clock command failed as a warning and the
  netlist came out built for area. Synthesis may now read ``flow/`` and fails on any failed constraint
  command.
- The 1.2 GHz netlist starts at 53.68% on the frozen outline, which the floorplan check's 53% +-0.5
  refused. That 53% sized the outline for the freeze netlist. The checks now hold the die to the frozen
  width and a later netlist's starting utilisation below the placed limit of 62%.
- The slice stage's bands were capped at what the strip held, so a table that needed more was packed
  denser without notice. It now stops when a table needs more bands than its strip holds at a flop
  density of 0.32, counting the lanes' two rows a bit, and prints the columns each strip holds (98 in a
  lane). ``make slice-overflow-selftest`` gives it the lane table at 30 bits a column (102 columns) and
  passes only when the stage stops on it.

SRAM clock gates after the tree
-------------------------------

At 833 ps the tree stage's own clock report failed before global routing: skew 67.7 ps at SS against
the project's 60 ps, because the nearest leaf's input net put three history macros 21 to 41 ps after
their registers (``u_sram_b0_o1`` +41.0, ``u_sram_b0_o2`` +42.8, ``u_sram_b1_o0`` +42.8 ps). After the
tree the stage now moves a gate whose macro is more than 20 ps off its registers' mean to the input net
of one of its six nearest leaves or of their drivers, whichever lands it nearest.

=====================  =====================  =====================  ===============================
Macro clock pins       Release 2.0, routed    1.0625 GHz, routed     1.2 GHz, routed
=====================  =====================  =====================  ===============================
SS                     +1.6 to +16.7 ps       -10.3 to +13.8 ps      -16.5 to +26.7 ps
TT                     +2.3 to +13.8 ps       -7.6 to +10.8 ps       -12.1 to +18.7 ps
FF                     +2.0 to +12.5 ps       -8.0 to +9.5 ps        -9.5 to +14.5 ps
skew at SS, TT, FF     45.4, 35.8, 32.7 ps    41.1, 31.6, 29.4 ps    55.2, 38.8, 32.3 ps
=====================  =====================  =====================  ===============================

The figures are the macro pin's late arrival against the mean of its registers, from
``make clock-report`` on each grade's routed database of commit f13818b. The trees' crossing registers
lie 4.5 ps (1.0625 GHz) and 19.8 ps (1.2 GHz) apart at SS, within the 25 ps limit. Worst clock pin slew
at TT is 34.4 and 34.2 ps. At 1.0625 GHz the move took four macros from +21 to +33 ps to -6 to -3 ps,
which cost setup at the SRAM inputs: the ECO stage started at +10.9 ps of setup, where release 2.0's
layout had +27.7 ps.

Vt recovery
-----------

Release 2.0's LVT to RVT round broke one slew limit and was taken back whole, so no LVT cell became
RVT. The stage now takes back only the round's swaps on the nets of the pins past their limit, driver
and loads, in up to three passes, and gives up the round only if the counts of before do not return.
One swap was taken back in each LVT to RVT round of the 1.0625 GHz grade.

=======================  ====================  ====================  ====================
From the stage's log     Release 2.0           1.0625 GHz            1.2 GHz
=======================  ====================  ====================  ====================
SLVT before, after       24.2%, 4.2%           24.4%, 4.4%           37.6%, 12.6%
RVT after                51.5%                 63.5%                 52.4%
swaps                    SL-L 21,326           SL-L 17,173           SL-L 24,772
                                               SL-R 4,273            SL-R 2,374
                                               L-R 8,647             L-R 5,671
cells' leakage at TT     219.5 to 75.8 uW      224.4 to 67.1 uW      362.5 to 144.1 uW
setup at SS              27.7 to 6.0 ps        10.9 to 6.0 ps        22.5 to 6.0 ps
hold at FF               10.3 ps, unchanged    10.1 ps, unchanged    10.4 ps, unchanged
=======================  ====================  ====================  ====================

The leakage is the stage's own ``report_power`` at TT with default pin states, macros left out. With the
new take-back the 1.0625 GHz grade reaches RVT on release 2.0's RTL: the slack that a new RTL would have
given was not needed for it.

Margins by class
----------------

``make margins`` on each grade's routed database with its extraction (setup at SS, hold at FF, ``func``):

===========================  =============  ==============  ==============
Class                        Release 2.0    1.0625 GHz      1.2 GHz
===========================  =============  ==============  ==============
setup, register classes      \-             +6.0 to +6.1    +6.0 to +6.1
setup, SRAM read data        +364.8         +361.0          +215.8
setup, SRAM inputs           \-             +190.2          +94.1
setup, intake ports          \-             +123.4          +60.3
setup, output ports          \-             +95.1           +3.5
setup, clock-gate enables    \-             +10.1           +6.1
setup, cfg_clk to clk        \-             +62.1           +11.3
hold, whole block            \-             +5.5            +10.4
hold, SRAM inputs            +14.5          +14.6           +17.5
hold, AXI4-Lite inputs       \-             +13.9           +11.5
===========================  =============  ==============  ==============

Figures are in ps. The release 2.0 column gives the two classes that its record compared. The 1.0625 GHz
grade's worst hold in this reading is at the intake's ``port_user[1]``, and sign-off's worst hold at FF
is +8.7 ps. The 1.2 GHz grade keeps less at the ports because the outside budgets are absolute. The
result port's 380 ps leaves 425 ps inside at 833 ps, and ``m_axis_tdata[20]`` has 3.5 ps of it. These
margins read the flow's final extraction, and sign-off's own slack is in the sign-off section.

Power
-----

``make power-breakdown`` on each grade's sign-off run of commit f13818b's layouts (the runs before the
record run, same databases), workload at the grade's period, TT:

====================================  ===========  ===========  ===========
Figure (mW)                           Release 2.0  1.0625 GHz   1.2 GHz
====================================  ===========  ===========  ===========
power_mw (goal 56.0 and 57.5)         49.825       49.674       55.405
internal                                           21.265       25.084
switching                                          10.653       12.445
leakage (goal 1.3058 at 1.0625 GHz)   1.268        1.256        1.375
clock                                              5.086        6.189
sequential                                         12.400       14.102
combinational                                      10.600       13.006
SRAMs, Liberty and fixed figures      21.6         21.587       22.107
====================================  ===========  ===========  ===========

By unit at 1.2 GHz: the history buffer 14.27 mW (9.0 of it fixed macro figures), the RLS engine
13.05 mW (7.5 fixed), each lane 6.0 mW, the clock tree 6.12 mW, the Gram unit 3.48 mW, repair buffers
2.80 mW, the predictor 1.61 mW. The 1.2 GHz grade's 55.4 mW lies 2.6% above the 53.98 mW that release
2.0's energy a cycle gives at 833 ps (design review G3), from the repair and clock buffers and the SLVT
cells, and under the goal of 57.5 mW. Its cells leak 0.215 mW (72.8% of it in the 12.6% SLVT cells),
the 1.0625 GHz grade's 0.096 mW, and the macros' 1.160 mW is the same in both. The SRAM figures are
estimates on the kit's abstract model.

Sign-off
--------

Each grade's whole sign-off run on the databases of commit f13818b passed every check but ``record``,
which had no row yet for the 1.2 GHz grade. The record runs, ``make signoff SIGNOFF_FLAGS=--record``
on a fresh clone with an empty HOME, rebuilt both grades side by side with the same DEF as the working
tree (sha256 2157755e for the 1.0625 GHz grade, 3223c2ae for the 1.2 GHz grade). Both ended
``SIGNOFF PASS`` with 29 checks, frozen table and goals included, in 72 minutes on three jobs each, and
every project check passed on both final databases. The release runs, ``signoff run signoff/GRADE.toml
--release`` from commit ae2bbe2 (which holds both rows of runs/signoff.csv) on that build, gave:

::

    SIGNOFF PASS boldo_rsel: 30 passed; not applicable: antenna, rebuilt, levels, faults
    figures: power_mw=49.674 period_ns=0.941 setup_slack_ns=0.01156 hold_slack_ns=0.008669
    SIGNOFF PASS boldo_rsel_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    figures: power_mw=55.405 period_ns=0.833 setup_slack_ns=0.005453 hold_slack_ns=0.010846

The release runs read the record runs' build, as for release 2.0. ``make earlier-release RELEASE=2.0``
rebuilt release 2.0 from commit 398711e with the DEF and GDS of its record run (sha256 ef70f115 and
7f7c79e0). CI passed on a clean clone of 4dadcc2 in 774 s.

What was not run
----------------

- No RTL change was made, so no new mutant, coverage or slice figure comes from one. The three
  surviving mutants are release 2.0's.
- DRC samples windows as before, with one RC rule set, at R0 only.
- The SRAM power, the SRAM input hold and the macros' leakage rest on the kit's abstract,
  typical-only model.
- The gate pulse count comes from the RTL simulation of the workload, not from a netlist run.
