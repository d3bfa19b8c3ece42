boldo-rsel specification
========================

boldo-rsel picks, for each uplink UE, the transmission rank and the precoder (TPMI) that maximise
the predicted capacity. For every UE it receives the channel of 16 subbands, 4 receive antennas and
4 UE ports at the last three SRS occasions. It fits a second-order complex autoregressive predictor to
the UE by recursive least squares (RLS), predicts the channel one SRS period ahead (the grant
horizon), forms a 4x4 Gram matrix for each group of four subbands and scores every allowed precoder of
the NR four-port uplink codebook. One result beat per UE leaves on the result port.

The block is hardened flat on ASAP7 as one level, ``boldo_rsel``, with nine SRAM macros and about 52,000
placed cells. One RTL is built as two speed grades on the same floorplan, pins and outline: the
1.0625 GHz grade (941 ps, the low-power part) and the 1.2 GHz grade (833 ps). The SoC carries four
instances, one per sector group, and takes whichever grade its clock asks for.

This document is the plan of record. The ports and registers are in :doc:`interface`, the floorplan
and power grid in :doc:`floorplan`, and each unit's arithmetic in the unit sections included below.

Targets
-------

=============================  ============================================================
Item                           Target
=============================  ============================================================
Core clock ``clk``             941 ps (1.0625 GHz grade) or 833 ps (1.2 GHz grade)
Configuration clock            ``cfg_clk`` at twice the core period, rising on every second ``clk`` edge
Corners                        setup at SS (0.63 V, 100 C) with 5% OCV, hold at SS and FF
Uncertainty                    setup 28 ps, hold 8 ps
Modes                          ``func``; ``shift`` (scan shift, both clocks at 5.0 ns)
Scan                           16 chains, lengths within 10% of each other
Port budgets (outside)         intake 470 ps, result 380 ps, AXI4-Lite 850 ps, at both grades
Outline                        1.5:1 (width over height) at 53% starting utilisation
Layers                         signals M1 to M7, M8 and M9 supply only, three M7 bands kept free
SLVT share                     at most 35% of cells
Static IR drop                 at most 2% per rail (1.5 mW per 256x32 and 2.5 mW per 256x64 macro)
Throughput                     one decision per 1,120 ``clk`` cycles, sustained, at both grades
=============================  ============================================================

Data flow
---------

A UE passes through the units in this order:

#. ``intake`` takes 256 beats on the AXI4-Stream slave port, one channel element a beat, and writes them
   into one of two banks of the history buffer. It frames on TLAST and captures the UE's context word at
   the first beat.
#. ``rls_engine`` loads the UE's state from ``state_store``, runs 64 RLS iterations over the regression
   samples of the bank and writes the final state back.
#. ``predictor`` applies the final coefficients to all 256 elements of the bank and then releases the
   bank to the intake.
#. ``gram`` accumulates one Hermitian Gram matrix per group of four subbands and scales it by the
   reciprocal of the noise plus prediction-error variance into one of two buffers.
#. ``codebook`` issues the allowed candidates to ``LANES`` evaluator lanes (``eval_lane``), and
   ``selector`` keeps the best candidate per rank and overall.
#. ``result_out`` holds the result beats in a FIFO and sends them on the AXI4-Stream master port.

``cfg_regs`` runs in the ``cfg_clk`` domain and gives the forgetting exponent and the candidate mask as
levels. Three UEs are in flight in steady state: one in the intake, one in the RLS engine and one in the
predictor, Gram and evaluator.

Number formats
--------------

=========================  ===========================  ===========================================
Quantity                   Format                       Note
=========================  ===========================  ===========================================
channel samples            Q1.11, 12 bits               sign-extended to 16 bits on the port
predicted samples          Q1.11, 12 bits               saturated
RLS coefficients ``w``     Q2.14, 16 bits               each of I and Q
RLS state                  20 bits a field              P and error power, see :ref:`rls-engine`
noise variance             unsigned 16 bits, LSB 2^-20  from TUSER
scaled Gram entries        Q27.8 of Gs / 2^e, 35 bits   e is 0 or 1 for each group, see :ref:`predictor-gram`
capacity (result beat)     unsigned, LSB 2^-5 and 2^-2  mean over the four groups
=========================  ===========================  ===========================================

