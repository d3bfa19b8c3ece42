Release 4.1: high-SNR UEs scored without saturation, and scan_en timed in shift
================================================================================

Release 4.1 changes two things in release 4.0: the Gram is scaled per group so that no legal UE
saturates it, and the shift constraints time ``scan_en``. All three configurations were laid out again
from the new RTL and constraints.

The fault
---------

The scaled Gram was narrowed to Q16.8, whose largest value is 32,768. A diagonal is the sum of 16 rows
of \|h\|^2, so it saturated once the element power exceeded about 2,048 sigma2 (33 dB per element), while
legal inputs reach G / sigma2 = 2^25. Saturated diagonals with larger off-diagonals left the Gram
indefinite, the lanes clamped the pivots, and the rank 3 and 4 terms collapsed. A static channel at
about -4.5 dBFS with ``noise_var`` 64 (the run ``highsnr``, two visits of UE 100 with FORGET 3) showed
it. On release 4.0's RTL and model the second visit's beat was 0x4b26ce03e4d81b64: rank 3, TPMI 3, a
chosen capacity of 38.75 and rank fields 15.5, 28.0, 38.75, 37.5. Floating point on the block's own
predicted channel (sigma2 = 68 x 2^-20) gives 16.44, 30.57, 43.88 and 56.13 for the best of ranks 1 to
4.

Widening every width (not taken)
--------------------------------

The first mend widened the chain to hold the whole legal range at the same resolution: fields Q26.8 (34
bits), M Q31.4 (35 bits), elimination results 36 to 38 bits, product units 36 and 38 bits wide. It was
bit-exact to its model on every unit bench and top-level case, and kept the schedule and latency. It is
commit d00746c on the branch ``wide-gram``. Synthesis of the 1.0625 GHz grade and the first two stages
of its layout, against release 4.0's synthesis:

==========================================  ====================  ======================
Figure                                      Release 4.0           Widened
==========================================  ====================  ======================
cells (registers)                           97,055 (14,632)       136,632 (17,804)
cell area                                   13,616.3 um2          18,824.5 um2
941 ps by synthesis's layout estimate       met by 1 ps           missed by 118 ps
one lane (cells, area)                      22,775, 3,173.8 um2   41,658, 5,598.4 um2
floorplan, full-size core                   53.61 %               68.90 % (limit 62 %)
lane slices                                 92 of 98 columns      102 columns of 44 bits need two bands
==========================================  ====================  ======================

The compact's core of 30,623.6 um2 would start near 80% against its placed limit of 70%, and its die is
held to the locked 31,400 um2. The product units grow with the square of their width (2.2 times each),
which no floorplan change recovers, so this mend was set aside.

Block scaling per group
-----------------------

Each group now takes a shift e = max(0, b - L - 16) from the bit length b of its largest diagonal sum and
the leading-one position L of sigma2, so its fields, in Q16.8 of Gs / 2^e, never exceed 2^22. The lanes
take e into the identity and the threshold chain (specification, Evaluator, section Metric). The first
form started the chain at (s / 4) 2^(12 - e), which is 1 to 4 at e = 12. Its rounding then dominated even
full-rank groups:

========  =======  =======  =======  =======  =======  =======  =======  =======
e         0        6        7        8        9        10       11       12
========  =======  =======  =======  =======  =======  =======  =======  =======
largest   0.057    0.038    0.058    0.114    0.144    0.464    0.856    2.877
mean      0.0028   0.0027   0.0047   0.0093   0.019    0.041    0.075    0.128
========  =======  =======  =======  =======  =======  =======  =======  =======

(bits a group, full-rank channels against floating point on the same fields). The chain was therefore
made independent of the shift (T_0 = 1024 s, clamp when 2^(6 + e) S < T), after which the largest
full-rank error is 0.0005 to 0.0008 bits at every e from 1 to 12 and 0.057 at e = 0. A clamped pivot can
then be 1 to 3, below the product units' smallest exponent of 2, so the lane hands such pivots to the
units as exact halvings at exponent 1. Synthesis of the 1.0625 GHz grade gave 97,497 cells (+442),
14,911 registers (+279) and 17,818.7 um2 (+80.7); one lane alone at 833 ps met synthesis's layout
estimate by 0.26 ps, its worst paths in the unchanged product unit b.

