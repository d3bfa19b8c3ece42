Interface
=========

``boldo_rsel`` has an AXI4-Stream slave for the channel snapshots, an AXI4-Stream master for the
results, an AXI4-Lite slave for configuration and status, two clocks, two resets and the scan
ports. The stream ports run on ``clk``, the AXI4-Lite port on ``cfg_clk``. ``cfg_clk`` has twice the
period of ``clk`` and its rising edges coincide with every second rising edge of ``clk``. Every
figure below counts rising edges of the named clock.

Every data and handshake port is registered at the boundary. Inputs go to a flop with no logic in
front of it, and outputs come straight from a flop. The exceptions are ``m_axis_tready``,
``s_axil_bready`` and ``s_axil_rready``, which select the load of their channel's output register
and the pop of its queue in the same cycle, so that a ready held high takes each beat once.

Ports
-----

The reset value is the value from the first edge at which the port's domain is held in reset (see
`Resets`_) until it leaves reset. ``x`` means the port carries no meaning while its valid is low.

==================  =====  =====  =========  ======  ==============================================
Port                Width  Dir    Clock      Reset   Meaning
==================  =====  =====  =========  ======  ==============================================
``clk``             1      in     \-         \-      core clock, 941 ps
``cfg_clk``         1      in     \-         \-      configuration clock, 1,882 ps
``rst_n``           1      in     async      \-      core reset, active low
``cfg_rst_n``       1      in     async      \-      configuration reset, active low
``scan_en``         1      in     ``clk``    \-      scan shift enable, 0 in functional mode
``scan_in``         16     in     ``clk``    \-      scan chain inputs, unused until stitching
``scan_out``        16     out    ``clk``    0       scan chain outputs, tied low until stitching
``s_axis_tdata``    96     in     ``clk``    \-      one channel element at three occasions
``s_axis_tuser``    27     in     ``clk``    \-      UE attributes, sampled on a UE's first beat
``s_axis_tvalid``   1      in     ``clk``    \-      beat valid
``s_axis_tlast``    1      in     ``clk``    \-      last beat of a UE (beat 255)
``s_axis_tready``   1      out    ``clk``    0       intake accepts a beat
``m_axis_tdata``    64     out    ``clk``    x       one result per UE
``m_axis_tvalid``   1      out    ``clk``    0       result valid
``m_axis_tlast``    1      out    ``clk``    0       1 with every result beat
``m_axis_tready``   1      in     ``clk``    \-      consumer accepts the result
``s_axil_awaddr``   8      in     cfg_clk    \-      write byte address, bits 1:0 ignored
``s_axil_awvalid``  1      in     cfg_clk    \-      write address valid
``s_axil_awready``  1      out    cfg_clk    0       write address accepted (one-cycle pulse)
``s_axil_wdata``    32     in     cfg_clk    \-      write data
``s_axil_wstrb``    4      in     cfg_clk    \-      byte enables of the write data
``s_axil_wvalid``   1      in     cfg_clk    \-      write data valid
``s_axil_wready``   1      out    cfg_clk    0       write data accepted (one-cycle pulse)
``s_axil_bresp``    2      out    cfg_clk    OKAY    write response, OKAY or SLVERR
``s_axil_bvalid``   1      out    cfg_clk    0       write response valid
``s_axil_bready``   1      in     cfg_clk    \-      master accepts the write response
``s_axil_araddr``   8      in     cfg_clk    \-      read byte address, bits 1:0 ignored
``s_axil_arvalid``  1      in     cfg_clk    \-      read address valid
``s_axil_arready``  1      out    cfg_clk    0       read address accepted (one-cycle pulse)
``s_axil_rdata``    32     out    cfg_clk    0       read data
``s_axil_rresp``    2      out    cfg_clk    OKAY    read response, OKAY or SLVERR
``s_axil_rvalid``   1      out    cfg_clk    0       read data valid
``s_axil_rready``   1      in     cfg_clk    \-      master accepts the read data
==================  =====  =====  =========  ======  ==============================================

Intake stream
-------------

