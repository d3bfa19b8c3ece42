Release 3.1: spare cells
========================

Release 3.1 adds spare cells to both grades' layouts, so that a later change of function can be made in
the metal and via layers alone. The RTL, model, cases and frozen bench are release 3.0's (``ID``
0x52534C02), and the floorplan, pins, pin order and outline stay release 1.0's. The spare stage
(``flow/6_1_spares.tcl``) runs after scan stitching and before repair, so repair, the tree, the ECO
stage and Vt recovery see the spares as fixed cells. The floorplan notes, section Spare cells, give the
cluster, the grids and the rules. Before the record run, release 3.2's change ran as a trial on both
grades' release 3.1 databases.

Spares
------

======================================  ==================  ==================
Item                                    1.0625 GHz grade    1.2 GHz grade
======================================  ==================  ==================
Clusters (core grid, control grid)      173 (50, 123)       177 (50, 127)
Spare cells                             2,941               3,009
Share of the stage's placed cells       2.67%               2.70%
Worst intake register (2-input, inv,    56, 14, 7           79, 14, 7
buffer within 20 um)
Worst of all control registers          56, 14, 7           64, 14, 8
======================================  ==================  ==================

The spare count (``make spare-count``) passes on both final databases with the worst registers above
the rule of 32, 8 and 4. The plan asked for about 1.3% of the placed cells. The control units' 1,695
registers spread over 65 tiles of 10 um (the intake alone from x = 2 to 225 um), and the reserve for
one change (24, 2 and 1) came from the trial, so the count is about twice the plan's. Without the
reserve the stage placed 113 clusters (1.76%).

Against release 3.0
-------------------

Release 3.0's figures are those of its record run; its layouts were rebuilt byte for byte by
``make earlier-release RELEASE=3.0`` (DEFs 2157755e and 3223c2ae), from which the global-route usage
below is read.

================================  ===============  ===============  ===============  ===============
Item                              3.0, 1.0625 GHz  3.1, 1.0625 GHz  3.0, 1.2 GHz     3.1, 1.2 GHz
================================  ===============  ===============  ===============  ===============
Setup at SS, sign-off             +11.6 ps         +10.3 ps              +5.5 ps          +10.6 ps
Hold at FF, sign-off              +8.7 ps          +10.2 ps              +10.8 ps         +10.6 ps
Power on the workload, TT         49.67 mW         50.25 mW              55.40 mW         56.16 mW
Leakage, sign-off                 1.256 mW         1.246 mW              1.375 mW         1.383 mW
Cells' leakage at TT, Vt stage    67.1 uW          59.7 uW          144.1 uW         149.7 uW
Utilisation, cells, taps, macros  55.87%           56.95%           56.73%           57.74%
Global-route usage, overflow      19.79%, 0        19.82%, 0        20.33%, 0        20.44%, 0
SLVT share                        4.35%            3.51% (a)        12.64%           13.25% (a)
Placed cells                      106,818          109,321              108,574          111,494
================================  ===============  ===============  ===============  ===============

(a) Counted without the spares, which are all RVT.

