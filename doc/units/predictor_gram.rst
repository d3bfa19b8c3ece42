.. _predictor-gram:

Predictor and Gram
~~~~~~~~~~~~~~~~~~

The predictor applies a UE's final RLS coefficients to all 256 elements of its bank and streams the
predicted channel, one element a cycle, to ``gram``. The Gram unit forms one 4x4 Hermitian matrix per
group of four subbands, scales the four matrices by the reciprocal of the noise plus prediction-error
variance and holds the result in one of two buffers for the evaluator. Both units are in ``model/``
as ``predictor.py`` and ``gram.py``, and the RTL matches them bit for bit.

Predictor arithmetic
^^^^^^^^^^^^^^^^^^^^

The RLS fit is d = w^H x with x = [h1, h0], so the prediction one occasion ahead uses the same
convention on the two newest occasions:

    h3 = conj(w1) h2 + conj(w2) h1

Written out in real parts, with w in Q2.14 and h in Q1.11:

    Re h3 = w1i h2i + w1q h2q + w2i h1i + w2q h1q

    Im h3 = w1i h2q - w1q h2i + w2i h1q - w2q h1i

Each product is 16 x 12 bits and has 28 bits (LSB 2^-25). The four products of a part are summed
exactly in 30 bits, and the sum is then rounded once, half to even, by 14 bits and saturated to 12 bits
(Q1.11). Leaving out the conjugate gives a1 h2 + a2 h1, which for a pure Doppler channel turns the wrong
way and predicts worse than holding h2. The model test shows both.

Predictor pipeline
^^^^^^^^^^^^^^^^^^

The predictor takes a UE from the RLS engine when it is idle (``rls_out_ready`` is a register, high
only when no UE is in the predictor and after reset has ended). It keeps the bank, the coefficients, the
context word and the error power in registers until the UE's last element has left, and only then
raises ``rls_out_ready`` again. The coefficients are held twice, one copy for the real and one for the
imaginary products, which halves the fan-out at the start of each multiply.

The read of the bank runs on credits. The read request is a register, and a read is issued only while
the output FIFO has a free slot that no earlier read has reserved. The MAC pipeline therefore never
stalls, ``pred_ready`` reaches no SRAM pin, and the SRAM data is always captured in the cycle after the
read.

========  ==========================================================================================
Cycle     Step (cycle 0 is the ``rls_out`` handshake, no back-pressure)
========  ==========================================================================================
0         handshake, UE registers load
1         first read decided (credit available)
2         ``pred_rd_en`` with address 0
3         SRAM data on ``pred_rd_data``, captured in the tap registers
4         eight products (``prod_*``)
5         pair sums (``sum_*``)
6         full sums (``acc_re``, ``acc_im``)
7         rounding and saturation, written into the FIFO
8         ``pred_valid`` and ``pred_first`` with element 0
8 + e     element e, so ``pred_last`` in cycle 263
259       ``bank_release`` pulse (the read of element 255 was in cycle 257)
264       ``rls_out_ready`` high again
========  ==========================================================================================

A UE therefore occupies the predictor for 264 cycles when ``pred_ready`` stays high. The FIFO holds
8 elements and a credit is held for 7 cycles from the read decision to the FIFO pop, so the reads run at
one a cycle without back-pressure. When ``pred_ready`` is low, the reads stop once 8 elements are in
flight or waiting. The bank is released in the cycle after the data of element 255 was captured, so
the intake can write it from cycle 260 on, three cycles after the last read.

Gram accumulation
^^^^^^^^^^^^^^^^^

Element e = {subband, rx, port} arrives in order, so four consecutive elements form one row
H_s[r][0..3] and 16 consecutive rows form one group (subbands 4g to 4g+3). For each group

    G_pq = sum over s and r of conj(H_s[r][p]) H_s[r][q]

with Re = ai bi + aq bq and Im = ai bq - aq bi for a = H[r][p], b = H[r][q]. We keep the four diagonals
and the six upper off-diagonals in the field order of ``gram_matrix``. Products of Q1.11 samples are
Q2.22 (24 bits), a real or imaginary part of one row's term is 25 bits, and the sum of 16 rows is
held without loss in 29-bit accumulators (the largest value, 2^27, is a diagonal of full-scale samples).

