.. _evaluator:

Evaluator
~~~~~~~~~

The evaluator scores every allowed precoder of the four-port uplink codebook on the scaled Gram
matrices of one UE and picks the best. It has three parts. The codebook unit holds the 62 precoders
and schedules (candidate, group) jobs onto the lanes. Each of ``LANES`` lanes (1 to 3, default 2)
computes log2 det(I + W^H Gs W) for one job every 8 cycles and sums the four groups of a candidate.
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

The lane is given the group's fields in Q16.8 of Gs / 2^e and the group's shift e (0 to 12, see
:ref:`predictor-gram`, section Scaling). It works on M / 2^e, whose identity part is s 2^-e, and carries
the same factor in the thresholds, so each pivot term is still a log of a pivot of I + W^H Gs W.

as a sum of pivot terms in units of 2^-12. Working on M avoids the constant 1/12 entirely. Every
candidate is treated as a 4x4 problem, because the zero columns of V beyond the rank give M the
diagonal s and no coupling there. All arithmetic below is integer and exact unless a rounding is
named, and every rounding is half to even.

**Form.** Each entry of A = V^H Gs V is a signed sum of the 16 fields with coefficients from -2 to 2
(diagonal field p takes Re(conj(x_p) y_p), and the pair p < q with Gs_pq = a + jb takes Re(u) + Re(w)
on a and Im(w) - Im(u) on b, where u = conj(x_p) y_q, w = conj(x_q) y_p and x, y are the two columns).
The sum is exact in 29 bits (LSB 2^-8) and is taken in units of 2^-10, where the diagonal adds the
identity (s / 4) 2^(12 - e), which is exact for every e. The entry is rounded by 6 bits and saturated
to 24 bits, so M / 2^e is Q20.4 (LSB 2^-4). Fields of a Gram from a channel are at most 2^22 in
magnitude, so no entry saturates.

**Elimination.** We reduce M by scaled fraction-free elimination. Step k (k = 0, 1, 2) uses the pivot
P_k of the current matrix S (S = M at step 0) and its exponent e_k, the position of the leading one of
P_k. For every remaining pair k < j, i <= j (lower triangle) it forms the exact numerator

    N_ji = P_k S_ji - S_jk conj(S_ik)

(for a diagonal, P_k S_jj - S_jk conj(S_jk)) and keeps round(N_ji / 2^e_k), saturated to 25, 26 and
27 bits after steps 0, 1 and 2. The result equals the Schur complement times P_k / 2^e_k, a factor in
[1, 2), so no reciprocal is needed, and the only rounding is one at the LSB of the result.
Cancellation, which is what makes a near-singular M hard, happens inside the exact numerator.

**Thresholds and clamp.** The threshold chain follows the accumulated factor of the pivots. It is kept
in units 2^(6 + e) times finer than M's LSB, which makes its start the same at every shift:

    T_0 = (s / 4) 2^12 = 1024 s,   T_(k+1) = round(T_k P_k / 2^e_k)

with the same rounding as the numerators and no saturation (T_k <= 2^(14 + k)). With S = S_kk the
current diagonal, taken as a signed number, pivot k is unclamped when 2^(6 + e) S >= T_k. Then P_k = S
and the pivot's term is L(S) + (6 + e) 4096 - L(T_k), the log of pivot k of I + W^H Gs W. Otherwise
P_k = ceil(T_k / 2^(6 + e)) and the term is 0. This is the clamp of the pivots of I + W^H Gs W at 1, so
a Gram that rounding made slightly indefinite still gives positive pivots and terms of at least 0. P_k
is the pivot of the elimination and of the threshold chain in both cases. It is at least 1, and a pivot
of 1 has exponent 0, at which the step's results are exact. A layer beyond the candidate's rank
(k >= rank) gives a term of 0 whatever its pivot, because its diagonal is rounded to M's LSB and its
threshold to a finer one. The thresholds never fall, because P_k / 2^e_k is at least 1.

**Logarithm.** L(x) for an integer x from 1 to 2^27 - 1 is

    e = floor(log2 x),   f = x 2^(26-e) - 2^26,   i = f[25:20],   r = f[19:10]

    L(x) = 4096 e + B[i] + round((B[i+1] - B[i]) r / 2^10)

