Release 5.0: rank-deficient UEs scored by the metric, with one full lane and pair lanes
=======================================================================================

Release 5.0 mends the scoring of rank-deficient channels at high SNR, which release 4.1 left open. The
Gram fields, the lanes' matrix M and the elimination's results are 11 bits wider, so the group shift is
0 or 1, and lane 0 stays a full lane while lanes 1 and 2 become pair lanes that score only ranks 1 and 2.
The change was reviewed before the RTL changed (design review, section Release 5.0 review). All three
configurations were laid out again from the new RTL.

The fault
---------

Release 4.1 gave each group a shift e of 0 to 12 and kept 24-bit fields (Q16.8 of Gs / 2^e), and the
lane rounded M to Q20.4 of M / 2^e. In Gs units a field's LSB was 2^(e - 8) and M's 2^(e - 4), against an
identity of s (4 to 16). The null directions of a rank-deficient group came out as rounding and scored
spurious terms. A rank-1 UE (every row the port vector (-2048 - 2048j, 1500 - 1200j, -1800 + 1300j,
1100 + 2000j), ``noise_var`` 1, FORGET 3, two visits of UE 157) gave on its second visit the beat
0x32180c85b3206a9d: rank 2, TPMI 13, 25.00 bit/s/Hz, where floating point on the block's own predicted
channel gives rank 1 TPMI 20 at 22.80. The same UE at ``noise_var`` 0 gave rank 3 TPMI 5, and a rank-2
channel of two alternating vectors at ``noise_var`` 4 gave rank 3 TPMI 2, 1.64 below the best.

Widths
------

The probe ``tests/unit/width_probe.py`` runs 45 rank-deficient UEs (180 groups) through the model with
the fields, M and the step results widened by w bits and the shift cut to max(0, b - L - 16 - w). It
found 122 groups and UEs off by more than 1 bit/s/Hz at w = 0, 30 at 4, 2 at 6 and none from 8, with the
largest group term error 7.256, 9.569, 1.012, 0.288, 0.127 and 0.055 bits at w = 0, 4, 6, 8, 10 and 11.
The Accuracy paragraph's bound exists for every candidate only up to the LSBs of e = 1, so the mend
widens by 11: fields Q27.8 (35 bits) with e = max(0, b - L - 27), M Q31.4 (35 bits), step results of
36, 37 and 38 bits, and a log input of up to 38 bits. The model's tests hold the new arithmetic:

- ``model/test_rank_deficient.py`` is an ordinary test now. Over 300 UEs and 1,200 groups of rank 1 to 3
  (repeated vectors, Gaussian-integer combinations, Gaussian paths with noise 60 dB down and plane
  waves), ``noise_var`` 0 to 65,535 and error powers up to 2^20 - 1, the largest group term error is
  0.044 bits at e = 0 and 0.055 at e = 1, the chosen field is off by at most 0.016 bit/s/Hz and the rank
  fields by 0.129, and the chosen precoder is the best in every case. On the model before the mend the
  same test fails, with group terms off by up to 10.5 bits.
- The three UEs above now give 0x2b964b45b2daa19d (rank 1 TPMI 20, 22.81, rank fields 22.75, 22.50,
  22.25, 21.75), 0x2c168b65c2e2a19d (rank 1 TPMI 20, 23.06) and 0x4fa854a5952b6a9d (rank 2 TPMI 13,
  41.34), against 22.80, 23.07 and 41.33 by floating point.
- ``tests/unit/lane_accuracy_search.py`` finds a bound for every candidate at both shifts (0.212 bits at
  e = 0 and 0.729 at e = 1 for rank 4 TPMI 0, the largest), and no term above it: with ``--seed 7
  --largest-shift 0 --groups 1048576 --climbs 64 --steps 1000``, 65.0 million random and 4.1 million
  searched terms in 196 s on 3 jobs, and with ``--smallest-shift 1 --groups 262144 --climbs 64 --steps
  500``, 16.3 million and 2.0 million in 88 s, 0 mismatches against the model and no saturation.