A complete row is copied into the row registers and its ten complex products are formed over the next
four cycles by eight 12 x 12 multipliers. The operands of each phase are selected and registered
(``op_x*``, ``op_y*``) one cycle before the multiply, so that every multiply starts from a flop. Each
cycle (phase) gives four real terms, one per accumulator lane, and the field index of a term is
4 x phase + lane:

=====  ====================  ====================  ====================  ====================
Phase  Lane 0                Lane 1                Lane 2                Lane 3
=====  ====================  ====================  ====================  ====================
0      G00                   G11                   G22                   G33
1      Re G01                Im G01                Re G02                Im G02
2      Re G03                Im G03                Re G12                Im G12
3      Re G13                Im G13                Re G23                Im G23
=====  ====================  ====================  ====================  ====================

Each lane holds its four accumulators as a ring that rotates once a phase, so one adder per lane serves
all four. The first row of a group loads instead of adding. One cycle after the last phase of a group's
last row the 16 sums are copied into a snapshot register, from which the scaler takes one a cycle while
the next group accumulates. Rows arrive at most one every four cycles and groups at most one every 64,
so neither the phases nor the snapshot can be overrun.

Sigma2 and its reciprocal
^^^^^^^^^^^^^^^^^^^^^^^^^

The scale divides by the noise plus the a priori prediction-error power of the UE, both with LSB 2^-20:

    sigma2 = max(noise_var + errpow, 1)

``noise_var`` is bits 24:9 of the context word and ``errpow`` comes with ``pred_first``, so sigma2 is
known at the UE's first element and the reciprocal is ready long before the first group ends. sigma2 has
21 bits (at most 2^16 - 1 + 2^20 - 1). We normalise and divide exactly:

    L = position of the leading one of sigma2 (0 to 20)

    m = sigma2 x 2^(20 - L), so 2^20 <= m < 2^21

    R = floor((2^45 - 1) / m)

R has 25 bits with its top bit set (2^24 < R <= 2^25 - 1), and R / 2^(25 + L) approximates 1 / sigma2
from below with a relative error under 2^-24. The numerator is 2^45 - 1 rather than 2^45 so that
m = 2^20 still gives a 25-bit result.

The hardware captures ``noise_var`` and ``errpow`` at the first element, adds them in the next cycle,
shifts sigma2 left until bit 20 is set (at most 20 cycles) and then runs a restoring divider for 25
cycles. The remainder starts at 2^20 - 1, each step doubles it and adds one, and subtracts m when the
result is at least m, which gives one quotient bit. The reciprocal reaches its result register at most
47 cycles after the first element, while the first group's snapshot comes at least 70 cycles after it.
The result register changes only when the last quotient bit is known, so the previous UE's reciprocal
stays valid while the next one is formed.

Scaling
^^^^^^^

A Gram sum G (LSB 2^-22) divided by sigma2 (LSB 2^-20) is G x 2^-2 / sigma2. Legal inputs take this
from 0 to 2^25 (a diagonal of 32 over sigma2 at its floor of 2^-20), which a 35-bit field at LSB 2^-8
holds. Each group also carries a shift of one bit. With b the bit length of the group's largest
diagonal sum (0 to 28, taken from the OR of the four diagonals, which are never negative), the group's
shift is

    e = max(0, b - L - 27),   0 <= e <= 1

and its fields, in Q27.8 of Gs / 2^e, are

    field = round_half_even(G x R x 2^-(19 + L + e))

No sum G of the group exceeds 2^b in magnitude and R is below 2^25, so every field is at most 2^33 in
magnitude and no field saturates. The product G x R is formed in full (29 x 25 bits, as four partial
products with 7, 6, 6 and 6 bits of R, summed in the next stage), is shifted right by L + e (at most 21)
with the shifted-out bits kept as a sticky bit, and is rounded by the remaining 19 bits. The saturation
to 35 bits stays in the hardware and in the model, which asserts that a Gram from a channel never
reaches it. No 29-bit sum reaches it, even at e = 0. The evaluator scores each group on its own fields
and shift (:ref:`evaluator`, section Metric).

