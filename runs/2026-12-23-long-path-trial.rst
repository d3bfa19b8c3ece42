Long-path trial in the predictor, the Gram scaling and the RLS error
=====================================================================

Run: the three paths that the placement closure left with no room for wire were shortened in the RTL,
function unchanged, and the design went through ``make check`` and six placement seeds on top of
f002443. The change was not kept.

Changes tried
-------------

- Predictor: the taps hold each element in the multiplier's digit form, and the product stage leaves
  four carry-save words for the pair sum. The product stage fell from 824 to about 657 ps.
- Gram scaling: the four partial products are added in 7-bit segments with their carries resolved in
  two more stages (two cycles of latency a UE). The longest stage fell from 834 to 706 ps.
- RLS engine: the rounding half is loaded with d into the hold registers, so the error registers take
  only a shift, the tie fix and saturation. ``e_re_q`` and ``e_im_q`` fell from 778 ps to under 300 ps,
  and the hold registers became the longest loop paths at about 788 ps.

Each unit bench and the top-level bench passed (1,028 cycles per decision), the mutation check passed
with 27 of 30, and the placed netlist was proved equal to the RTL.

Result
------

Placement at SS with estimated wires, seeds 1 to 6 of the global placer:

=======================  ====================  ==================================
Figure                   f002443               with the three changes
=======================  ====================  ==================================
WNS, seed 1 (default)    -37.3 ps              -79.7 ps
WNS, mean                -44.2 ps (12 seeds)   -59.4 ps (6 seeds)
WNS, best and worst      -19.8 to -79.2 ps     -25.2 to -81.9 ps
TNS, seed 1              -5.5 ns               -12.5 ns
=======================  ====================  ==================================

The synthesis tool spends the time that a shorter structure frees on area, so the shortened stages
came back nearly as long in the whole-design netlist, and the new netlist placed worse. The spread
between seeds (about 55 ps) is larger than anything the three changes bought. We keep f002443, whose
default seed meets the 5% margin, and take the seed spread up with the clock tree and repair, where
the placement is settled once.
