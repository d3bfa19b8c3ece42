.. _rls-engine:

RLS engine and state store
~~~~~~~~~~~~~~~~~~~~~~~~~~

For each UE the RLS engine loads the UE's state, runs 64 RLS iterations over the regression samples of
its bank, writes the final state back to ``state_store`` and hands the final coefficients and the a
priori error power to the predictor, together with the UE's context word and bank. One UE's iterations
are strictly sequential, so a single sample is in flight at a time and the loop is built as a
15-step schedule around two small pools of shared multipliers. The model is ``model/rls.py``, and the
RTL (``rls_engine``, ``state_store``) matches it bit for bit.

The regression samples are the 64 elements with rx equal to port, in element order (element
e = 16 s + 5 r for subband s and r = 0..3). Sample n = 4 s + r gives

    x = [x1, x2] = [h1, h0],  d = h2

and the fit is d = w^H x, with w = [w1, w2]. The predictor then forms conj(w1) h2 + conj(w2) h1.

Formats
^^^^^^^

Every value below is a two's complement integer (raw) times its LSB. Complex values are held as separate
real and imaginary fields.

==========================  ========  ===========  =================================================
Quantity                    Bits      LSB          Note
==========================  ========  ===========  =================================================
x1, x2, d (samples)         12        2^-11        Q1.11, bits 11:0 of each 16-bit half of a word
w1, w2 (state)              16        2^-14        Q2.14
p11, p22 (state)            20        2^-16        Q4.16, kept in [1, 2^19 - 1]
p12 (state)                 20        2^-16        Q4.16
errpow (state)              20        2^-20        unsigned
pi = P x                    20        2^-14        Q6.14
e (a priori error)          20        2^-16        Q4.16
xpi = x^H pi                exact     2^-25        34 bits
kappa                       32        2^-25        unsigned, in [lambda, 2^7)
u (reciprocal input)        39        2^-(25+k)    unsigned
y (reciprocal mantissa)     19        2^-18        unsigned, in (0.5, 1]
Qn (normalised pi pi^H)     24        2^-18        Q6.18
vn (normalised pi e*)       24        2^-16        Q8.16
d_k (1/lambda - 1)          19        2^-21        unsigned constant
yw (lambda y)               19        2^-18        unsigned
==========================  ========  ===========  =================================================

Below, rnd(v, n) is v 2^-n rounded half to even, sat(v, b) saturates to a signed b-bit field and
usat(v, b) to an unsigned one. Products and sums are exact unless a rnd, a shift or a sat is written.

Recurrence
^^^^^^^^^^

With lambda = 1 - 2^-k and k = ``ctx.forget_k`` (3 to 7), one iteration is:

#. Growth switch. skip = 1 when p11 >= 6.0 or p22 >= 6.0 (raw 393,216), else 0.
#. Gain numerator, each sum exact (LSB 2^-27) and then rounded once:

   - pi1r = sat(rnd(p11 x1r + p12r x2r - p12i x2i, 13), 20)
   - pi1i = sat(rnd(p11 x1i + p12r x2i + p12i x2r, 13), 20)
   - pi2r = sat(rnd(p12r x1r + p12i x1i + p22 x2r, 13), 20)
   - pi2i = sat(rnd(p12r x1i - p12i x1r + p22 x2i, 13), 20)

#. Quadratic form and kappa (LSB 2^-25, no narrowing):

   - xpi = x1r pi1r + x1i pi1i + x2r pi2r + x2i pi2i
   - kappa = (2^25 - 2^(25-k)) + max(xpi, 0)

#. Reciprocal input (LSB 2^-(25+k), exact): u = kappa 2^k when skip, else u = kappa (2^k - 1), which is
   lambda kappa. The reciprocal below gives y and E with 1/u = y 2^-18 2^-E.
#. A priori error, each sum exact at LSB 2^-25 and then rounded once:

   - er = sat(rnd(dr 2^14 - (w1r x1r + w1i x1i + w2r x2r + w2i x2i), 9), 20)
   - ei = sat(rnd(di 2^14 - (w1r x1i - w1i x1r + w2r x2i - w2i x2r), 9), 20)

#. Outer product, normalised by the exponent of u (raw LSB 2^-28, result LSB 2^-18):

   - Qn11 = sat(rnd(pi1r^2 + pi1i^2, 10 + E), 24)
   - Qn22 = sat(rnd(pi2r^2 + pi2i^2, 10 + E), 24)
   - Qn12r = sat(rnd(pi1r pi2r + pi1i pi2i, 10 + E), 24)
   - Qn12i = sat(rnd(pi1i pi2r - pi1r pi2i, 10 + E), 24)

