Release 3.2: a change of function in metal only
===============================================

Release 3.2 makes a UE whose first beat carries the reserved coherence code 3 a UE with no allowed
candidate (its result beat is its ``ue_index`` with every other field 0) and sets ``ID`` to 0x52534C03.
It is made on each grade's release 3.1 layout through the spare gates, with no cell added, removed,
moved or resized. Main's RTL, model, cases and bench stay those of release 3.1. Release 3.2's sources
are the patches in ``eco/``, which ``make metal-eco-src`` applies to a copy.

The patch
---------

- RTL: ``intake.v`` gives code 3 a coherence mask of 0 (``MASK_RESERVED``) in the context value that
  both banks load. ``cfg_regs.v`` sets ``BLOCK_ID`` to 0x52534C03.
- Model: the coherence mask of code 3 is 0 and ``ID`` reads 0x52534C03. The cases are generated again
  from the patched model. ``context`` and ``empty`` change where they hold code 3 UEs, and
  ``registers``, ``backpressure`` and ``clear`` where they read ``ID``.
- Bench: a new run ``reserved`` (39 results) holds code 3 alone, in mixed traffic beside codes 0 to 2,
  on later beats and idle cycles while code 0 and code 2 contexts wait in either bank, held reads of
  ``ID``, ``FORGET``, ``MASK_HI`` and an unmapped address with ``araddr`` moving behind them, ``MASK``
  writes around the code 3 UEs and two configuration resets. Two new timed commands drive idle cycles
  and hold RREADY low, and an assertion fails any result beat of rank 0 with another field set.
- ``make change-mutants`` writes ten mutants of the changed lines into copies of the patched RTL (code
  compares off by one, the gate dropped for a bit, on the wrong bit or on a bank's hold, ``ID`` bit 0,
  read data reloaded while RVALID waits) and passes only if the patched bench fails on each. All ten
  are killed, each by ``test=reserved``, and the check fails as it should on a list with a mutant that
  changes nothing. At the 1.2 GHz grade's period (``make change-mutants CHANGE_MUTANTS_PERIOD_NS=0.833``)
  all ten are killed as well, each by ``test=reserved``.

The patched bench fails on release 3.1's RTL in six runs and passes on the patched RTL at both periods.

Cut points
----------

``eco/metal_edit.tcl`` finds the cut points by query on the netlist or database, through any buffer
that repair put in between. In the 1.0625 GHz grade's synthesized netlist they are::

    DFFHQNx1 \u_intake.ctx0[28]$_DFFE_PP_     .D(\u_intake._1374_)
    AO32x1   \u_intake._3032_   A1=_1342_ (hold) A2=A3=Q (own output) B1=_1113_ (loaded) B2=_1343_ (load)
    OAI22x1  \u_intake._2771_   A1=_0951_ (skid empty) A2=skid0_mask[0].QN B1=_0952_ B2=port_mask[0].QN

    DFFHQNx1 \u_cfg_regs.s_axil_rdata[0]$_SDFFE_PP0P_   .D(\u_cfg_regs._0428_)
    AO33x2   \u_cfg_regs._0838_  A1=B1=not reset A2=_0398_ (read value) A3=accept B2=not accept B3=Q

The gate of each mask bit goes in on the head mask multiplexer's output, which both banks' data gates
load (``_1113_`` for candidate 0), so a held context keeps its mask whatever a later beat or an idle
cycle shows. The ``ID`` gate goes in on the read value ahead of the read data register's hold, so a held
read keeps its data while ``araddr`` moves. The change is 22 gates:

=====================================  =======  =================================================
Gates                                  Kind     Function
=====================================  =======  =================================================
``port_allowed``                       OR2      port register's code is not 3 (QN outputs)
``skid_code3``, ``skid_allowed``       NOR2     skid register's code is 3; skid selected and not 3
``not_code3``                          AO21     the head beat's code is not 3
``mask_0`` to ``mask_57`` (12)         AND2     loaded mask bit AND not code 3
``word_01``, ``word_23``, ``word_45``  NAND2    read address bits, pairwise
``word_0123``, ``read_id``             OR2,     the read address is 0 (``ID``)
                                       NOR2