On the ``highsnr`` UE the second visit at ``noise_var`` 64 now gives 0x70ac0f4427042464: rank 4, TPMI 4,
56.13 (field 1796) and rank fields 66, 122, 176, 225, as floating point. At ``noise_var`` 1024 (shift 0)
the beat is 0x51204b63250f0464, rank 4 TPMI 0 at 1295, where release 4.0 gave the same fields with
TPMI 4 (0x51204b63250f2464), a tie that the finer threshold chain now breaks towards the lower TPMI. The model test ``model/test_capacity.py`` holds static full-rank
UEs at -3 and -6 dBFS with ``noise_var`` 1 to 65,535, and this UE, to the floating-point metric within
1 bit/s/Hz for the chosen precoder and every capacity field; on release 4.0's model 48 of its subtests
fail, every one at ``noise_var`` 64 or less.

The finer threshold chain also moves near-ties elsewhere: against release 4.0 the expected beats of 11
runs changed (backpressure 3 of 14, clear 9 of 33, context 5 of 13, empty 1 of 7, intake 4 of 12,
priority 4 of 13, reserved 5 of 39, resets 2 of 16, stress_k3 17 of 51, stress_k7 2 of 40, workload 4
of 24), nearly all a TPMI within a rank at equal capacity or one LSB of a capacity field. The bench takes
twelve runs at most, so the ``highsnr`` visits also end the run ``stress_k3``, which fails on release
4.0's RTL with 20 errors, the visit above among them.

What it misses
--------------

Block scaling keeps 24-bit fields and Q20.4 entries of M, so in Gs units a group's fields round at
2^(e - 8) and M at 2^(e - 4), against an identity of s (4 to 16). A full-rank group keeps its accuracy,
but the null directions of a rank-deficient group at high SNR keep pivots of a few LSBs of M that are
mostly rounding, and score spurious terms. ``model/test_rank_deficient.py`` measures rank 1 to 3
channels (exact and nearly deficient) at full scale with ``noise_var`` 0 to 64 against floating point on
the unshifted Gram (bits, or bit/s/Hz for the fields):

==  ======  ==========  ===  =============  ===========  =================
e   groups  group term  UEs  chosen field   rank fields  chosen below best
==  ======  ==========  ===  =============  ===========  =================
1   4       0.010       1    0.012          0.116        0.000
2   6       0.087       1    0.009          0.085        0.000
3   18      0.342       5    0.035          0.142        0.000
4   6       0.279       1    0.009          0.085        0.000
5   26      1.335       7    0.207          0.269        0.000
6   10      1.330       2    0.022          0.415        0.000
7   30      4.513       8    0.705          1.239        0.556
8   16      2.229       3    1.734          1.415        0.595
9   36      7.256       10   1.940          1.757        1.220
10  4       4.197       1    2.141          1.903        0.595
11  16      5.414       4    3.739          3.739        1.506
12  8       5.522       2    5.508          5.415        0.619
==  ======  ==========  ===  =============  ===========  =================