A UE is 256 beats in element order. Beat e carries element e = {subband[3:0], rx[1:0], port[1:0]}.

=========  =========================================================================
Bits       ``s_axis_tdata`` field
=========  =========================================================================
95:80      occasion 2 (newest), Q, Q1.11 sign-extended to 16 bits
79:64      occasion 2, I
63:48      occasion 1, Q
47:32      occasion 1, I
31:16      occasion 0 (oldest), Q
15:0       occasion 0, I
=========  =========================================================================

The design uses bits 11:0 of each 16-bit field and ignores the sign extension.

=========  ==============  ================================================================
Bits       Field           Meaning
=========  ==============  ================================================================
7:0        ue_index        RLS state index of the UE
23:8       noise_var       noise variance, unsigned, value = noise_var x 2^-20
25:24      coherence       0 nonCoherent, 1 partialAndNonCoherent, 2 fullyAndPartialAndNonCoherent,
                           3 reserved (see `Context capture`_: as 0 up to release 3.1, no
                           allowed candidate in releases 3.2 and 4.0)
26         restart         start the UE from the initial RLS state
=========  ==============  ================================================================

``s_axis_tuser`` is read on the first beat of a UE only. On later beats it is ignored.

Framing
~~~~~~~

The intake counts accepted beats from 0. The count restarts at 0 after every beat with
``s_axis_tlast`` set, after a dropped frame and after a core reset. It does not depend on
``s_axis_tuser`` or on gaps in ``s_axis_tvalid``.

* A beat with TLAST at count 255 ends a good UE. The UE is processed and ``UE_COUNT`` is incremented.
* A beat with TLAST at a count below 255 ends a short frame. The frame is dropped and ``DROP_COUNT``
  is incremented once. A one-beat frame (TLAST on its first beat) is dropped the same way.
* A beat at count 255 without TLAST makes the frame too long. The frame is dropped and
  ``DROP_COUNT`` is incremented once at that beat. Every following beat up to and including the next
  beat with TLAST is discarded without being counted again, and the count restarts after it.

A dropped frame writes no RLS state back and produces no result. Dropped frames on consecutive
cycles are each counted. ``DROP_COUNT`` saturates at 65,535 and ``UE_COUNT`` wraps.

There is no discard after a reset. A frame that a core reset cuts loses the beats before the reset,
so the rest of it arrives as a frame with TLAST before count 255 and is dropped. The first complete
UE after any reset is processed.

Context capture
~~~~~~~~~~~~~~~

Each UE carries a context word from its first accepted beat to its result. It holds ``ue_index``,
``restart`` and ``noise_var`` from TUSER, the ``FORGET`` register value and the effective candidate
mask, which is the ``MASK_LO``/``MASK_HI`` value AND the coherence mask of the UE's coherence code.

======================  ===============================================  ==============
Coherence code          Allowed candidates c                             Count
======================  ===============================================  ==============
0                       0-3, 28-33, 50, 57                               12
1                       0-11, 28-41, 50-52, 57-59                        32
2                       0-61                                             62
3, up to release 3.1    0-3, 28-33, 50, 57 (as code 0)                   12
3, releases 3.2, 4.0    none                                             0
======================  ===============================================  ==============

In releases 3.2 and 4.0 the coherence mask of code 3 is 0, so the effective mask of such a UE is 0 whatever
``MASK_LO`` and ``MASK_HI`` hold, and its result beat is its ``ue_index`` with every other field 0,
exactly as for a UE whose register mask leaves no candidate (see `Result stream`_). The UE is otherwise
processed as before: it is counted in ``UE_COUNT`` and ``RESULT_COUNT``, its RLS state is written back
and its result leaves in order. The code is read from the first beat only, as every TUSER field.

Candidate c is rank 1 TPMI c for c = 0 to 27, rank 2 TPMI c-28 for 28 to 49, rank 3 TPMI c-50 for
50 to 56 and rank 4 TPMI c-57 for 57 to 61.

