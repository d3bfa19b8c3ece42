.. _evaluator:

Evaluator
~~~~~~~~~

The evaluator scores every allowed precoder of the four-port uplink codebook on the scaled Gram
matrices of one UE and picks the best. It has three parts. The codebook unit holds the 62 precoders
and schedules (candidate, group) jobs onto the lanes. Each of ``LANES`` lanes (1 to 3, default 2)
computes log2 det(I + W^H Gs W) for one job every 8 cycles and sums the four groups of a candidate.
Lane 0 (``eval_lane``) scores candidates of every rank. Lanes 1 and 2 are pair lanes
(``eval_lane_pair``), which score only ranks 1 and 2 and so need only the first two pivots and one
multiplier.
The selector keeps the best capacity per rank and overall and builds the result beat. The reference
model is ``model/codebook.py``, ``model/lane.py`` and ``model/selector.py``, and the RTL matches it bit
for bit.

Each UE is handled whole before the next one starts. The codebook unit takes a UE when ``gram_valid``
is high, issues its jobs in rounds, pulses ``gram_release`` once the lanes have loaded the last group,
waits for the last lane result and then hands an end-of-UE marker to the selector. The selector turns
the marker into one result beat.

Codebook
^^^^^^^^

The candidates are the precoders of TS 38.211, section 6.3.1.5, for four antenna ports with transform
precoding disabled (tables 6.3.1.5-3, 6.3.1.5-5, 6.3.1.5-6 and 6.3.1.5-7). Candidate index c runs over
rank 1 TPMI 0 to 27 (c = 0 to 27), rank 2 TPMI 0 to 21 (c = 28 to 49), rank 3 TPMI 0 to 6 (c = 50 to
56) and rank 4 TPMI 0 to 4 (c = 57 to 61). Every precoder is written W = V / sqrt(s), with V holding
only 0, 1, j, -1 and -j and s one of 4, 8, 12 and 16. The tables below give V row by row (row p is
antenna port p, column l is layer l) and s.

Note that V^H V is a multiple of the identity for every candidate except rank 3 TPMI 1 and 2, whose
first layer spans two ports (V^H V = diag(2, 1, 1)). This is how the standard defines them, and the
model test checks it.

Rank 1:

==  ====  =  ========================
c   TPMI  s  V, rows are ports 0 to 3
==  ====  =  ========================
0   0     4  [1] [0] [0] [0]
1   1     4  [0] [1] [0] [0]
2   2     4  [0] [0] [1] [0]
3   3     4  [0] [0] [0] [1]
4   4     4  [1] [0] [1] [0]
5   5     4  [1] [0] [-1] [0]
6   6     4  [1] [0] [j] [0]
7   7     4  [1] [0] [-j] [0]
8   8     4  [0] [1] [0] [1]
9   9     4  [0] [1] [0] [-1]
10  10    4  [0] [1] [0] [j]
11  11    4  [0] [1] [0] [-j]
12  12    4  [1] [1] [1] [1]
13  13    4  [1] [1] [j] [j]
14  14    4  [1] [1] [-1] [-1]
15  15    4  [1] [1] [-j] [-j]
16  16    4  [1] [j] [1] [j]
17  17    4  [1] [j] [j] [-1]
18  18    4  [1] [j] [-1] [-j]
19  19    4  [1] [j] [-j] [1]
20  20    4  [1] [-1] [1] [-1]
21  21    4  [1] [-1] [j] [-j]
22  22    4  [1] [-1] [-1] [1]
23  23    4  [1] [-1] [-j] [j]
24  24    4  [1] [-j] [1] [-j]
25  25    4  [1] [-j] [j] [1]
26  26    4  [1] [-j] [-1] [j]
27  27    4  [1] [-j] [-j] [-1]
==  ====  =  ========================

Rank 2:

==  ====  =  ===========================
c   TPMI  s  V, rows are ports 0 to 3
==  ====  =  ===========================
28  0     4  [1 0] [0 1] [0 0] [0 0]
29  1     4  [1 0] [0 0] [0 1] [0 0]
30  2     4  [1 0] [0 0] [0 0] [0 1]
31  3     4  [0 0] [1 0] [0 1] [0 0]
32  4     4  [0 0] [1 0] [0 0] [0 1]
33  5     4  [0 0] [0 0] [1 0] [0 1]
34  6     4  [1 0] [0 1] [1 0] [0 -j]
35  7     4  [1 0] [0 1] [1 0] [0 j]
36  8     4  [1 0] [0 1] [-j 0] [0 1]
37  9     4  [1 0] [0 1] [-j 0] [0 -1]
38  10    4  [1 0] [0 1] [-1 0] [0 -j]
39  11    4  [1 0] [0 1] [-1 0] [0 j]
40  12    4  [1 0] [0 1] [j 0] [0 1]
41  13    4  [1 0] [0 1] [j 0] [0 -1]
42  14    8  [1 1] [1 1] [1 -1] [1 -1]
43  15    8  [1 1] [1 1] [j -j] [j -j]
44  16    8  [1 1] [j j] [1 -1] [j -j]
45  17    8  [1 1] [j j] [j -j] [-1 1]
46  18    8  [1 1] [-1 -1] [1 -1] [-1 1]
47  19    8  [1 1] [-1 -1] [j -j] [-j j]
48  20    8  [1 1] [-j -j] [1 -1] [-j j]
49  21    8  [1 1] [-j -j] [j -j] [1 -1]
==  ====  =  ===========================

Rank 3:

==  ====  ==  ===================================
c   TPMI  s   V, rows are ports 0 to 3
==  ====  ==  ===================================
50  0     4   [1 0 0] [0 1 0] [0 0 1] [0 0 0]
51  1     4   [1 0 0] [0 1 0] [1 0 0] [0 0 1]
52  2     4   [1 0 0] [0 1 0] [-1 0 0] [0 0 1]
53  3     12  [1 1 1] [1 -1 1] [1 1 -1] [1 -1 -1]
54  4     12  [1 1 1] [1 -1 1] [j j -j] [j -j -j]
55  5     12  [1 1 1] [-1 1 -1] [1 1 -1] [-1 1 1]
56  6     12  [1 1 1] [-1 1 -1] [j j -j] [-j j j]
==  ====  ==  ===================================

Rank 4:

==  ====  ==  =============================================
c   TPMI  s   V, rows are ports 0 to 3
==  ====  ==  =============================================
57  0     4   [1 0 0 0] [0 1 0 0] [0 0 1 0] [0 0 0 1]
58  1     8   [1 1 0 0] [0 0 1 1] [1 -1 0 0] [0 0 1 -1]
59  2     8   [1 1 0 0] [0 0 1 1] [j -j 0 0] [0 0 j -j]
60  3     16  [1 1 1 1] [1 -1 1 -1] [1 1 -1 -1] [1 -1 -1 1]
61  4     16  [1 1 1 1] [1 -1 1 -1] [j j -j -j] [j -j -j j]
==  ====  ==  =============================================

The coherence masks follow TS 38.214, section 6.1.1.1. The effective mask in ``ctx[89:28]`` already
contains them (register mask AND coherence mask), so the evaluator only reads it. The reserved code 3
takes the mask of code 0 up to release 3.1 and no candidate in release 3.2, whose UE the evaluator
then handles as an empty set.

========================  ==============  ==============  ==============  ==============  ==========
Coherence code            rank 1 TPMI     rank 2 TPMI     rank 3 TPMI     rank 4 TPMI     candidates
========================  ==============  ==============  ==============  ==============  ==========
0 (nonCoherent)           0 to 3          0 to 5          0               0               12
1 (partialAndNon...)      0 to 11         0 to 13         0 to 2          0 to 2          32
2 (fullyAndPartial...)    0 to 27         0 to 21         0 to 6          0 to 4          62
3, up to release 3.1      0 to 3          0 to 5          0               0               12
3, release 3.2            none            none            none            none            0
========================  ==============  ==============  ==============  ==============  ==========

The ROM in ``codebook.v`` holds, for each c, a 2-bit scale code (s = 4 (code + 1)) and a 48-bit V word.
Entry (port p, layer l) of V sits in bits 3 (4 l + p) + 2 down to 3 (4 l + p) as {nonzero, quadrant},
with the value j^quadrant when nonzero. Layers beyond the rank are zero.

Metric
^^^^^^

For one group with scaled Gram Gs and candidate c, a lane computes

    C = log2 det(I + W^H Gs W) = log2 det(M) - rank log2(s),   M = V^H Gs V + s I

The lane is given the group's fields in Q27.8 of Gs / 2^e and the group's shift e (0 or 1, see
:ref:`predictor-gram`, section Scaling). It works on M / 2^e, whose identity part is s 2^-e, and carries
the same factor in the thresholds, so each pivot term is still a log of a pivot of I + W^H Gs W. C is
formed as a sum of pivot terms in units of 2^-12. Working on M avoids the constant 1/12 entirely. Every
candidate is treated as a 4x4 problem, because the zero columns of V beyond the rank give M the
diagonal s and no coupling there. All arithmetic below is integer and exact unless a rounding is
named, and every rounding is half to even.

**Form.** Each entry of A = V^H Gs V is a signed sum of the 16 fields with coefficients from -2 to 2
(diagonal field p takes Re(conj(x_p) y_p), and the pair p < q with Gs_pq = a + jb takes Re(u) + Re(w)
on a and Im(w) - Im(u) on b, where u = conj(x_p) y_q, w = conj(x_q) y_p and x, y are the two columns).
The sum is exact in 40 bits (LSB 2^-8) and is taken in units of 2^-10 (42 bits), where the diagonal
adds the identity (s / 4) 2^(12 - e), which is exact at both shifts. The entry is rounded by 6 bits
and saturated to 35 bits, so M / 2^e is Q31.4 (LSB 2^-4). Fields of a Gram from a channel are at most
2^33 in magnitude, and an entry then stays within 2^33 + 2^8, so no entry saturates.

**Elimination.** We reduce M by scaled fraction-free elimination. Step k (k = 0, 1, 2) uses the pivot
P_k of the current matrix S (S = M at step 0) and its exponent e_k, the position of the leading one of
P_k (5 to 35). For every remaining pair k < j, i <= j (lower triangle) it forms the exact numerator

    N_ji = P_k S_ji - S_jk conj(S_ik)

(for a diagonal, P_k S_jj - S_jk conj(S_jk)) and keeps round(N_ji / 2^e_k), saturated to 36, 37 and
38 bits after steps 0, 1 and 2. The result equals the Schur complement times P_k / 2^e_k, a factor in
[1, 2), so no reciprocal is needed, and the only rounding is one at the LSB of the result.
Cancellation, which is what makes a near-singular M hard, happens inside the exact numerator. For a
Gram from a channel S stays positive semi-definite up to rounding, so each step at most doubles its
largest entry, and with M within 2^33 + 2^8 no result saturates.

**Thresholds and clamp.** The threshold chain follows the accumulated factor of the pivots. It is kept
in units 2^(6 + e) times finer than M's LSB, which makes its start the same at every shift:

    T_0 = (s / 4) 2^12 = 1024 s,   T_(k+1) = round(T_k P_k / 2^e_k)

