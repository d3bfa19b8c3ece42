Integration notes
=================

``boldo_rsel`` is hardened flat on ASAP7 as a single block, and the baseband SoC places four instances of
it. Its nine SRAMs stand in one row along the north edge with the logic below them. The intake stream
enters at the west edge, the result stream and the AXI4-Lite port leave at the east edge, and the clocks,
resets and scan ports come in at the south edge. The supply pins are M9 straps over the whole block, and
three M7 bands stay free for the parent's vertical buses.

Every figure here names the run or file that gives it. The timing, power, clock and scan figures are
those of release 5.0's record runs of commit 3fae824, one for each configuration (run record "Release
5.0", section Record runs). The outline, pins, pin order, bands and supply pins of the full-size parts
are frozen to release 1.0's final DEF, which is the layout of commit bb4d286, so the figures that
describe them come from that layout and hold for every release. We refresh the rest with each layout
that is signed off. The ports, registers and reset behaviour are specified in :doc:`interface`.

Release 5.0 comes in three configurations with the same RTL, ports, registers and port budgets:

==========================  ======================  ======================  ======================
Item                        1.0625 GHz grade        1.2 GHz grade           Compact part
==========================  ======================  ======================  ======================
name, sign-off              ``boldo_rsel``          ``boldo_rsel_1200mhz``  ``boldo_rsel_compact``
``clk``, ``cfg_clk``        941 ps, 1,882 ps        833 ps, 1,666 ps        941 ps, 1,882 ps
die (um)                    234.090 x 156.060       234.090 x 156.060       216.972 x 144.648
setup at SS, hold at FF     +11.9 ps, +9.5 ps       +11.7 ps, +10.3 ps      +10.9 ps, +9.9 ps
power on the workload, TT   51.13 mW                55.96 mW                49.95 mW
leakage, TT                 1.262 mW                1.405 mW                1.257 mW
utilisation of the core     60.96 %                 61.71 %                 69.73 %
SLVT cells                  3.99 %                  13.90 %                 4.03 %
==========================  ======================  ======================  ======================

The table holds sign-off's figures of each configuration's record run, and the SLVT share that the
threshold voltage check of the same run counted. The outside budgets are the same absolute figures in
every configuration (intake 470 ps, result 380 ps, AXI4-Lite 850 ps), so the 1.2 GHz grade leaves the
block 108 ps less of each period inside. Each configuration's views are written by ``make views
GRADE=name`` to ``build/name/final``, one corner a session and without the constraints' driving cells,
which the timing model would otherwise count into every arc. The two full-size grades share the
floorplan, pins, pin order, outline, bands, macro places and supply pins, and either fits the slot of the
other. The compact part has its own outline and pin places (section Compact part).

Release 1.1 is the same block with a clear of each counter by a write and ``ID`` revision 0x02, made as
an ECO on release 1.0's routed database. Its ports, pins, pin order, outline and the place of every cell
of release 1.0 but the 203 listed under ``[frozen]`` are those of release 1.0, so every floorplan,
pin and supply figure below holds for both releases. Release 1.1's hand-off views are written to
``build/release_1_1/final`` by ``make release-1.1``, and its timing figures are in the run record
"Release 1.1: counter clear and revision as a functional ECO". The one new timing relation is a path
of one ``clk`` period from each clear toggle in ``cfg_regs`` to its counter.

Release 2.0 is release 1.1's function at lower power, as a new netlist and layout. Its outline, rows,
pins and pin order are release 1.0's (the floorplan places every signal pin from a list written from
release 1.0's final DEF, and the sign-off configuration holds them under ``[frozen]``), and so are the
macro places, orientation, bands and supply pins, so it replaces release 1.1 without a change in the
parent. The cells inside are placed anew. Each SRAM's clock and five register groups are gated, and most
SLVT cells were taken back to LVT after routing. The run record "Release 2.0: the low-power revision"
gives its power, timing and clock figures, which replace the power and the timing figures below for
release 2.0. The hand-off views of release 2.0 are written by ``make views`` to
``build/boldo_rsel/final`` as before.

Release 3.0 is release 2.0's RTL built as two speed grades on the same floorplan, pins, pin order,
outline, bands, macro places and supply pins, each held to release 1.0's final DEF under ``[frozen]`` in
its sign-off configuration. A parent takes the grade that its clock asks for, and either grade fits the
slot of the other. The ports, registers, latencies and cycles per decision are the same at both grades.

