Placement timing with the bit slices
====================================

Run: ``make place floorplan-check slice-check`` on the netlist of 95,576 cells (``LANES`` = 2), six
threads, about 20 s for the five stages. Each setting below was also placed again from the same slice
database with the placer's seeds 1 to 12 (``global_placement -random_seed``), because one seed alone
moves the WNS by up to 80 ps. Timing is at SS with estimated wires and ideal clocks, as the stage
prints it.

Cause
-----

The run we started from missed by -118.8 ps with -47.0 ns of TNS over 1,083 ``clk`` endpoints, all of
them paths inside one unit:

================  =========  ==========  =========  ================================
Unit              Endpoints  TNS (ns)    WNS (ps)   Mean wire delay (least possible)
================  =========  ==========  =========  ================================
u_rls_engine      450        -20.2       -97.5      94 ps (15)
g_lane[1]         202        -9.4        -113.4     104 ps (12)
g_lane[0]         197        -8.4        -104.4     83 ps (11)
u_gram            133        -5.8        -118.8     49 ps (13)
u_predictor       91         -3.1        -67.9      53 ps (10)
================  =========  ==========  =========  ================================

The misses are wire. With the wires set to zero the same placement missed by 49 ps at worst, and the
free placement met by 13 ps. The failing paths wander: ``wsel_q`` to ``wprod1_q`` in the RLS engine
runs 180 um between flops 15 um apart, and the lanes' form and step products run 100 to 140 um. Three
things spread them.

- ``scan_en`` carried the functional 470 ps input budget. The placer spent its timing repair on a
  tree of 2,959 buffers and inverters to 14,657 SE and clock gate pins, for a path that the functional
  mode holds at 0. Even so the ``inputs`` group missed by up to 109 ps at some seeds (it met by 7 ps at
  seed 1), and the logic was weighted and repaired after it.
- Every slice band stood at the foot of its share of the strip. The lanes' columns fill their strips,
  so their logic spreads north of them, straight into the lowest band of the RLS engine, the predictor
  and the Gram rows.
- The placer's target density of 0.62 is a local one, while the cells fill 47% of the free area. Each
  cluster, and each multiplier's cone within it, was spread to 62% instead of packed.

Fix
---

- ``constraints/boldo_rsel_flow.sdc``: ``set_max_delay 3470 -from [get_ports scan_en]``, the 470 ps
  input delay plus the 3,000 ps that shift mode leaves after its 2,000 ps. ``scan_en`` stays free, so
  hold repair still sees the shift paths. The placer now builds the tree only for the slew and
  capacitance limits: 642 cells in 13 levels, at most 64 pins on a net, the last SE pin reached at
  1,680 ps (1,671 ps of slack). The floorplan check now fails when a net of that tree loads more than
  64 pins; it was seen to fail on the database before placement (14,657 pins on ``scan_en``).
- ``flow/4_slice_place.tcl``: each band stands in the middle of its share of the strip (raised 2.70 um
  in the RLS engine, 2.16 um in the predictor, 4.59 um in the Gram rows; the lanes have no room to
  spare). The raise goes into the slice property and ``checks/slice_check.tcl`` counts rows from it; the
  check also fails on a bit below its band now, and was seen to fail on ``p11_q[0]`` moved down by the
  raise.
- ``flow/settings.tcl``: ``place_density`` 0.80.

Results
-------

=====================================  ====================  ====================  ==========================
Figure                                 Before (seed 1)       After (seed 1)        After, seeds 1 to 12
=====================================  ====================  ====================  ==========================
Setup WNS                              -118.8 ps             -37.3 ps              mean -44.2, median -38.0,
                                                                                   worst -79.2 ps
Setup TNS, ``clk`` endpoints           -47.0 ns, 1,083       -5.5 ns, 535          mean -6.5 ns, worst -17.8
``inputs`` group                       +7.1 (``scan_en``)    +132.6
                                                             (``m_axis_tready``)
Global route overflow                  0                     0                     at most 1 track
Tightest gcell, die above 100%         117%, 1.6%            117%, 1.9%            1.9% on average
Utilisation (design area)              55% (19,451 um2)      54% (19,311 um2)
Wire length, HPWL                      648,413 um            590,229 um            593,352 um on average
Wire length, global route              911,164 um            838,844 um            841,881 um on average
``scan_en`` tree                       2,959 cells           642 cells
Floorplan check, slice check           pass                  pass (7,323 bits)
=====================================  ====================  ====================  ==========================

