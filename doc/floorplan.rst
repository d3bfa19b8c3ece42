Floorplan, power grid and placement
===================================

The block is a 1.5:1 rectangle with its nine SRAMs in one row along the north edge of the core, flipped
so that their clock, control and address pins face the logic below. The intake enters at the west
edge, the result and AXI4-Lite ports leave at the east edge, and clocks, resets and scan come in at the
south edge. The power grid runs from M1 and M2 rails up to M9 straps, which are the block's supply pins,
and stays out of the three M7 bands that the parent keeps for its buses. The flow scripts are in
``flow/`` (one per stage, settings in ``flow/settings.tcl`` and ``flow/slices.tcl``) and the checks in
``checks/``.

The figures below are those of the RTL-freeze netlist (95,567 standard cells of which 14,626 registers,
and the nine SRAMs, ``LANES`` = 2), as the stage logs print them. The scripts derive every size from the
netlist, so a new netlist moves the numbers but not the rules.

Speed grades
------------

Release 3.0 builds the same RTL as two speed grades, ``boldo_rsel`` at 941 ps and
``boldo_rsel_1200mhz`` at 833 ps, on this floorplan. Both use the frozen outline, the fixed pin list,
the M7 bands, the macro places and orientation, the slice tables, the clock gates and the 16 chains.
Each grade is synthesized at its own period and has its own build folder (``build/GRADE``), layout,
ECO and Vt recovery. The settings that differ between the grades (period, repair margins, Vt recovery
steps and guards) stand in ``flow/grades.tcl``, which the constraints read too. Today the two grades
differ only in the period.

On the frozen outline the 1.0625 GHz grade's netlist (96,254 cells) starts at 53.32% and the 1.2 GHz
grade's (96,701 cells) at 53.68%. The floorplan and outline checks hold the die to the frozen width and
a later netlist's starting utilisation below the placed limit of 62%, since the 53% below sized the
outline for the freeze netlist only.

Outline
-------

We size the core from the netlist at a starting utilisation of 53% and a die of 1.5:1. Every DFFHQN is
counted at the area of the SDFH that replaces it, because the scan swap follows the floorplan directly
and the placer sees the scan flops. Taps are estimated from the core they fill (two endcaps on each row
piece, one tap per 50 um of row) and then counted as placed.

========================================  ==================================
Item                                      Value
========================================  ==================================
Standard cells, scan flops included       14,515.6 um2
Macros (6 x 8.36 x 42, 3 x 16.72 x 42)    4,213.4 um2
Taps, estimated (6,587 x 0.029 um2)       192.1 um2
Core area at 53%                          35,700.2 um2
Die width from the quadratic              234.110 um
Die, on whole sites                       234.090 x 156.060 um (36,532.1 um2), 1.5000:1
Core                                      231.930 x 153.360 um (35,568.8 um2)
Taps and endcaps placed                   6,073, 177.1 um2
Starting utilisation                      53.15 %
========================================  ==================================

The die width w follows from (w - 2m)(w / 1.5 - 2m) = core area with a margin m of 1.08 um (20 sites,
4 rows), which gives 234.110 um. The core width is then rounded to whole sites of 0.054 um (4,295
sites), and the height is the width over 1.5. The core keeps 1.08 um on the west, east and south sides
and 1.62 um on the north side, where the macro row's pin heights fix the row count (568 rows of
0.27 um). The first guess of 190 x 127 um held for 52,000 cells; the netlist has 1.8 times as many and
the core grew with it.

These are the outline figures of the RTL freeze. From the freeze on, the die area of 36,532.1 um2 is a
goal of the locked limits (``die_area_um2`` at most 36,532.1 um2). A later netlist that needs a larger
die therefore shows as a miss. The floorplan script still derives the width from the cells, but builds
the frozen width (``frozen_die_width``, 234.090 um), so release 2.0's netlist, which asks for 234.464 um,
gets release 1.0's outline, rows and pins at 53.32% starting utilisation.

The macro row is placed against the core's top edge in MX. The SRAM pins sit on a 48 nm pitch that
matches the M4 tracks only where that edge lies 4 rows past a multiple of 8 rows from the die's origin,
so the bottom margin takes up to 7 extra rows and the top margin the rest.

Macro row
---------

All nine SRAMs stand in one row flush with the north core edge, west to east: history bank 0
occasions 0 to 2, bank 1 occasions 0 to 2 (above the intake), then the three state SRAMs (above the RLS
engine). They are found by master name and ordered by instance name.

Every fakeram signal pin is on the west edge of the macro, on M4, with ``clk``, ``ce_in``, ``we_in``
and ``addr_in`` at the far end from ``rd_out[0]``. In MX those pins come to the row's south edge
(design review finding R9), and the pins still face west:

==============  ======  =======  =======  ============
Macro           clk     ce_in    we_in    addr_in
==============  ======  =======  =======  ============
256x32          0.56    1.09     1.62     2.92 to 6.61
256x64          0.32    0.61     0.90     1.81 to 3.83
==============  ======  =======  =======  ============