with the table B[i] = round(4096 log2(1 + i / 64)) for i = 0 to 64 (B[0] = 0, B[64] = 4096). The model
builds B with integer arithmetic, and the RTL holds B[i] and the slope B[i+1] - B[i] (7 bits) as
constants. L is monotonic and within 1.3 LSB of 4096 log2 x.

**Group term.** The term of one group is

    C_g = sum over k of the pivot terms

in units of 2^-12, at least 0, and for a Gram from a channel at most 4 log2(1 + 2^25) bits (about
100 x 4096). The capacity of a candidate is the exact sum of its four
group terms, 21 bits unsigned. This is what the selector compares.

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

The sum holds while the spectral norm of F stays below 1 - eta, and this sets the largest shift with a
bound. ``tests/unit/lane_accuracy_search.py`` evaluates the bound for every candidate and shift, and
the table gives it in bits. Against the Gram before its rounding to 2^-8, a term at e = 0 can move by at
most 0.016 bits more.

====  ==  ========  ==============  ====================  ==========================
rank  s   TPMI      bound at e = 0  largest e with bound  largest error found, e = 0
                                    (bound there)
====  ==  ========  ==============  ====================  ==========================
1     4   0 to 27   0.025           5 (1.99)              0.011
2     4   0 to 13   0.052           3 (1.73)              0.032
2     8   14 to 21  0.033           4 (2.89)              0.016
3     4   0 to 2    0.115           2 (1.95)              0.065
3     12  3 to 6    0.046           3 (0.60)              0.021
4     4   0         0.212           1 (0.73)              0.094
4     8   1, 2      0.104           2 (0.80)              0.044
4     16  3, 4      0.059           3 (0.97)              0.020
====  ==  ========  ==============  ====================  ==========================

The search program runs the lane's arithmetic in C. In every run it checks each pivot term bit for bit
against ``model/lane.py`` on about 1,000 random legal groups at every shift, on the zero Gram and on
fields at 2^22 at every shift for all 62 candidates, and on the worst terms found. Its random Grams are
rank 1 to 4 channels with and without a noise floor, channels whose paths lie along layers of the
codebook, and random spectra with zeros. Their largest diagonal is log-uniform up to the legal 2^25,
and each takes a shift that the Gram unit can give it. From the terms of each row nearest their bound,
local searches move the Gram in ways that keep it positive semi-definite and its shift legal. At e = 0,

    python3 tests/unit/lane_accuracy_search.py --seed 7 --largest-shift 0 --groups 1048576 \
        --climbs 64 --steps 1000

scored 65,011,712 random and 4,096,000 searched terms in 231 s on 4 cores with 0 mismatches in 6,158
terms and logs. The largest errors are in the table. For rank 4 TPMI 0 the largest is 0.066 bits among
the random terms and 0.094 after the search, 0.44 of its bound. The mean error is 0.0025 bits, and
nothing saturates. With ``--largest-shift 0`` alone the program scores 4,063,232 random and 204,800
searched terms in 30 s. It exits 1 when a term differs from the model, when a legal term saturates an
entry of M or a step result, or when an error exceeds its bound or ``--bound`` (with
``--largest-shift 0 --bound 0.05`` it fails on rank 3 TPMI 2 and rank 4 TPMI 0).

Above the shifts in the table there is no bound, and on rank-deficient groups the error grows with e to
many bits. The Gram rounds at 2^(e - 8) and M at 2^(e - 4) in Gs units against an identity of s, so at
high SNR the null directions of a rank-deficient group keep pivots of a few LSBs of M that are mostly
rounding. They score spurious terms of log2(1 + error). When one comes first in the elimination, its
rounding can also make the minor with a strong direction negative, and the strong direction is then
clamped and its term (up to about 25 bits) is lost. With a clamped pivot of 1 the same cancellation
saturates step results from e = 7. Over every shift,

    python3 tests/unit/lane_accuracy_search.py --seed 7 --groups 1048576 --climbs 64 --steps 500