Release 3.1 adds spare cells to both grades (``spare_*``, 173 and 177 clusters of 17 RVT cells) with
no change of function, ports, pins, pin order, outline, bands or supply pins, so it replaces release 3.0
without a change in the parent. The spares are tied inside the block and drive nothing, so they are
invisible at the ports and in the timing views.

Release 3.2 changes release 3.1's function in metal only, at both grades: a UE whose first beat carries
the reserved coherence code 3 (``s_axis_tuser[25:24]`` = 3) has no allowed candidate, and its result beat
is its ``ue_index`` with every other field 0, as for an all-zero candidate mask. ``ID`` reads
0x52534C03. Up to release 3.1 code 3 takes code 0's twelve candidates and ``ID`` reads 0x52534C02 (see
:doc:`interface`, sections Context capture and Release 3.2). The change is wired through 22 spare gates
of each grade's release 3.1 layout with no cell added, removed, moved or resized. Each grade's release
3.2 sign-off configuration (``signoff/GRADE_metal_eco.toml``) holds the outline, pins, pin order, base
layers, clock tree and the layers from V5 up to that grade's release 3.1 final DEF under ``[frozen]``,
so the parent sees no change but the function. Ports, clocks, port budgets, latency and cycles per
decision are unchanged. A parent that sends code 3 and needs release 3.1's answer reads ``ID`` to tell
the releases apart. Release 3.2's build is ``build/GRADE/metal_eco``, its views are written by ``make metal-eco-views`` to
``build/GRADE/metal_eco/final``, and its sources are the patches in ``eco/`` (``make metal-eco-src``).

Release 4.0 has release 3.2's function in its RTL at every configuration (``ID`` 0x52534C03), rebuilds
both full-size grades on all layers from it on release 1.0's outline, pins and pin order, and adds the
compact part below. A parent built around release 1.0's outline takes a full-size grade as before; a
parent with less room takes the compact part.

Release 4.1 scales each group of the Gram by its own power of two, so that no legal UE saturates it,
and its shift constraints time ``scan_en`` (see :doc:`interface`, section Release 4.1, and section Scan
below). All three configurations were laid out again from its RTL and constraints on release 4.0's
outlines, pins and pin order. Ports, registers, ``ID`` (0x52534C03), latency and throughput are those
of release 4.0, so release 4.1 replaces it without a change in the parent.

Release 5.0 scores rank-deficient UEs at high SNR by the metric (see :doc:`interface`, section Release
5.0). Its Gram fields and the lanes' arithmetic are 11 bits wider, lane 0 is a full lane and lane 1 a
pair lane that scores only ranks 1 and 2, and each lane's group register has a clock gate of its own.
All three configurations were laid out again from its RTL on release 4.1's outlines, pins and pin order.
Ports, registers, ``ID`` (0x52534C03), latency and throughput are those of release 4.1, so release 5.0
replaces it without a change in the parent.

Compact part
------------

``boldo_rsel_compact`` is the 1.0625 GHz grade's netlist, clocks, port budgets, supply scheme, layers and
goals in a smaller outline. It is not interchangeable with the full-size parts in a parent's floorplan:
the outline and every pin place differ, while the ports, their edges, layers and their order along each
edge are those of release 1.0's final DEF (sign-off's ``[frozen]`` check holds ports and pin order).

==========================  ==================================================  ====================================
Item                        Compact part                                        Full-size parts
==========================  ==================================================  ====================================
Die                         216.972 x 144.648 um (31,384.6 um2), 1.5:1          234.090 x 156.060 um (36,532.1 um2)
Core                        214.812 x 142.560 um, from (1.080, 1.080)           231.930 x 153.360 um
Core in sites and rows      3,978 sites of 0.054 um, 528 rows of 0.27 um        4,295 sites, 568 rows
SRAM row                    y 101.640 to 143.640 um, x 5.724 to 154.798 um      y 112.440 to 154.440 um
West pins (126, M4 and M6)  y 79.9 to 99.6 um                                   y 90.7 to 110.4 um
East pins (165, M4 and M6)  y 11.2 to 99.6 um                                   y 22.0 to 110.4 um
South pins (37, M5)         x 78.5 to 138.5 um                                  x 87.1 to 147.0 um
M7 bands (a ninth each)     42.189 to 66.297, 96.432 to 120.540,                45.518 to 71.528, 104.040 to 130.050,
                            150.675 to 174.783 um                               162.563 to 188.573 um
Supply pins                 M9 straps of the same width and pitch               M9 straps
==========================  ==================================================  ====================================