(heights in um above the row's south edge)

Each macro has a pin channel on its west side, as tall as the macro. Its wires leave the pins on M4 and
turn south on M3, so we give each wire a M3 track at a planned share of 0.6 and round up to whole
sites:

==============  ====  ======================  =========
Macro           Pins  Width (pins x 36 nm)    Channel
==============  ====  ======================  =========
256x32          77    2.77 / 0.6 = 4.62 um    4.644 um
256x64          141   5.08 / 0.6 = 8.46 um    8.478 um
==============  ====  ======================  =========

(77 and 141 count the signal pins and the two supply pins.) Snapping each macro to the site grid can
add one site to the channel behind it. The row then takes 153.7 um of the 231.930 um core. Each channel
carries a soft placement blockage, so that global placement keeps logic out while clock and hold
buffers can stand at its open south end. Rows keep 0.54 um from the macro edges.

Pins and layers
---------------

=================================  ======  ======  ==========================================
Ports                              Edge    Layers  Region
=================================  ======  ======  ==========================================
``s_axis_*``                       west    M4, M6  core bottom to 2 um below the macro row
``m_axis_*``, ``s_axil_*``         east    M4, M6  core bottom to 2 um below the macro row
clocks, resets, ``scan_*``         south   M5      60 um centred on the middle of the edge
=================================  ======  ======  ==========================================

At RTL freeze the pins were placed in these regions by the pin placer, buses as ordered groups, pins at
least 4 tracks apart and 2 um from the corners. The parent has built on that pin map, so from release
2.0 on the floorplan takes each signal pin's layer and box from a fixed list (``flow/frozen_pins.txt``,
written by ``make frozen-pins`` from release 1.0's final DEF) instead of placing pins anew for a new
netlist. Signals route on M2 to M7. M1 is left to the cell pins and the rails, and M8 and M9 carry supply only.

The parent's vertical buses use three M7 bands, each w / 9 = 26.01 um wide, centred at w / 4, w / 2 and
3w / 4 (45.518 to 71.528, 104.040 to 130.050 and 162.563 to 188.573 um), over the full height. Each is
a routing blockage on M7, which keeps both the router and the grid out of it.

Taps sit at most 25 um apart along each row, with an endcap at both ends of every row piece, which
keeps all cells within the kit's 30 um.

Power grid
----------

==========  ===============  =======  ========  ================================
Layer       Use              Width    Pitch     Connection
==========  ===============  =======  ========  ================================
M1, M2      rails            0.018    0.54      M1 to M2, M2 to M5
M5          straps           0.216    5.4       to M6; 0.120 at 2.016 over SRAMs
M6          straps           0.576    5.4       to M7, cut pitch 80 nm
M7          straps           0.544    5.12      outside the bands only
M8          straps           1.6      10.8      to M7, cut pitch 80 nm
M9          straps, pins     1.6      10.8      to M8, cut pitch 114 nm
==========  ===============  =======  ========  ================================

(Widths and pitches are in um, and a pitch holds one VDD and one VSS strap.) V6 and V7 cuts must stand
45 nm apart and V8 cuts 57 nm, which the cut pitches give. M8 and M9 straps keep 1.0 um apart, as the
wide metal rule asks for wires this long. Over each SRAM a macro grid of M5 straps crosses all of its
horizontal M4 supply bars and meets the core's M6 straps.

The budget is 2% of the typical supply, 14 mV on each rail. The SRAMs take 16.5 mW (1.5 mW each
256x32, 2.5 mW each 256x64). For the logic we take the placed netlist at the typical corner with
every net switching 0.1 times a cycle. This gives 255 mW, or 271 mW with the SRAMs, which is 7.4 W/mm2
over the core and a current of 10.6 A/mm2 at 0.7 V. Each layer carries the current of the area between
its straps to the next layer up, fed from both ends. With R the resistance per um and L the span, a
uniformly loaded strap drops J R L^2 / 8:

==================================  ======================  ========
Path                                Span                    Drop
==================================  ======================  ========
M1 and M2 rails (27.9 ohm/um)       5.4 um between M5       0.6 mV
V2 to V4 stack (6, 4, 1 cuts)       one per rail crossing   0.6 mV
M5 (2.1 ohm/um)                     5.4 um between M6       0.5 mV
M6 (0.66 ohm/um)                    5.12 um between M7      0.1 mV
M7 (0.74 ohm/um)                    10.8 um between M8      0.6 mV
M8 (0.25 ohm/um)                    10.8 um between M9      0.4 mV
==================================  ======================  ========

That is about 3 mV (0.4%) away from the bands. Inside a band M6 has to carry the current 13.2 um to
the M7 straps at its edges, which adds 3.3 mV. At the average density the grid keeps below 1% and
leaves room for local densities two to four times the average. The resistances are those the sign-off
analysis takes for the kit (0.401 ohm a square on M7 to M9).

The placed estimate (``make ir-estimate``, the flow's drop analysis with the supply fed along every M9
pin) agrees with this on average, at 4.5 mV (0.65%) on VDD. Its worst points reach 71 mV (10%) inside
the multiplier clusters of the RLS engine, the predictor and the lanes, where the default activity puts
the power far above the average. Whether those points hold depends on the activity of the workload,
which sign-off measures. The grid's cost in routing tracks is given below.

==========  ==============================
Layer       Tracks taken by the grid
==========  ==============================
M5          9 %
M6          23 %
M7          22 % of the tracks outside the bands
==========  ==============================

Scan
----

Right after the grid, every DFFHQNx1, x2 and x3 becomes the SDFHx1, x2 or x3 of the same Vt. The scan
flop has two more pins, and each flop is therefore replaced by one with the same name, in the same
module and on the same nets. SE joins ``scan_en``. SI takes the flop's QN until the chains are stitched
after global placement, so that each QN carries the one SI load its chain will add and no SI becomes
an endpoint of a path into D. In functional mode (``scan_en`` at 0) the netlist does what the
synthesized one does.

The four synchroniser flops of ``u_rst_sync`` and ``u_cfg_rst_sync`` keep their names and are
recognised by their ``sync_cell`` module where the netlist keeps it, and by those instance paths
otherwise, so that stitching can keep every chain from ending on a first stage.

``scan_en`` is left free in the flow constraints, so that repair also fixes hold on the shift paths
from every SI pin, but its setup is bounded as sign-off times it. Sign-off holds it at 0 in ``func``
and gives it 2.0 ns of the 5.0 ns shift clock, so the flow takes the functional 470 ps input delay
plus the 3,000 ps that shift mode leaves (``set_max_delay 3470`` from the port). With the functional
470 ps alone the placer spent its repair on a tree of 2,959 cells to the 14,657 SE and clock gate
pins, and the misses of that path in the ``inputs`` group hid those of the logic. Its tree is now
built for the slew and capacitance limits alone. It has 642 buffers and inverters in 13 levels and at
most 64 pins on a net. It reaches the last SE pin 1,695 ps after the port at global placement, with the
placer's wire estimate, and 1,750 ps on the routed database with extracted wires (layout of commit
bb4d286, at SS). The floorplan check
fails when a net of the tree loads more than 64 pins, so that no later stage can drop the tree unseen.