A group takes e = 1 only at sigma2 = 1 with a port at full scale on all 16 rows. In the block sigma2 is at
least 4, because the RLS error power never falls below 2^(k - 1), so every group of a UE takes e = 0. The
Gram and evaluator unit benches reach e = 1 through their vectors.

The new arithmetic moves five beats of ``stress_k3`` (the first five sweep visits of UE 110 keep rank 4
and every rank field but choose another rank-4 TPMI, one with the chosen field one LSB higher). No other
case's beats change. The three UE pairs above end the run ``stress_k3``, which fails on release 4.1's
RTL.

Lanes
-----

Release 4.1's trial of the widening on both lanes took 136,632 cells and 68.9% of the full-size core. Only
rank 3 and rank 4 candidates use more than one of a lane's product operations a job, so release 5.0 keeps
lane 0 as the full lane (``eval_lane``) and makes lanes 1 and 2 pair lanes (``eval_lane_pair``), which
compute P0, T1, S11 and P1 with one multiplier used in six passes. The codebook unit gives lane 0 the
remaining rank-3 or rank-4 candidate first. A full-coherence UE still takes 1,028 cycles a decision and
2,543 cycles from first beat to result at ``LANES`` = 2. The full lane's product units are 36 and 38 bits
wide and leave each product in carry-save form at p + 1, so the six rows are added at p + 2 and shifted
and rounded at p + 3, with the unit's latency of three cycles unchanged.

Synthesis by ``make synth`` on the mend's RTL, against release 4.1's:

=====================================  ==========================  ==========================
Figure                                 1.0625 GHz, 4.1 / 5.0       1.2 GHz, 4.1 / 5.0
=====================================  ==========================  ==========================
cells (registers)                      97,488 (14,911) /           96,573 (14,911) /
                                       101,715 (16,518)            102,585 (16,518)
standard-cell area                     13,697.5 / 14,564.9 um2     not read / 14,726.9 um2
lane 0 (cells, area)                   23,455, 3,267.8 um2 /       37,640, 5,423.2 um2
                                       37,854, 5,416.4 um2         (5.0)
lane 1                                 23,507, 3,272.8 um2 /       11,641, 1,632.3 um2
                                       11,521, 1,609.4 um2         (5.0)
Gram unit                              17,096, 2,646.5 um2 /       not read
                                       19,916, 3,109.6 um2
clock by synthesis's layout estimate   missed by 9 / 5 ps          missed by 115 / 91 ps
=====================================  ==========================  ==========================

The two lanes together grow by 485 um2 and the Gram unit by 463 um2, most of it the 1,381 more flops of
its buffers. The estimate's worst paths at both grades are in the RLS engine and the predictor, which
did not change.

Layout
------

The lane slices have a table for each lane kind: the full lane in 86 columns of 77 bits and a pair lane
in 83 columns of 18 bits, at two rows a bit. Both tables now set the south band's height (56.16 um) in
both outlines. The Gram's wider output buffer counts with the lanes, which read it, because with it the
Gram unit's share of the north band left the compact's RLS region too narrow for its three bands (75.2
against the 77.5 um they need at the density limit).

Trial layouts
-------------

Each configuration was laid out on the mend's working tree before the record runs, read by the flow
(extracted, flow constraints):

=========================================  ===============  ===============  ===============
Trial                                      1.0625 GHz       1.2 GHz          Compact
=========================================  ===============  ===============  ===============
starting utilisation                       56.66 %          not read         65.75 %
placed setup (estimated wires)             -60.4 ps         -125.7 ps        -71.1 ps
setup at SS after ECO / after Vt recovery  +50.1 / +6.0 ps  +8.3 / +8.4 ps   +18.0 / +6.0 ps
hold at FF after Vt recovery               +10.1 ps         +10.7 ps         +10.6 ps
utilisation after Vt recovery              61 %             62 %             69.91 %
detailed route                             0 violations     0 violations     0 violations
=========================================  ===============  ===============  ===============