The west and east pins keep their spacing and their distance below the SRAM row, which moves down with
the smaller die; the south pins keep their spacing and the middle of their span keeps its share of the
edge. Every pin's place is in ``doc/pin_map_compact.rst``, generated from the compact's final DEF. The
hand-off views are those of the full-size parts, written for the compact by ``make views
GRADE=boldo_rsel_compact`` to ``build/boldo_rsel_compact/final`` (GDS, LEF with the three bands open on
M7, Liberty at SS and FF, netlist, SPEF and SDC) and held by the same view check. Its timing, power and
clock figures are given beside the full-size grades' in this document, from its record run of commit
3fae824. Its port budgets and clocks are the 1.0625 GHz grade's, so a parent's constraints for that
grade serve it unchanged.

.. image:: images/boldo_rsel_floorplan.png
   :alt: Floorplan of boldo_rsel with cells coloured by unit

The picture is drawn from the final DEF of release 5.0's 1.0625 GHz record run (commit 3fae824) by
``make picture-floorplan``, and the compact's, doc/images/boldo_rsel_compact_floorplan.png, from its
record run's DEF in the same way. Cells take the colour of the unit whose instance begins their name,
and the signal pins are drawn as ticks outside their edge.

Outline and orientation
-----------------------

==========================  ==================================================  ====================================
Item                        Value                                               Source
==========================  ==================================================  ====================================
Die                         234.090 x 156.060 um (36,532.1 um2)                 DEF of commit bb4d286
Core                        231.930 x 153.360 um, from (1.080, 1.080)           DEF of commit bb4d286
Die in sites and rows       4,335 sites of 0.054 um, 578 rows of 0.27 um        DEF of commit bb4d286
SRAM row                    y 112.440 to 154.440 um, x 5.724 to 154.798 um      floorplan stage log of commit bb4d286
==========================  ==================================================  ====================================

The core keeps 1.080 um from the west, east and south edges of the die and 1.620 um from the north edge.
The SRAMs stand in MX (``FS`` in the DEF), so that their pins face the logic below.

We have checked and signed off the block in R0 only, and the parent places it in R0. Mirroring
would move the pin edges and the supply pins against the parent's grid and flip the rows. No run has
checked a mirrored or rotated instance, and another orientation must be checked before it is used.

Keep-outs and blockages
~~~~~~~~~~~~~~~~~~~~~~~

==========================  ==================================================  ====================================
Item                        Rule                                                Source
==========================  ==================================================  ====================================
M7 bands                    no M7 metal of the block, full height               floorplan check, record runs
M8 and M9                   supply straps only, no signal or clock wire         sign-off routing check, record runs
Pin corner keep-out         no pin within 2.0 um of a die corner                flow settings
Side pins                   y 1.080 to 110.440 um (core bottom to 2 um below    flow settings
                            the SRAM row)
South pins                  x 87.045 to 147.045 um (60 um about the middle)     flow settings
SRAM halo                   rows kept 0.54 um from every SRAM edge              flow settings
==========================  ==================================================  ====================================

The three bands are each a ninth of the die width (26.010 um) and are centred at a quarter, a half and
three quarters of it. Each is a routing blockage on M7 over the full height of the die:

==========  =======================  ==================
Band        x range (um)             Centre (um)
==========  =======================  ==================
West        45.518 to 71.528         58.523
Middle      104.040 to 130.050       117.045
East        162.563 to 188.573       175.568
==========  =======================  ==================

In each record run of commit 3fae824 the floorplan check found no M7 shape of the block inside the bands,
both on the Vt recovery stage's database and on the finished one, and sign-off's routing check found no
net above M7. The abstract LEF cuts its M7 obstruction at the three bands and covers M1 to M6, M8 and M9
over the whole outline, so a parent's router can use the bands on M7 and nothing else over the block. The
view check fails a LEF that leaves any of the three bands closed.

Pin map
-------

Signal pins are on M4 and M6 at the west and east edges and on M5 at the south edge. The north edge has
no pins. Buses are placed in bit order, at least four tracks apart.

.. include:: pin_map.rst

Supplies
--------

The block has one supply, ``VDD`` and ``VSS`` at 0.7 V typical. Its pins are the M9 straps listed at the
end of the pin map, with one ``VDD`` and one ``VSS`` strap in each pitch and 1.0 um between them. The
parent must connect its grid to every strap, because the drop below was taken with each strap held at
the ideal supply.

The grid runs from the cell rails to those pins. M7 straps stop at the three bands.