The registers are sampled at the edge that accepts the beat. A write takes effect at the
``cfg_clk`` edge at which its BVALID rises. A UE whose first beat is accepted at a later ``clk``
edge uses the new value, which covers every UE whose first beat is accepted after the B
handshake. A UE whose first beat was accepted at that edge or earlier keeps the old value, even if
the UE is still being received. A register write therefore never changes k or the mask within a UE.

Back-pressure
~~~~~~~~~~~~~

The intake writes each UE into one of two history banks, in the order 0, 1, 0, 1, starting with
bank 0 after a core reset. A bank stays owned from the UE's first beat until the predictor has read
the whole UE. A dropped frame leaves its bank free and the next UE uses it.

``s_axis_tready`` is a flop output. It falls when the first beat of a UE has been accepted but
both banks are still owned, and rises again once the waiting beats have been written into a freed
bank. The beats accepted in between are held and none is lost. It is also low while either domain is in
reset (see `Resets`_). In steady state at the throughput target of one UE every 1,120 cycles a bank
is released before the source needs it, so ``s_axis_tready`` falls only when the result port or a
faster source holds the pipeline back.

Result stream
-------------

One beat leaves for every good UE, in the order in which the UEs were accepted. ``m_axis_tlast`` is
1 with every beat (it is 0 from E0+2 of a core reset and 1 again from F0+3, see `Resets`_).

=========  ========================================================================
Bits       ``m_axis_tdata`` field
=========  ========================================================================
7:0        ue_index
10:8       rank, 1 to 4, or 0 when no candidate is allowed
15:11      TPMI of the chosen precoder within its rank
27:16      chosen capacity, unsigned, LSB 2^-5
36:28      best capacity of rank 1, unsigned, LSB 2^-2
45:37      best capacity of rank 2
54:46      best capacity of rank 3
63:55      best capacity of rank 4
=========  ========================================================================

Each capacity is the mean over the four subband groups of log2 det(I + W^H G W), rounded half to even
to the field's LSB and saturated. A rank with no allowed candidate reports 0. With no allowed
candidate at all the beat is ue_index with every other field 0; in releases 3.2 and 4.0 that is every UE of
coherence code 3. Selection, ties and the metric
are specified in the evaluator section of the specification.

``m_axis_tvalid`` never falls before its handshake, except when the core reset closes the port, and
the beat does not change while it waits. With ``m_axis_tready`` held high every beat transfers once.
While ``m_axis_tready`` is low the block holds up to three results (two in the result FIFO and one in
the output register). Then it stops the evaluator, which in turn holds the pipeline back to the
intake. No result is dropped.

Configuration port
------------------

The AXI4-Lite slave takes one write and one read at a time. AW and W may come in either order or in
the same cycle. Each ready is a one-cycle pulse. When a valid is first sampled high at edge s and the
channel is free, its ready is high in the cycle after edge s+1, and the handshake happens at edge
s+2. An AW, W or AR that waits while its channel is busy has its handshake at the second edge after
the B or R handshake that frees the channel. A master must not wait for a ready before raising its
valid (the AXI rule), because the slave waits for the valid.

* The write executes two cycles after the later of the AW and W handshakes. BVALID rises at that
  edge and stays high until the B handshake. No new AW or W is accepted until then.
* RVALID rises one cycle after the AR handshake, with the data sampled at that edge, and stays high
  until the R handshake. No new AR is accepted until then.
* A read and a write proceed independently of each other.

Registers
~~~~~~~~~

Address bits 1:0 are ignored. Reads of a mapped address return OKAY. Reads of an unmapped address
return SLVERR with data 0. Writes to a read-only or unmapped address return SLVERR and change
nothing.

=======  ================  ======  ============  =========================================
Address  Name              Access  Reset         Fields
=======  ================  ======  ============  =========================================
0x00     ``ID``            RO      see below     block identifier, bits 7:0 the revision
0x04     ``FORGET``        RW      0x00000004    2:0 k, lambda = 1 - 2^-k, k from 3 to 7
0x08     ``MASK_LO``       RW      0xFFFFFFFF    31:0 allow candidates 31 to 0
0x0C     ``MASK_HI``       RW      0x3FFFFFFF    29:0 allow candidates 61 to 32
0x10     ``DROP_COUNT``    see     0             15:0 dropped frames, saturating
                           below