A group takes e = 1 only when b = 28 and L = 0, that is at sigma2 = 2^-20 with a diagonal sum of 2^27,
which is a port at -2048 - 2048j on all 16 rows of the group. Its fields are then at most 2^32. In the
block this does not occur, because the RLS error power starts at 2^18 and never falls below 2^(k - 1)
(the half-to-even rounding of its update keeps it there), so sigma2 is at least 4 and every group takes
e = 0. The Gram testbench reaches e = 1 through ``pred_errpow``.

Before rounding the value is G x 2^(6 - e) / sigma2 times R sigma2 / 2^(25 + L), a factor less than 1
by under 2^-24 and the same for every field of the UE. A field is thus within half an LSB of the
quotient times that factor, and within half an LSB plus a relative 2^-24 of the exact quotient, which at
the largest fields is up to 2^9 LSBs. The common factor moves log2 det(I + W^H Gs W) by less than
2^-21 bits, so only the half LSB of each field matters to the evaluator. In Gs that LSB is 2^(e - 8).
The reciprocal, its shift and the group's e are copied into the scaler when a snapshot is taken, and the
scaler uses only that copy.

Double buffer
^^^^^^^^^^^^^

The scaled fields enter a staging buffer, which is a shift register of 64 fields of 35 bits (2,240 bits).
Every write shifts the whole buffer down by one field and puts the new field on top, so after the 64th
write (group 0 field 0 first, group 3 field 15 last) field i of group g sits in bits 560 g + 35 i + 34 :
560 g + 35 i. Each group's shift e (one bit) enters a 4-bit shift register of its own with the group's
last field, so group g's shift ends in bit g. Once the staging buffer is complete and the output buffer
is free, it is copied whole into the output buffer in one cycle, and the output buffer drives
``gram_matrix``, ``gram_shift`` and ``gram_ctx`` directly. With two buffers the evaluator reads
UE n from the output buffer while UE n+1 is written into the staging buffer, and no multiplexer sits
between the buffers and the lanes.

Each buffer has a separate ``clock_gate`` with ``test_enable`` from ``scan_en``. The staging gate opens
for a field write or for the load of its context word at the UE's first element, and the output gate
opens for the copy. The context load also shifts the staging buffer once, which is harmless because the
UE's 64 writes follow and fill every field.

The buffer flags follow these rules:

* The staging buffer is busy from a UE's first element to its 64th field write, then full until it is
  copied.
* The copy happens in the first cycle in which the staging buffer is full and the output buffer is empty
  or being released by ``gram_release`` in that cycle.
* ``gram_valid`` is the full flag of the output buffer. A ``gram_release`` while ``gram_valid`` is low
  is ignored. After a release ``gram_valid`` can stay high, and then shows the next UE.

Stall rules
^^^^^^^^^^^

``pred_ready`` is high inside a UE, from the first element to the last. Between UEs it is high only
while the staging buffer is neither busy nor full. The next UE therefore waits while the previous UE's
last group is still being scaled (25 cycles after its last element) and while the output buffer holds an
unreleased UE and the staging buffer holds the one behind it. A UE once started is never stalled, which
keeps the row and group spacing that the accumulators and the snapshot rely on.