The compact's figures are those with half the spare reserve. With the full reserve (140 clusters, 2,380
cells) its first trial stood at 70.27% after Vt recovery, over the compact's placed limit of 70%, and
the floorplan check stopped the flow before fill. Half the reserve (121 clusters, 2,057 cells) gives
69.91% at 3 and at 7 threads alike (floorplan notes, section Compact part). The 1.0625 GHz grade's
placed netlist was proved equal to the RTL by ``make equivalence-final`` in 49 s.

First record runs
-----------------

Each configuration was built and signed off with ``--record`` on a fresh clone with an empty build folder
and an empty HOME: release 1.0 for the frozen tables, the 1.0625 GHz grade's synthesis (and the 1.2 GHz
grade's own), the layout to GDS, pictures and views, and ``make signoff-grade GRADE=...
SIGNOFF_FLAGS=--record``. The two grades ran side by side from commit c0930f7::

      SIGNOFF PASS boldo_rsel: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

      SIGNOFF FAIL boldo_rsel_1200mhz (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record
              fail power_mw: 58.295 (at most 57.5)

The compact ran after them from commit 1fa307b, which adds only the compact's spare reserve, a comment
of the slice self-test and documents::

      SIGNOFF PASS boldo_rsel_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +10.2 ps at SS, hold +10.1 ps at FF, 51.36 mW (goal 56 mW), leakage 1.252 mW, ``clk`` skew
34.5 ps, IR drop 0.51 %, 69.91 % of its core, 26 of 30 mutants and DEF and GDS 1c6258d0 and 561a1b0f
(release 4.1: +12.1 ps, +9.9 ps, 50.62 mW, 66.44 %).

Every project check of the three routed databases passed. The 1.2 GHz grade met timing (setup
+10.5 ps at SS, hold +10.3 ps at FF) but drew 58.30 mW against its goal of 57.5 mW, 1.06 mW more than
release 4.1's 57.24 mW. ``make power-breakdown`` on the run puts the two lanes at 12.97 mW (12.91 in release 4.1), the
clock tree at 7.24 mW (6.95), the repair buffers at 3.54 mW on 11,488 cells (2.90 mW on 10,163) and the
Gram unit at 3.58 mW. The lanes' flops take 6.07 and 2.16 mW of clock power, 1.42 and 1.40 uW a flop,
and the 560-bit group register of each lane loads once in eight cycles but was clocked in every cycle of
a job. Each lane's group register now has a clock gate of its own, opened by the load (evaluator notes,
section Lane).

=================================  ==========================  ==========================
Figure                             1.0625 GHz, 4.1 / 5.0       1.2 GHz, 4.1 / 5.0
=================================  ==========================  ==========================
setup at SS (``func``)             +11.5 / +9.0 ps             +8.7 / +10.5 ps
hold at FF                         +10.0 / +9.6 ps             +11.0 / +10.3 ps
power (goal)                       51.28 / 51.24 mW (56)       57.24 / 58.30 mW (57.5)
leakage                            1.274 / 1.247 mW            1.407 / 1.385 mW
``clk`` skew at SS                 43.6 / 31.6 ps              50.7 / 35.7 ps
IR drop                            0.59 / 0.59 %               0.62 / 0.62 %
utilisation                        57.40 / 60.52 %             58.56 / 61.84 %
synthesized cells                  97,488 / 101,715            96,564 / 102,585
timed endpoints                    75,798 / 83,683             75,798 / 83,683
mutants                            27 / 26 of 30               27 / 26 of 30
DEF, GDS (SHA-256, first 8)        de209f1b, b661cc9e          76146d95, b6dc81cf
=================================  ==========================  ==========================

Group register gates
--------------------