0x14     ``UE_COUNT``      see     0             15:0 good UEs accepted, wrapping
                           below
0x18     ``RESULT_COUNT``  see     0             15:0 result beats sent, wrapping
                           below
0x1C     ``STATUS``        RO      0x00000020    see below
=======  ================  ======  ============  =========================================

Release 1.1 differs from release 1.0 in two registers only, and every later release keeps release
1.1's registers with its own ``ID`` (table below).

=================================  ======================  =====================================
Register                           Release 1.0             Release 1.1
=================================  ======================  =====================================
``ID``                             0x52534C01              0x52534C02
``DROP_COUNT``, ``UE_COUNT``,      read-only, a write      a write clears the counter, see
``RESULT_COUNT``                   returns SLVERR          `Counter clear`_
=================================  ======================  =====================================

``ID`` by release:

=====================  ============  ====================================================
Release                ``ID``        Note
=====================  ============  ====================================================
1.0                    0x52534C01
1.1, 2.0, 3.0, 3.1     0x52534C02    the same function at every port and register
3.2, 4.0, 4.1, 5.0     0x52534C03    coherence code 3 allows no candidate, see `Release 3.2`_;
                                     release 4.0 has it in the RTL, at every configuration,
                                     release 4.1 scores high-SNR UEs, see `Release 4.1`_, and
                                     release 5.0 rank-deficient ones, see `Release 5.0`_
=====================  ============  ====================================================

A driver tells the releases apart by ``ID`` bits 7:0, the revision. Bits 31:8 read 0x52534C ("RSL") in
every release. Releases 3.2, 4.0, 4.1 and 5.0 read the same revision, because their ports and registers
behave alike. Release 4.1 differs in the results of UEs that saturated the earlier releases' Gram, and
in near-ties of the others, and release 5.0 in the results of rank-deficient UEs at high SNR.

Unused bits read 0 and ignore writes.

* ``FORGET``: a write with ``wstrb[0]`` set takes byte 0 as an unsigned number. Values 0 to 2
  store 3, values 8 to 255 store 7, and 3 to 7 are stored as they are. Without ``wstrb[0]`` the
  register keeps its value.
* ``MASK_LO`` and ``MASK_HI``: each byte lane is written when its ``wstrb`` bit is set.
* A write with ``wstrb`` = 0 to a writable register returns OKAY and changes nothing.

``STATUS`` bits:

=====  =================  ====================================================================
Bits   Name               Meaning
=====  =================  ====================================================================
0      CORE_RESET         the core domain is in reset
2:1    BANK_BUSY          history bank b is owned (being filled, waiting or being read)
3      RESULT_PENDING     a result waits in the result FIFO or on the result port. The bit is
                          ``m_axis_tvalid`` OR a non-empty FIFO, with no register after it
5:4    LANES              number of evaluator lanes
=====  =================  ====================================================================

The counters and status bits are core-domain levels, read at the ``cfg_clk`` edge at which RVALID
rises. In release 1.0, ``DROP_COUNT``, ``UE_COUNT`` and ``RESULT_COUNT`` are cleared by the core reset
only.

A counter changes at these ``clk`` edges (its events):

* ``DROP_COUNT`` and ``UE_COUNT``: at the first edge after the handshake of the beat that ends the frame
  (see `Framing`_), while no earlier beat is held in the intake. A beat is held only while the first
  beat of a UE waits for a free bank. When an earlier beat is held, the drop of a frame that ends
  among the held beats is counted at the edge at which the hold empties. That is the edge at which
  ``s_axis_tready`` rises again, unless a configuration reset keeps it low.
* ``RESULT_COUNT``: at the edge of the handshake on the result port.

Counter clear
~~~~~~~~~~~~~

