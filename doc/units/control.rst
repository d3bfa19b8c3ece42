.. _control:

Control
~~~~~~~

The control units sit around the datapath. ``intake`` frames the input stream and fills the history
banks, ``history_buffer`` holds the two banks of three occasion SRAMs, ``result_out`` queues the
result beats for the output port, and ``cfg_regs`` is the AXI4-Lite register file in the ``cfg_clk``
domain. The top level ``boldo_rsel`` synchronises the resets and connects the units. What the ports
and registers show is specified in :doc:`interface`, and this section describes how the units
produce it. ``model/top.py`` models the block at UE level on top of the unit models.

Port registers
^^^^^^^^^^^^^^

Every input of the stream and AXI4-Lite ports is captured unconditionally into a port register, with
no enable and no logic in front. A handshake is then rebuilt one cycle later from the registered valid
and a delayed copy of the ready flop (``port_valid & tready_d`` in the intake). Each ready is itself a
flop. The ready inputs of the channels we drive (``m_axis_tready``, ``s_axil_bready``,
``s_axil_rready``) are the exception. Each selects the next value of its valid flop, and for the
result port also the load of the output register and the FIFO pop, in the same cycle. A registered
ready would see a handshake one cycle late and send the beat again.

Intake
^^^^^^

The intake is a three-stage path: the port register, a two-entry skid queue and the framing stage,
which writes the history bank one cycle later through registered ``hb_wr_*`` outputs.

The framing stage takes the head beat (the oldest skid entry, else the port register) when ``go`` is
high. ``go`` is low only when the head is the first beat of a frame, the bank to fill is not free and
the beat does not also carry TLAST. A one-beat frame is dropped without claiming a bank. Framing state
is ``beat_count`` (0 to 255), ``discard`` and ``fill_bank``:

=================================  =====================================  ==========================
Head beat                          Action                                 Next state
=================================  =====================================  ==========================
``discard``, no TLAST              none                                   unchanged
``discard``, TLAST                 none                                   ``discard`` = 0
count 0, TLAST                     drop, count once                       count 0
count 0, no TLAST                  claim ``fill_bank``, capture context,  count 1
                                   write element 0
count 1 to 254, no TLAST           write element count                    count + 1
count 1 to 254, TLAST              write, release the bank, drop          count 0
count 255, TLAST                   write, bank to full, UE counted        count 0, other bank
count 255, no TLAST                write, release the bank, drop          count 0, ``discard`` = 1
=================================  =====================================  ==========================

The context word is formed from the head beat's TUSER and the configuration levels that the port
register sampled with that beat. The port register samples ``cfg_forget_k`` and ``cfg_cand_mask`` on
every edge together with the data, and the skid entries keep them with the beat. The context is
therefore set by the edge that accepted the first beat, even when that beat waits in the skid queue for
a bank. The effective mask is the register mask AND the coherence mask of the TUSER code, taken from a
three-entry constant table, in which code 3 takes the entry of code 0 up to release 3.1. Release 3.2
adds a fourth entry of 0 for code 3, applied to the mask field of the head beat's context value
(``head_ctx``) that both banks load, not to the banks' hold. The context is stored per bank (``ctx0``, ``ctx1``) and presented as
``bank_ctx0`` and ``bank_ctx1``.

Skid queue
^^^^^^^^^^

``s_axis_tready`` is a flop and the handshake is only seen one cycle later in the port register,
so a stall reaches the port two cycles late. A first beat that stalls moves into the queue, and the
beat accepted in the same cycle (the ready was still high) follows it into the second entry. The ready
flop loads ``skid_count_next == 0`` AND NOT the configuration-reset level, so the port stays closed
until both entries have drained. A beat is accepted only in a cycle in which the queue is empty, and
it reaches the framing stage one cycle later. At most two beats can therefore wait. The ready falls only
when a first beat waits for a bank, which needs both banks to be owned, or while either domain is in
reset.

Bank ownership
^^^^^^^^^^^^^^

Each bank has a two-bit state.

=========  ==================================  =======================================
State      Meaning                             Leaves on
=========  ==================================  =======================================
free       may be claimed by the intake        first beat of a frame (to filling)
filling    the intake writes it                good TLAST (to full, one cycle later),
                                               short or long frame (to free)
full       ``bank_full[b]`` high               ``bank_take[b]`` (to busy)
busy       the RLS engine and then the         ``bank_release[b]`` (to free)
           predictor read it
=========  ==================================  =======================================

The intake fills banks in the order 0, 1, 0, 1. ``fill_bank`` toggles only on a good UE, so a dropped
frame leaves its bank free for the next UE. The RLS engine takes banks in the same order and the
predictor releases them in that order. When ``fill_bank`` is not free, the other bank is therefore not
free either.