========  ==============  ===========  ===========  ======================================
Layer     Use             Width (um)   Pitch (um)   Connects to
========  ==============  ===========  ===========  ======================================
M1, M2    rails           0.018        0.54         each other, and M2 to M5
M5        straps          0.216        5.4          M6
M5        over SRAMs      0.120        2.016        the SRAMs' M4 supply bars and M6
M6        straps          0.576        5.4          M7, cut pitch 0.08 um
M7        straps          0.544        5.12         M8, cut pitch 0.08 um, outside the bands
M8        straps          1.600        10.8         M9, cut pitch 0.114 um
M9        straps, pins    1.600        10.8         the parent
========  ==============  ===========  ===========  ======================================

(a pitch holds one ``VDD`` and one ``VSS`` strap)

The record runs of commit 3fae824 took the static drop at the typical corner with the workload's
activity, against a limit of 14 mV (2 %) on each rail:

================  ====  ================  ===============================================================
Configuration     Rail  Drop              Worst point
================  ====  ================  ===============================================================
1.0625 GHz grade  VDD   4.14 mV (0.59 %)  ``u_history_buffer.u_sram_b1_o1.u_macro`` at (61.96, 133.272)
\                 VSS   3.81 mV (0.54 %)  the same SRAM at (61.96, 133.656)
1.2 GHz grade     VDD   4.32 mV (0.62 %)  ``u_history_buffer.u_sram_b1_o1.u_macro`` at (61.96, 133.272)
\                 VSS   3.98 mV (0.57 %)  the same SRAM at (61.96, 133.656)
Compact part      VDD   3.56 mV (0.51 %)  ``u_history_buffer.u_sram_b1_o0.u_macro`` at (48.946, 122.472)
\                 VSS   3.45 mV (0.49 %)  the same SRAM at (48.946, 122.856)
================  ====  ================  ===============================================================

The figures take ideal supplies at the M9 pins. The drop in the parent from its bumps to those pins adds
to them, and 9.68 mV or more of the limit remains on either rail in every configuration. Of the
workload's power in the table of release 5.0, the SRAMs take 21.58 mW in the 1.0625 GHz grade, 22.10 mW
in the 1.2 GHz grade and 21.57 mW in the compact part.

Clocks
------

==============  ======  ============  ===========  ===========================================
Clock           Layer   Period        x (um)       Relation
==============  ======  ============  ===========  ===========================================
``clk``         M5      941 ps        90.156       core clock, 1.0625 GHz
``cfg_clk``     M5      1,882 ps      146.988      half the frequency of ``clk``, synchronous
==============  ======  ============  ===========  ===========================================

The two clocks are timed as related clocks, and a path between them has one ``clk`` period. The parent
must drive both from one source so that every rising edge of ``cfg_clk`` falls on a rising edge of
``clk``, with both waveforms rising at 0 as the constraints declare them. Any offset between the two pins
adds directly to the skew of the paths between the domains. The 1.2 GHz grade runs the two clocks at
833 and 1,666 ps. The compact part runs them at the 1.0625 GHz grade's periods, and its clock pins stand
at x 81.612 um (``clk``) and 138.444 um (``cfg_clk``).

Insertion delay from the pin to the register and SRAM clock pins, as the late arrival with the 5 %
derate on extracted wires, from the earliest to the latest pin with the skew in parentheses (clock
report of each record run of commit 3fae824, in ps):

==============  ======  ======================  ======================  ======================
Clock           Corner  1.0625 GHz grade        1.2 GHz grade           Compact part
==============  ======  ======================  ======================  ======================
``clk``         SS      315.7 to 359.4 (43.6)   344.7 to 390.0 (45.3)   329.7 to 362.8 (33.1)
``clk``         TT      232.3 to 263.9 (31.6)   252.1 to 284.5 (32.3)   241.1 to 266.2 (25.1)
``clk``         FF      184.1 to 210.9 (26.8)   200.2 to 225.5 (25.2)   188.4 to 212.5 (24.1)
``cfg_clk``     SS      331.1 to 333.9 (2.8)    369.9 to 373.4 (3.5)    347.4 to 350.0 (2.7)
``cfg_clk``     TT      243.7 to 245.8 (2.1)    270.9 to 272.9 (2.0)    254.2 to 256.4 (2.2)
``cfg_clk``     FF      193.4 to 195.4 (1.9)    213.3 to 215.2 (1.9)    200.6 to 202.6 (2.0)
==============  ======  ======================  ======================  ======================