Bit-slice placement
-------------------

The registers listed in the "Bit-slice registers" tables of the unit documents are placed fixed before
global placement. Each register is a column, bit 0 at the south and one bit per row (every second row
in the lanes), so that bit n of every register of a table lies on one row and the arithmetic between
registers stays short. A register longer than the table's column runs on into the next column.
Columns follow the table's order in bands, and the bands are spread evenly over the strip, with enough
of them that the flops take no more than 30% of the area around them, which leaves room for the logic
between the columns. Each band stands in the middle of its share of the strip. The logic of a band
then has room above and below it, and the lowest band of the north units keeps clear of the lanes,
whose columns fill their strips and whose logic spreads north of them.

Below the macro row the data flow turns back once. The lanes, the largest unit, take the south band in
one horizontal strip each. Their columns run east to west, so that the group registers at their head sit
under the Gram unit. The north band runs west to east from the intake under the history SRAMs through
the RLS engine under the state SRAMs to the predictor and the Gram unit. The selector, the result port
and the configuration registers take a strip along the east pins. Each region is as large as its
units' share of the cell area, and the band stops 6 um below the macro row to leave the south ends of
the channels free. Synthesis names only registers by unit, so every other cell joins the unit of most of
its neighbours on small nets.

The slice stage prints these figures, here for the netlist of 95,576 cells:

================  ===================================  ===============  ==========================
Table             Region (um)                          Columns          Pitch, bands, raised by
================  ===================================  ===============  ==========================
RLS engine        17.0 to 105.2, 52.0 to 106.4         51 of 44 bits    5.02 um, 3 bands, 2.70 um
Predictor         105.2 to 133.9, 52.0 to 106.4        18 of 30 bits    5.29 um, 4 bands, 2.16 um
Gram rows         133.9 to 226.9, 52.0 to 106.4        40 of 29 bits    6.48 um, 3 bands, 4.59 um
Lane 0, lane 1    1.1 to 226.9, 1.1 to 52.0, halves    92 of 43 bits    2.43 um, 1 band each, 0
================  ===================================  ===============  ==========================

No band may pack its flops denser than 0.32 of the area of its columns, a column being its pitch times
the table's rows a bit (``slice_density_limit``). A table that would need more bands than its strip
holds overflows, and the slice stage stops. The stage prints how many columns each strip holds. In
release 3.0 (both grades built from commit f13818b) the tables are placed as follows:

================  =================================  =================================  ============
Table             1.0625 GHz grade                   1.2 GHz grade                      Strip holds
================  =================================  =================================  ============
RLS engine        51 of 44 bits, 5.08 um, 3 bands    51 of 44 bits, 5.24 um, 3 bands    79 to 81
Predictor         18 of 30 bits, 5.18 um, 4 bands    18 of 30 bits, 5.08 um, 4 bands    33 to 34
Gram rows         40 of 29 bits, 6.43 um, 3 bands    40 of 29 bits, 6.32 um, 3 bands    121 to 123
Lane 0            92 of 43 bits, 2.43 um, 1 band     93 of 42 bits, 2.38 um, 1 band     98
Lane 1            93 of 42 bits, 2.38 um, 1 band     93 of 42 bits, 2.38 um, 1 band     98
================  =================================  =================================  ============

Release 5.0 has two lane tables, the full lane's (lane 0) and the pair lane's (lanes 1 and 2), and
the lanes' south band is sized from them in both outlines (``slice_table_bands``) instead of by cell
share. Each register starts a column of its own, and the full lane's widest registers, the product
units' carry-save rows, are 73 and 77 bits, so its table takes 77-bit columns (86 columns, 41.58 um at
two rows a bit). A pair lane's table takes 18-bit columns (83 columns, 9.72 um). With 1.08 um of margin
on each side and one row for the strip's foot on the row grid, the strips are 44.01 and 12.15 um, and the
south band 56.16 um. The regions of a band's tables are stacked in table order, each as tall as its
share by the same heights. The Gram's output buffer, which the lanes read, counts with the lanes, so the
wider Gram fields do not narrow the north units' regions. The slice stage prints, on the 1.0625 GHz
grade's netlist of release 5.0 (101,715 cells):