From release 1.1 on. A write to ``DROP_COUNT``, ``UE_COUNT`` or ``RESULT_COUNT`` with any ``wstrb`` bit
set returns OKAY and clears that counter. The write data is ignored. A write with ``wstrb`` = 0 returns
OKAY and changes nothing, as for the other writable registers.

Let E be the ``cfg_clk`` edge at which the write's BVALID rises, and C1 the first ``clk`` edge after E
(one ``clk`` period later).

* The clear acts at C1. The counter then holds 0, or 1 if one of its events is at C1. Events at
  ``clk`` edges before C1 are cleared with the rest of the count.
* The clear acts once BVALID has risen, whether or not the B handshake follows.
* A read whose RVALID rises at E returns the count before the clear. A read whose RVALID rises at a
  later ``cfg_clk`` edge R returns the number of events from C1 up to the last ``clk`` edge before R.
  The earliest such read (RVALID at E+1) therefore returns 0, or 1 if an event is at C1.
* ``DROP_COUNT`` saturates again at 65,535 after a clear.

The clear crosses to the core domain as a toggle, one for each counter. The toggle flips at E. The
core side compares it with its own copy at every ``clk`` edge and acts on a difference. Its copy is
cleared, and no clear acts, while the configuration domain's reset (the registered level that clears
the configuration flops) is high. It follows the toggle, and no clear acts, while the core reset is
high. A reset of one domain alone therefore makes no clear, and a clear whose BVALID has risen is
never lost (see `Counter clear and the resets`_).

Requests that meet
------------------

=================================================  =========================================================
Case                                               Outcome
=================================================  =========================================================
Read and write of one register                     the read returns the new value if its AR handshake is at
                                                   or after the edge at which the write's BVALID rises, and
                                                   the old value otherwise
AW before W, W before AW, or both at once          same result, the write executes after both
Second AW or W while a write is pending            not accepted (ready stays low) until the B handshake,
                                                   then taken at the second ``cfg_clk`` edge after it
Second AR while a read is pending                  not accepted (ready stays low) until the R handshake,
                                                   then taken at the second ``cfg_clk`` edge after it
BREADY held high                                   one response per write
BREADY held low                                    BVALID stays high, no further write is accepted
RREADY held high or low                            as for BREADY, for reads
Register write during a UE                         applies from the next UE whose first beat follows the
                                                   edge at which BVALID rises, see `Context capture`_
Counter read while it changes                      returns the value before or after the change, as set by
                                                   the edge at which RVALID rises
``m_axis_tready`` held high                        each result transfers once
``m_axis_tready`` low for a long time              three results held, then back-pressure to the intake
Two dropped frames on consecutive cycles           both counted
Beat 255 without TLAST followed by a new UE        the new UE's beats are discarded up to its TLAST, one drop
Core reset during a UE                             the UE is lost, the rest of it is dropped as a short frame
Configuration reset during a UE                    the intake pauses, the UE keeps its context and is processed
Access in the first cycle after a reset            not accepted, see the edges in `Resets`_
=================================================  =========================================================

Release 1.1 adds these cases of the counter clear. E and C1 are as in `Counter clear`_.

=================================================  =========================================================
Case                                               Outcome
=================================================  =========================================================
Clear with an event of the counter at C1           the counter reads 1
Clear with an event one ``clk`` edge before C1     the event is cleared, the counter reads 0
Clear of ``DROP_COUNT`` at 65,535                  the counter reads 0, or 1 with a drop at C1, and counts
                                                   from there
Two clears of one counter back to back             each acts at its own C1. The second clears the events
                                                   counted since the first
Clears of different counters                       each counter is cleared by its own write only
Read with RVALID at E                              the count before the clear
Read with RVALID at E+1                            0, or 1 with an event at C1
Write with ``wstrb`` = 0 to a counter              OKAY, nothing changes
Write to ``ID``, ``STATUS`` or unmapped address    SLVERR, nothing changes
Configuration reset around a clear                 see `Counter clear and the resets`_
Core reset around a clear                          see `Counter clear and the resets`_
=================================================  =========================================================

Resets
------