with the same rounding as the numerators and no saturation (T_k <= 2^(14 + k)). With S = S_kk the
current diagonal, taken as a signed number, pivot k is unclamped when 2^(6 + e) S >= T_k. Then P_k = S
and the pivot's term is L(S) + (6 + e) 4096 - L(T_k), the log of pivot k of I + W^H Gs W. Otherwise
P_k = ceil(T_k / 2^(6 + e)) and the term is 0. This is the clamp of the pivots of I + W^H Gs W at 1, so
a Gram that rounding made slightly indefinite still gives positive pivots and terms of at least 0. P_k
is the pivot of the elimination and of the threshold chain in both cases. Because T_k is at least 2^12,
P_k is at least 2^(6 - e), so e_k is at least 5. A layer beyond the candidate's rank (k >= rank) gives
a term of 0 whatever its pivot, because its diagonal is rounded to M's LSB and its threshold to a finer
one. The thresholds never fall, because P_k / 2^e_k is at least 1.

**Logarithm.** L(x) for an integer x from 1 to 2^38 - 1 is

    e = floor(log2 x),   f = floor(x 2^(26-e)) - 2^26,   i = f[25:20],   r = f[19:10]

    L(x) = 4096 e + B[i] + round((B[i+1] - B[i]) r / 2^10)

with the table B[i] = round(4096 log2(1 + i / 64)) for i = 0 to 64 (B[0] = 0, B[64] = 4096). For
e > 26 the bits of x below e - 26 are dropped, which changes nothing because only f[25:10] is used. The
model builds B with integer arithmetic, and the RTL holds B[i] and the slope B[i+1] - B[i] (7 bits) as
constants. L fits 18 bits, is monotonic and is within 1.3 LSB of 4096 log2 x.

**Group term.** The term of one group is

    C_g = sum over k of the pivot terms

in units of 2^-12, at least 0, and for a Gram from a channel at most 4 log2(1 + 2^25) bits (about
100 x 4096). The capacity of a candidate is the exact sum of its four group terms, 21 bits unsigned.
This is what the selector compares.

**Accuracy.** We bound the error of a group term C_g against log2 det(I + W^H Gs W) in floating point on
the same fields and shift, so Gs is the Gram as the lane receives it. Let N = I + W^H Gs W, of size r
(the rank), and u = 2^e / (16 s), which is one LSB of M against the identity. The bound is the sum of
these parts.

- M and the steps. Each rounding of M or of a step result puts at most u / 2 (grown by
  (1 + 1 / (2048 s))^k after step k) into a real or imaginary part of an error matrix F on N. Because
  log det is concave, the lane's log det(N + F) differs from log det N by at most about
  kappa / (1 - eta), where kappa is the largest sum of the positive eigenvalues of F over the corners
  of this box (0.5 u, 1.5 u, 3.84 u and 7.18 u for rank 1 to 4).
- Fields. Gs is rounded to 2^(e - 8) and can be slightly indefinite, so N >= (1 - eta) I with
  eta = 2^(e - 9) lambda / s, where lambda is the largest eigenvalue of V^H E V over the Hermitian E
  whose real and imaginary parts are +1 or -1. At e = 0, eta is at most 2^-7.
- Thresholds. T_0 is 1024 s at every shift, so each rounding of the chain is a relative error of at
  most 1 / (2048 s), r (r - 1) / (4096 s) in all.
- Clamp. A clamp can only raise C_g. On the upper side a clamped term is 0 against a reference of at
  least log(1 - eta), and the clamped pivot, at most a fraction u above its threshold, reaches the later
  layers only through their coupling to it, which adds about eta per layer.
- Logarithm. Each of the 2 r values of L is within 1.3 LSB.

The sum holds while the spectral norm of F stays below 1 - eta, which it does at both shifts for every
candidate. None of the parts depends on the size of Gs, so the bound holds for a rank-deficient group at
high SNR as for any other. ``tests/unit/lane_accuracy_search.py`` evaluates the bound for every
candidate at both shifts, and the table gives it in bits with the largest errors found. Against the
Gram before its rounding to 2^-8, a term at e = 0 can move by at most 0.016 bits more.

====  ==  ========  ==============  ==============  ====================  ====================
rank  s   TPMI      bound at e = 0  bound at e = 1  largest error found,  largest error found,
                                                    e = 0                 e = 1
====  ==  ========  ==============  ==============  ====================  ====================
1     4   0 to 27   0.025           0.050           0.011                 0.022
2     4   0 to 13   0.052           0.112           0.032                 0.064
2     8   14 to 21  0.033           0.067           0.016                 0.029
3     4   0 to 2    0.115           0.276           0.062                 0.115
3     12  3 to 6    0.046           0.093           0.021                 0.035
4     4   0         0.212           0.729           0.096                 0.168
4     8   1, 2      0.104           0.228           0.044                 0.079
4     16  3, 4      0.059           0.119           0.024                 0.042
====  ==  ========  ==============  ==============  ====================  ====================

The search program runs the lane's arithmetic in C, with 128-bit products. In every run it checks each
pivot term bit for bit against ``model/lane.py`` on about 1,000 random legal groups, half of them at
e = 1, on the zero Gram and on fields at 2^33 at both shifts for all 62 candidates, and on the worst
terms found, and L on random inputs up to 2^38 - 1. Its random Grams are rank 1 to 4 channels with and
without a noise floor, channels whose paths lie along layers of the codebook, and random spectra with
zeros. Their largest diagonal is log-uniform up to the legal 2^25, and each takes a legal shift: e = 0
at any size, and e = 1 from a largest diagonal of 2^24 on, which takes in more than the Gram unit gives
(e = 1 at 2^25 only). From the terms of each row nearest their bound, local searches move the Gram in
ways that keep it positive semi-definite and its shift legal. At e = 0,

    python3 tests/unit/lane_accuracy_search.py --seed 7 --largest-shift 0 --groups 1048576 \
        --climbs 64 --steps 1000 --jobs 3