================  ===================================  ===============  ==========================
Table             Region (um)                          Columns          Pitch, bands; strip holds
================  ===================================  ===============  ==========================
RLS engine        17.9 to 109.0, 57.2 to 106.4         51 of 44 bits    5.18 um, 3 bands; 60
Predictor         109.0 to 138.5, 57.2 to 106.4        18 of 30 bits    5.45 um, 4 bands; 29
Gram rows         138.5 to 227.4, 57.2 to 106.4        40 of 29 bits    6.16 um, 3 bands; 118
Lane 0 (full)     1.1 to 227.4, 1.1 to 45.1            86 of 77 bits    2.59 um, 1 band; 98
Lane 1 (pair)     1.1 to 227.4, 45.1 to 57.2           83 of 18 bits    2.70 um, 1 band; 102
================  ===================================  ===============  ==========================

``make slice-overflow-selftest`` runs the stage on the full lane's table at 30 bits a column and passes
only when the stage stops on it.

Each column moves east off any tap in its way. The strip, bit pitch, column height and band layout
with the raise go into the database as a property, where ``checks/slice_check.tcl`` can read them at
any later stage and hold every listed register to its strip, its bit order and its place in the table's
order.

Global placement
----------------

Global placement is timing-driven with the flow constraints and routability-driven, at a target
density of 0.80. The target is a local one, and the cells fill 47% of the free area. At 0.62 the placer
thinned every cluster, and each multiplier's cone with it, far below what the core needs. At 0.80 the
clusters stay compact, and the space left between them takes the buffers, the clock tree and the
repairs of later stages. Over twelve placer seeds the higher target cut the wire length by 8% and the
setup TNS by half. Congestion rose a little, to a global route overflow of a track at most, and 1.9% of
the die above what detailed routing can fill (seed 1 and the mean of the twelve seeds), against 1.6% for
seed 1 before the change. These figures come from global routing. The run record "Placement timing with
the bit slices" gives them.

The stage then writes the DEF and the netlist and fails on an unconstrained endpoint, a constraint
that matches nothing, a macro that is loose, off the grid, outside the core or on another macro, and a
supply pin left unconnected.

``checks/floorplan_check.tcl`` holds the placed database to this floorplan: outline ratio, starting and
present utilisation, macro order, orientation and pin heights, pin tracks, channel widths and
blockages, the M7 bands and the absence of M7 metal inside them, signal layers, pin sides and layers,
tap distance, and the scan swap (no plain flop left, every SE on ``scan_en`` through its buffers, a
buffer tree on ``scan_en``, the synchroniser flops recognisable).

Scan chains
-----------

The chains are stitched after global placement (``flow/6_scan_stitch.tcl``). One serpentine runs
through strips of eight rows, east in even strips and west in odd ones, over every ``clk`` scan flop,
and each chain takes the next stretch of it, so neighbours in a chain are neighbours on the die. The
16 chains hold 914 or 915 flops each. The 207 ``cfg_clk`` flops end the chain whose last ``clk`` flop
lies nearest to them (chain 15 for the freeze netlist), behind one lockup latch (``DLLx1``, open while
``clk`` is low) on the clock of the flop before it. A chain that would end on a synchroniser's first
stage swaps its last two flops. Each scan output has a buffer beside the chain's last flop, which
keeps the port's load off that flop's functional net.

SDFH has only QN, so every flop inverts the chain. A chain of N flops gives its input back N cycles
later, inverted when N is odd. The stitch writes the chain list (``6_scan_stitch.chains``), which the
scan shift simulation (``tests/scan``) checks against the routed netlist, and ``checks/scan_check.tcl``
traces every chain in the routed database.

Spare cells
-----------

From release 3.1 the layout carries spare cells, so that a later change of function can be made in the
metal and via layers alone. The spare stage (``flow/6_1_spares.tcl``) runs after scan stitching, before
repair. It takes its cells from the library by family in RVT, the flavour that most cells end in after
Vt recovery, and places them in clusters that are fixed (``FIRM``) before the design's cells are
legalised around them. Every instance is named ``spare_<cluster>_<kind>``.

Each cluster has 17 cells in two rows of the same site column:

=====================  ==========================  ======
Kind                   Cell                        Number
=====================  ==========================  ======
Two-input gates        AND2x2, OR2x2, NAND2x1,     8
                       NOR2x1, two of each
AND-OR                 AO21x1                      1
XOR                    XOR2x2                      1
Inverters              INVx1                       2
Buffer                 BUFx4                       1
Flops                  SDFHx1                      2
Tie cells              TIEHIx1, TIELOx1            2
=====================  ==========================  ======

The rows are 3.726 and 3.510 um long (1.95 um2 a cluster). The buffer can drive 50 um of wire, which
is 8.7 fF at the kit's 0.173 fF/um, well within BUFx4's 184 fF at SS. The flops are the design's scan
flop, so that a later change can stitch one into a chain in metal. Every input is tied to the cluster's
own tie-high or tie-low net (``spare_<cluster>_hi``, ``spare_<cluster>_lo``), the flops' CLK, D, SI
and SE to the low one, and every output is open. The gates and tie cells are ``dont_touch``, so repair,
the tree, Vt recovery and the ECO stage leave them alone. The flops are not, because the tree builder
stops on a ``dont_touch`` flop. They are in no chain and no tree reaches them.