A bank turns full one cycle after the write of its last element is presented. The RLS engine may
read in the cycle in which it sees ``bank_full``, and the extra cycle keeps that read out of the
write cycle of the same single-port macro. The history buffer routes each bank's macros to the
intake write port, read port A or read port B by which of the three addresses that bank this cycle.
Ownership makes them exclusive, and the fixed priority (write, then A, then B) never decides anything
in normal operation. Port B enables only the occasion 2 and 1 macros. The read data mux selects by the
bank registered in the read cycle, and its users register the mux output before any arithmetic,
because the macro's read data arrives late in the cycle.

Result port
^^^^^^^^^^^

``result_out`` has a two-entry FIFO and the output register. ``res_ready`` is high while the FIFO has a
free entry. The output register loads when it is empty or ``m_axis_tready`` is high, and then pops
the FIFO if it is not empty. ``m_axis_tlast`` is a flop that is set with every load and cleared by the core reset (the early level
included), so it is 0 from E0+2 and 1 again from F0+3.
``RESULT_COUNT`` counts handshakes on the output port.

Configuration registers
^^^^^^^^^^^^^^^^^^^^^^^

``cfg_regs`` captures AW, W and AR into port registers, holds the address and the data of a write
until both have arrived, and executes the write one cycle after the later of the two is held. Each
ready is a one-cycle pulse raised when the channel's registered valid is high, the channel holds no
transfer and no response is waiting, which limits the port to one write and one read in flight. The
read data register samples the read mux in the cycle after the AR handshake.

The configuration levels (``cfg_forget_k``, ``cfg_cand_mask``) leave ``cfg_regs`` straight from their
flops and are sampled by the intake's port register on every ``clk`` edge. The counters and status
bits leave their ``clk`` flops and are sampled by the read data register on ``cfg_clk`` edges. The
two clocks are related and every such path has one ``clk`` period, so a multi-bit level is always
sampled whole, and a counter that changes on consecutive ``clk`` cycles is read with every count
included. The only toggles that cross are the counter clears, one for each counter, from the
configuration domain to the core (section Clocks and resets).

Reset scheme
^^^^^^^^^^^^

Each pin passes a ``sync_cell`` (two flops, no reset) in its domain. The inverted output is the
early reset (``core_rst_early``, ``cfg_rst_early``). One flop later it becomes the domain reset
(``core_rst``, ``cfg_rst``), which every unit receives as its synchronous ``rst``. The units with
ports also take the early reset and clear their port flops (readies and valids) with it. The ports
therefore close one edge before the logic behind them resets, and no transfer is accepted in a cycle
whose edge clears that logic. On release the port flops stay cleared until the domain reset falls,
because they are cleared by either level.

Each domain hands the OR of its early reset and its reset to the other domain as a level. The
configuration domain shows the core's in ``STATUS.CORE_RESET``. The core uses the configuration
domain's to hold ``s_axis_tready`` low, so that no UE captures its context from registers that are
being reset. The intake's copy of that level resets to 1, which delays the first stream beat after a
core reset by one cycle and keeps a core reset from opening the port before it has sampled the level.

Every ``clock_gate`` ORs its domain's reset into its enable, so a synchronous reset reaches the flops
behind a closed gate. There is no memory sweep. The RLS state store clears its 256-bit valid map
instead.

Minimum reset lengths
^^^^^^^^^^^^^^^^^^^^^

The figures are in the reset table of :doc:`interface`. They follow from these rules:

* A pin is asynchronous, so the first edge after it changes may sample either value. A low pulse of
  n+1 periods is sampled low at n edges or more, and the domain reset is then high for n cycles.
* One cycle of the domain reset clears every flop of the domain. Port flops, FIFOs, pipeline valids,
  the bank states and the RLS valid map are all plain synchronous resets, and clock gates are open
  during reset. No unit needs more than one reset edge.
* The ports close at E0+2, two edges after the first low sample, because the port flops see the
  synchronised level. A release sampled at F0 = E0+2 or earlier would let a transfer through at F0 that
  the reset then clears. So the pin must be sampled low at three edges or more, n >= 3, and F0 >= E0+3.
  An asynchronous pulse of four periods gives at least three samples, and each pin therefore needs
  four periods of its clock (4 ``clk`` periods for ``rst_n``, 4 ``cfg_clk`` periods for ``cfg_rst_n``).
* With n >= 3 the core reset also covers a whole ``cfg_clk`` period, so ``STATUS.CORE_RESET`` reads 1
  in at least one ``cfg_clk`` cycle in which the core logic is being reset.
* Nothing else must be cleared across the domains. Only levels cross, and each receiver takes the
  level's value at its next edge, so a reset of either domain alone creates no event in the other.
