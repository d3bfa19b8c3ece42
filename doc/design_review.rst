Design review
=============

The plan was reviewed before design work with only the requirements and the plan at hand, and again
later with the plan alone. Each finding is a concrete failing case. The plan was then fixed as shown,
and each row of high or medium severity names the test or run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A registered ready on the channels that the block drives. With ``m_axis_tready`` held high the
       output register reloads from a ready sampled a cycle late and each result is sent twice.
       ``s_axil_bready`` and ``s_axil_rready`` fail alike.
     - high
     - These three ready inputs load the output register and pop the FIFO in the same cycle through one
       mux level. Every other input stays registered.
     - Bench run ``test=backpressure``: ready held high, random and low for long stretches on all three
       channels, with an assertion that each beat transfers once and VALID never falls before its
       handshake.
   * - R2
     - Framing by beat count. ``rst_n`` alone after 100 beats of a UE, with the source not reset. Each
       later UE is shifted by 100 beats and corrupt state is written back.
     - high
     - The intake frames on TLAST. A UE whose TLAST is not on beat 255 is dropped, with no state
       write-back, and counted. See also S1.
     - Bench run ``test=intake``: ``rst_n`` alone at beats 0, 100 and 255, TLAST early, late and missing,
       later UEs against the model.
   * - R3
     - Unbounded P. In a direction that x never excites P grows by lambda^-64 a UE, field-wise saturation
       makes P indefinite, kappa goes negative and w stays saturated.
     - high
     - P is bounded as a matrix and kappa is floored at lambda. The method and the reciprocal's input range
       are in the RLS section, and the model does the same.
     - Model tests in ``model/test_rls.py`` (static and constant-Doppler UEs over 22 visits at k = 3 and
       7), and the bench against the model.
   * - R4
     - No single UE boundary. Per-bank TUSER is overwritten when the bank refills while the lanes still
       score the older UE, and a register write changes k or the mask in the middle of a UE.
     - high
     - A context word is captured at each UE's first beat and travels with it to the result FIFO. The
       edge from which a write applies is given in the interface, section Context capture.
     - Bench run ``test=context``: alternating full and non-coherent UEs back to back, register writes at
       random points in mid-traffic, each UE against the model.
   * - R5
     - Spurious events when one domain is reset alone, from a toggle pair whose two halves are in
       different domains.
     - medium
     - No toggle or pulse crosses between the domains. Configuration, counters and the reset status cross
       as levels, and the drop counter stays in the ``clk`` domain.
     - Bench run ``test=resets``: each reset alone at its minimum length, asserted in each cycle of a
       transfer between the clocks, counters checked after release.
   * - R6
     - A synchronous reset behind a closed clock gate never reaches its registers.
     - medium
     - The domain's reset is ORed into every ``clock_gate`` enable.
     - Four-state reset simulation (``make xcheck``, in CI), which finds no control output unknown after
       reset. The sign-off command's gatesim check runs the bench on the synthesized and the routed
       netlist from three random start states and from all ones (run record "First full layout and
       sign-off").
   * - R7
     - Valid bit against forwarding. The same index twice right after reset: the second UE loads while the
       first drains and its valid bit is still 0.
     - medium
     - Priority: ``restart`` gives the initial state, else the same index forwards (and counts as valid),
       else the valid bit chooses the SRAM word or the initial state.
     - Bench run ``test=priority`` and model tests in ``model/test_rls.py``.
   * - R8
     - Conjugate dropped in the predictor. For pure Doppler at 0.3 rad per occasion a1 h(n) + a2 h(n-1)
       predicts worse than holding h(n).
     - medium
     - The predictor uses w^H [h(n), h(n-1)].
     - Model test in ``model/test_gram.py`` (pure Doppler after convergence), and the bench against the
       model.
   * - R9
     - SRAM pin edge and clock pin. With the row in R0 the SRAM clock leaf runs about 44 um up a cell-free
       channel and the hold buffers have nowhere to stand.
     - medium
     - The row is flipped so that clock, control and address pins face the logic. Channels are sized from
       the wire count and carry soft blockages, and the hold buffers are in the area plan.
     - Floorplan check in CI (orientation, channels). The clock report (``checks/clock_report.tcl``, in
       CI) gives 41.5 ps of slew at the SRAM clock pins at TT against 60 ps, and the clocks and slack
       checks of the full sign-off run met hold at FF in both modes (run record "First full layout and
       sign-off").
   * - R10
     - ``LANES`` chosen by cell count. Three lanes finish in 672 cycles and idle 40% of each window.
     - low
     - None. The requirements accept one to three lanes and size the block by its planned cell count.
     - First synthesis cell counts per unit in ``runs/``.
   * - R11
     - Throughput measured from the first beat stays above 1,120 for about 50 UEs.
     - low
     - The figure is the mean interval between consecutive results in steady state.
     - Bench run ``test=workload``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The plan discarded beats up to the next TLAST after every reset. With block and source reset
       together, the first correct UE is consumed and never answered.
     - high
     - The discard rule is removed. The beat count starts at 0 after reset, and a frame cut by a reset ends
       with a TLAST before beat 255 and is dropped by the normal check.
     - Bench runs ``test=intake`` and ``test=resets``: a correct UE in the first cycle after each reset is
       answered.
   * - S2
     - An empty candidate set (mask of fully coherent precoders and a nonCoherent UE). A selector that
       completes on its last candidate never finishes and stops the pipeline.
     - high
     - The codebook always sends an end-of-UE marker, and the UE gets one result in order with rank 0 and
       zero capacities.
     - Bench run ``test=empty`` and model tests in ``model/test_evaluator.py``.
   * - S3
     - Dropped frames on consecutive ``clk`` cycles toggle a crossing twice between two ``cfg_clk``
       samples, and the count misses both.
     - medium
     - The drop counter stays in the ``clk`` domain and ``cfg_clk`` samples its value as a level.
     - Bench run ``test=intake``: one-beat frames on consecutive cycles, each counted.

Release 1.1 review
------------------

These findings concern the counter clear and the ECO plan of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - An answered clear is lost at a configuration reset. ``cfg_rst_n`` falls so that BVALID rises with
       OKAY at the same ``cfg_clk`` edge E at which the early reset level rises. The toggle flips at E, the
       receiver is masked by the early level at the next ``clk`` edge and copies the toggle, and the reset
       then clears the toggle under the mask. The counter keeps its count although software got OKAY.
     - medium
     - The receiver's mask is the core's own reset and the configuration domain's registered reset, which
       rises after the last edge at which an answered write can flip the toggle and before the toggle is
       cleared. Under the configuration reset the receiver's copy is cleared with the toggle.
     - Bench run ``test=clear`` of release 1.1: ``cfg_rst_n`` alone at its minimum length with E0 at each
       ``cfg_clk`` edge from E-2 to E+2, for each counter, and ``cfg_rst_n`` with no write after one to
       three clears. A copy of the RTL masked by the early level fails that run at E0 = E-1.
   * - E2
     - New flops stitched into the nearest chain ignore the clock domain. A new ``cfg_clk`` toggle placed
       by ``cfg_regs`` lands between two ``clk`` flops, a clock change without a lockup latch, and at FF
       in shift it is a hold race between the trees.
     - medium
     - New ``cfg_clk`` flops join the ``cfg_clk`` tail behind the existing lockup latch, and new ``clk``
       flops join the chain at their nearest ``clk`` flop that a ``clk`` flop follows.
     - Scan check and shift simulation on release 1.1's database, chain lengths within 10%
       (``make release-1.1-checks``).
   * - E3
     - Resized cells listed under ``[frozen]`` except. The frozen placement check compares location and
       orientation only and fails an except name that matches no change, so an upsized gate left in place
       fails sign-off.
     - low
     - Except lists only removed and moved start cells, as the check prints them. Resizes are counted by
       ``cells_resized``.
     - The whole sign-off run of release 1.1's configuration.
   * - E4
     - Goals taken from the cone size alone are too small. Each new flop changes its clock, scan-enable
       and scan-link nets, and each hold buffer adds a cell and a net outside every data cone, so
       ``nets_rerouted`` and ``cells_added`` exceed goals taken from the cones.
     - low
     - The goals are fixed before the signed-off run from a trial ECO on a copy of release 1.0's
       database, and the record gives their derivation.
     - The goals check of release 1.1's sign-off run, and its run record.

Release 2.0 review
------------------

These findings concern the low-power revision: the SRAM clock gates, the register gates, the Vt recovery
stage and the sign-off goals of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The leakage goal cannot be met. At TT (sign-off's power corner) the nine macros leak 1.160 mW and
       the standard cells about 0.25 mW, so release 1.1 leaks about 1.41 mW. 60% of that is 0.85 mW,
       below what the macros leak alone, even if every cell leaked nothing.
     - high
     - The goal is on the standard cells' share: the macros' fixed 1.1601 mW plus 60% of the standard
       cells' 0.2428 mW in release 1.1's sign-off run, 1.3058 mW on ``leakage_power_mw``. The same
       comparison is made at SS and 100 C from the router's own power report. SLVT cells do carry most of
       the standard cells' leakage (82% at TT, 71 to 73% at SS), but the cells are only 17% of the whole at
       TT, so the goal cuts the total by 7% there.
     - The leakage goal of release 2.0's sign-off run, and the leakage table at TT and SS in the run record
       "Release 2.0".
   * - P2
     - The SRAM clock gate drives one pin. ``ICGx1`` into the macro's 25 fF and its wire gives 246 ps of
       transition at TT (limit 60 ps), 399 ps at SS. The tree builder skips a one-sink net and repair
       leaves clock nets alone. The tree balances the gate's input, so the macro clock is one gate delay
       late, about 84 ps less hold at FF on the 474 SRAM input pins (the worst hold class) and ``rd_out``
       launching about 198 ps later at SS.
     - high
     - Layout swaps the gate to ``ICGx5``, places it beside the macro's clock pin, leaves it out of the
       tree build and hangs it on the net that feeds the nearest leaf buffer, so it stands in for a leaf
       buffer and the macro's pin is the balanced point. The clock report gives each macro pin's latency
       and slew against its registers at SS, TT and FF after the tree, before global routing.
     - The clock report on the placed and routed database of release 2.0, and hold at SRAM inputs and
       setup from ``rd_out`` in the margins by class against release 1.1 (run record "Release 2.0").
   * - P3
     - The frozen bench cannot see a gate that never closes. A history SRAM gate stuck open behaves as
       release 1.1 at every port and adds about 2.06 mW, which still passes the 56.0 mW goal (55.8 mW).
       The equivalence proof passes too, because the RTL carries the same fault.
     - medium
     - A unit bench of both gated wrappers checks each cycle that the macro's clock pulses exactly when
       ``ce``, ``scan_en`` or reset is high, with a self-test on a gate tied open, and the workload run
       counts every gate's pulses against its enable cycles and each macro's clock against its accesses.
       A mutant that only holds a gate open changes no output, so the mutation check's proof sets it
       aside rather than counting it as a survivor.
     - ``make sram-gate`` and ``make sram-gate-selftest`` in CI, ``make gate-pulses`` and its self-test in
       ``make signoff``, and the pulse counts in the run record.
   * - P4
     - The access count differs by occasion. An occasion that the predictor does not read sees 256 writes
       and 64 RLS reads per two UEs (15.6%), not 576 (28%), so the saving is 21.6 mW rather than 21 mW and a
       gate's argument would carry the wrong duty.
     - low
     - The duty of each macro is measured on the workload before the change: occasion 0 has ``ce`` in
       14.5% of the cycles and occasions 1 and 2 in 26.1%, the state SRAMs in 0.18%.
     - ``make gate-pulses-before`` on release 1.1's RTL, and the power analysis in the run record.

Release 3.0 review
------------------

These findings concern the two speed grades of release 3.0: the 1.2 GHz grade's slices, design
description, power goal and throughput plan.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The lane slices have no room for more lane registers. A lane's slice is one band of 92 columns of
       43 bits at 2.43 um in a 225.8 um strip, and the flop density allows about 99 columns. Registering
       each lane unit's products once more (12 columns) and splitting the form sum (2) needs 106 columns,
       about 240 um, and a second band does not fit the 25.45 um strip.
     - high
     - The first measurement at 833 ps closed without new pipeline stages, so release 3.0 adds no lane
       register and the lanes keep 92 to 93 columns. The slice stage now holds every table to a flop
       density of at most 0.32 over its columns (a column being its pitch times the table's rows a bit)
       and stops when a table needs more bands than its strip holds. The lanes' strips hold 98 columns.
     - The slice stage and ``make slice-check-final`` on both grades' final databases, and
       ``make slice-overflow-selftest``, in which the lane table at 30 bits a column (102 columns) stops
       the stage.
   * - G2
     - One design description cannot serve both grades. Sign-off runs each bench at the first clock's
       period of the design description (0.941 ns) and wants the workload's clock within 1% of the SDC's,
       so the 1.2 GHz grade's power check fails (13% off), and its power would rest on 1.0625 GHz activity
       if it passed.
     - medium
     - Each grade names its own design description, ``design.json`` at 0.941 and 1.882 ns and
       ``design_1200mhz.json`` at 0.833 and 1.666 ns, alike in all else. The frozen bench derives
       ``cfg_clk`` from ``+period_ns``.
     - The power check of each grade's sign-off run, with the workload at that grade's period.
   * - G3
     - The power goal scaled what does not scale. Of release 2.0's 49.825 mW, 16.5 mW of fixed macro
       figures and 1.268 mW of leakage do not follow the clock, so the same energy a cycle gives 53.98 mW
       at 833 ps, not 56.3 mW, and a 60.0 mW goal would allow 16.6% more energy a cycle where 6.6% was
       meant.
     - low
     - The locked goal of the 1.2 GHz grade is 57.5 mW (53.98 mW plus 6.5%), derived in its limits.
     - The goals check of the 1.2 GHz grade's sign-off run, and power by class and unit against
       release 2.0 in the run record "Release 3.0".
   * - G4
     - The throughput plan misread its baseline. The loop is 15 steps (963 cycles from one take to the
       next) and the evaluator binds at 32 x 31 + 36 = 1,028 cycles, so a 17-step loop gives 1,091 cycles,
       above the plan's own 1,060. The 1,060 also caps a lane's latency at 67 cycles (35 today).
     - low
     - The plan's 1,060 cycles holds the loop to 16 steps and a lane to 67 cycles of latency. Release 3.0
       keeps the 15-step loop and the lane latency of 35 at both grades, 1,028 cycles per decision.
     - The frozen bench's workload at both grades (``FIGURE cycles_per_decision``), and the loop and
       lane figures in the specification, section Throughput and latency.

Release 3.1 and 3.2 review
--------------------------

These findings concern the spare cells of release 3.1 and the metal-only change of release 3.2.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - The change at the registers' D nets gives the wrong logic. ASAP7 has no enable flop, so each
       context flop's D net carries its hold. An AND with "not code 3" there clears a held context
       whenever the head beat shows code 3, and an OR on RDATA bit 0's D net turns a held read of
       ``FORGET`` into 0x5 when ``araddr`` moves to 0x00 while RVALID waits.
     - high
     - Each gate goes in on the loaded value ahead of the hold and reset logic: the head mask
       multiplexer's output that both banks' data gates load, and the read value that the read data
       register's data gate loads. The change script finds these inputs by query and fails where a data
       gate has none or several. The patched netlist is proved against the patched synthesis before
       routing.
     - The patched netlist's proof against the patched synthesis at both grades; the case run
       ``test=reserved`` (code 3 on later beats and idle cycles beside held code 0 and code 2 contexts,
       held reads of ``ID`` and ``FORGET`` with the address moving behind them); the change mutants
       ``gate_on_bank0_hold``, ``gate_on_bank1_hold`` and ``held_read_takes_id``.
   * - H2
     - A whole resynthesis as ``files.synth`` fails ``equiv``: the lane multipliers are mapped anew and
       their registers stay undecided.
     - high
     - ``files.synth`` is the grade's release 3.1 synthesized netlist with the same gates written in
       (``eco/patch_netlist.tcl``). Three complete proofs tie it to the patched RTL: patched synthesis
       against the patched RTL, patched netlist against the patched synthesis, routed netlist against
       the patched netlist.
     - ``make metal-eco-proofs`` at both grades; the equiv check of both release 3.2 configurations.
   * - H3
     - Spare flops fail the project's own checks: a spare counts as a plain flop, or as a scan flop in
       no chain and off ``scan_en``.
     - medium
     - Spare flops are the scan flop, tied low, in no chain. The floorplan, scan, clock, Vt share and
       outline checks and the scan shift preparation name the spares by ``spare_*``, count them and
       check their ties.
     - The routed checks, clock report and scan shift simulation on both grades' release 3.1 and 3.2
       databases, in CI and ``make signoff``.
   * - H4
     - Eight spare two-input gates within 20 um cannot take the 13 to 25 gates of a change at the intake,
       which lies along the west edge.
     - medium
     - Every control register has within 20 um at least 32 spare two-input gates, 8 inverters and 4
       buffers, edges included, with a reserve of 24, 2 and 1 on top in the plan. ``make spare-count``
       counts them and is seen to fail once, and release 3.2's change ran as a trial on both grades'
       release 3.1 databases before release 3.1 was recorded.
     - The spare count and its self-test on both grades' databases; the trial change with sign-off's
       logic group, in the run record "Release 3.1".
   * - H5
     - The change's configurations had no targets of their own for the cells and nets that a metal-only
       change may touch.
     - low
     - Goals of 0 for ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``, and a
       bound on ``nets_rerouted`` from the trial.
     - The goals check of both release 3.2 configurations.

Release 4.0 review
------------------

These findings concern the compact derivative of release 4.0 and the sign-off of three configurations.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - I1
     - The outline method gives a die above the proposed goal: 62% asks for about 31,369 um2 from release
       3.1's cells, over a goal of 31,300 um2, and goals are judged only in the full run.
     - high
     - The locked goal is 31,400 um2. The project's floorplan and outline checks hold the compact's die
       to it and to 1.5:1, so CI sees a larger die. Release 4.0's netlist has 103 um2 more cell area than
       release 3.1's and the method at exactly 62% asks for 31,535 um2; the die is fixed at the largest
       whole-site 1.5:1 outline under the limit, 216.972 x 144.648 um (31,384.6 um2), starting at 62.21%
       (floorplan notes, section Compact part).
     - The floorplan check and ``make outline-check-placed`` in CI's compact strand, ``make
       outline-selftest`` (fails the check on a die 40 sites wider), the outline check in the routed
       checks, and sign-off's ``die_area_um2`` goal in the record run.
   * - I2
     - The lane slices overflow the compact's strips: strips sized by cell share hold fewer columns than
       the lanes need, and a second band or a wider pitch adds none at the density limit.
     - high
     - The lane strips are sized from the lane table. Each register starts a column of its own, so 45-bit
       columns still need 92 columns a lane (more than the 89 a strip holds); 48-bit columns need 84 (the
       seven 48-bit registers take one column each), so the south band is 56.16 um and the north band
       keeps 38.4 um, enough for the RLS engine's three bands.
     - The slice stage and ``make slice-check`` on the compact's placed database in CI, the slice check on
       its final database and the slice stage's overflow self-test in ``make signoff``.
   * - I3
     - Three configurations overrun memory and cores: four sign-off runs at once ran the machine out of
       memory, and three layouts side by side take 21 threads on 15 cores.
     - medium
     - ``make signoff`` runs the two grades side by side and the compact after the 1.0625 GHz grade, so at
       most two sign-off runs and two layouts stand at once; layout keeps 7 threads; the release runs
       follow the same rule, and CI is not run beside two sign-off runs.
     - The record runs of the three configurations, with each run's peak memory (21.6 to 23.0 GB) in the
       run record "Release 4.0"; the release runs of the compact and the 1.2 GHz grade, side by side, and
       the 1.0625 GHz grade's after them.
   * - I4
     - A compact synthesized in its own folder is not the signed-off netlist, and two makes sharing the
       grade's synthesis folder race.
     - low
     - The compact takes the 1.0625 GHz grade's netlist from that grade's folder and has no synthesis rule
       of its own (``make synth GRADE=boldo_rsel_compact`` stops). ``make signoff`` and ``make check``
       synthesize the grade once before any layout starts.
     - ``files.synth`` of ``signoff/boldo_rsel_compact.toml`` names the grade's netlist, and the
       equivalence of the compact's placed (CI) and routed (``make signoff``) netlists against the RTL.

Release 5.0 review
------------------

Release 5.0 mends the scoring of rank-deficient channels at high SNR. The mend changes the evaluator's
architecture, so it is reviewed here against the requirements and the plan before the RTL changes.

The fault is one of precision, not of method. Release 4.1 gives each group a shift e of 0 to 12 and keeps
24-bit fields, so in Gs units a field rounds at 2^(e - 8) and the lane's M at 2^(e - 4), against an identity
of s (4 to 16). The null directions of a rank-deficient group need pivots of exactly the identity, and their
Schur complements are the difference of terms up to 2^25 times larger, so they come out as rounding. No
arithmetic inside the lane recovers what the fields have lost, and an LDL of the Gram needs an absolute
precision of a fraction of the identity at every entry. ``tests/unit/width_probe.py`` runs the model's
rank-deficient probe (45 UEs of rank 1 to 3 near full scale, ``noise_var`` 0 to 64, 180 groups) with the
fields, M and the step results all widened by w bits and the shift reduced to max(0, b - L - 16 - w):

==  =============  ==================  ========================================
w   largest shift  largest term error  groups and UEs off by more than 1 bit
==  =============  ==================  ========================================
0   12             7.256               122 (release 4.1)
4   8              9.569               30
6   6              1.012               2
8   4              0.288               0
10  2              0.127               0
11  1              0.055               0
==  =============  ==================  ========================================

(errors in bits, ``python3 tests/unit/width_probe.py 0 4 6 8 10 11``). Eight bits remove the probe's
misses, but the Accuracy paragraph's bound exists for every candidate only up to the precision of e = 1 at
release 4.1's widths (rank 4 TPMI 0 has none from e = 2), so release 5.0 widens by 11 bits. Fields are
Q27.8 of Gs / 2^e (35 bits) with e = max(0, b - L - 27), which is 0 or 1, M is Q31.4 (35 bits), and the
step results are 36, 37 and 38 bits wide.

Widened alike, two full lanes do not fit. The widening trial recorded in the run record "Release 4.1" gave
136,632 cells and 68.9% of the full-size core against the project's 62%, and missed 941 ps by 118 ps. Most
of the growth is in the lanes' six multipliers each, whose area goes with the square of their width. Only
candidates of rank 3 and 4 use more than one of a lane's sixteen product operations a job, though: rank 1
uses none, rank 2 one (S11, with the narrow T1), rank 3 five and rank 4 fourteen. At full coherence the 62
candidates need 508 wide operations a UE over four groups, against the 3,968 that two full lanes provide.
Release 5.0 therefore keeps lane 0 as the full lane and makes lanes 1 to ``LANES`` - 1 pair lanes
(``eval_lane_pair``), which score only ranks 1 and 2, compute pivots 0 and 1, and use one wide multiplier
serially. The codebook unit gives lane 0 the remaining candidate of rank 3 or 4 first, so a UE with n allowed
candidates of which h have rank 3 or 4 takes 32 max(ceil(n / ``LANES``), h) + 36 cycles. At full
coherence h is 12, so the figures stay 1,028 cycles a decision and 2,543 cycles from first beat to result
at ``LANES`` = 2. Each lane still takes 8 cycles a candidate and group, as the requirements ask.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - W1
     - A rank-1 UE at ``noise_var`` 1 (every row the same port vector, FORGET 3, two visits) is reported
       at rank 2 TPMI 13 and 25.00 bit/s/Hz, where the metric gives rank 1 TPMI 20 at 22.80, and its rank
       fields are up to 3.18 too high.
     - high
     - Fields, M and step results widened by 11 bits, so the group shift is 0 or 1 and M's LSB stays a
       sixty-fourth of the identity at e = 0.
     - ``model/test_rank_deficient.py`` (rank 1 to 3 near full scale, ``noise_var`` 0 to 65,535, against
       floating point), the lane accuracy search's bound at e = 0 and 1, and the bench run that carries
       this UE and two more of the same kind bit for bit.
   * - W2
     - Two widened full lanes overflow the full-size core (68.9% against 62%) and the compact's die.
     - high
     - Lane 0 full, lanes 1 to ``LANES`` - 1 pair lanes with one serial multiplier.
     - The floorplan check's starting utilisation in CI at both outlines, and the compact's outline
       check.
   * - W3
     - Lane 0 scores every candidate of rank 3 and 4, so a register mask that allows many of them and few
       others takes longer: the twelve alone take 420 cycles, where release 4.1 took 228.
     - low
     - None needed. The throughput target is set on full-coherence UEs, whose figure is unchanged, and
       the longest UE of any mask (2,020 cycles, 62 candidates on one lane) is unchanged.
     - The bench's ``FIGURE cycles_per_decision`` on the workload, and the bench runs with register masks
       against the model.
   * - W4
     - Lane 0 returns its rank 3 and 4 candidates while lane 1 returns rank 1 and 2, so results reach the
       selector out of candidate order, and a selector that kept the first of equal capacities would pick
       the higher index.
     - medium
     - The selector replaces its best on a higher capacity or on an equal one with a lower candidate
       index, whatever the order of arrival, and the rank fields are maxima.
     - The evaluator bench's zero-Gram UEs at ``LANES`` = 2 and 3 (every capacity 0, so candidate 0
       must win while lane 0 returns candidate 50 first), and the top-level bench.
   * - W5
     - A pair lane whose result leaves at another cycle than lane 0's makes the codebook unit close the UE
       before the last result, or two results meet at the selector.
     - high
     - Both lane kinds raise ``result_valid`` 35 cycles after the strobe of the candidate's group 3 job,
       and the pair lane's later pivots only move its internal schedule.
     - The pair lane's unit bench, which checks the cycle of every result, and the top-level bench.
   * - W6
     - Product units of 36 and 38 bits built as today (full products at p + 1) miss 833 ps by far more
       than the 118 ps that the trial missed 941 ps by.
     - high
     - Each product leaves p + 1 in carry-save form, and p + 2 reduces the six rows, adds and shifts.
       The unit's latency stays three cycles, because the lane's latency sets the UE figures.
     - Synthesis's timing of the lane at 833 ps, the placed timing in CI's early runs, and sign-off.
   * - W7
     - The lane table of the slice stage lists the full lane's registers, so a pair lane lacks most of
       them, and the widened registers need more columns than a strip holds.
     - medium
     - Each lane kind has its own table, and the strips are sized from them.
     - The slice stage and ``make slice-check`` in CI at both outlines.
   * - W8
     - The 1.2 GHz grade draws 58.30 mW on the workload against its goal of 57.5 mW (record run of commit
       c0930f7): each lane's 560-bit group register loads once a job but is clocked in every cycle of one.
     - high
     - Each lane's group register takes a clock gate of its own, opened by the load.
     - Sign-off's power goal at each grade, and ``make gate-pulses``, which counts the new gates' pulses
       against their enables on the workload.