A cluster's site starts on a whole site, at least one site clear of each M5 strap, so that its pins
stay open under the strap's via stacks, and clear of fixed cells (taps, the slices' columns, port
buffers). Rows end at the macro halos, so the halos are avoided as well. Two grids place the clusters:

- A core grid of 25 um, one cluster at the nearest free site within half a pitch of each point. This
  gives 50 clusters, since the points under the macro row find no site.
- A control grid of 10 um over the registers of the intake, configuration registers, codebook,
  selector and result output. Points are taken greedily, each where it helps the registers that lack
  most, until every register of those units has within 17 um the rule (32 two-input gates, 8 inverters
  and 4 buffers) and a reserve (24 two-input gates, 2 inverters and 1 buffer) on top. The 17 um are the
  rule's 20 um less 3 um for a register's drift in later legalisation, and the 10 um pitch leaves at
  least four clusters in the half circle of a register at the die edge.

The greedy cover leaves clusters that later clusters have made redundant. Each control-grid cluster, the
last placed first, is taken out again when every control register still has the rule and the reserve
within 17 um without it.

The reserve comes from the trial of release 3.2's change on release 3.1, which took up to 19 two-input
gates within 20 um of one control register and no inverter or buffer. With it, the rule still holds
for the free spares after that change. The control units are not compact (the intake's 909 registers
lie between x = 2 and 225 um, and the five units fill 65 tiles of 10 um), so the count is about twice
the 1.3% that a compact intake would need.

==================================  =================  =================
Item                                1.0625 GHz grade   1.2 GHz grade
==================================  =================  =================
Clusters, core grid                 50                 50
Clusters, control grid              123                127
Spare cells                         2,941              3,009
Share of placed cells at the stage  2.67%              2.70%
==================================  =================  =================

Legalising around the clusters moved the design's cells by 0.2 um on average and 4.9 um at most. The
floorplan picture draws the spares in black.

The checks name the spares by ``spare_*`` and hold them to these rules rather than counting them with
the design's cells:

===============================  ==============================================================
Check                            Spares
===============================  ==============================================================
``floorplan_check.tcl``          every kind once a cluster, the kind's master family, gates and tie
                                 cells ``dont_touch`` and flops not, every input on its cluster's
                                 tie nets, outputs open, tie nets loading their cluster only
``scan_check.tcl``               spare flops off every chain, CLK, D, SI and SE on the low net
``clock_report.tcl``             spare flops a sink of neither clock, and every other register
                                 a sink of ``clk`` or ``cfg_clk``
``vt_share.tcl``                 every spare RVT, and the SLVT share counted without them
``outline_check.tcl``            every spare placed ``FIRM``
``tests/scan/prepare.py``        the same ties in the routed netlist, and no spare in the chain list
``spare_count.tcl``              free spares near every control register against ``spare_rule``
===============================  ==============================================================

A gate that a metal change has taken has every input off its cluster's tie nets and drives a net. The
checks accept it as taken and count it apart. A gate with some inputs tied and others not fails.

``make spare-count`` counts, for every register of the control units, the free spares whose centres lie
within 20 um of its own, and fails when a register has fewer than the rule in any class. The two-input
class takes the AND2, OR2, NAND2 and NOR2 spares. It prints the worst register of each unit with its
counts, and fails when it finds no free spare or a unit without registers. Clock gates are not counted
as registers. ``make spare-count-selftest`` writes a copy of the routed database without every cluster
that has a spare within 20 um of an intake register, and passes only when the count passes for the
intake on the routed database and fails for it on the copy.

Clock trees
-----------

Both trees are built in one run (``flow/8_cts.tcl``) with LVT buffers (BUFx16f at the root, BUFx4 to
BUFx12f below), clusters of up to 24 sinks within 40 um, and a non-default rule of double spacing on the
upper half of the levels. Clock wires are estimated at M5's resistance, the layer that the trunks take.

- Release 1.0 and 1.1: the SRAM clock pins are taken off the net before the build. Each SRAM then gets
  a separate BUFx4 beside its clock pin, driven from the input of the nearest leaf buffer of the same
  clock, so that it sees about the latency of the registers around it instead of that of a separate
  macro tree.
- Release 2.0: each SRAM's clock gate takes that buffer's place. The slice stage swaps it from the RTL's
  ``ICGx1`` to ``ICGx5``, which drives the macro pin's 25 fF and wire with about 34 ps of transition at
  TT, and fixes it on the row beside the pin, west of the macro. The tree stage takes the gate's clock
  input off the net before the build and connects it to the input of the nearest leaf buffer afterwards,
  so the gate stands in for a leaf buffer. After the tree the clock report runs at SS, TT and FF on the
  placed database before global routing starts, and gives each macro pin's latency and slew against the
  registers that feed the macro and take its read data.
- Release 3.0: after the build, a macro whose clock pin lands more than a balance step (20 ps) off the
  mean arrival of its registers has its gate moved to the input net of one of its six nearest leaves,
  or of their drivers, whichever brings it nearest the mean. At 833 ps the nearest leaf's net left three
  history macros 21 to 41 ps late and the tree's skew at 67.7 ps. After the move it was 50.9 ps at SS,
  and every macro lies within -14 to +30 ps of its registers before repair.