Wherever a result is narrowed it is rounded half to even and saturated. The reference model in
``model/`` uses integer arithmetic only, and the RTL matches it bit for bit.

Context word
------------

Because three UEs are in flight and no single boundary serves all stages, each UE carries a context
word from its first accepted beat to the result FIFO. The edge from which a register write applies is
given in :doc:`interface`, section Context capture.

=======  ============  ===============================================================
Bits     Field         Meaning
=======  ============  ===============================================================
7:0      ue_index      from TUSER
8        restart       from TUSER, start from the initial RLS state
24:9     noise_var     from TUSER, value = noise_var x 2^-20
27:25    forget_k      FORGET register at the first beat, 3 to 7, lambda = 1 - 2^-k
89:28    cand_mask     MASK registers AND the coherence mask, bit c is candidate c
=======  ============  ===============================================================

Candidate c counts through the codebook rank by rank: c = 0 to 27 is rank 1 TPMI 0 to 27, 28 to 49 is
rank 2 TPMI 0 to 21, 50 to 56 is rank 3 TPMI 0 to 6 and 57 to 61 is rank 4 TPMI 0 to 4.

The coherence mask is that of the first beat's TUSER code (:doc:`interface`, section Context capture).
Up to release 3.1 the reserved code 3 takes the mask of code 0. Release 3.2 gives it a mask of 0, so a
UE of code 3 has no allowed candidate and its result beat is its ``ue_index`` with every other field 0,
as for an all-zero register mask, and ``ID`` reads 0x52534C03. Release 3.2 is a change in metal only on
release 3.1's layout at both grades; its sources were patches to release 3.1's RTL, model, cases and
bench, and they stay in release 3.2's commit. Release 4.0 has release 3.2's function in its RTL and
model, in every configuration (both full-size grades and the compact part), with ``ID`` 0x52534C03 as on
the release 3.2 parts. Nothing else changes from release 3.1, the latencies and the cycles per decision
included.

Bank ownership
--------------

A bank is filled by the intake, read by the RLS engine for its 64 regression samples, read by the
predictor for all 256 elements, and only then released. The RLS engine works on UE n+1 in the other bank
while the predictor reads UE n. The intake writes UE n+2 into a bank only after its release, and drops
``s_axis_tready`` only when both banks are owned by later stages. In steady state a bank is busy for
about 1,600 of every 2,240 cycles (256 to fill, 1,088 in the RLS loop and 256 in the predictor).

Throughput and latency
----------------------

The RLS recurrence sets the plan's bound. One UE's 64 iterations are strictly sequential because the
predictor needs the final coefficients, and the loop from the P register read to its write-back may take
at most 17 cycles, so at most 64 x 17 = 1,088 cycles a UE. The state of the next UE is loaded while the
current one drains, which leaves 32 cycles of the 1,120-cycle budget for hand-over. The engine as built
closes the loop in 15 cycles, so a UE takes 963 cycles from one bank take to the next.

The evaluator takes 32 max(ceil(n / LANES), h) + 36 cycles for a UE with n allowed candidates, of which
h have rank 3 or 4. Each lane scores one candidate over the four groups in 32 cycles, only lane 0 scores
ranks 3 and 4, and the selector waits out the lane latency before it closes the UE. At full coherence h is
12, so the rank-3 and rank-4 candidates never set the figure at one to three lanes.

=========================  =============================================  ===============
Stage                      Cycles a UE (full coherence)                   Share of 1,120
=========================  =============================================  ===============
intake                     256                                            23%
RLS engine                 64 x 15 + 3 = 963 (plan bound 1,088 + 32)      86%
predictor                  264                                            24%
Gram                       283 from the first element to the buffer       25%
evaluator, LANES = 1       32 x 62 + 36 = 2,020                           180%, misses
evaluator, LANES = 2       32 x 31 + 36 = 1,028                           92%
evaluator, LANES = 3       32 x 21 + 36 = 708                             63%
=========================  =============================================  ===============