The same reports compare the two trees at the registers at either end of a path between the domains.
The mean ``cfg_clk`` arrival there less the mean ``clk`` arrival is +0.4, +1.0 and +0.2 ps at SS, TT
and FF in the 1.0625 GHz grade, +18.9, +12.4 and +7.7 ps in the 1.2 GHz grade and +12.3, +6.2 and
+1.0 ps in the compact part.

The port budgets count from the clock at the block's registers, not at its pins. Each port delay takes as
its reference the register clock pin nearest the mean arrival of its clock, midway between early and late
and without the SRAMs. The parent's registers at the other end of a port therefore have to see the clock
edge as late as the block's registers do. Sign-off measured that mean in each record run as follows:

================  ===========  =======  =======  =======  ====================================
Configuration     Clock        SS (ps)  TT (ps)  FF (ps)  Port registers off the mean at SS
================  ===========  =======  =======  =======  ====================================
1.0625 GHz grade  ``clk``      309.9    226.5    180.5    19.5 ps at most, over 242 registers
\                 ``cfg_clk``  312.1    230.1    183.0    0.8 ps at most, over 93 registers
1.2 GHz grade     ``clk``      336.1    245.1    194.1    11.0 ps at most, over 242 registers
\                 ``cfg_clk``  348.6    255.2    201.4    0.6 ps at most, over 92 registers
Compact part      ``clk``      318.4    232.7    185.0    13.6 ps at most, over 242 registers
\                 ``cfg_clk``  327.8    240.4    190.1    1.0 ps at most, over 93 registers
================  ===========  =======  =======  =======  ====================================

Resets
------

Both resets are active low and asynchronous at the pin. Each passes a two-stage synchroniser in its
domain and then resets every flop of that domain synchronously.

=============  ===========  ======================================  ======================================
Reset          Domain       Minimum low time at the pin             Release seen at the ports
=============  ===========  ======================================  ======================================
``rst_n``      ``clk``      4 ``clk`` periods (3,764 ps)            first stream beat at F0+5 ``clk`` edges
``cfg_rst_n``  ``cfg_clk``  4 ``cfg_clk`` periods (7,528 ps)        first AXI4-Lite handshake at F0+5
                                                                    ``cfg_clk`` edges
=============  ===========  ======================================  ======================================

(F0 is the first edge that samples the pin high again, as in :doc:`interface`, section Resets.)

Either domain may be reset alone:

- ``rst_n`` alone closes both stream ports, clears the whole core and loses every UE not yet sent. The
  configuration registers keep their values and the AXI4-Lite port keeps working, with
  ``STATUS.CORE_RESET`` reading 1 while the core is held.
- ``cfg_rst_n`` alone closes the AXI4-Lite port and abandons a pending access without a response.
  ``FORGET``, ``MASK_LO`` and ``MASK_HI`` return to their reset values. The intake holds
  ``s_axis_tready`` low meanwhile, and a UE in progress keeps its context, so the core loses nothing.

Only levels cross between the domains, so the parent may apply the resets in either order, together, or
overlapping. The bench's reset run drives each reset alone and both overlapping with either one first,
at the minimum lengths, and it passed on the RTL and on the routed netlist of every configuration in
the record runs of commit 3fae824. At power-up both clocks must run while the resets are held low, for
the same minimum lengths.

Each reset pin is timed by a bound of one ``clk`` period (941 ps, or 833 ps in the 1.2 GHz grade) from
the pin to its synchroniser's first stage, with the clock latency left out and no hold check. The
functional and the shift constraints both hold it. Against that bound the finish stage reports of the
record runs give 108.7 ps for ``rst_n`` and 109.5 ps for ``cfg_rst_n`` in the 1.0625 GHz grade, 110.3
and 97.1 ps in the 1.2 GHz grade and 109.4 and 142.4 ps in the compact part, with the flow constraints on
extracted wires.

Scan
----

The block has 16 chains of SDFH flops, stitched by location after placement. Shift runs at 200 MHz, with
both clock pins carrying the same 5,000 ps clock in phase and ``scan_en`` at 1. In functional mode
``scan_en`` must be held at 0, because the functional constraints time the block with that value.

================  ==================  =====  ====================================================
Configuration     Chain               Flops  Contents and output
================  ==================  =====  ====================================================
all three         0 to 5              1033   ``clk`` flops, the input comes back inverted
1.0625 GHz grade  6 to 13, 15         1032   ``clk`` flops, the input comes back as it went in
1.0625 GHz grade  14                  1032   822 ``clk`` flops, the lockup latch and the 210
                                             ``cfg_clk`` flops, the input comes back as it went in