``read_0``                             OR2      read value bit 0 OR ``ID``
=====================================  =======  =================================================

The skid's occupancy is read from one of the head mask multiplexers' select nets, through buffers only,
that keeps 100 ps of setup slack; the skid counter's own outputs lie on the intake's longest paths.

Layout
------

The stage (``eco/1_metal_eco.tcl``, ``make metal-eco``) runs on each grade's release 3.1 routed and
filled database. Each gate takes the nearest free spare of its kind to the centre of the cells that it
joins, its ties are cut, its inputs joined in pin order and its output put on a new net. Every net whose
pins changed loses its wire and is routed again on M2 to M4, the rest of the layout untouched. Figures of
the record run's build (commit 2645d35; the stage is deterministic, and earlier builds gave the same spares
and byte-equal DEF and GDS):

=======================================  ==================  ==================
Item                                     1.0625 GHz grade    1.2 GHz grade
=======================================  ==================  ==================
Spares taken                             22                  22
Distance to the joined cells, median     5.4 um              4.7 um
Distance, largest                        11.1 um             10.9 um
Nets routed again (new, changed)         64 (22, 42)         61 (22, 39)
Nets that lost M5 wire                   4                   2
Router markers after the route           0                   0
Flow's setup and hold, before and after  +6.0, +10.9 ps      +6.0, +10.9 ps
=======================================  ==================  ==================

The new wires lie on M1 to M4 and the vias below V4. M5 and V4 change only where a net whose pins
changed had M5 wire in release 3.1 (``net4796``, two address bits' QN nets and a port register's QN net
at 1.0625 GHz, the select net and the read value at 1.2 GHz), since the router takes such a net up whole.
V5 to M9 are held, and sign-off's ``[frozen]`` check holds them with the base layers, the clock tree and
the boundary. No repair was needed, so no spare buffer was taken: the change's own paths keep over
199 ps of setup slack at 1.2 GHz.

The change's region at each grade, drawn by ``make metal-eco-picture`` from the changed DEF of the record
run's build (commit 2645d35): the 22 spare gates taken in red, the wires of the 46 nets that join them by
layer, every other cell in grey. At 1.0625 GHz the region is 77.7 x 32.2 um, at 1.2 GHz 73.0 x 22.8 um,
each the gates' bounding box with 6 um around it; wires that leave it are drawn whole.

.. image:: ../doc/images/boldo_rsel_metal_eco_change.png
   :alt: Release 3.2's change at 1.0625 GHz: spare gates taken and the wires that join them

.. image:: ../doc/images/boldo_rsel_1200mhz_metal_eco_change.png
   :alt: Release 3.2's change at 1.2 GHz: spare gates taken and the wires that join them