scored 65,011,712 random and 4,096,000 searched terms in 196 s with 0 mismatches in 2,752 terms and
logs. At e = 1,

    python3 tests/unit/lane_accuracy_search.py --seed 7 --smallest-shift 1 --groups 262144 \
        --climbs 64 --steps 500 --jobs 3

scored 16,252,928 random and 2,048,000 searched terms in 88 s, and over both shifts

    python3 tests/unit/lane_accuracy_search.py --seed 7 --groups 1048576 --climbs 64 --steps 500 \
        --jobs 3

scored 65,011,712 random terms (1,006,346 groups at e = 0 and 42,230 at e = 1) and 2,048,000 searched
terms in 131 s. The table gives the largest errors of these runs and of the short run below. For rank 4
TPMI 0 the largest is 0.096 bits at e = 0 and 0.168 bits at e = 1, 0.45 and 0.23 of its bounds. The
mean error at e = 0 is 0.0025 bits, and no term saturates an entry of M or a step result. With
``--largest-shift 0 --jobs 3`` alone the program scores 4,063,232 random and 204,800 searched terms in
16 s. It exits 1 when a term differs from the model, when a legal term saturates an entry of M or a
step result, when a candidate has no bound at a shift, or when an error exceeds its bound or
``--bound`` (with ``--largest-shift 0 --bound 0.05`` it fails on rank 3 TPMI 2 and rank 4 TPMI 0).

``model/test_rank_deficient.py`` holds channels of rank 1 to 3 near full scale, at ``noise_var`` 0 to
65,535 and error powers from 0 to 2^20 - 1, on whole UEs to within 1 bit/s/Hz of floating point on the
exact Gram sums. Its largest group term error is 0.055 bits, and the chosen precoder is the best in
every case.
``model/test_evaluator.py`` holds its random channels at e = 0 up to the largest diagonal, and full-rank
channels at e = 1, to a largest error of 0.212 bits (the bound of rank 4 at s = 4 at e = 0) and a mean
of 0.008.

Lane
^^^^

A lane takes a job, one candidate and one group, every 8 cycles and is fully pipelined, so the phase of
a cycle decides which operation each resource does. The cycle after the issue strobe is t = 0 of the
job (phase 0), and the lane's phase restarts at each issue, so every job in a lane runs on the
same phases. The codebook unit decides the issues of lane i only at phase i. Each lane therefore sees
an issue every 8 cycles while it is loaded, and lane results never meet in one cycle.

The phase is held one-hot in registers. Every wide select is an AND-OR of phase bits registered in the
cycle before, so no select is decoded from a counter in the cycle that uses it. Each group of selects and
enables has a separate copy of the phase register (tags and pivots, form columns, matrix entries, unit a,
unit b, logarithms), which keeps the fan-out of a phase bit to a few selects of 35 to 48 bits.

The lane has two form units (x and y), two product units and one log unit.

- A form unit registers at phase p the 16 coefficients of Re(x^H Gs y) for two columns x, y of V, each
  as {negative, two, one}, and the 42-bit sum (LSB 2^-10) at p + 1. Unit y can use j x in place of x,
  which gives the imaginary part of the same entry. The s 2^-e I of a diagonal comes from one 15-bit
  register that both units read with their sums.
- A product unit computes x0 y0 - x1 y1 -+ x2 y2 from operands chosen at phase p. Its stages are the
  operand registers (p), which hold x and the radix-4 digits of y with the signs of the second and
  third products already applied, the three products in carry-save form, a sum and a carry row each
  with no carry propagation (p + 1), the sum of the six rows (p + 2), and the shift right by e - 1 with
  its sticky bit, the rounding and the saturation, which the lane writes into the destination at
  p + 3. The shift is left to the last stage, so that the carry-propagate sum has p + 2 to itself and
  the two stages take about the same time. The saturation limit (36, 37 or 38 bits) is chosen by the
  phase of that last cycle. Unit a is 36 bits wide and unit b 38 bits, and both take 6-bit exponents.
  Every pivot is at least 32, because the thresholds start at 4096 and never fall and 2^(6 + e) is at
  most 128, so a unit always shifts by 5 or more and no pivot needs a special case.
- The clamped pivots ceil(T_k / 2^(6 + e)) come from one shared divider by a power of two, which writes
  them into ``quotient0_q`` to ``quotient3_q`` ahead of each pivot's cycle, so a pivot is a compare of S
  against its register and a select.
- The log unit normalises its input of up to 38 bits at p, and at p + 1 looks up the table, multiplies
  the slope and keeps the product from its half bit up with a sticky bit for the rest. At p + 2 the
  lane adds or subtracts L, given as the table part, the truncated step and its rounding bit, in one
  adder that the three partial sums share.

The job schedule is below. Here t counts from the job's phase 0, and a value written at the end of
cycle t can be read from t + 1 for 8 cycles. A unit row gives the cycle in which the unit's operands
are chosen, and its result is written at the end of the third cycle after it.

=========  ================================================================================
t          Operation
=========  ================================================================================
-1         issue strobe: V, s, candidate and group registered
0          group fields and shift loaded from ``gram_matrix`` and ``gram_shift``
0 to 7     form pairs: (A00, A11), A21, (A22, A33), A10, A31, A20, A30, A32, one per phase
2 to 9     M entries written in the same order
7          P0 (m00 or its clamped pivot) and e0
8, 9       T1 = round(T0 P0 / 2^e0)
8 to 15    unit a, step 0: S11, S22, S21 (re, im), S31 (re, im), S32 (re, im)
12         unit b: S33 of step 0
12         P1 (S11 or its clamped pivot) and e1
14         unit b: T2
15, 17     unit b: step 1 diagonals S22, S33
18, 19     unit b: step 1 S32 (re, im)
19         P2 = max(S22, T2) and e2
21         unit b: T3
24         unit b: step 2 S33
28         P3 = max(S33, T3)
8 to 30    logs of P0, T1, P1, T0, T2, P2, T3, P3 at t = 8, 11, 13, 15, 18, 20, 25, 30
10 to 32   L added into the job's partial sum (three registers that pass it on at phase 2)
33         group term added to the candidate sum, result at group 3
34         ``result_valid`` with the candidate and its capacity
=========  ================================================================================