1.2 GHz grade     6 to 14             1032   ``clk`` flops, the input comes back as it went in
1.2 GHz grade     15                  1032   822 ``clk`` flops, the lockup latch and the 210
                                             ``cfg_clk`` flops, the input comes back as it went in
Compact part      6 to 12, 14, 15     1032   ``clk`` flops, the input comes back as it went in
Compact part      13                  1032   822 ``clk`` flops, the lockup latch and the 210
                                             ``cfg_clk`` flops, the input comes back as it went in
================  ==================  =====  ====================================================

The chains are those that the stitch stage listed in the record runs of commit 3fae824, and the scan
check of each run found the same lengths and domains in the routed database. The lengths are the same in
every configuration, but the chain that carries the ``cfg_clk`` flops is not. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``, and the stitch stage writes the order of every chain to
``6_scan_stitch.chains`` beside its database.

SDFH has only an inverted output, so a chain of N flops returns its input N shifts later, inverted when N
is odd. The lockup latch (``scan_lockup_14`` in the 1.0625 GHz grade, ``scan_lockup_15`` in the 1.2 GHz
grade and ``scan_lockup_13`` in the compact part, a DLL latch on ``clk``, open while ``clk`` is low)
holds the last ``clk`` flop's value for the first ``cfg_clk`` flop. No chain ends on a synchroniser's
first stage. In each record run the scan check traced all 16 chains in the routed database, and the scan
shift simulation passed on the routed netlist.

On the routed database of each record run of commit 3fae824, ``scan_en`` reaches the SE pins of the
16,518 scan flops and the 47 clock gates (scan check) through a tree of buffers and inverters, which the
floorplan check counted as 826 cells in 16 levels in the 1.0625 GHz grade, 828 in 19 in the 1.2 GHz
grade and 867 in 14 in the compact part. The tree's timing is set as follows:

- The shift constraints (``constraints/boldo_rsel_shift.sdc``) give every data, handshake and scan port
  2,000 ps of the 5,000 ps clock outside the block, ``scan_en`` included, with a minimum input delay of
  0 ps. ``scan_en`` carries no case analysis there, so sign-off times its tree from the port to every SE
  pin, setup at SS and hold at FF. The tree has the 3,000 ps that the tester leaves, less the 28 ps setup
  uncertainty and the pin's setup time. The flops' data inputs are timed at the shift clock beside their
  scan inputs.
- The functional constraints hold ``scan_en`` at 0 and give ``scan_in`` and ``scan_out`` the intake's
  470 ps.
- The flow constraints (``constraints/boldo_rsel_flow.sdc``) leave ``scan_en`` free, so that repair also
  fixes hold on the shift paths, and bound it with ``set_max_delay 3470`` from the port, the 470 ps input
  delay plus the 3,000 ps that shift leaves. On a routed database this bound and the shift mode give the
  ``scan_en`` paths the same slack, so placement and repair build the tree for the budget that sign-off
  holds it to. The ECO and Vt recovery stages time both sign-off modes and judge the tree's cells by that
  slack.

Sign-off times every path from ``scan_en`` in shift mode, and its timing tables of each record run give
the slack at all 16,565 SE pins. The worst are:

================  ============  ===========  ======================================================================
Configuration     Check         Slack        Worst SE pin
================  ============  ===========  ======================================================================
1.0625 GHz grade  Setup at SS   +1,463.2 ps  ``g_lane[1].g_pair.u_eval_lane.u_step_a.total_q[26]$_DFF_P_/SE``
\                 Hold at FF    +45.6 ps     ``g_lane[0].g_full.u_eval_lane.u_step_a.digits0_q[53]$_DFF_P_/SE``
1.2 GHz grade     Setup at SS   +1,222.3 ps  ``g_lane[1].g_pair.u_eval_lane.sum_b_q[19]$_DFFE_PP_/SE``
\                 Hold at FF    +82.7 ps     ``g_lane[0].g_full.u_eval_lane.u_step_a.product0_sum_q[50]$_DFF_P_/SE``
Compact part      Setup at SS   +1,474.8 ps  ``g_lane[0].g_full.u_eval_lane.s1_21_re_q[23]$_DFFE_PP_/SE``
\                 Hold at FF    +77.2 ps     ``u_rls_engine.rls_out_w[44]$_DFFE_PP_/SE``
================  ============  ===========  ======================================================================

In the same record runs the shift mode as a whole met setup and hold, and each run gave ``SIGNOFF
PASS``. On release 4.0's rebuilt database the same check failed, as it should, with an input delay of
3,600 ps that the tree cannot meet (-189.3 ps at SS; run record Release 4.1, section scan_en in shift).