The 1.2 GHz grade keeps this schedule. Its plan allows the RLS loop at most 16 steps (64 x 16 + 3 = 1,027
cycles) and a lane at most 67 cycles of latency (32 x 31 + 67 + 1 = 1,060), so that one decision stays
within 1,060 cycles at both grades. The first measurement at 833 ps closed without new pipeline stages,
so the loop stays at 15 steps and the lane latency at 35 (run record "Release 3.0").

``LANES`` = 1 misses the throughput target. Between 2 and 3 we take whichever brings the synthesised
design nearest 52,000 cells, since the requirements size the block by its planned cell count and
accept one to three lanes. The choice and the counts are recorded in ``runs/``. With two lanes the
evaluator is the slowest stage, at 1,028 cycles a UE.

A full-coherence UE takes 2,543 cycles at ``LANES`` = 2 (3,535 at ``LANES`` = 1 and 2,223 at
``LANES`` = 3) from the handshake of its first beat to the handshake of its result, when no stage waits
for an earlier UE and ``m_axis_tready`` is high. The throughput figure is therefore the mean interval between consecutive
results in steady state, after the pipeline has filled, with back-to-back full-coherence UEs and a
consumer that never stalls. The top-level bench prints it as ``FIGURE cycles_per_decision N``.

Back-pressure runs upstream. A full result FIFO holds the selector, the lanes, the Gram buffer, the
predictor and the RLS engine in turn, and the intake drops ``s_axis_tready`` only when both banks are
owned. No result is dropped.

Clocks and resets
-----------------

The two speed grades differ only in their periods. ``clk`` runs at 941 ps in the 1.0625 GHz grade and
at 833 ps in the 1.2 GHz grade, and ``cfg_clk`` at twice that. Every count in this document is in
``clk`` cycles and holds at both grades, so the RTL, the model, the latencies and the cycles per decision
are the same. Each grade has its own layout, repair margins and Vt recovery, and its own sign-off
configuration (``signoff/boldo_rsel.toml``, ``signoff/boldo_rsel_1200mhz.toml``).

``clk`` and ``cfg_clk`` come from separate south pins and are timed as related clocks. A path between
them has one ``clk`` period, so no exception is needed. Everything that crosses between the domains is a
level that is held for at least one ``cfg_clk`` period. The forgetting exponent and the candidate mask
go from ``cfg_regs`` to the intake, which captures them into each UE's context word, and the counters and
the reset status go the other way. In release 1.0 there is no toggle or pulse crossing, and a reset of
one domain alone therefore makes no spurious command or count.

Release 1.1 adds a clear for each counter, written through ``cfg_regs``. The clear crosses as a toggle,
one for each counter, that flips at the ``cfg_clk`` edge at which the write's BVALID rises. The
receiver beside the counter (``intake`` for the drop and UE counts, ``result_out`` for the result count)
acts at the next ``clk`` edge, and its copy of the toggle is masked by the two registered resets.
The configuration domain's registered reset is used, not its early level, because it rises one edge
after the last edge at which an answered write can flip a toggle and one edge before the toggles are
cleared. The early level would mask a clear that had already been answered. The outcomes are in the
counter clear sections of :doc:`interface`. The path from the toggle to the counters has one ``clk``
period, like every path between the clocks.

Each reset pin is asynchronous at the pin, passes a two-stage ``sync_cell`` in its domain, and then acts
as a synchronous reset on all flops of that domain. This lets every flop be a scan flop, because ASAP7
has no scan flop with an asynchronous reset. The reset table, with each reset's minimum length, is in
:doc:`interface`.

Clock gates are ``ICGx1`` cells behind ``clock_gate``, with their test enable on ``scan_en`` and the
domain's reset ORed into the enable, so that a synchronous reset reaches the flops behind a closed gate.