Units a and b each do one operation in every phase and the log unit does eight logs a job. Each phase
of each unit is therefore used once per job. From issue strobe to result the latency is 35 cycles.

The form order keeps every entry of M in its register until step 0 has read it for the last time (m10
at t = 13, m20 and m30 at t = 15, m33 at t = 12), so column 0 needs no copy. Only P0 and its exponent
are registered at t = 7, because m00 is written again at t = 10.

The pipeline clock of a lane passes a ``clock_gate`` whose enable is the issue strobe OR any valid job
tag OR ``result_valid``, with ``scan_en`` as its test enable. The job tags (valid, candidate, group) move
on at phase 7, and the phase registers, the tag valid bits and ``result_valid`` are reset. Every datapath
register is written in its phase of the schedule whether or not a job is there, and only the tags qualify
it. The group register (``group_q``, 560 bits) loads once a job, at t = 0, so it takes its clock from a
second ``clock_gate`` (``u_group_gate``) whose enable is the load and whose test enable is ``scan_en``.
Clocked in every cycle of a job, it would cost about 0.8 mW a lane at 1.2 GHz.

The power intent of the lane is that the enable of its clock gate is high in every cycle in which a job
is in the pipeline, and low once the lane has been idle for the pipeline's length of 40 cycles. A job is
in the pipeline from its issue strobe (t = -1) to t = 39, since its valid tag passes five slots of 8
cycles. The enable is therefore high for 41 cycles from each issue strobe, falls in the 41st cycle after
the last strobe (t = 40 of the last job) and stays low until the next strobe. The ``result_valid`` term
never widens this window, because the tag of group 3 is still valid at t = 34.

The lane relies on the spacing of its issues. Within a UE they come every 8 cycles, and between UEs the
scheduler leaves at least 44 cycles from one strobe to the next. A strobe less than 34 cycles after the
one before, at a spacing that is not a multiple of 8, would restart the phase of the jobs in flight. One
34 to 39 cycles after would find the last tag still valid at its phase 1 and give a second result.

Pair lane
^^^^^^^^^

Lanes 1 to ``LANES`` - 1 are pair lanes (``eval_lane_pair``), which score only candidates of rank 1 and
2 (c < 50). Lane 0 stays a full lane. A candidate of rank 1 or 2 needs only pivots 0 and 1, and these
depend only on the leading 2x2 of M, so a pair lane forms m00, m10 and m11, takes P0, T1 and S11,
decides the clamp of P1, and gives the same group terms as the model bit for bit (terms of layers beyond
the rank are 0). Of the elimination it computes one value,

    S11 = round((P0 m11 - m10_re^2 - m10_im^2) / 2^e0), saturated to 36 bits

which takes one wide multiplier in place of the full lane's two product units.

A pair lane has the ports of the full lane (section Ports) and behaves alike at them. It takes an issue
every 8 cycles, gives ``result_valid`` with the candidate and its four-group sum 35 cycles after the
strobe of group 3, loads the group and its shift at t = 0 (the group through its own gate, as in the
full lane), and gates its clock by the same enable with the same 41-cycle window. Its phase registers,
tag valid bits and ``result_valid`` are reset. Inside, the lane differs from the full lane as follows.

- One form unit (``u_form_x``) gives A00, Re A10, Im A10 and A11 at phases 0 to 3, the imaginary part
  with ``rotate`` set. Only layers 0 and 1 of V are kept.
- T0 = (s / 4) 2^12 is a multiple of 2^(6 + e) for e of 0 and 1, so the clamped pivot
  ceil(T0 / 2^(6 + e)) = (s / 4) 2^(6 - e) is exact and 2^(6 + e) P0 = T0 when P0 is clamped. The term of
  layer 0 is therefore L(2^(6 + e) P0) - L(T0) whether P0 is clamped or not, and L(T0) is a constant of s
  (49,152, 53,248, 55,644 and 57,344 for s = 4, 8, 12 and 16).
- One multiplier (``u_step_a``, module ``lane_product_serial``) takes x times half of y in each pass,
  9 radix-4 digits of y against a 36-bit x, and so needs six passes for the three products of S11. Its
  stages are the operand registers (p), the ten rows of the pass reduced to a sum and a carry row (p + 1),
  the 71-bit sum, where a high half is added 18 bits up (p + 2), the shift by e0 with its guard and sticky
  bits and the saturation to 36 bits (p + 3), and the rounding half to even, which the lane writes into
  ``s1_11_q`` at p + 4. Each row has its sign bit inverted, which keeps every row non-negative and adds a
  known constant per pass. The six passes of a sum add 2^72 - 2^36 in all, so the sum starts from 2^36
  modulo 2^71.
- The lane does no step 1, so the clamped value of P1 is never used. Layer 1 counts where
  2^(6 + e) S11 >= T1 and c >= 28, which is registered as ``p1_count_q``.
- Three logs a job, of P0, T1 and S11, go into one partial sum. It starts from -L(T0) with the log of P0
  and takes -L(T1) and L(2^(6 + e) S11) only where layer 1 counts. It passes to ``sum_b_q`` at phase 2,
  where the candidate sum reads it at t = 33.

A pair lane given a candidate of rank 3 or 4 returns the terms of its first two layers, which is not its
capacity. The scheduler never gives it one.

The job schedule is below, with t as in the full lane's table.