#. Error term, normalised the same way (raw LSB 2^-30, result LSB 2^-16):

   - vn1r = sat(rnd(pi1r er + pi1i ei, 14 + E), 24)
   - vn1i = sat(rnd(pi1i er - pi1r ei, 14 + E), 24)
   - vn2r, vn2i the same with pi2

#. Growth. With d_k = 0 when skip and d_k = round(2^21 / (2^k - 1)) otherwise, each of the four
   fields f in (11, 22, 12r, 12i) becomes ps_f = sat(p_f + rnd(p_f d_k, 21), 20), which is P/lambda.
#. P update: p'_f = ps_f - rnd(y Qn_f, 20), the raw product y Qn_f having LSB 2^-36. The diagonals are
   then limited to [1, 2^19 - 1], the cross term is saturated to 20 bits and then clamped as described
   under "Bound on P".
#. Coefficient update. yw = y when skip and yw = y - floor(y / 2^k) otherwise, which is lambda y, so that
   yw 2^-18 2^-E is 1/kappa. Then w'_f = sat(w_f + rnd(yw vn_f, 20), 16) for f in (1r, 1i, 2r, 2i),
   the raw product having LSB 2^-34.
#. Error power: pe = usat(rnd(er^2 + ei^2, 12), 20), then
   errpow' = usat(errpow + rnd(pe - errpow, k), 20).

The factor 1/lambda needs no multiplier in the loop. When P grows (skip = 0), P/lambda is formed off the
loop and the reciprocal is taken of lambda kappa, so that y Qn is pi pi^H / (lambda kappa) and
P' = (P - pi pi^H / kappa) / lambda. The coefficient update needs 1/kappa, which is lambda y. The values
of d_k are 299,593, 139,810, 67,650, 33,288 and 16,513 for k = 3 to 7. Each is the sum of 2^(21 - j k)
over j >= 1 with j k <= 21, so the rounding of p d_k is the only error of P/lambda.

The growth term needs no separate saturation. Every field of P is 20 bits, so abs(p_f) <= 2^19, and
d_k is at most 299,593 (k = 3). The product is then at most 2^19 x 299,593 < 2^37.2 in magnitude, and
rnd(p_f d_k, 21) lies within +-74,898, far inside the 20-bit range of +-524,287. Even a 19-bit d_k of
2^19 - 1 would keep it below 2^17. Only the sum p_f + rnd(p_f d_k, 21) can reach the limit of sat.

Bound on P
^^^^^^^^^^

In a direction that x never excites, P grows by 1/lambda a sample. A field-wise saturation would make P
indefinite, so we bound it as a matrix:

- Ceiling. When a diagonal has reached 6.0 (skip = 1), the whole update runs with lambda = 1, so no
  entry grows. Below 6.0 one growth step reaches at most 6.0 x 8/7 = 6.86, under the field limit of 8.
  A diagonal never rises during a skip step, because pi pi^H / kappa has non-negative diagonals.
- Floor. The diagonals are held at 1 LSB or more. Rounding can otherwise take a nearly singular
  direction to zero or below.
- Cross clamp. After the diagonals are final, with m = p12r^2 + p12i^2 and n = p11 p22, p12 is kept when
  m < n. Otherwise both of its fields are divided by 2 when m < 4 n, by 4 when m < 16 n, and set to 0
  otherwise. The division truncates toward zero (sign(v) floor(abs(v) / 2^j)), so abs(p12) can only
  shrink and the result always satisfies m < n. Rounding here could break that condition.
- Kappa floor. kappa is at least lambda, because a negative xpi (from rounding in pi) counts as 0.

After every iteration p11 > 0, p22 > 0 and p12r^2 + p12i^2 < p11 p22, so P is positive definite, and
kappa >= lambda > 0. The clamp and the floor act only on a P that is already nearly singular or
indefinite, which we have not seen from channel data. The unit testbench reaches them from start states
written into the state SRAM. Note that the growth of an entry below 2^(k-1) LSB is lost in the rounding
of p d_k, so a P that has collapsed to the floor recovers only through a restart.