=============================================  ======================================
Event (f is the UE's first element, no gaps)   Cycle
=============================================  ======================================
``noise_var`` and ``errpow`` captured          end of f
reciprocal in its result register              at most f + 47
group g snapshot taken                         end of f + 64 g + 70
field writes of group g                        ends of f + 64 g + 74 to f + 64 g + 89
64th field write                               end of f + 281
copy (output buffer free)                      end of f + 282
``gram_valid``                                 f + 283
next UE's first element accepted               f + 283 at the earliest
=============================================  ======================================

A UE thus occupies the Gram unit for 283 cycles from its first element, against 1,120 available.

Ports
^^^^^

``predictor``:

=======================  =====  =====  =========================================================
Port                     Dir    Width  Meaning
=======================  =====  =====  =========================================================
``rls_out_valid``        in     1      a UE's final coefficients are offered
``rls_out_ready``        out    1      the predictor is idle (register)
``rls_out_bank``         in     1      bank that holds the UE
``rls_out_ctx``          in     90     context word
``rls_out_w``            in     64     {w2_q, w2_i, w1_q, w1_i}, Q2.14
``rls_out_errpow``       in     20     a priori error power, LSB 2^-20
``pred_rd_en``           out    1      read request, port B of the history buffer (register)
``pred_rd_bank``         out    1      bank of the read
``pred_rd_addr``         out    8      element
``pred_rd_data``         in     64     {h2, h1}, each {Q16, I16}, one cycle after the read
``bank_release``         out    2      one-cycle pulse per bank after its 256th read
``pred_valid``           out    1      a predicted element is offered
``pred_ready``           in     1      gram takes it
``pred_first``           out    1      element 0
``pred_last``            out    1      element 255
``pred_sample``          out    24     {Q[11:0], I[11:0]}, Q1.11
``pred_ctx``             out    90     context word, valid with ``pred_first``
``pred_errpow``          out    20     error power, valid with ``pred_first``
=======================  =====  =====  =========================================================

``gram`` has the ``pred_*`` ports as inputs (``pred_ready`` as output) and:

=======================  =====  =====  =========================================================
Port                     Dir    Width  Meaning
=======================  =====  =====  =========================================================
``scan_en``              in     1      test enable of the two buffer clock gates
``gram_valid``           out    1      the output buffer is full (register)
``gram_ctx``             out    90     its context word (register)
``gram_matrix``          out    2240   four groups of 16 signed Q27.8 fields, group g in bits
                                       560 g + 559 : 560 g, field i in 35 i + 34 : 35 i (register)
``gram_shift``           out    4      shift e of each group, group g in bit g (register)
``gram_release``         in     1      one-cycle pulse, the evaluator is done with the buffer
``pred_ready``           out    1      from registers through two gates
=======================  =====  =====  =========================================================

Field order inside a group: G00, G11, G22, G33, Re G01, Im G01, Re G02, Im G02, Re G03, Im G03,
Re G12, Im G12, Re G13, Im G13, Re G23, Im G23.

Bit-slice registers
^^^^^^^^^^^^^^^^^^^

The flow places these registers in bit order at a constant pitch, one slice per register, bit 0 first,
and the registers of a row of the table in the order listed.

======================================================================  =====  ===============================
Instance path below the unit                                            Width  Contents
======================================================================  =====  ===============================
``u_predictor/tap_h1_i``, ``tap_h1_q``, ``tap_h2_i``, ``tap_h2_q``      12     SRAM data of the element
``u_predictor/prod_re0`` to ``prod_re3``                                28     products of the real part
``u_predictor/prod_im0`` to ``prod_im3``                                28     products of the imaginary part
``u_predictor/sum_re0``, ``sum_re1``, ``sum_im0``, ``sum_im1``          29     pair sums
``u_predictor/acc_re``, ``acc_im``                                      30     full sums before rounding
``u_gram/u_rows/op_x0``, ``op_y0``, ... ``op_x7``, ``op_y7``            12     multiplier operands
``u_gram/u_rows/prod0`` to ``prod7``                                    24     row products
``u_gram/u_rows/acc0_0``, ``acc0_1``, ... ``acc3_3``                    29     accumulators
                                                                               ``acc<lane>_<slot>``
======================================================================  =====  ===============================

Unit testbenches
^^^^^^^^^^^^^^^^

``tests/unit/predictor_tb.sv`` and ``tests/unit/gram_tb.sv`` are self-checking and read vectors that
``tests/unit/predictor_vectors.py`` and ``tests/unit/gram_vectors.py`` write from the model into a
folder given on their command line (the benches take it as ``+vectors=DIR``). Both benches compare
every output bit for bit, with random back-pressure and gaps from ``+seed=N``, and end with
``BENCH PASS``.

* The predictor bench serves port B as the SRAM does (data unknown after a cycle without a read), fills
  a bank only after its release, and checks that every read is of a bank that the predictor owns, that
  each release follows exactly 256 reads, and the context and error power on each first element. Its
  vectors include saturating coefficients and samples with junk above bit 11.
* The Gram bench holds ``gram_release`` back for long stretches, so that both buffers fill, checks
  ``pred_ready`` in every cycle against the stall rule above, sends stray releases while ``gram_valid``
  is low, and includes vectors with saturated entries, sigma2 at its floor and at its largest value, and
  entries that round from an exact half and from a half with a sticky bit.