Slack by path class (``flow/margins.tcl``, ``func`` mode, setup at SS and hold at FF, flow constraints
on each database's extracted wires), release 3.1 against release 3.2; every class not listed moved by
0.1 ps or less:

=========================  ===================  ===================  ===================  ===================
Class                      1.0625 GHz, setup    1.0625 GHz, hold     1.2 GHz, setup       1.2 GHz, hold
=========================  ===================  ===================  ===================  ===================
whole block                +6.0 / +6.0 ps       +10.9 / +10.9 ps     -3.4 / -3.4 ps (a)   +10.9 / +10.9 ps
intake ports               +127.9 / +128.0 ps   +22.0 / +22.0 ps     +42.7 / +42.7 ps     +17.5 / +17.5 ps
output ready               +59.4 / +58.2 ps     +22.5 / +22.9 ps     +8.0 / +8.0 ps       +40.0 / +40.1 ps
AXI4-Lite outputs          +803.0 / +803.0 ps   +47.1 / +47.2 ps     +579.5 / +579.4 ps   +44.8 / +44.9 ps
=========================  ===================  ===================  ===================  ===================

(a) The 1.2 GHz grade's scan outputs in the flow's reading of ``func`` mode, the same in release 3.1,
whose sign-off slack check passed in both modes. ``make port-path`` read the worst path,
``u_predictor.prod_im2[27]`` through ``scan_out_buffer_11`` and ``rebuffer9411`` to ``scan_out[11]``, on
release 3.1's 1.2 GHz routed database of the record build, at SS:

==========================================================  ==============
Constraints and parasitics                                  Setup slack
==========================================================  ==============
flow constraints, flow extraction                           -3.4 ps
flow constraints, sign-off's SS extraction                  +4.5 ps
sign-off's effective constraints and SS extraction          -0.5 ps
sign-off's own timing report (``output setup``)              +36.8 ps
==========================================================  ==============

The flow's extraction makes the path 7.9 ps slower than sign-off's; the register that each reading takes
as the reference of the port budget (``g_lane[1].u_eval_lane.group_q[131]`` in the flow,
``u_gram.u_rows.acc2_3[10]`` in sign-off) is worth 5 ps. With sign-off's own inputs the router's timer
still reads 37.3 ps less than sign-off's report on this path. It reads every output port lower than
sign-off's report, by an amount that is nearly the same for each port of one clock: 25.7 to 26.2 ps on
the result and intake outputs at 1.2 GHz and 37.4 to 37.8 ps at 1.0625 GHz, 0 to 10.3 ps on the
AXI4-Lite outputs, 7.2 to 51.8 ps on the scan outputs (``make port-path PATH_TO=all_outputs`` with each
grade's effective constraints and SS extraction of release 3.1's release run, set against the
``output setup`` rows of that run's ``func`` timing table at SS, 124 outputs a grade). We did not trace that difference inside the
sign-off command. In ``func`` mode the scan outputs carry no function (``scan_en`` is held at 0); they are
read in ``shift`` mode, whose budgets are 2,000 ps. By the router's timer, the 1.2 GHz grade's
functional outputs keep +3.8 ps with the flow's extraction and +31.9 ps with sign-off's.

Proofs
------

``make metal-eco-proofs`` ties the routed netlist to the patched RTL by three proofs of the
project's checker, each of which must end with exit 0:

================================================  ==================  ==================
Proof                                             1.0625 GHz grade    1.2 GHz grade
================================================  ==================  ==================
patched synthesis against the patched RTL         exit 0, 41 s        exit 0, 38 s
patched netlist against the patched synthesis     exit 0, 5 s         exit 0, 4 s
routed netlist against the patched netlist        exit 0, 12 s        exit 0, 293 s
================================================  ==================  ==================

The figures are those of the record run's make (commit 2645d35). The
patched netlist is the grade's release 3.1 synthesized netlist with the same 22 gates written in
(``eco/patch_netlist.tcl``). The patched synthesis differs from it in 810 cells at 1.0625 GHz, since
synthesis redraws the netlist on any change of its input, and the second proof is complete all the
same. The first two proofs are the check of the edited netlist before routing.

Sign-off
--------

The record run is ``make signoff SIGNOFF_FLAGS=--record`` of commit 2645d35 in a fresh clone beside
the locked limits, with a new, empty build folder and an empty HOME, both grades side by side. make
built release 1.0 for the frozen table of the bases, both grades' release 3.1 bases from synthesis to
the filled database (final DEFs byte-equal to release 3.1's record build), the patched sources and
netlists, the change, the GDS, pictures and views, then ran the sign-off command on both release 3.2
configurations, every project check of the changed databases and the three proofs. Both grades' makes
ended with exit 0. The changed layouts are byte-equal to those of the earlier builds (DEF 0bc6228e and
5d540747, GDS f3ddc28d and 25ae2585 at 1.0625 and 1.2 GHz, first eight hex digits of SHA-256).

- 1.0625 GHz grade (``signoff/boldo_rsel_metal_eco.toml``)::

      PASS  frozen       14 of 14 items passed, 358 s
      PASS  goals        9 of 9 items passed, 0 s
      SIGNOFF PASS boldo_rsel_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
      figures: ... power_mw=50.25 period_ns=0.941 setup_slack_ns=0.010318 hold_slack_ns=0.010184 ...

  Goals in the run's report.json: ``cells_added``, ``cells_removed``, ``cells_moved`` and
  ``cells_resized`` 0 (at most 0), ``nets_rerouted`` 64 (at most 70), ``leakage_power_mw`` 1.2463 (at most
  1.3058), ``power_mw`` 50.25 (at most 56), ``bench_cycles_per_decision`` 1028 (at most 1120),
  ``die_area_um2`` 36532 (at most 36532).

- 1.2 GHz grade (``signoff/boldo_rsel_1200mhz_metal_eco.toml``)::

      PASS  frozen       14 of 14 items passed, 424 s
      PASS  goals        8 of 8 items passed, 0 s
      SIGNOFF PASS boldo_rsel_1200mhz_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
      figures: ... power_mw=56.163 period_ns=0.833 setup_slack_ns=0.010664 hold_slack_ns=0.010635 ...

  Goals in the run's report.json: the four cell counts 0, ``nets_rerouted`` 61 (at most 70), ``power_mw``
  56.163 (at most 57.5), cycles and die area as at 1.0625 GHz; the grade has no leakage goal (1.3828 mW).

The frozen table's 14 items are ports, base layers, clock tree, pins, pin order, outline and the layers
V5, M6, V6, M7, V7, M8, V8 and M9, each with 0 changes against the grade's release 3.1 final DEF. Against
release 3.1's record (50.25 and 56.16 mW, setup +10.3 and +10.6 ps, hold +10.2 and +10.6 ps) nothing moved
by more than 0.02 ps or 0.001 mW. The record run wrote both configurations' 14 figures to runs/signoff.csv;
release 3.2 is the commit that records them, a76a7fe.

The release runs, ``signoff run signoff/GRADE_metal_eco.toml --release`` from commit a76a7fe on the
record run's build with an empty HOME, both grades at once::

      PASS  frozen       14 of 14 items passed, 494 s
      PASS  goals        9 of 9 items passed, 0 s
      PASS  record       16 of 16 items passed, 0 s
      SIGNOFF PASS boldo_rsel_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

      PASS  frozen       14 of 14 items passed, 510 s
      PASS  goals        8 of 8 items passed, 0 s
      PASS  record       16 of 16 items passed, 0 s
      SIGNOFF PASS boldo_rsel_1200mhz_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the same figures as the record run.

Project checks of the changed databases in the same make, both grades passing: the routed checks
(floorplan, slices, scan chains, outline and utilisation 56.95 and 57.74 %, SLVT share 3.51 and 13.25 %
with every spare RVT, the spare count with 22 gates in use and its worst register at 56, 14 and 7 free
two-input gates, inverters and buffers at 1.0625 GHz and at 64, 14 and 7 at 1.2 GHz), the clock report
at SS, TT and FF (``clk`` skew at SS 42.9 and 49.5 ps, ``cfg_clk`` 3.6 and 4.4 ps), the scan shift
simulation of 16 chains of 914 to 915 flops and its self-test (5 bad inputs caught), the view check
(timing at SS and FF, GDS against the LEF), and the four-state reset simulation of the patched RTL.

Two earlier attempts at this record run are not counted. In the first, the disk filled during the
sign-off runs, and the power, drc and timing audit steps could not write their files; the run was
stopped and its build removed. In the second, both grades' makes stamped the patched sources at the same
moment and one of them took the other's temporary file, so the 1.2 GHz grade's make stopped before the
change; content stamps now use a file of each make's own (tools' make include), and a pairing test of
20 runs failed 7 times before and 0 times after.

The bench of release 3.2 passed at both periods in ``make bench-metal-eco`` (1,028 cycles per decision,
coverage 98.17% of lines and 96.61% of branches, mutants 27 of 30 with release 3.1's three survivors)
and in CI's shorter run; sign-off's bench, coverage and mutants checks passed on the patched sources in
both record runs.

``make earlier-release RELEASE=3.1`` rebuilt release 3.1 from commit 15f662d at both grades in a work
tree: final DEFs 48ea49e5 and bd03aef0 and GDS 45a99037 and b4e8f626, byte-equal to release 3.1's record
build.

Not run or not checked
----------------------

- The release runs reused the record run's build, as ``--release`` judges what is built; make was not
  run again between them.
- The held layers start at V5: M5 and V4 change where a net whose pins changed had M5 wire.
- The bench now uses all 12 runs that design.json allows, so a further case must join an existing run.
- The router's timer reads the output ports lower than sign-off's report (note (a)); the difference was
  not traced inside the sign-off command.