=========  ================================================================================
t          Operation
=========  ================================================================================
-1         issue strobe: layers 0 and 1 of V, s, candidate and group registered
0          group fields and shift loaded from ``gram_matrix`` and ``gram_shift``
0 to 3     form: A00, Re A10, Im A10, A11, one per phase
2 to 5     M entries written in the same order
5 to 10    multiplier passes: m10_re^2 (low, high), m10_im^2 (low, high), P0 m11 (low, high)
8          P0 (m00 or its clamped pivot)
9          e0, and P0 s / 4
10         T1 = round(T0 P0 / 2^e0)
11         ceil(T1 / 2^(6 + e)), the clamped P1
14         S11 written
16         layer 1 counts or not
16 to 18   logs of P0, T1 and S11
18 to 20   L added into the partial sum
26         partial sum passed to ``sum_b_q``
33         group term added to the candidate sum, result at group 3
34         ``result_valid`` with the candidate and its capacity
=========  ================================================================================

Each phase of the multiplier and the log unit is used at most once per job. The entries of M are read
before they are written again (m10_re at t = 6, m10_im at t = 8, m11 at t = 10, m00 at t = 8), and P0
is held from t = 9 to t = 16, which covers the multiplier, T1 and its log.

The pair lane's registers are below. The lane sits at ``g_lane[i].g_pair.u_eval_lane`` and the full lane
at ``g_lane[0].g_full.u_eval_lane``, and registers of the same function have the same names in both.

========================================================  ==========  ==============================================
Register                                                  Width       Content
========================================================  ==========  ==============================================
``group_q``                                               560         group fields, field i in bits 35 i + 34 : 35 i
``matrix_q``                                              24          layers 0 and 1 of V
``u_form_x.coefficients_q``                               48          {negative, two, one} of field i in 3 i + 2 : 3 i
``offset_q``                                              15          (s / 4) 2^(12 - e) for a diagonal, else 0
``u_form_x.sum_q``                                        42          form sum, LSB 2^-10
``m00_q``, ``m11_q``, ``m10_re_q``, ``m10_im_q``          35          leading 2x2 of M, Q31.4
``col_pivot_q``                                           34          P0
``t1_product_q``                                          36          P0 s / 4
``t1_q``                                                  16          T1, Q.10
``quotient1_q``                                           10          ceil(T1 / 2^(6 + e)), the clamped P1
``u_step_a.x_q``                                          35          x of the pass
``u_step_a.digits_q``                                     27          9 digits of half of y, {negative, two, one}
``u_step_a.product_sum_q``, ``u_step_a.product_carry_q``  53, 52      the pass in carry-save form, carry from bit 1
``u_step_a.total_q``                                      71          sum of the passes
``u_step_a.guarded_q``                                    37          shifted and saturated sum with its guard bit
``s1_11_q``                                               36          S11
``u_log.index_q``, ``u_log.fraction_q``                   6, 10       normalised log input
``u_log.base_q``, ``u_log.step_q``                        12, 8       table value, slope product from its half bit up
``sum_a_q``, ``sum_b_q``                                  20          partial sums of L, signed
``capacity_q``                                            21          candidate sum
========================================================  ==========  ==============================================

``make pair-lane`` checks a pair lane in the simulator and in Verilator against the model. The vectors
(``tests/unit/pair_vectors.py``) hold every candidate of rank 1 and 2 on the zero Gram at both shifts, on
the largest legal fields, on fields at the bounds of 35 bits and on small indefinite groups, then 3,000
candidates on random legal groups, with one reset inside a job. The generator stops unless they hold
each of these at least once: both ranks and shifts, a saturated entry of M, P0 clamped and at its
quotient, P1 counted, clamped, at its quotient and one below, a negative and a saturated S11, a tie in
the rounding of S11 each way and T1 rounded up to (s / 4) 2^13. S11 cannot saturate upward, because
P0 < 2^(e0 + 1) and m11 < 2^34. The bench (``tests/unit/pair_lane_tb.sv``) drives a pair lane and a full
lane with the same strobes, with the Gram buffer and issue fields unknown outside the cycles in which they
are read. It checks every ``result_value`` bit for bit and, in every cycle, ``result_valid`` and
``result_cand`` against the strobe of group 3 35 cycles before and against the full lane, and the enable
of both clock gates against the 41-cycle window. ``make pair-lane-selftest`` shows both runs failing on a
copy of the RTL whose S11 rounds half up.

Scheduler
^^^^^^^^^

The codebook unit runs one UE at a time.

- **Idle.** When ``gram_valid`` is high it captures ``ue_index`` and the candidate mask and, with a
  non-empty mask, starts the first round in the next cycle with its phase at 0.
- **Rounds.** A round is four groups of 8 cycles. At phase i of group 0, lane i (i < LANES) takes a
  candidate, which is cleared from the mask. Lane 0 takes the lowest remaining candidate of rank 3 or 4
  (c = 50 to 61) while one remains, else the lowest remaining candidate. A pair lane (i >= 1) takes the
  lowest remaining candidate of rank 1 or 2, and none if none remains. At phase i of group g the unit
  issues lane i's candidate with group g (strobe, c, g, V and s registered, seen by the lane in the next
  cycle). A lane without a candidate in a round gets no strobe. Each lane takes all four groups of its
  candidate, and rounds go on until the mask is empty.
- **Release.** At the end of the round in which the mask became empty, ``gram_release`` pulses in the
  next cycle. The last group load was at least three cycles earlier.
- **Drain.** 34 cycles after the end of the last round the unit raises ``sel_ue_valid`` with
  ``sel_ue_index``. The last lane result reaches the selector's best registers 30 + LANES cycles after
  that point.
- **Empty set.** With an empty mask the unit pulses ``gram_release`` and raises ``sel_ue_valid`` in the
  cycle after the capture, with no job issued.