The spares cost about one point of utilisation and nothing of the routing. The Vt stage spends setup to
its margin (+6.0 ps in the flow's reading) in both releases, so sign-off's setup slack moves by what the
new placement gave: -1.3 ps at 1.0625 GHz and +5.1 ps at 1.2 GHz, where release 3.0's result port
path no longer binds. Power rises by 0.6 and 0.8 mW, of which the spares' leakage and the wider
placement's wires take most. The cells' leakage at TT falls at 1.0625 GHz because fewer SLVT cells
stayed after the Vt stage, and rises at 1.2 GHz by the spares' leakage and 0.6 points more SLVT.

Trial of release 3.2's change
-----------------------------

The change (``eco/1_metal_eco.tcl``) ran on each grade's release 3.1 database of main's build, and
sign-off's ``logic`` group, ``frozen`` included, ran on the result with the release 3.2 configurations
(``--only logic,frozen``). The trials, in order, asked these things of the spares and the change:

- The first release 3.1 database left the spare flops' CLK pins on no net, because the stage tied only
  pins of signal use and the kit gives CLK the clock use. Sign-off's structure check failed with 226
  undriven pins, and the project's floorplan, scan and clock checks failed alike. The stage now ties
  clock pins too.
- After the change, one intake register had 31 free two-input spares within 20 um, under the rule. The
  change took up to 19 two-input gates within 20 um of one control register and no inverter or buffer,
  so the stage now plans 24 two-input gates, 2 inverters and 1 buffer over the rule. The free spares then
  still meet the rule after the change (worst intake register 56, 14 and 7 free on the changed
  1.0625 GHz database).
- At 1.2 GHz, reading the skid's occupancy from the skid counter's QN put a load on the intake's longest
  path (-11.1 ps). The change now taps the head mask multiplexers' select nets, and of those only one
  with 100 ps of setup slack (a select branch with 9.8 ps took the grade to -32.9 ps).

On the final release 3.1 databases the change takes 22 spares at each grade, at most 11.1 and 10.9 um
from the cells that each joins, and routes 64 and 61 nets again on M2 to M4, with the flow's setup and
hold unchanged (+6.0 ps and +10.9 ps). Sign-off's trial ran on these databases with the change as it
stands but for the slack test of the tap, which picks the same select nets (``net4796`` and
``net7055``), and passed every check of the group at both grades:

::

    PASS  size         2 of 2 items passed, 55 s
    PASS  structure    7 of 7 items passed, 67 s
    PASS  crossings    4 of 4 items passed, 157 s
    PASS  frozen       14 of 14 items passed, 298 s
    PASS  equiv        6 of 6 items passed, 300 s
    PASS  rtl          7 of 7 items passed, 1023 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=64

The 1.2 GHz grade's run gave the same lines with ``nets_rerouted=61``. The rtl check rests 1,615 of
44,496 compare points on random cycles (the lane sums), as for release 3.0; the equiv check against the
patched netlist is complete. These counts set the release 3.2 goal ``nets_rerouted`` at 70.

The nets whose pins changed lose their old wire, since the router takes such a net up whole. Four nets
at 1.0625 GHz and two at 1.2 GHz had M5 wire, so M5 and V4 change and the held layers are V5 to M9.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of fd9d8b3 beside the locked limits, with an
empty HOME, built both grades side by side from the checkout (release 1.0 rebuilt for the frozen table
first) and rewrote both grades' rows of runs/signoff.csv::

    SIGNOFF PASS boldo_rsel: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: power_mw=50.25 setup_slack_ns=0.010318 hold_slack_ns=0.010184 placed_cells=109321
    SIGNOFF PASS boldo_rsel_1200mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: power_mw=56.162 setup_slack_ns=0.010645 hold_slack_ns=0.010635 placed_cells=111494

The final DEFs of that run are byte-equal to those of main's build on which the trial ran
(48ea49e5 and bd03aef0). Every project check passed on both final databases: routed checks with the
spare count, clock report at SS, TT and FF, scan shift simulation and its self-test, spare count
self-test, equivalence of the routed netlist against the RTL (exit 0), four-state reset simulation,
clock-gate benches and pulse count with their self-tests, view check with its self-test, slice check
and the slice stage's overflow self-test. The FAIL lines in the logs are those of the self-tests' bad
inputs.


The release runs, ``signoff run signoff/GRADE.toml --release`` from 15f662d (the commit that records
the rows) on the record run's build, passed with lock and record included::

    SIGNOFF PASS boldo_rsel: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS boldo_rsel_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first pair of release runs was stopped when four sign-off runs at once ran the machine out of
memory; both were run again alone.

Not run or not checked
----------------------

- The trial ran on main's build of the release 3.1 commit's flow, not on the record run's build.
- DRC is sampled windows, one RC rule set and R0 only, as in earlier releases.
- The buffer's reach of 50 um is derived from Liberty's limit, not measured on a routed change.