scored 65,011,712 random terms (626,130 groups at e = 0 and 32,000 to 58,000 at each other e) and
2,048,000 searched terms in 159 s. It found the largest errors below, with much the same figures
against the Gram before its rounding, and exits 1 on the saturated terms. Every saturated step result
reaches a pivot within the rank. The local searches start only from terms with a bound, so the figures
from e = 6 up come from the random terms. No term exceeds its bound at a shift that has one.

=========================  ====  ====  ====  ====  ===  ==  ==  ==  ===  ===  ===  ===
e                          1     2     3     4     5    6   7   8   9    10   11   12
=========================  ====  ====  ====  ====  ===  ==  ==  ==  ===  ===  ===  ===
largest error (bits)       0.13  0.27  0.49  0.94  2.3  14  35  36  41   53   61   63
terms saturating a step    0     0     0     0     0    0   5   45  192  284  684  521
=========================  ====  ====  ====  ====  ===  ==  ==  ==  ===  ===  ===  ===

``model/test_rank_deficient.py`` measures the same fault on whole UEs (channels of rank 1 to 3 near full
scale through the Gram unit and the evaluator), with group terms more than 1 bit off from e = 5, and is
an expected failure. Full-rank groups whose weakest direction stays far above the rounding keep the
accuracy of e = 0 at every shift. ``model/test_evaluator.py`` holds its random channels at e = 0, and
full-rank channels at every e from 1 to 12, to a largest error of 0.212 bits (the bound of rank 4 at
s = 4) and a mean of 0.008.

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
it.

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

Scheduler
^^^^^^^^^

The codebook unit runs one UE at a time.

- **Idle.** When ``gram_valid`` is high it captures ``ue_index`` and the candidate mask and, with a
  non-empty mask, starts the first round in the next cycle with its phase at 0.
- **Rounds.** A round is four groups of 8 cycles. At phase i of group 0, lane i (i < LANES) takes the
  lowest remaining candidate, which is cleared from the mask. At phase i of group g the unit issues lane
  i's candidate with group g (strobe, c, g, V and s registered, seen by the lane in the next cycle). A
  lane without a candidate in a round gets no strobe. Candidates are issued in increasing c, spread over
  the lanes, and each lane takes all four groups of its candidate.
- **Release.** At the end of the round in which the mask became empty, ``gram_release`` pulses in the
  next cycle. The last group load was at least three cycles earlier.
- **Drain.** 34 cycles after the end of the last round the unit raises ``sel_ue_valid`` with
  ``sel_ue_index``. The last lane result reaches the selector's best registers 30 + LANES cycles after
  that point.
- **Empty set.** With an empty mask the unit pulses ``gram_release`` and raises ``sel_ue_valid`` in the
  cycle after the capture, with no job issued.

The marker is held until ``sel_ue_ready``, after which the unit is idle again. A UE with n allowed
candidates takes 32 ceil(n / LANES) + 36 cycles from capture to the next capture when the result
register is free, and an empty UE takes 2.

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
``gram_matrix``          1536       in     the scaled Gram buffer
``gram_shift``           16         in     the groups' shifts, group g in bits 4 g + 3 : 4 g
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

The pipeline registers of each lane, below ``g_lane[i].u_eval_lane``. Bit 0 of every register is its
LSB and the bits go up in order. Fields of a packed register are listed from bit 0.