- The ``cfg_clk`` tree (207 flops) is far shorter than the ``clk`` tree (14,420 sinks). Buffers are put
  at the ``cfg_clk`` root until the mean latency of the registers at either end of a path between the
  clocks matches within half a buffer. The freeze layout took four.
- After the tree the constraints are read again with propagated clocks, and setup is repaired ahead of
  hold, at SS and FF together.

``checks/clock_report.tcl`` measures, one corner a session, each tree's latency, skew and worst clock
pin slew, each SRAM clock pin against its registers, and the two trees' latencies at the crossing
registers. It fails above 60 ps of skew, above
60 ps of clock pin slew at the typical corner, or above 25 ps between the trees at the crossing
registers.

Repair, routing and fill
------------------------

Synthesis maps to LVT and RVT cells. From the resize stage on, repair may also use SLVT cells, whose
LEF is read from the floorplan on so that placement does not change. Release 5.0's record layouts hold
3.99%, 13.90% and 4.03% SLVT cells (1.0625 GHz, 1.2 GHz, compact) against the cap of 35%, checked by
``checks/vt_share.tcl``.

The resize stage buffers every input port that reaches gates or a synchroniser (the buffers are
``dont_touch``, since repair would otherwise remove a lone buffer before a flop), then repairs slew,
capacitance and fanout and legalises. Global routing runs on M2 to M7 with repair on the routed
estimates, and detailed routing runs to no violation. Hold repair, after the tree, on global routes and
in the ECO stage, may take the kit's hold buffers (HB1xp67 to HB4xp67, ``hold_cells``), which the
dont-use list's ``*xp*`` pattern bars from every other step: they give more delay for their area than
BUFx2 and BUFx4, and most hold buffers pad scan links, whose shift paths are short. On the full-size
outline repair buys speed at a higher price of area than the router's default
(``repair_spends_area``); the compact, bound by its placed utilisation limit, keeps the default (run
record "Release 5.0", section The compact's margin). Plain fillers (no decap cells, which after
routing can come too close to wires) fill every row. The final stage writes the database, the DEF, the
netlist and an extracted SPEF. ``flow/gds_merge.py`` streams the DEF with the cells' layouts into the
GDS, with the SRAMs as empty cells that sign-off takes as black boxes.

ECO stage
---------

The last fixes on extracted wires are a separate stage (``flow/11_eco.tcl``), between detailed routing
and the Vt recovery stage, so that the database that the finish stage fills and sign-off reads is the
ECO's output with only cell flavours changed. It
reads the routed database with both modes' constraints (``func`` and ``shift``) at SS and FF, four
scenes in one session. Because the kit has one set of extraction rules, both corners read the same
extracted parasitics.

The stage first reports what is left by class, with the worst paths or pins of each:

- setup below the 5 ps margin in any scene,
- hold below the 10 ps margin in any scene,
- slew, capacitance and fanout limits,
- the router's markers (``drt::check_drc``).

Each open class then gets up to three rounds, limits first, since timing repair trusts a net only once
its slew is in range. A round repairs its class (``repair_design`` for limits, ``repair_timing -setup``
by sizing, Vt swap and buffering without pin swaps, ``repair_timing -hold`` for hold buffers), legalises
only the cells that it added or resized while every other cell is locked, takes the wires off every net
whose pins changed, routes globally and in detail again and extracts again. The round is kept only if
its class gains and no class that was closed opens again. Otherwise it is taken back with its wiring.
The floorplan and slice checks then run on the stage's database before finish starts.

On the frozen design the stage has little to do. After detailed routing only hold missed its margin
(8.5 ps against 10 ps, six ends), and one round of six cells closed it at 10.3 ps. On a damaged copy
(``make eco-demo``) it recovered a setup miss of 74.5 ps and a hold miss at an SRAM input. The run
record "ECO stage and the rebuilt layout" gives the figures.

Vt recovery stage
-----------------

Repair makes cells SLVT wherever it needs speed, and after routing many of them have slack to spare. A
stage of its own (``flow/12_vt_recovery.tcl``) runs on the ECO stage's routed database with its
extraction, both modes at SS and FF, and swaps cells to a slower flavour of the same footprint: SLVT to
LVT first, then LVT to RVT. The flavours share their layouts, so no cell moves and no wire changes. Clock
cells, clock gates, macros, taps and the lockup latch keep their flavour. A cell on no timed path
joins a batch only if it drives nothing; one that drives a load keeps its flavour, because no check
would see it slowed, and the stage prints how many there are.

Each step swaps every cell whose worst slack is above the margin plus 1 ps of guard in one batch, times
again, and takes swaps back on each path that falls short, first those that cost most delay for their
leakage, in up to 30 passes. A round that breaks a slew, capacitance or fanout limit first gets back the swaps on the nets of the
pins past their limit, driver and loads, in up to three passes. A round that cannot be cleared is taken
back whole. At the end the stage
reads the extraction again and fails if setup at SS is below the 5 ps margin or hold at FF below the
10 ps margin in either mode (or below what it was before, where that was lower), or if a slew,
capacitance or fanout limit breaks. The floorplan and slice checks then run on its database before
fill.