Each reset pin is asynchronous at the pin and passes a two-stage synchroniser in its own domain. The
synchroniser output is an early reset level that closes the domain's ports, and one flop later the
reset that clears every flop of the domain synchronously. Each domain hands its reset to the other as
a level. In release 1.0 no toggle or pulse crosses between the domains. Release 1.1 adds the three
counter clear toggles from the configuration domain to the core (see `Counter clear`_).

In the table, E0 is the first edge of the domain's clock at which the pin is sampled low, and F0 the
first edge at which it is sampled high again. With the pin sampled low at L edges, F0 = E0 + L.
The first edge after a change of the pin may sample either value.

Core reset (``rst_n``) alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  =============================================================
Item                                   Effect (``clk`` edges)
=====================================  =============================================================
Ports closed                           ``s_axis_tready``, ``m_axis_tvalid`` and ``m_axis_tlast`` are
                                       low from E0+2 on. The last transfer on either port can happen
                                       at E0+2
Logic cleared                          every core flop at E0+3 and at each edge up to F0+2: framing,
                                       banks, RLS engine and its state valid map, predictor, Gram
                                       buffers, lanes, selector, result FIFO, the three counters
Lost                                   every UE not yet sent on the result port, and the beats of a
                                       partly received UE
Kept by the configuration domain       ``FORGET``, ``MASK_LO``, ``MASK_HI``. The AXI4-Lite port keeps
                                       working throughout
``STATUS.CORE_RESET``                  rises at E0+1 and falls at F0+2
First stream beat accepted             at F0+5
After release                          every UE starts from the initial RLS state until its index is
                                       written back again
=====================================  =============================================================

Configuration reset (``cfg_rst_n``) alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  =============================================================
Item                                   Effect (``cfg_clk`` edges unless marked)
=====================================  =============================================================
Ports closed                           every AXI4-Lite ready and valid is low from E0+2 on. The
                                       last transfer can happen at E0+2. A pending write or read is
                                       abandoned and gets no response
Logic cleared                          every configuration flop at E0+3 and at each edge up to F0+2.
                                       ``FORGET`` = 4, ``MASK_LO`` and ``MASK_HI`` all ones
Intake                                 ``s_axis_tready`` falls at the second ``clk`` edge after E0+1
                                       and rises at the second ``clk`` edge after F0+2, so no UE
                                       starts while the configuration is being reset. A UE in
                                       progress pauses and keeps its context
First stream beat accepted             at the third ``clk`` edge after F0+2, unless a first beat
                                       still waits for a bank
Kept by the core domain                everything, including UEs in flight, the results and the
                                       three counters
First AXI4-Lite handshake              at F0+5
=====================================  =============================================================

Crossing levels
~~~~~~~~~~~~~~~

=================================  ==============  ==========================  ==========================
Level                              Direction       After the core reset        After the configuration reset
=================================  ==============  ==========================  ==========================
forgetting exponent k              cfg to core     unchanged                   4
candidate mask                     cfg to core     unchanged                   all ones
configuration in reset             cfg to core     unchanged (0)               1 during, then 0
drop, UE and result counts         core to cfg     0                           unchanged
counter clear toggles              cfg to core     unchanged                   0, no clear
bank busy, result pending          core to cfg     0                           unchanged
core in reset                      core to cfg     1 during, then 0            unchanged (0)
=================================  ==============  ==========================  ==========================

Counter clear and the resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.1 on. E is the ``cfg_clk`` edge at which a counter write's BVALID rises or would rise, and
E0 and F0 are the edges of the reset that is asserted, as above. Each reset is asserted alone, at its
minimum length.

============================================  ===============================================================
Case                                          Outcome
============================================  ===============================================================
``cfg_rst_n`` with E0 at E-2 or earlier       the write is abandoned: no response, no clear. The counter
                                              keeps its count and its events
``cfg_rst_n`` with E0 at E-1                  BVALID rises at E with OKAY and falls at E+1 (E0+2) unless the
                                              B handshake is at E+1. The clear acts at C1