The test holds these to 1 bit/s/Hz and is an expected failure, so it runs with the model's tests and
turns into a failure if the miss ever disappears. The lane accuracy search
(``tests/unit/lane_accuracy_search.py``, the Evaluator's Accuracy paragraph) finds a bound for every term
up to a shift of 1 to 5 depending on the rank and s (0.212 bits at e = 0, rank 4 TPMI 0, where the
search's largest is 0.094), and above it errors of up to 63 bits and 1,731 legal terms that saturate a
step result, all at e = 7 or more. The three attempts at this target were the widening, which meets it
but misses the outline, the placed utilisation and 941 ps; block scaling with a threshold chain that
follows the shift; and block scaling with a chain that does not. The item stays open in signoff/pending.
Closing it needs about ten more bits through the lanes' matrix, steps and products, or an elimination
that does not cancel in the Gram (for example on the channel rows).

scan_en in shift
----------------

The shift constraints held ``scan_en`` at 1 by case analysis before giving it the tester's 2,000 ps, so
the input delay did nothing and no check timed the tree. Without the case analysis (minimum input delay
0 ps), sign-off's timing group on release 4.0's rebuilt 1.0625 GHz database timed all 14,677 SE pins from
the port:

============  ===========  ======================================================
Check         Slack        Worst SE pin
============  ===========  ======================================================
Setup at SS   +1,410.7 ps  ``g_lane[1].u_eval_lane.sum_a_q[19]$_DFFE_PP_/SE``
Hold at FF    +43.5 ps     ``g_lane[0].u_eval_lane.col_scale_q[1]$_DFFE_PP_/SE``
============  ===========  ======================================================

With an input delay of 3,600 ps, which the tree cannot meet, the same group fails::

      fail setup/shift/SS: -0.18925 ns (at least 0), scan_en to g_lane[1].u_eval_lane.sum_a_q[19]$_DFFE_PP_/SE; 429 of 44416 endpoints miss, by 38.33 ns in all

The whole shift mode's slack was unchanged (+795.2 ps setup at SS on the ``rst_n`` bound, +9.9 ps hold
at FF), because the flops' data paths and the clock-gate enables were timed in shift before. The Vt
recovery stage read the timer's INF on a pin with no timed path as a slack above its limit, so every
such cell joined the swap batch. It now keeps a cell on no timed path that drives a load. On release
4.0's database the tree was already all RVT before the stage, so the fault had changed nothing there;
an in-memory round with the tree made LVT showed 765 cells swapped with no check seeing them by the old
code and constraints, and all kept at +1,394.9 ps by the new ones. The port-path tool now reports the
worst path (it took the first clock group's), and the margins split the ``scan_in`` ports from the
``scan_en`` tree.

Trial layouts
-------------

Each configuration was laid out on main's working tree before the record runs, read by the flow
(extracted, flow constraints):

=========================================  ===============  ===============  ===============
Trial                                      1.0625 GHz       1.2 GHz          Compact
=========================================  ===============  ===============  ===============
starting utilisation                       53.89 %          53.66 %          62.54 %
lane slices used / held                    92 / 98          92 / 98          84 / 90
setup at SS after ECO / after Vt recovery  +16.0 / +6.0 ps  +10.9 / +9.4 ps  +19.8 / +6.0 ps
hold at FF                                 +10.1 ps         +10.1 ps         +10.2 ps
SLVT after Vt recovery                     5.7 %            14.6 %           4.2 %
final utilisation                          57 %             59 %             66 %
=========================================  ===============  ===============  ===============

At placement the 1.0625 GHz grade read -60.0 ps (TNS -11,935 ps) by estimated wires and ideal clocks
against release 4.0's -30.5 ps, all on ``u_rls_engine.wprod*_q``, whose RTL did not change; synthesis
of the larger netlist mapped the RLS products differently (its estimate moved from +1 to -9 ps on those
paths). Repair and the ECO stage closed them.

Record runs
-----------

Each configuration was built and signed off with ``--record`` on a fresh clone with an empty build folder
and an empty HOME: ``make earlier-release RELEASE=1.0``, the 1.0625 GHz grade's synthesis (and the 1.2
GHz grade's own), the layout to GDS, pictures and views, and ``make signoff-grade GRADE=...
SIGNOFF_FLAGS=--record``. The first runs, of commit 062872a, were stopped when ``crossings`` failed in
shift mode::

      fail unlisted/shift: 2 crossings with no [[crossing]] entry: cfg_rst_n (asynchronous) to u_cfg_rst_sync.stage1_q (clk), rst_n (asynchronous) to u_rst_sync.stage1_q (clk).

With ``scan_en`` no longer held at 1 in shift, each reset pin reaches its synchroniser's first stage in
that mode as well, so the two reset synchronisers are now listed for both modes. The 1.0625 GHz and 1.2
GHz grades were then signed off from commit a35a13a on the same layouts, side by side, and the compact
after them::

      SIGNOFF PASS boldo_rsel: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

      SIGNOFF PASS boldo_rsel_1200mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

      SIGNOFF PASS boldo_rsel_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every project check of the three routed databases passed (``make signoff-grade`` exit 0): the routed checks,
the clock report, the scan shift simulation and its self-test, the spare count and its self-test,
equivalence of the routed netlist, the reset simulation, the clock-gate benches and pulse count with
their self-tests, the view check with its self-test and the slice checks, and for the compact the
outline check's self-test.

=================================  ==========================  ==========================  ==========================
Figure                             1.0625 GHz, 4.0 / 4.1       1.2 GHz, 4.0 / 4.1          Compact, 4.0 / 4.1
=================================  ==========================  ==========================  ==========================
setup at SS (``func``)             +10.5 / +11.5 ps            +11.1 / +8.7 ps             +11.0 / +12.1 ps
hold at FF                         +9.9 / +10.0 ps             +9.9 / +11.0 ps             +8.9 / +9.9 ps
power (goal)                       49.95 / 51.28 mW (56)       55.57 / 57.24 mW (57.5)     49.99 / 50.62 mW (56)
leakage (goal)                     1.261 / 1.274 mW            1.420 / 1.407 mW            1.256 / 1.259 mW
                                   (1.3058)                    (none)                      (1.3058)
``clk`` skew at SS                 36.0 / 43.6 ps              43.4 / 50.7 ps              55.0 / 45.3 ps
IR drop                            0.59 / 0.59 %               0.61 / 0.62 %               0.51 / 0.51 %
utilisation                        57.01 / 57.40 %             57.77 / 58.56 %             65.92 / 66.44 %
SLVT share                         4.69 / 5.84 %               16.04 / 15.04 %             4.19 / 4.32 %
spare cells (clusters)             3,043 (179) /               2,856 (168) /               2,618 (154) /
                                   3,213 (189)                 3,094 (182)                 2,856 (168)
synthesized cells                  97,055 / 97,488             94,813 / 96,564             the 1.0625 GHz grade's
timed endpoints                    59,726 / 75,798             59,726 / 75,798             59,726 / 75,798
DEF, GDS (SHA-256, first 8)        66d67994, a6baa4fa          f8c5558e, 3d469062          1db6d0f7, 8354c1a4
=================================  ==========================  ==========================  ==========================

Coverage (98.06 % of lines, 96.42 % of branches) and mutants (27 of 30, 20 of 20 control) stay above
their bars. The timed endpoints grew by 16,072, most of them the SE pins that ``scan_en`` now reaches
in shift (14,677 on release 4.0's layout). The 1.2 GHz grade's power rose by 1.67 mW to 0.26 mW under its goal, and the
1.0625 GHz grade's by 1.33 mW and the compact's by 0.63 mW. ``make power-breakdown`` on the three
record runs, and on release 4.0's 1.0625 GHz release run for comparison, puts the 1.0625 GHz grade's rise
in the lanes (+0.73 mW, 23,314 and 23,383 cells against 22,581 and 22,474: the group shifts and their
registers) and the clock tree (+0.68 mW on 299 more flops, 15,290 against 14,991), less 0.12 mW in the
RLS engine. Of the 1.2 GHz grade's 57.24 mW, the two lanes take 12.91 mW, the clock tree 6.95 mW and the
repair buffers 2.90 mW (10,163 cells, against 5,759 at 1.0625 GHz) and the SRAMs 22.10 mW (the
specification's planned 16.5 mW and 5.60 mW from their Liberty, against 21.57 mW at 1.0625 GHz).
The compact's ``clk`` skew fell from 55.0 to 45.3 ps.

Release runs
------------

Commit 1cfe8f6 recorded the three runs' rows in runs/signoff.csv, and only documents changed after it.
The release runs were made from commit 63654b4 on each record run's build with an empty HOME, by
``make signoff-grade GRADE=... SIGNOFF_FLAGS=--release``, the 1.0625 and 1.2 GHz grades side by side
(77 and 79 min) and the compact after them (67 min). Make found the layout, the GDS and the pictures
up to date and wrote only the views again from the same routed database, and each run read the record
run's DEF and GDS, with the same figures::

      SIGNOFF PASS boldo_rsel: 30 passed; not applicable: antenna, rebuilt, levels, faults

      SIGNOFF PASS boldo_rsel_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults

      SIGNOFF PASS boldo_rsel_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every project check passed again in the same makes (exit 0). The row ``rank-deficient-high-snr`` in
signoff/pending has a key of the project's own, which the command leaves to the project and does not
print, so it did not stop the release verdicts. The item stays open (section What it misses), and
release 4.1 is not signed off. The compact's run peaked at 19.9 GB of summed resident memory, sampled
every 10 s from its third minute. The two grades' runs were not sampled.

Not run or not checked
----------------------

- Peak memory of the record runs (two ran at once, and the compact's overlapped their last minutes under
  a watchdog that paused nothing).
- The one-off measurements behind the documents (the latency of 2,543 cycles on release 4.1's RTL, the
  ``scan_en`` report from sign-off's own timing scripts) are not project checks.
- The timing of ``log_scale_q`` from ``phase_q`` relies on the codebook's issue rhythm, which the
  benches check in simulation; it is not proved.
- The product bench takes exponent 1 only with sums that fit 2 WIDTH bits, as the lane gives them.