On release 2.0's layout the stage took SLVT from 24.2% to 4.2% of the cells and the cells' leakage at TT
to 34.5% of before (the stage's own ``report_power``, default pin states), with setup at SS down from
27.7 to 6.0 ps and hold unchanged. Its LVT to RVT round broke one slew limit and was taken back whole,
so no LVT cell became RVT. The run record "Release 2.0" gives the figures.

In release 3.0 the take-back by limit keeps the LVT to RVT rounds. The 1.0625 GHz grade ends at 4.4%
SLVT and 63.5% RVT, with the cells' leakage at TT down to 29.9% of before (67.1 uW), and the 1.2 GHz
grade at 12.6% SLVT and 52.4% RVT (144.1 uW, 39.8% of before). The run record "Release 3.0" gives the
figures of both grades.

Compact part
------------

Release 4.0 adds ``boldo_rsel_compact``: the 1.0625 GHz grade's synthesized netlist, constraints, port
budgets and goals on a smaller floorplan, for a parent with less room. It is no third speed grade. It
takes the grade's netlist from ``build/boldo_rsel/synth``, built once before any layout starts, and has
no synthesis of its own (the make rules of ``tools/`` give it none). Its settings stand in
``flow/grades.tcl`` (``floorplan compact``) and ``flow/settings.tcl``, section COMPACT FLOORPLAN; every
other rule of this document applies to it unchanged. The figures below are those of the compact's build
from release 4.0's netlist (96,245 standard cells).

Outline
~~~~~~~

The outline follows the method of the freeze table above, at 62% starting utilisation and 1.5:1:

========================================  ==================================
Item                                      Value
========================================  ==================================
Standard cells, scan flops included       14,676.8 um2
Macros                                    4,213.4 um2
Taps, estimated (6,139 x 0.029 um2)       about 179 um2
Core area at 62%                          30,756 um2
Die width from the quadratic              217.492 um (31,535.2 um2 at 1.5:1)
Locked limit of the die                   31,400 um2 (``die_area_um2``)
Die, on whole sites                       216.972 x 144.648 um (31,384.6 um2), 1.5000:1
Core                                      214.812 x 142.560 um (30,623.6 um2), 528 rows
Starting utilisation                      62.21 %
========================================  ==================================

Release 4.0's netlist has 103 um2 more standard-cell area than release 3.1's (14,573.3 um2), so the
method at exactly 62% asks for a die of 31,535 um2, 135 um2 over the locked limit. The die is fixed at the
largest whole-site 1.5:1 outline under the limit: 3,978 sites of core (216.972 um wide; 3,979 sites give
31,400.1 um2). It starts at 62.21% in place of 62%, and is 14.1% smaller than the full-size die
(36,532.1 um2). The floorplan script builds that width (``frozen_die_width``) as the full-size one builds
release 1.0's. The floorplan and outline checks hold the die to at most 31,400 um2 and 1.5:1, and
``make outline-selftest`` writes a copy of the placed database with a die 40 sites wider (219.132 x
146.088 um, 32,012.6 um2) and passes only when the outline check fails on its die area there.

Macro row, pins and bands
~~~~~~~~~~~~~~~~~~~~~~~~~

The macro row keeps its order, orientation (MX) and channels. The same packing from the core's west edge
gives the same x places as on the full-size part (the last state macro at 138.078 um, its east edge at
154.8 um of a 214.8 um core), and the same search for whole rows puts the row's south edge at 101.640 um
with every SRAM signal pin on an M4 track (the full-size row stands at 112.440 um).

Every signal pin keeps its edge, layer and place in the order along its edge, and the pins keep their
spacing: 4 tracks within each group on M4, M5 and M6, as on release 1.0's outline. The west and east
pins lie in the last 20 um below the macro row, so they move down with the row, by 10.800 um on M4 (225
tracks) and 10.816 um on M6 (169 tracks). The east edge's pins keep their distance from the east edge.
The south pins move with the die's width, so that the middle of their span keeps its share of the edge:
by -8.558 um, a whole number of M5 tracks. ``doc/pin_map_compact.rst`` lists every pin's place (``make
pin-table GRADE=boldo_rsel_compact``).

========  ==========  ===============  ==================================================
Edge      Pins        Layers           Span on the compact (full-size)
========  ==========  ===============  ==================================================
west      126         M4, M6           79.9 to 99.6 um (90.7 to 110.4 um)
east      165         M4, M6           11.2 to 99.6 um (22.0 to 110.4 um)
south     37          M5               78.5 to 138.5 um (87.1 to 147.0 um)
========  ==========  ===============  ==================================================

The three M7 bands keep their share of the width: each a ninth of it (24.108 um), centred at a quarter,
a half and three quarters (42.189 to 66.297, 96.432 to 120.540 and 150.675 to 174.783 um). M8 and M9
carry only the supply, and signals stay on M2 to M7.

Power grid
~~~~~~~~~~

The grid keeps the full-size layers, widths and pitches. With the same power in 84% of the core the
current density rises by a sixth, so the estimate above gives about 3.5 mV (0.5%) away from the bands.
Each band is 24.1 um wide, so inside it M6 carries the current 12.1 um to the M7 straps (about 3 mV).
The placed estimate (``make ir-estimate``) reads 6.0 mV (0.86%) on average on VDD, against 6.1 mV
(0.87%) on the full-size 1.0625 GHz grade from the same netlist, with the worst points of the default
activity in the multiplier clusters as there (93.5 mV against 90.0 mV). Sign-off's drop analysis on the
workload decides (run record "Release 4.0").