With a clock gate on each lane's group register (commit c72dbcf), the 1.2 GHz grade was laid out again
on the working tree and its power taken by sign-off's power group alone (``signoff run
signoff/boldo_rsel_1200mhz.toml --only power``) on that layout: 55.39 mW against the record run's 58.30
mW, 2.1 mW under the goal. ``make power-breakdown`` on it puts the clock tree at 5.75 mW (7.24), the
full lane at 9.18 mW (9.77) and the pair lane at 2.56 mW (3.20), the lanes' flops at 5.38 and 1.54 mW of
clock power (6.07 and 2.16), and the repair buffers at 3.44 mW on 12,390 cells. The two new gates open in
3,008 of the workload's 26,458 cycles (11.4%) where the lane gates open in 24,632 (``make gate-pulses``,
47 gates, every pulse as due). The flow read setup +2.8 ps after the ECO stage and Vt recovery and hold
+10.7 ps, against +8.3 and +10.6 ps on the record layout; sign-off's timing was not run on this trial.
The evaluator, pair-lane and lane clock-gate benches and the top-level bench pass on the gated RTL.

The 1.0625 GHz grade laid out from the gated netlist read setup +37.9 ps after the ECO stage, +6.0 ps
after Vt recovery and hold +10.1 ps, at 61.15% utilisation. The compact laid out from the same netlist
stood at 70.24% after Vt recovery, over its limit, because its spare stage placed 144 clusters (2,448
cells) where the record layout had 121: the clusters follow the control registers, which the new
placement spread further. The compact's margin under its limit is therefore within the spread of its
spare count.

The record runs above are of the RTL before the gates, so all three configurations are to be laid out
and signed off again from it.

The compact's margin
--------------------

Sorted by kind after Vt recovery, the compact laid out from the gated netlist held 15,674 um2 of the
netlist's own cells (upsized by repair where repair sized them), 665 um2 of repair buffers, 347 um2 of
hold buffers (4,401 cells, 3,027 of them ending at a scan input and 774 feeding another hold buffer),
281 um2 of spares (144 clusters of 17 cells and 1.95 um2), 168 um2 of clock tree and 162 um2 of taps.
Its setup repair on global routes had added 275 um2, against 161 um2 on the record layout. Three
attempts followed, each from the gated trial's stitched placement (the spare stage onward) at 7
threads, with the utilisation read by the floorplan check after Vt recovery:

================================================  ==========  ==========  ===========  ==========
Attempt                                           Spares      Area after  Setup after  Utilisation
                                                  (clusters)  global rt.  ECO / Vt     after Vt