The marker is held until ``sel_ue_ready``, after which the unit is idle again. Lane 0 is busy with
candidates of rank 3 and 4 for their first h rounds, while the pair lanes take those of rank 1 and 2. A UE
with n allowed candidates, h of them of rank 3 or 4, therefore takes 32 max(ceil(n / LANES), h) + 36
cycles from capture to the next capture when the result register is free, and an empty UE takes 2. With
all candidates of a coherence code allowed, h is at most ceil(n / LANES) for LANES up to 3, and the
figures below are those of 32 ceil(n / LANES) + 36.

==========  =================  ====================================
LANES       rounds (n = 62)    cycles per full-coherence UE
==========  =================  ====================================
1           62                 2,020 (1,984 in the lanes)
2           31                 1,028 (992 in the lanes)
3           21                 708 (672 in the lanes)
==========  =================  ====================================

Selector
^^^^^^^^

Lane results come on different cycles, so the selector ORs them into one input register. In the next
cycle it updates its best registers. The overall best is replaced when the new capacity is larger, or
equal with a lower candidate index. Candidate order is rank first and TPMI second, so this gives the
tie rule (lower rank, then lower TPMI) whatever order the results arrive in. The best capacity of each
rank is a plain maximum, and a rank with no result keeps 0.

On the transfer of the end-of-UE marker the selector loads the result register and clears its best
registers. ``sel_ue_ready`` is high while the result register is empty, so no result is overwritten
and the codebook unit waits with its next UE behind a stalled ``res_ready``. ``res_valid`` rises in the
cycle after the marker and falls after the cycle in which ``res_ready`` is high.

The beat is assembled from the internal sums (four groups, units of 2^-12).

==========  ==========================================================================================
Bits        Field
==========  ==========================================================================================
7:0         ``ue_index`` of the marker
10:8        rank of the best candidate, 0 if no candidate was allowed
15:11       TPMI of the best candidate within its rank, 0 if none
27:16       round(sum / 2^9), saturated to 12 bits (mean over groups, LSB 2^-5), 0 if none
36:28       round(best sum of rank 1 / 2^12), saturated to 9 bits (LSB 2^-2)
45:37       the same for rank 2
54:46       the same for rank 3
63:55       the same for rank 4
==========  ==========================================================================================

Ports
^^^^^

The three modules connect as below. Every port is in the ``clk`` domain, and ``rst`` is the synchronous
core reset.

``codebook`` (parameter ``LANES``):

=======================  =========  =====  ===================================================
Port                     Width      Dir    Meaning
=======================  =========  =====  ===================================================
``gram_valid``           1          in     a scaled Gram buffer is ready
``gram_ctx``             90         in     its context word (``ue_index`` and mask are read)
``gram_release``         1          out    one-cycle pulse, the buffer is no longer needed
``lane_issue_valid``     LANES      out    issue strobe, one bit per lane
``lane_issue_cand``      6          out    candidate index c, shared by the lanes
``lane_issue_group``     2          out    group, shared
``lane_issue_matrix``    48         out    V word, shared
``lane_issue_scale``     2          out    scale code, shared
``sel_ue_valid``         1          out    end-of-UE marker
``sel_ue_ready``         1          in     selector takes the marker
``sel_ue_index``         8          out    ``ue_index`` of the marker
=======================  =========  =====  ===================================================

``eval_lane`` (one per lane):

=======================  =========  =====  ===================================================
Port                     Width      Dir    Meaning
=======================  =========  =====  ===================================================
``scan_en``              1          in     test enable of the lane's clock gate
``issue_valid``          1          in     this lane's issue strobe
``issue_cand``           6          in     candidate index
``issue_group``          2          in     group
``issue_matrix``         48         in     V word
``issue_scale``          2          in     scale code
``gram_matrix``          2240       in     the scaled Gram buffer
``gram_shift``           4          in     the groups' shifts, group g in bit g
``result_valid``         1          out    one-cycle pulse after group 3 of a candidate
``result_cand``          6          out    candidate index of the result
``result_value``         21         out    capacity, sum over the four groups, LSB 2^-12
=======================  =========  =====  ===================================================

``selector`` (parameter ``LANES``):

=======================  =========  =====  ===================================================
Port                     Width      Dir    Meaning
=======================  =========  =====  ===================================================
``lane_result_valid``    LANES      in     lane results
``lane_result_cand``     6 LANES    in     lane i in bits 6 i + 5 : 6 i
``lane_result_value``    21 LANES   in     lane i in bits 21 i + 20 : 21 i
``sel_ue_valid``         1          in     end-of-UE marker
``sel_ue_ready``         1          out    result register empty
``sel_ue_index``         8          in     ``ue_index`` for the beat
``res_valid``            1          out    result beat valid
``res_ready``            1          in     ``result_out`` takes the beat
``res_data``             64         out    result beat
=======================  =========  =====  ===================================================

Bit-slice registers
^^^^^^^^^^^^^^^^^^^

The pipeline registers of the full lane, below ``g_lane[0].g_full.u_eval_lane`` (the pair lane's are in
section Pair lane). Bit 0 of every register is its LSB and the bits go up in order. Fields of a packed
register are listed from bit 0.