Slices
~~~~~~

Sized by cell share, the compact's lane strips would be about 45.2 um for both lanes, 37 bits a column
at two rows a bit, and the lanes would need more columns than a 207 um strip holds at the density limit
(89 to 90). Each register of the lane table starts a column of its own, so a taller column helps only
once it takes a whole register that needed two: at 44 to 46 bits the lanes still need 92 columns, at 48
bits 84, since each of the seven 48-bit registers then takes one column. The compact therefore sizes the
south band from the lane table (``slice_table_bands``): two strips of 48 bits at 0.54 um with 1.08 um of
margin on each side, 28.08 um each and 56.16 um for both. The north band keeps the rest, 38.4 um from
57.2 to 95.6 um, shared by area as before. The slice stage prints:

================  ===================================  ===============  ==========================
Table             Region (um)                          Columns          Pitch, bands; strip holds
================  ===================================  ===============  ==========================
RLS engine        15.6 to 100.4, 57.2 to 95.6          51 of 44 bits    4.81 um, 3 bands; 56
Predictor         100.4 to 126.1, 57.2 to 95.6         18 of 30 bits    4.70 um, 4 bands; 21
Gram rows         126.1 to 210.3, 57.2 to 95.6         40 of 29 bits    5.83 um, 3 bands; 74
Lane 0, lane 1    1.1 to 210.3, 1.1 to 57.2, halves    84 of 48 bits    2.43 um, 1 band each; 90
================  ===================================  ===============  ==========================

The RLS engine's three bands of 44 rows fill its strip to within 0.5 um, so the north band has no room
to spare. The slice stage stops on an overflowing table (``make slice-overflow-selftest`` passes on the
compact too), and the slice check passes on the compact's placed and final databases.

Release 5.0's two lane tables set the same south band of 56.16 um (section Bit-slice placement), so the
north band keeps its 38.4 um. With the Gram's output buffer counted with the lanes, the RLS engine's
region is 84.3 um wide, where the wider Gram fields would have left it 75.2 um, too narrow for its 51
columns in three bands. On release 5.0's netlist the slice stage prints:

================  ===================================  ===============  ==========================
Table             Region (um)                          Columns          Pitch, bands; strip holds
================  ===================================  ===============  ==========================
RLS engine        16.7 to 101.0, 57.2 to 95.6          51 of 44 bits    4.81 um, 3 bands; 56
Predictor         101.0 to 128.3, 57.2 to 95.6         18 of 30 bits    5.02 um, 4 bands; 22
Gram rows         128.3 to 210.7, 57.2 to 95.6         40 of 29 bits    5.72 um, 3 bands; 73
Lane 0 (full)     1.1 to 210.7, 1.1 to 45.1            86 of 77 bits    2.38 um, 1 band; 91
Lane 1 (pair)     1.1 to 210.7, 45.1 to 57.2           83 of 18 bits    2.48 um, 1 band; 94
================  ===================================  ===============  ==========================


Spares, clock gates and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare stage runs on the compact's placement with the same mix of 17 cells a cluster and the same
rule (32 two-input gates, 8 inverters and 4 buffers within 20 um of every control register). On release
4.1's netlist it kept the full reserve too: the core grid of 25 um gave 46 clusters and the control grid
108, 154 clusters and 2,618 cells in all (2.39% of the 109,452 placed cells, about 300 um2 or 1.0% of the
core), against 179 clusters and 3,043 cells (2.73%) on the full-size 1.0625 GHz grade from the same
netlist. Release 5.0's netlist is 867 um2 larger, and with the full reserve the compact stood at 70.27%
after Vt recovery, over its limit of 70%. The compact therefore keeps half the reserve (12 two-input
gates, one inverter and one buffer on top of the rule). A change on the compact can take the rule's
spares and half a change's reserve before the rule stops holding near a control register. On release
5.0's netlist with the lanes' group register gates the control grid places 98 clusters and takes 4 out
again as redundant, 140 clusters and 2,380 cells in all (2.06% of 115,548 placed cells), against 166
(2,822 cells) on the full-size 1.0625 GHz grade and 155 (2,635) on the 1.2 GHz grade. With the kit's
hold buffers and the router's default price of area in repair (section Repair, routing and fill) the
compact stands at 69.73% after Vt recovery. The SRAM clock gates stand beside
their macros' clock pins as on the full-size part (0.80 um away), and the 16 chains hold 914 to 915 flops
each, with one lockup latch.

Placed utilisation limit
~~~~~~~~~~~~~~~~~~~~~~~~

The full-size limit of 62% sits about 5 points above that outline's utilisation after the tree and
repair (57%). The compact starts at 62.21% and stands at 63.4% after global placement and 66.1% after
the tree and repair. There its global route uses 23.2% of the tracks with no overflow, its tightest
2.3 um tile reaches 115% of what detailed routing can fill and 1.7% of the die lies above 100%, against
20.0%, 117% and 2.2% on the full-size part. Placed timing at SS reads -33.2 ps (278 endpoints) against
-30.5 ps (119) on the full-size part, and setup and hold are met at global route after repair. The
compact's limit is therefore 70% (``placed_utilisation_limit``), again about 4 points above what the
flow reaches, which the floorplan and outline checks hold.