================================================  ==========  ==========  ===========  ==========
gated trial (record layout's flow)                144         21,511      +25.0 / 6.0  70.24 %
1: redundant clusters out, default repair price   140         21,441      +29.6 / 6.0  70.02 %
2: as 1, repair giving back slack past its aim    140         21,436      +18.8 / \-   not read
3: as 1, hold repair on the kit's hold buffers    140         21,354      +23.4 / 6.0  69.73 %
================================================  ==========  ==========  ===========  ==========

Area is the router's design area in um2, macros included; setup is the flow's reading at SS (extracted
wires, flow constraints), in ps.

1. The spare stage's greedy cover left clusters that later clusters had made redundant. The stage now
   takes each control-grid cluster out again, the last placed first, when every control register keeps
   the rule and the reserve within the planning radius without it (4 of 98 here). On the compact,
   which is bound by its placed utilisation limit, repair now buys speed at the router's default price
   of area (``repair_spends_area`` 0); the full-size outline keeps the higher price, and the compact's
   setup after the ECO stage rose to +29.6 ps. Hold buffers rose to 418 um2 (4,986 cells) while the
   netlist's own cells fell to 15,521 um2: 70.02 %, still over.
2. The router's option to give slack beyond the repair's aim back for area saved 5 um2 more and cost
   11 ps of setup after the ECO stage. It was not taken, and its Vt recovery was not read.
3. The dont-use list's ``*xp*`` pattern also barred the kit's hold buffers (HB1xp67 to HB4xp67), which
   give more delay for their area than BUFx2 and BUFx4. Hold repair now frees them for itself alone and
   bars them again after. Hold cells came to 341 um2 (5,678 cells, 5,282 of them HB1xp67) and the
   compact to 69.73 %, with hold +10.8 ps at FF and no slew, capacitance or fanout miss. This applies
   to all three configurations.

The cluster removal and the hold buffers apply to every configuration and the default price to the
compact alone, all from commit 3fae824.

Record runs
-----------

Each configuration was built and signed off with ``--record`` on a fresh clone of commit 3fae824 with an
empty build folder and an empty HOME, as above, the two grades side by side and the compact after them::

      SIGNOFF PASS boldo_rsel: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

      SIGNOFF PASS boldo_rsel_1200mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

      SIGNOFF PASS boldo_rsel_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every project check passed in the same makes (exit 0; the FAIL lines in their logs are the self-tests'
planted faults). The compact's layout came out as the third attempt above, figure for figure. Sign-off's
figures, with the first record runs' (before the gates and the flow changes) beside them:

=================================  ===================  ===================  ===================
Figure                             1.0625 GHz           1.2 GHz              Compact
=================================  ===================  ===================  ===================
setup at SS (``func``)             +11.9 ps (+9.0)      +11.7 ps (+10.5)     +10.9 ps (+10.2)
hold at FF                         +9.5 ps (+9.6)       +10.3 ps (+10.3)     +9.9 ps (+10.1)
power on the workload (goal)       51.13 mW (56)        55.96 mW (57.5)      49.95 mW (56)
                                   (51.24)              (58.30)              (51.36)
leakage                            1.262 mW             1.405 mW             1.257 mW
clock power                        6.18 mW              6.40 mW              5.35 mW
``clk`` skew (sign-off)            36.9 ps              24.5 ps              28.0 ps
IR drop                            0.59 % (4.14 mV)     0.62 % (4.32 mV)     0.51 % (3.56 mV)
utilisation of the core            60.96 %              61.71 %              69.73 % (69.91)
SLVT share (project check)         3.99 %               13.90 %              4.03 %
spares                             2,822 in 166         2,635 in 155         2,380 in 140
synthesized cells                  101,420              102,589              101,420
timed endpoints                    83,689               83,689               83,689
mutants                            26 of 30             26 of 30             26 of 30
DEF, GDS (SHA-256, first 8)        8ee7c2c3, 1c4483a1   bc121320, 4d7df416   3f2b2b6c, 68393bdf
=================================  ===================  ===================  ===================

The 1.2 GHz grade now meets its power goal with 1.54 mW to spare. The project's clock report reads
``clk`` skew at SS of 43.6, 45.3 and 33.1 ps and ``cfg_clk`` skew of 2.8, 3.5 and 2.7 ps, and the
``scan_en`` trees hold 826, 828 and 867 buffers and inverters. In shift, sign-off's timing of the 16,565
``scan_en`` endpoints reads setup +1,463.2, +1,222.3 and +1,474.8 ps at SS and hold +45.6, +82.7 and
+77.2 ps at FF. Commits 2ba5e46 and d8bf97a record the three rows in runs/signoff.csv.

Two runs of the two grades' record makes stood at once, each peaking at 22.5 and 26.2 GB of summed
resident memory (sampled every 10 s); the compact's run was not sampled.

Release runs
------------

Commits 2ba5e46 and d8bf97a recorded the rows, and only documents, pictures and runs/signoff.csv changed
after 3fae824. The release runs were made on each record run's build with a fresh empty HOME, by ``make
signoff-grade GRADE=... SIGNOFF_FLAGS=--release``: the 1.0625 GHz grade's from 2ba5e46 beside the
compact's record run, and the 1.2 GHz grade's and the compact's from d8bf97a side by side. Make found the
layouts, GDS and pictures up to date and wrote only the views again from the same routed databases, and
each run read the record run's DEF and GDS::

      SIGNOFF PASS boldo_rsel: 30 passed; not applicable: antenna, rebuilt, levels, faults

      SIGNOFF PASS boldo_rsel_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults

      SIGNOFF PASS boldo_rsel_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of each release run equals its record run's, but for the RTL simulation's run time, and the
record check passed on every row. Every project check passed again in the same makes (exit 0). Release 5.0
is commit d8bf97a.

Mutation check
--------------

Each record run's mutation check caught 26 of the 30 mutants that it drew on release 5.0's netlist (86.7 %
against the bar of 85 %) and 20 of 20 in control logic. The four survivors:

- 9: ``rtl/eval_lane.v``, the group-shift term of ``log_shift`` stuck at 0 in the full lane. It acts only
  at a group shift of 1, which the block never produces (sigma2 is at least 4). The evaluator's unit bench
  reaches a shift of 1 through its vectors: ``make evaluator-bench`` on a copy of the RTL with this change
  failed at ``LANES`` = 1, 2 and 3 with 1,446, 734 and 506 errors. Sign-off counts the top-level bench
  alone.
- 11: ``rtl/rls_round.v``, a saturation arm of the RLS rounding stuck at 1, the survivor of the earlier
  releases, out of reach by the bound of the RLS state (run record "Mutation check and the codebook's
  lane slots").
- 31: ``rtl/intake.v``, the enable of ``skid1_forget`` inverted, so that the field loads on a push at a
  count of 0 in place of 1. A forget value reaches the context only with a frame's first beat, and the
  second skid entry never holds one: the queue fills only while a first beat that is not the last waits
  for a free bank, so the entry pushed behind it is that frame's next beat. A k-induction proof on an
  intake-level miter of the two designs (SymbiYosys, depth 4, Yices, every input free, reset and both
  copies from the same power-up state, the skid's clock gate taken as a clock enable) found every output
  equal in 14 s. The same proof fails on a change that does reach the output (``skid0_forget`` not
  loaded on a push at a count of 0). The proof's files are not in the repository.
- 32: ``rtl/rls_engine.v``, bit 2 of ``fsm_q`` stuck at 0 in the ``fsm_q == DONE`` term of
  ``same_index``. This changes the path only when a bank is taken in DONE before any UE is known after a
  core reset, at the end of the first UE. The engine then reads the state store in place of forwarding its
  registers, and the words were written the cycle before without loss. The two paths differ only if that
  UE's last iteration clamped the cross term, which the first UE after a reset, starting from P = 4 I
  with inputs of at most 4 in squared magnitude, does not reach: about 4,000 directed UEs and a search of
  200,000 UEs through the model found no clamp, the nearest 237 LSBs of ``p12`` away. This is an argument
  and a search, not a proof. The ``priority`` run makes four such takes and the change survives them.

The full bench was run on hand-made copies of the RTL with mutants 31 and 32 and passed all 12 runs, as
in sign-off, and passed on the clean RTL. No further test was added, since neither change reaches the
ports. Two weaknesses came out of this reading:

- When a UE follows a UE of the same index, the engine forwards the state and its LOAD cycle applies the
  cross-term clamp a second time, on the previous iteration's products, where the model passes the state
  through unchanged. This differs only after a last iteration that clamped, which no channel input reached
  in the search above. The RLS unit bench starts from written states and could reach it; it was not
  examined for this case.
- ``skid1_user`` and ``skid1_mask`` never reach an output either, by the argument of mutant 31 (about 92
  flops); only ``skid1_forget`` was proved.

Not run or not checked
----------------------

- The compact's trials were read by the flow and the floorplan check only; sign-off ran on the record
  layout, which came out as the third attempt.
- The second attempt's Vt recovery was not read.
- The peak memory of the compact's record run and of the release runs was not sampled.
- Mutant 32's reason is an argument and a search of the model, not a proof; mutant 31's proof is of the
  intake alone, with its limits above, and its files are not in the repository.
- The RLS engine's second clamp on forwarding and the intake's ``skid1_user`` and ``skid1_mask`` were
  found by reading and were not simulated.