``cfg_rst_n`` with E0 at E, E+1 or E+2        OKAY, the clear acts at C1
``cfg_rst_n`` alone, no write                 no counter changes, whatever clears came before
``rst_n`` at any edge around E                the counter is 0 after the reset, and counts only the events
                                              after it. A clear whose C1 falls while the core flops are
                                              being cleared merges with the reset. No clear acts after the
                                              reset ends
============================================  ===============================================================

The configuration domain's registered reset rises at E0+2, after E0+1, the last edge at which an
answered write can flip a toggle, and the toggles are cleared from E0+3. The core side's copies are
cleared while that level is high, so they agree with the toggles again before it falls at F0+2.

Minimum lengths
~~~~~~~~~~~~~~~

=============  =============================  ===================================================
Reset          Minimum low time at the pin    Reason
=============  =============================  ===================================================
``rst_n``      4 ``clk`` periods (3,764 ps)   the pin is then sampled low at three edges or
                                              more, so release comes after the ports close
``cfg_rst_n``  4 ``cfg_clk`` periods          the same rule in the configuration domain
               (7,528 ps)
=============  =============================  ===================================================

The derivation is in the control section of the specification. The same minimum lengths hold at
power-up with both clocks running.

Release 3.2
-----------

Release 3.2 is a change of function made in metal only on release 3.1's layout of each speed grade, whose spare cells take it.
Against release 3.1 it changes two things and nothing else:

=================================  ==================================  ==================================
Item                               Release 3.1                         Release 3.2
=================================  ==================================  ==================================
UE with coherence code 3           candidates of code 0 (12)           no candidate: the result beat is
                                                                       ``ue_index``, every other field 0
``ID``                             0x52534C02                          0x52534C03
=================================  ==================================  ==================================

Ports, the other registers and their reset values, framing, back-pressure, resets, the latency of the
pipeline and the throughput (one decision per 1,028 cycles with full-coherence UEs) are those of release
3.1. A code 3 UE takes the evaluator's time of an empty mask (2 cycles, see the evaluator section of the
specification), as a UE whose register mask leaves no candidate already did in release 3.1.

Release 4.0
-----------

Release 4.0 has release 3.2's function in its RTL: every configuration (the full-size parts at
1.0625 GHz and 1.2 GHz, and the compact part at 1.0625 GHz) behaves at every port and register as a
release 3.2 part, ``ID`` 0x52534C03 included, so software sees one function whether a part was changed in
metal or built from the new RTL. Latency and throughput are those of release 3.1. The compact part has
the same ports, pin order and edges in a smaller outline (see the integration notes).

Release 4.1
-----------

Release 4.1 scores UEs whose Gram the earlier releases saturated. Each group of the Gram is scaled by its
own power of two (:doc:`specification`, Predictor and Gram, section Scaling), so a UE at any
``noise_var`` and signal level is scored by the metric instead of by a clipped Gram. A UE that the
earlier releases did not saturate keeps its rank, its TPMI and its capacity fields except for near-ties
and single LSBs, which a finer threshold chain in the lanes decides differently. Rank-deficient channels
at high SNR are still scored with errors of several bits, which release 5.0 mends. Ports, registers,
``ID`` (0x52534C03), latency and throughput are those of release 4.0.

Release 5.0
-----------

Release 5.0 scores rank-deficient UEs at high SNR by the metric. The Gram fields, the lanes' matrix and
the elimination carry 11 bits more (:doc:`specification`, Predictor and Gram, section Scaling, and
Evaluator, section Metric), so the null directions of a channel of rank 1 to 3 no longer score rounding
as capacity. Such a UE at low ``noise_var`` now gets its true rank and precoder, where release 4.1 could
report a higher rank with capacity fields up to about 3 bit/s/Hz too high. A UE whose groups all took a
shift of 0 in release 4.1 gets the same beat. Other strong UEs are scored more finely, which can move a
near-tie between precoders of one rank or one LSB of a capacity field. Ports, registers,
``ID`` (0x52534C03), the latency of 2,543 cycles and the throughput of 1,028 cycles a decision at
full coherence are those of release 4.1.