========================================================  ==========  ==============================================
Register                                                  Width       Content
========================================================  ==========  ==============================================
``group_q``                                               560         group fields, field i in bits 35 i + 34 : 35 i
``matrix_q``                                              48          V word
``u_form_x.coefficients_q``, ``u_form_y.coefficients_q``  48          {negative, two, one} of field i in 3 i + 2 : 3 i
``offset_q``                                              15          (s / 4) 2^(12 - e) for a diagonal, else 0
``u_form_x.sum_q``, ``u_form_y.sum_q``                    42          form sums, LSB 2^-10
``m00_q``, ``m11_q``, ``m22_q``, ``m33_q``                35          diagonals of M, Q31.4
``m10_re_q`` to ``m32_im_q`` (12 registers)               35          lower triangle of M, Q31.4
``col_pivot_q``                                           35          P0
``t1_product_q``                                          38          P0 s / 4
``u_step_a.x0_q`` to ``u_step_a.x2_q`` (3)                36          unit a x operands
``u_step_a.digits0_q`` to ``u_step_a.digits2_q`` (3)      54          digit i of y in 3 i + 2 : 3 i, {negative, two, one}
``u_step_a.product0_sum_q`` to ``product2_carry_q`` (6)   73          each product as a sum and a carry row
``u_step_a.sum_q``                                        73          sum of the three products
``u_step_b.x0_q`` to ``u_step_b.x2_q`` (3)                38          unit b x operands
``u_step_b.digits0_q`` to ``u_step_b.digits2_q`` (3)      57          as in unit a
``u_step_b.product0_sum_q`` to ``product2_carry_q`` (6)   77          as in unit a
``u_step_b.sum_q``                                        77          as in unit a
``s1_11_q`` to ``s1_33_q`` (9)                            36          step 0 results
``s2_22_q``, ``s2_33_q``, ``s2_32_re_q``, ``s2_32_im_q``  37          step 1 results
``s3_33_q``                                               38          step 2 result
``p1_q``, ``p2_q``, ``p3_q``                              36, 37, 38  pivots
``t1_q``, ``t2_q``, ``t3_q``                              16, 17, 18  thresholds, Q.10
``quotient0_q`` to ``quotient3_q``                        9 to 12     ceil(T_k / 2^(6 + e)), the clamped pivots
``u_log.index_q``, ``u_log.fraction_q``                   6, 10       normalised log input
``u_log.base_q``, ``u_log.step_q``                        12, 8       table value, slope product from its half bit up
``sum_a_q``, ``sum_b_q``, ``sum_c_q``                     20          partial sums of L, signed
``capacity_q``                                            21          candidate sum
========================================================  ==========  ==============================================

Control registers (phase, tags, exponents, scale codes, ``result_*``) are not in slices.

Verification
^^^^^^^^^^^^

- ``python3 -m unittest discover -s model -p 'test_*.py'`` runs ``model/test_evaluator.py``: codebook
  size, structure and masks, the log table and L, the metric against floating point at e = 0 up to the
  largest diagonal of 2^25 and for full-rank channels at e = 1, zero padded terms and the zero Gram at
  both shifts, the identity, the threshold chain and the clamp, the largest legal Gram, indefinite Grams,
  the tie rule, the empty set and the beat fields. ``model/test_capacity.py`` holds whole UEs to the
  floating-point metric over every ``noise_var`` (static full-rank UEs at -3 and -6 dBFS, ``noise_var``
  1 to 65,535, and the channel of the ``highsnr`` case): the chosen precoder within 1 bit/s/Hz of the
  best, and every capacity field within 1 bit/s/Hz. ``model/test_rank_deficient.py`` holds channels of
  rank 1 to 3 near full scale (repeated vectors, Gaussian-integer combinations, Gaussian paths with noise
  60 dB down and plane waves) at ``noise_var`` 0 to 65,535, with error powers of 0 and up to 2^20 - 1, to
  the same tolerance, and runs the three rank-deficient UE pairs of the ``stress_k3`` run through the
  block's model against floating point on the predicted channel.
- ``tests/unit/evaluator_vectors.py`` writes ``tests/unit/evaluator_vectors.hex`` and
  ``tests/unit/evaluator_capacities.hex`` (the capacity of every candidate) from the model: full,
  partial, non-coherent, empty, zero, single-candidate and random masks, both shifts, the largest legal
  Gram, rank-deficient groups, the ``highsnr`` channel, clamped pivots at every step, thresholds at their
  bound, extreme fields that saturate M and every step of the elimination for some candidate, and groups
  in which saturating a step result one bit narrower would change a group term. The generator asserts
  each of these.
- ``tests/unit/evaluator_tb.sv`` runs codebook, ``LANES`` lanes and selector on those vectors twice,
  the second time with random and long stalls of ``res_ready``, and checks every beat bit for bit and
  every lane result against the capacity of its candidate. It also checks that lanes never deliver in
  one cycle, that every lane result of a UE arrives before its marker, that no control output is unknown
  after reset and that the scheduler's issue select stays known through a round, in the slots past the
  last lane too. It runs in the simulator with ``-G LANES=1``, 2 and 3, and builds in Verilator.
- ``tests/unit/evaluator_product_tb.sv`` checks a product unit against round((x0 y0 - x1 y1 -+ x2 y2) /
  2^e), half to even and saturated to 36, 37 or 38 bits, on 200,000 random operand sets with extremes,
  exponents from 1 to 37 (at exponent 1 only with sums that fit 2 WIDTH bits, the unit's own limit, while
  the lane gives exponents from 5 up) and the limit given three cycles after the operands. It runs with
  ``-G WIDTH=36`` and 38 in the simulator and in Verilator (``make product-bench``), and ``make
  evaluator-bench`` runs the evaluator bench.
- ``tests/unit/lane_gate_tb.sv`` runs one lane on 600 random and 14 directed candidates with idle gaps of
  8 to 155 cycles and a reset inside a job. In every cycle it checks the enable of the clock gate against
  the 41-cycle window above, the gated clock against that enable, and ``result_valid`` and
  ``result_cand`` against the strobe of group 3 35 cycles before. ``make lane-gate`` runs it in the
  simulator and in Verilator, and ``make lane-gate-selftest`` shows both runs failing on a copy of the RTL
  whose enable is held high.