Port budgets
------------

Every data and handshake port is registered at the boundary. The exceptions are ``m_axis_tready``,
``s_axil_bready`` and ``s_axil_rready``, which load an output register through one mux level.

=================  ===========  =========================================================  ============  ===========
Interface          Clock        Ports                                                      Outside (ps)  Inside (ps)
=================  ===========  =========================================================  ============  ===========
Intake             ``clk``      ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid`` and  470           443
                                ``s_axis_tlast`` in, ``s_axis_tready`` out
Result             ``clk``      ``m_axis_tready`` in, ``m_axis_tdata``, ``m_axis_tvalid``  380           533
                                and ``m_axis_tlast`` out
AXI4-Lite          ``cfg_clk``  every ``s_axil_*`` port                                    850 of 1,882  1,004
Scan, functional   ``clk``      ``scan_en`` and ``scan_in`` in, ``scan_out`` out           470           443
=================  ===========  =========================================================  ============  ===========

The outside figure is the maximum input or output delay, and the minimum delay is 0 ps on every port.
The inside figure is the period less the outside budget and the 28 ps setup uncertainty, before the 5 %
derates. The budgets are in ``constraints/boldo_rsel_func_ports.sdc``, which
``constraints/boldo_rsel_func.sdc`` reads after the clocks. That file chooses each reference register
when it is read, so the SDC view of each configuration holds the register it chose for each clock. In
the 1.0625 GHz grade of release 5.0 these are ``u_rls_engine.xprod3_q[10]$_DFF_P_/CLK`` for ``clk``
and ``u_cfg_regs.cfg_cand_mask[3]$_SDFFE_PP1P_/CLK`` for ``cfg_clk``.

In the record runs of commit 3fae824 every port met its budget at SS, TT and FF in every configuration.
Sign-off's worst slacks at the ports were:

================  ==============================  ===============================  ============================
Configuration     Output setup at SS              Output hold at FF                Input register hold at FF
================  ==============================  ===============================  ============================
1.0625 GHz grade  +127.7 ps (``scan_out[14]``)    +51.1 ps (``s_axil_rdata[17]``)  +9.5 ps (``scan_in[7]``)
1.2 GHz grade     +56.8 ps (``scan_out[8]``)      +52.2 ps (``s_axil_rdata[27]``)  +11.0 ps (``s_axil_rready``)
Compact part      +79.9 ps (``s_axis_tready``)    +52.5 ps (``s_axil_rresp[1]``)   +11.6 ps (``s_axil_bready``)
================  ==============================  ===============================  ============================

The worst hold slack of each configuration as a whole, +9.5, +10.3 and +9.9 ps at FF, is at the SI pin
of a scan flop. In the 1.0625 GHz grade that flop is the first of chain 7, fed from ``scan_in[7]``, and
in the other two the path runs between two scan flops inside the block.

Electrical limits
-----------------

The flow's repair (``repair_design`` after resizing, after the clock tree and after global routing, and
the limits class of the ECO stage) holds only the limits that the Liberty views carry. Neither the
constraints nor the flow settings add a transition, capacitance or fanout limit.

======================  =================================================  ===================================
Limit                   Value                                              Where it comes from
======================  =================================================  ===================================
Transition              320 ps on every standard cell pin at SS            ASAP7 Liberty ``max_transition``
Transition at SRAMs     227 ps on every SRAM pin                           SRAM Liberty
                                                                           ``default_max_transition``
Capacitance             by drive, from 23.04 fF (smallest) to 1,474.56 fF  ASAP7 Liberty ``max_capacitance``
                        on a cell output at SS
Fanout                  none                                               neither Liberty nor the SDC has one
Clock sinks             24 sinks a cluster within 40 um                    ``clock_cluster_size`` and
                                                                           ``clock_cluster_diameter`` in
                                                                           ``flow/settings.tcl``
Clock pin slew          60 ps at TT                                        ``clock_slew_limit``, held by the
                                                                           clock report
``scan_en`` tree        64 pins a net at most                              ``scan_enable_loads``, held by the
                                                                           floorplan check, not by repair
======================  =================================================  ===================================

Views
-----

The views are written to the final folder of each configuration's build (``build/boldo_rsel/final``,
``build/boldo_rsel_1200mhz/final`` and ``build/boldo_rsel_compact/final``), under the same file names.
The finish stage fills the Vt recovery stage's database and writes the DEF, the netlist and the SPEF.
``make gds`` writes the GDS, and ``make views`` the LEF, both Liberty files and the SDC.