========================================================  ==========  ==============================================
Register                                                  Width       Content
========================================================  ==========  ==============================================
``group_q``                                               384         group fields, field i in bits 24 i + 23 : 24 i
``matrix_q``                                              48          V word
``u_form_x.coefficients_q``, ``u_form_y.coefficients_q``  48          {negative, two, one} of field i in 3 i + 2 : 3 i
``offset_q``                                              15          (s / 4) 2^(12 - e) for a diagonal, else 0
``u_form_x.sum_q``, ``u_form_y.sum_q``                    31          form sums, LSB 2^-10
``m00_q``, ``m11_q``, ``m22_q``, ``m33_q``                24          diagonals of M, Q20.4
``m10_re_q`` to ``m32_im_q`` (12 registers)               24          lower triangle of M, Q20.4
``col_pivot_q``                                           24          P0
``t1_product_q``                                          27          P0 s / 4
``u_step_a.x0_q`` to ``u_step_a.x2_q`` (3)                24          unit a x operands
``u_step_a.digits0_q`` to ``u_step_a.digits2_q`` (3)      36          digit i of y in 3 i + 2 : 3 i, {negative, two, one}
``u_step_a.product0_q`` to ``u_step_a.product2_q`` (3)    48          signed products
``u_step_a.guarded_q``                                    48          shifted sum with its guard bit
``u_step_b.x0_q`` to ``u_step_b.x2_q`` (3)                26          unit b x operands
``u_step_b.digits0_q`` to ``u_step_b.digits2_q`` (3)      39          as in unit a
``u_step_b.product0_q`` to ``u_step_b.product2_q`` (3)    52          as in unit a
``u_step_b.guarded_q``                                    52          as in unit a
``s1_11_q`` to ``s1_33_q`` (9)                            25          step 0 results
``s2_22_q``, ``s2_33_q``, ``s2_32_re_q``, ``s2_32_im_q``  26          step 1 results
``s3_33_q``                                               27          step 2 result
``p1_q``, ``p2_q``, ``p3_q``                              25, 26, 27  pivots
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
  size, structure and masks, the log table and L, the metric against floating point at e = 0 and for
  full-rank channels at every shift, zero padded terms and the zero Gram at every shift, the identity,
  the threshold chain and the clamp (pivots of 1, 2 and 3), the largest legal Gram, indefinite Grams,
  the tie rule, the empty set and the beat fields. ``model/test_capacity.py`` holds whole UEs to the
  floating-point metric over every ``noise_var`` (static full-rank UEs at -3 and -6 dBFS, ``noise_var``
  1 to 65,535, and the channel of the ``highsnr`` case): the chosen precoder within 1 bit/s/Hz of the
  best, and every capacity field within 1 bit/s/Hz. ``model/test_rank_deficient.py`` measures rank 1 to
  3 channels at high SNR and is an expected failure (see Accuracy).
- ``tests/unit/evaluator_vectors.py`` writes ``tests/unit/evaluator_vectors.hex`` and
  ``tests/unit/evaluator_capacities.hex`` (the capacity of every candidate) from the model, for 30 UEs:
  full, partial, non-coherent, empty, zero, single-candidate and random masks, every shift from 0 to 12,
  the largest legal Gram, rank-deficient groups at high shifts, the ``highsnr`` channel, clamped pivots
  of 1, 2 and 3 at every step, thresholds at their bound, extreme fields that saturate every entry and
  step of the elimination for some candidate, and groups in which saturating a step result one bit
  narrower would change a group term. The generator asserts each of these.
- ``tests/unit/evaluator_tb.sv`` runs codebook, ``LANES`` lanes and selector on those vectors twice,
  the second time with random and long stalls of ``res_ready``, and checks every beat bit for bit and
  every lane result against the capacity of its candidate. It also checks that lanes never deliver in
  one cycle, that every lane result of a UE arrives before its marker, that no control output is unknown
  after reset and that the scheduler's issue select stays known through a round, in the slots past the
  last lane too. It runs in the simulator with ``-G LANES=1``, 2 and 3, and builds in Verilator.
- ``tests/unit/evaluator_product_tb.sv`` checks a product unit against round((x0 y0 - x1 y1 -+ x2 y2) /
  2^e), half to even and saturated to 25, 26 or 27 bits, on 200,000 random operand sets with extremes,
  exponents from 1 to 31 (at exponent 1 with sums that fit 2 WIDTH bits, as the lane gives them) and the
  limit given three cycles after the operands. It runs with
  ``-G WIDTH=24`` and 26 in the simulator and in Verilator.
- ``tests/unit/lane_gate_tb.sv`` runs one lane on 600 random and 14 directed candidates with idle gaps of
  8 to 155 cycles and a reset inside a job. In every cycle it checks the enable of the clock gate against
  the 41-cycle window above, the gated clock against that enable, and ``result_valid`` and
  ``result_cand`` against the strobe of group 3 35 cycles before. ``make lane-gate`` runs it in the
  simulator and in Verilator, and ``make lane-gate-selftest`` shows both runs failing on a copy of the RTL
  whose enable is held high.