The seed 1 run of the old setup was not an unlucky one: seeds 2 and 3 gave -177.7 and -114.0 ps. Step
by step, over seeds 1 to 12:

======================================  =============  ==============  ========  =========
Setting                                 WNS mean (ps)  WNS worst (ps)  TNS (ns)  HPWL (um)
======================================  =============  ==============  ========  =========
``scan_en`` bound                       -79.0          -116.5          -19.3     652,000
and bands centred                       -70.1          -124.3          -13.2     648,000
and density 0.80                        -44.2          -79.2           -6.5      593,000
free placement, density 0.62 (6 seeds)  -58.4          -82.2           -3.9      425,000
free placement, density 0.80 (6 seeds)  -40.4          -59.8           -2.8      377,000
======================================  =============  ==============  ========  =========

So the slices now cost about 4 ps of WNS and 4 ns of TNS against a free placement, where they cost
21 ps and 15 ns before. A density of 0.70 gave -66.0 ps and -11.8 ns, 0.90 gave -41.8 ps and -4.8 ns
(six seeds each); we keep 0.80 to leave local room for the clock tree, hold buffers and repair.

The remaining misses at seed 1, by unit:

================  =========  ==========  =========
Unit              Endpoints  TNS (ns)    WNS (ps)
================  =========  ==========  =========
u_rls_engine      290        -3.0        -37.3
g_lane[1]         83         -0.9        -29.0
g_lane[0]         76         -0.6        -28.1
u_predictor       46         -0.5        -28.5
u_gram            35         -0.4        -26.7
================  =========  ==========  =========

Tried and dropped
-----------------

Each over three to twelve seeds, against the setting it was added to:

- Columns given room along the band in proportion to their flops and fan-in logic (the multipliers
  take 170 to 270 um2 each, most registers 10 to 40): no change at density 0.62, and TNS twice as bad
  at 0.80.
- The lanes' ``group_q`` folded into one 24-bit field per column, so that bit n of every field lies on
  the row of bit n of the form sums: within the noise.
- Columns ordered by where a free placement puts each register: worse once the bands were centred.
- Serpentine bands, two or four bands in the RLS engine instead of three, the lanes at one row a bit,
  and flop densities of 0.2 and 0.5 in the slices: all worse.
- Net weights of the timing-driven placement (weight cap 10, 30% of the nets), placement without the
  routability passes, and a higher effort: no change.

Paths that the logic alone nearly fills
---------------------------------------

With the wires set to zero, the worst ends of the placed netlist meet by 8 ps, so these paths have no
room for wire whatever the layout:

- ``u_predictor.tap_h2_i`` to ``prod_re0`` (and ``prod_im0``, ``prod_re3``), 21 to 22 cells, 772 to
  821 ps of logic: the 16 x 12 product ``re_w1_i * tap_h2_i``. A registered 20 x 16 multiply leaves
  about 250 ps at SS in synthesis, so its map here (five FAx1 in RVT on the path) comes first. Failing
  that, each product can be split into two 16 x 6 halves that the pair sums add, four terms instead
  of two.
- ``u_gram.u_scale.part_2`` and ``part_0`` to ``product``, 19 to 23 cells, 795 to 805 ps: the four
  shifted partial products summed in one cycle. Registering two pair sums and adding them in the next
  cycle would leave half the depth, for one more cycle of the scale path.
- ``u_rls_engine.xprod2_q`` to ``e_re_q`` (``e_im_q`` alike), 22 to 26 cells, 739 to 767 ps of logic:
  the three-operand sum followed by ``rls_round``, whose increment is a second carry chain. It missed
  in all twelve seeds, -79.2 ps at worst. Adding the rounding half as a fourth operand and correcting
  ties from the sticky bits would leave one carry chain.

What failed or went unchecked
-----------------------------

- The result still rests on the seed: seeds 1 to 12 give -26.6 to -79.2 ps, and three of them miss
  -47 ps.
- The timing is that of global placement, with the placer's own sizing, estimated wires and ideal
  clocks. Detailed placement, the clock tree and timing repair were not run.
- ``scan_en`` was timed only through the flow constraints. Whether its tree meets the shift mode at
  sign-off was not run.
- The early sign-off run on ``5_global_place.def`` ended SIGNOFF PARTIAL with lock, placement (taps),
  constrained, exceptions and sdc passed. The equivalence job was not run on this layout.