The diagonals stay below 6.86 and abs(p12) below their geometric mean, so each field of pi stays under
17 and xpi under 55. Any 20-bit start state, even one that breaks the bound, keeps the fields of pi under
24 and kappa under 97, so the widths above hold for every word that the state store can return. With
skip = 1 in steady state (a static UE keeps its unexcited direction at the ceiling), the excited
direction keeps a growing memory. The model tests show the prediction error of static and
constant-Doppler UEs staying more than 30 dB under the channel over 22 visits at k = 3 and k = 7.

Reciprocal
^^^^^^^^^^

The input is u, an unsigned integer with LSB 2^-(25+k) and value in [lambda^2, 2^7), which puts its
leading one at bit b = 24 + k to 31 + k.

#. Normalisation: b = position of the leading one, E = b - 25 - k (from -1 to 6), and the mantissa
   m = floor(u / 2^(b-19)), 20 bits with bit 19 set (m 2^-19 in [1, 2)).
#. Seed: i = bits 18:12 of m, y0 = SEED[i], where

       SEED[i] = round(2^18 / (257 + 2 i)),  i = 0..127

   the reciprocal of the midpoint of the interval, LSB 2^-10. SEED[0] = 1020 and SEED[127] = 513.
#. One Newton-Raphson step with defined truncations:

   - t = m y0 (LSB 2^-29, t < 2^30)
   - z = floor((2^30 - 1 - t) / 2^10), 20 bits, LSB 2^-19 (the ones' complement of t, so no adder)
   - y = floor(y0 z / 2^11), 19 bits, LSB 2^-18

The result is 1/u = y 2^-18 2^-E. Over every mantissa, 2^-18 y m 2^-19 lies in (1 - 2.4e-5, 1], and
the truncation of u to m adds at most 2^-19, so the relative error is below 2.4e-5 (2^-15.3) over the
whole input range. The model test checks all 2^19 mantissas and random inputs at every k.

Error power
^^^^^^^^^^^

errpow is the first-order average, with the forgetting exponent of the UE, of the a priori error power
er^2 + ei^2 of each sample, taken before the coefficients are updated. It leaves the engine as
``rls_out_errpow`` with LSB 2^-20 and saturates at 2^20 - 1. A UE starts from 0.25 (raw 2^18), which
makes the Gram scaling cautious until the fit has converged.

Initial state and state priority
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The initial state is w1 = w2 = 0, p11 = p22 = 4.0 (raw 262,144), p12 = 0 and errpow = 0.25 (raw 262,144).
A UE starts from:

#. the initial state when its ``restart`` bit is set,
#. otherwise the final state of the UE before (the previous UE that the engine handled since reset)
   when that UE has the same ``ue_index``, which counts as valid,
#. otherwise the stored word when the UE's valid bit is set,
#. otherwise the initial state.

Reset clears the 256-bit valid map and forgets the UE before, and no SRAM sweep is needed. Every UE that
the engine takes is written back at the end of its 64 iterations, and its valid bit is set.

State store
^^^^^^^^^^^

``state_store`` holds three ``sram_256x64`` words at address ``ue_index`` and the valid map. A UE's
state packs into them as follows (unused bits are written 0):

======  =========================================================================
Word    Bits
======  =========================================================================
0       63:48 w2 imag, 47:32 w2 real, 31:16 w1 imag, 15:0 w1 real (as ``rls_out_w``)
1       63:60 zero, 59:40 errpow, 39:20 p22, 19:0 p11
2       63:40 zero, 39:20 p12 imag, 19:0 p12 real
======  =========================================================================

==================  =====  ======================================================================
Port                Dir    Meaning
==================  =====  ======================================================================
``rd_en``           in     read the three words and the valid bit at ``addr``
``wr_en``           in     write ``wdata`` at ``addr`` and set its valid bit
``addr[7:0]``       in     ``ue_index``
``wdata[191:0]``    in     words 2, 1, 0 from the top
``rdata[191:0]``    out    the words read, in the cycle after ``rd_en``
``rd_valid``        out    the valid bit read, in the cycle after ``rd_en``
==================  =====  ======================================================================

The engine does not assert ``rd_en`` and ``wr_en`` in the same cycle, so the single-port macros are
never read and written at once.

Loop schedule
^^^^^^^^^^^^^

The datapath has two pools of multipliers, four "X" multipliers of 21 x 12 bits for products with a
sample or with the reciprocal seed, and four "W" multipliers of 24 x 20 bits for the rest. Each
multiplier has a product register and takes its operands through an AND-OR selector driven by a
one-hot copy of the step register. A sample takes 15 steps, from the cycle that first reads the P
registers (step 0) to the cycle whose end writes the clamped cross term (step 14). The next sample
starts with step 0 in the cycle after, so the loop is 15 cycles, two under the budget of 17.

====  ==========================================  ============================================  =====================================================
Step  X multipliers 0-3                           W multipliers 0-3                             Adders and registers written at the end of the step
====  ==========================================  ============================================  =====================================================
0     p11 x1r, p12r x2r, p12i x2i, p11 x1i        p11 d_k, p22 d_k, p12r d_k, p12i d_k          skip
1     p12r x2i, p12i x2r, p12r x1r, p12i x1i                                                    pi1r
2     p22 x2r, p12r x1i, p12i x1r, p22 x2i        pi1r^2                                        pi1i, P replaced by P/lambda
3     x1r pi1r, x1i pi1i, w1r x1i, w1i x1r        -, pi1i^2                                     pi2r, pi2i
4     x2r pi2r, x2i pi2i, w2r x2i, w2i x2r        -, -, pi2r^2, pi2i^2                          Q11, first half of xpi and of ei
5     -, -, w1r x1r, w1i x1i                      pi1r pi2r, pi1i pi2i, pi1i pi2r, pi1r pi2i    Q22, xpi, ei
6     -, -, w2r x2r, w2i x2i                                                                    Q12r, Q12i, u, first half of er
7                                                                                               m, E, er
8                                                 pi1r er, pi1i ei, pi1i er, pi1r ei            y0, Qn11, Qn22
9     m y0                                        pi2r er, pi2i ei, pi2i er, pi2r ei            v1, Qn12r, Qn12i
10    y0 z                                        er^2, ei^2                                    v2, vn1
11                                                y Qn11, y Qn22, y Qn12r, y Qn12i              vn2, pe, yw
12                                                yw vn1r, yw vn1i, yw vn2r, yw vn2i            P' before the clamp, into the P registers, errpow
13                                                p12r'^2, p12i'^2, p11' p22'                   w, history read issued
14                                                                                              cross clamp into p12, samples of the next sample
====  ==========================================  ============================================  =====================================================

The critical chain is P, pi, xpi, u, m, y0, t, y, y Qn, P' and the clamp. We compute pi pi^H, pi e*
and er^2 + ei^2 while the reciprocal runs, and y fans out to the four W multipliers in step 11 and yw in
step 12. The P registers hold P in steps 0 to 2, P/lambda in steps 3 to 12 and P' after that, and
skip is kept in a register from step 0 because P/lambda can cross the ceiling. Two normalisers form Qn
in steps 8 and 9 and vn in steps 10 and 11. The history read for sample n + 1 is issued in step 13 of
sample n, and its data is registered straight into the sample registers at the end of step 14, since the
samples of sample n are last used in step 6.

Every register group of the loop takes a gated clock that runs only in the steps that load it (27
``clock_gate`` instances, test enable on ``scan_en``), so no flop of the loop needs an enable
multiplexer. The state registers keep their value while their gates are closed, which the same-index
path relies on.

UE sequence and cycle count
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The engine takes banks in the order 0, 1, 0, 1 with a separate pointer. A UE passes these cycles:

==========  ====================================================================================
Cycle       Action
==========  ====================================================================================
T           ``bank_full`` of the pointed bank is seen, and the start-state source is decided
            (restart, same ``ue_index`` as the UE before, or the state store)
T + 1       ``bank_take`` pulse, state store read (skipped for restart or the same index), history
            read of element 0
T + 2       state registers loaded (initial state, the read words or kept), samples captured
T + 3       step 0 of sample 0
T + 962     step 14 of sample 63, the final state is in the registers
T + 963     state words written back and valid bit set. When the result registers are free, they are
            loaded, and the next pointed bank is taken if it is full (this cycle is the next T)
==========  ====================================================================================

In steady state a UE therefore takes 963 cycles from one take to the next, against the budget of
1,120. The state of the next UE is loaded in the two cycles after the write-back. A UE with the same
``ue_index`` as the one before keeps the final state in the registers, which is the forwarding path,
and the write-back of the UE before still happens.

The predictor may stall. The engine loads the result registers only when ``rls_out_valid`` is low or is
being taken in that cycle, so it holds a result until it has been taken and never writes over it. While
the result registers are full, the engine waits after the write-back with the final state in its
registers. It takes no bank and starts no UE until the result has gone.

The context word of the result is copied from ``bank_ctx0`` or ``bank_ctx1`` of the UE's bank when the
result registers load. The engine itself keeps only ``ue_index`` and ``forget_k``. This relies on the
intake holding a bank's context word until the predictor has released the bank, which happens only after
the predictor has taken the result.

Ports
^^^^^

========================  =====  ====================================================================
Port                      Dir    Meaning
========================  =====  ====================================================================
``bank_full[1:0]``        in     bank holds a complete UE, from the intake
``bank_ctx0[89:0]``       in     context word of bank 0, held until the bank is released
``bank_ctx1[89:0]``       in     context word of bank 1, held until the bank is released
``bank_take[1:0]``        out    one-cycle pulse, the engine owns the bank from here on
``rls_rd_en``             out    history read port A request
``rls_rd_bank``           out    bank of the read
``rls_rd_addr[7:0]``      out    element of the read
``rls_rd_data[95:0]``     in     {h2, h1, h0} as {Q16, I16}, the cycle after ``rls_rd_en``
``rls_out_valid``         out    result valid, held until taken
``rls_out_ready``         in     the predictor takes the result
``rls_out_bank``          out    bank of the UE, passed on to the predictor
``rls_out_ctx[89:0]``     out    context word of the UE
``rls_out_w[63:0]``       out    {w2 imag, w2 real, w1 imag, w1 real}, each Q2.14
``rls_out_errpow[19:0]``  out    a priori error power, LSB 2^-20
``scan_en``               in     test enable of the clock gates
========================  =====  ====================================================================

Every output comes from a register. After reset no output is active, and the engine takes a bank at the
earliest in the first cycle after reset has ended.

Bit-slice registers
^^^^^^^^^^^^^^^^^^^

These registers of ``rls_engine`` are placed in bit order (bit 0 first) at a constant pitch. The state
registers come first, in the order listed, and then the loop pipeline.

======================================================  =====  ===========================================
Registers (instance path below ``rls_engine``)          Width  Content
======================================================  =====  ===========================================
``p11_q``, ``p22_q``, ``p12_re_q``, ``p12_im_q``        20     P, P/lambda, P'
``w1_re_q``, ``w1_im_q``, ``w2_re_q``, ``w2_im_q``      16     coefficients
``errpow_q``                                            20     error power
``x1_re_q``, ``x1_im_q``, ``x2_re_q``, ``x2_im_q``      12     regression sample x
``d_re_q``, ``d_im_q``                                  12     desired sample d
``xprod0_q`` to ``xprod3_q``                            33     X multiplier products
``wprod0_q`` to ``wprod3_q``                            44     W multiplier products
``hold_a_q``, ``hold_b_q``                              35     partial sums of pi and e
``pi1_re_q``, ``pi1_im_q``, ``pi2_re_q``, ``pi2_im_q``  20     P x
``e_re_q``, ``e_im_q``                                  20     a priori error
``xpi_acc_q``, ``xpi_q``                                34     x^H pi
``u_q``                                                 39     reciprocal input
``mant_q``                                              20     mantissa m
``expo_q``                                              3      E + 1
``seed_q``                                              10     seed y0
``yw_q``                                                19     lambda y
``acc0_q`` to ``acc3_q``                                41     pi pi^H, then pi e*
``qn11_q``, ``qn22_q``, ``qn12_re_q``, ``qn12_im_q``    24     Qn
``vn1_re_q``, ``vn1_im_q``, ``vn2_re_q``, ``vn2_im_q``  24     vn
``power_q``                                             20     pe
======================================================  =====  ===========================================

Verification
^^^^^^^^^^^^

``model/test_rls.py`` covers the bound on P (static and constant-Doppler UEs over 22 visits at k = 3
and k = 7, checked after every sample for a positive definite P and kappa >= lambda, and the prediction
error after each visit), a weak channel, a silent one and full-scale noise, the cross clamp, the start
state priority (the same index twice after reset with and without restart, three times, the valid bit
across a reset) and the reciprocal over its whole input range.

``tests/unit/rls_engine_tb.sv`` runs 18 UEs from ``tests/unit/rls_vectors.py`` through the RTL and
compares every result and every state word written back with the model. The UEs cover restart, the same
index up to five times in a row, a reset between UEs, k = 3 to 7, silent, weak and full-scale channels,
junk above bit 11 of the samples, and three start states written into the state SRAM that reach the
cross clamp (all four branches), the diagonal floor and a negative xpi. The testbench also checks the
read order of the history, the bank hand-over, that no state store read meets a write, and the
take-to-take interval (963 cycles), with the predictor ready always, at random, and stalled for 3,000
cycles after each result.