Release 2.0 gates each SRAM's clock. The wrapper (``sram_256x32``, ``sram_256x64``) puts a
``clock_gate`` in front of its macro, enabled by the cycle's ``ce``, so the macro sees a clock edge only
in a cycle with an access, in reset and in shift. Its ``ce_in`` still carries ``ce``, and read data is
defined only in the cycle after a read, as before, so nothing changes at the ports. The gate drives the
macro's clock pin alone. Layout gives it the drive for that load (``ICGx5`` in place of the RTL's
``ICGx1``), places it beside the pin and hangs it on the register tree after the tree is built, so that
the macro's clock pin, not the gate's input, is balanced against the registers that feed the macro and
take its read data. The enable must meet the gate's setup at the gate's own clock pin.

Release 2.0 also gates register groups that load in few cycles, one gate for each group with the group's
own load condition as enable:

==========================================  =====  =============================  =============
Group (gate)                                Flops  Enable                         Workload duty
==========================================  =====  =============================  =============
Gram accumulator rings (``u_acc_gate``)     464    ``prod_valid``                 23.3%
``state_store`` valid map (``u_map_gate``)  256    ``wr_en``                      0.2%
predictor UE registers (``u_ue_gate``)      239    ``take``                       0.2%
intake skid entries (``u_skid_gate``)       378    ``skid_push | skid_pop``       0.5%
RLS result registers (``u_gate_result``)    175    ``fsm_q == DONE & slot_free``  0.2%
==========================================  =====  =============================  =============

Each enable is the condition under which the group already loads, which stays in the RTL as well, and
the gate is open in reset, so the group's behaviour is unchanged. The duty counts the 32 reset cycles of
the workload. The evaluator lanes, the RLS operand and product groups and the Gram staging and output
were gated from release 1.0 on. The run record "Release 2.0" gives each gate's clock power and duty.

Scan uses 16 chains within 10% of each other in length, stitched by location after global placement.
``SDFH`` has only QN, so the chains invert. A chain that passes from one clock tree to the other passes
a lockup latch, and no chain ends on a synchroniser's first stage. In ``shift`` both clock pins carry the
5.0 ns shift clock and ``scan_en`` is 1. In ``func`` ``scan_en`` is 0.

Port timing budget
------------------

Every data and handshake port is registered at the boundary. The exception is the ready input of each
channel that the block drives (``m_axis_tready``, ``s_axil_bready``, ``s_axil_rready``), which loads the
output register and pops the FIFO in the same cycle through one mux level. Otherwise each beat would be
sent twice with ready held high.

The outside budgets are absolute and the same at both grades. The intake's 470 ps is the flight from the
estimator's buffer across the die, which does not shrink with the clock, so the 1.2 GHz grade keeps less
inside.

=================  ===============  ================================  ================================
Interface          Outside budget   Left inside, 1.0625 GHz grade     Left inside, 1.2 GHz grade
=================  ===============  ================================  ================================
intake             470 ps           941 - 470 - 28 = 443 ps           833 - 470 - 28 = 335 ps
result             380 ps           941 - 380 - 28 = 533 ps           833 - 380 - 28 = 425 ps
AXI4-Lite          850 ps           1,882 - 850 - 28 = 1,004 ps       1,666 - 850 - 28 = 788 ps
scan in ``func``   470 ps           443 ps                            335 ps
=================  ===============  ================================  ================================

The inside figures are before the 5% derates.

RTL freeze
----------

The RTL is frozen at the state of ``rtl/`` since commit 9fa14bf, from which the first full layout was
built and signed off. Its netlist has 95,567 standard cells (14,626 of them registers) and the nine SRAMs
at ``LANES`` = 2. At 53% starting utilisation and 1.5:1 it gives the outline below, which is derived in
the floorplan document (section Outline) and stands as the die-area goal of the sign-off configuration.

=========  =====================  ==============
Outline    Width x height (um)    Area (um2)
=========  =====================  ==============
Die        234.090 x 156.060      36,532.1
Core       231.930 x 153.360      35,568.8
=========  =====================  ==============

A later change to the RTL needs a reason from a sign-off or flow report, a review finding or a failing
test, and the run record that gives it.

Units
-----

.. include:: units/control.rst

.. include:: units/rls_engine.rst

.. include:: units/predictor_gram.rst

.. include:: units/evaluator.rst