================  ========================  ==================  ===============================  =========================
View              File                      Corner              Contents                         Checked by
================  ========================  ==================  ===============================  =========================
GDS               ``boldo_rsel.gds``        \-                  the DEF with the cells'          full sign-off run (drc,
                                                                layouts, SRAMs as empty cells    lvs), view check
DEF               ``boldo_rsel.def``        \-                  the routed, filled layout        full sign-off run
LEF               ``boldo_rsel.lef``        \-                  abstract, pins and obstructions  view check
Liberty           ``boldo_rsel_slow.lib``   SS, 0.63 V, 100 C   timing model from the SPEF and   view check
                                                                the functional constraints
Liberty           ``boldo_rsel_fast.lib``   FF, 0.77 V, 0 C     the same at FF                   view check
Netlist           ``boldo_rsel.v``          \-                  the routed netlist               ``make equivalence-final``,
                                                                                                 ``make scan-sim``
SPEF              ``boldo_rsel.spef``       one set of RC       extracted wires of the routed    view check
                                            rules               database
SDC               ``boldo_rsel.sdc``        \-                  the functional constraints with  none
                                                                propagated clocks
================  ========================  ==================  ===============================  =========================

The view check (``checks/view_check.tcl``, ``make view-check``) is the check that reads the views back.
Sign-off extracts the wires itself and writes its netlist from the DEF, and it reads neither the SPEF
nor the netlist of this folder. There is no typical Liberty view.

The SDC view holds the functional constraints as sign-off applied them: the clocks with their
uncertainties, the port delays, loads and driving cells, the reset bounds, the ``set_case_analysis 0``
on ``scan_en``, the 5 % derates and the SRAMs' doubled derate. Its port delays take a register clock pin
inside the block as their reference, so the SDC view serves a flat run on the netlist and the SPEF. A
parent that times the block from its Liberty view applies the same budgets from the block's clock pins,
as the view check does. No check reads the written SDC back.

Some figures rest on estimates:

- The SRAMs have typical timing views only. Every analysis at SS and FF, the sign-off run and both
  Liberty views included, times them at typical with twice the cells' derate (0.90 early, 1.10 late), so
  each path to or from an SRAM is an estimate.
- Sign-off takes each SRAM's power from its Liberty and adds the specification's plan of 1.5 mW for
  each 256x32 and 2.5 mW for each 256x64 SRAM (16.5 mW for the nine), and the static drop takes the
  same figures. In the 1.0625 GHz grade's record run the SRAMs take 21.58 mW of the 51.13 mW, 5.08 mW
  of it from their Liberty. Neither figure comes from a real memory.
- The SRAMs have no layout. The GDS holds them as empty cells (``fakeram7_256x32`` and
  ``fakeram_256x64``), and sign-off's DRC and LVS take them as black boxes with the pins of their LEF.
- One set of RC rules serves every corner, in the SPEF and in sign-off.
- Sign-off's DRC deck ran on 77 of the die's 384 windows in each full-size grade's record run and on
  66 of 330 in the compact part's.

Bit-slice placement and its check
---------------------------------

The datapath registers of the RLS engine, the predictor, the Gram rows and both evaluator lanes are
placed as bit slices before global placement. ``flow/slices.tcl`` holds the unit regions and the tables of
registers, and ``flow/4_slice_place.tcl`` places every listed register fixed, one column a register and
one bit a row (every second row in the lanes). The stage stores each strip's layout in the database as a
property, which ``checks/slice_check.tcl`` reads to hold every listed register to its strip, its bit
pitch, its bit order and its place in the table's order.

The strip layout is stored only in the database, so the check runs on a database of the block, never
on its DEF or GDS:

::

    make slice-check CHECK_DB=path/to/database.odb

``PNR_DIR`` names the folder for its log. The flow runs it on the Vt recovery stage's database before
finish starts, and ``make routed-checks`` runs it again on the finished database, from which the
signed-off DEF and GDS are written. On the finished database of the 1.0625 GHz grade's record run of
commit 3fae824 it printed:

::

    SLICE u_rls_engine: 51 registers checked
    SLICE u_predictor: 18 registers checked
    SLICE u_gram/u_rows: 40 registers checked
    SLICE g_lane[0]/g_full/u_eval_lane: 79 registers checked
    SLICE g_lane[1]/g_pair/u_eval_lane: 26 registers checked
    SLICE CHECK PASS: 7710 bits of 5 tables in their slices and order

A register out of place prints a ``FAIL`` line naming it and ends the check with an error.
