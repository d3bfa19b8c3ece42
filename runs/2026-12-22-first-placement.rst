First placement
===============

Run: ``make place floorplan-check slice-check ir-estimate`` on the netlist of the first synthesis
(102,003 cells, ``LANES`` = 2), eight threads; the five stages take 20 s. Then the early sign-off run
on ``5_global_place.def``, which ended SIGNOFF PARTIAL with lock, placement (taps), exceptions,
constrained and sdc passed.

Results
-------

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Die, core                              237.654 x 158.436 um, 235.494 x 155.520 um
Utilisation at the floorplan, placed   53.22 %, 55.20 %
Setup at SS, flow constraints          WNS -93.3 ps, TNS -16.9 ns
Group ``clk``                          -93.3 ps, -10.7 ns over 519 endpoints
Group ``inputs`` (``scan_en`` to SE)   -83.9 ps, -6.2 ns over 92 endpoints
Other groups                           met (outputs +252, SRAM paths +314 and more)
Routability                            peak 115 % in one gcell, 2 % of the die over 100 %
Static drop estimate, VDD              average 4.5 mV (0.65 %), worst 70.8 mV (10.1 %)
Floorplan check, slice check           pass (7,793 slice bits)
=====================================  ==========================================

Timing is by estimated wires and ideal clocks. The worst ``clk`` path runs from ``group_q`` of lane 1
through 20 stages of the form unit into ``u_form_x.sum_q`` (964 ps of 871 ps). The lanes and the RLS
engine hold most of the failing endpoints:

================  =========  ==========  =========
Unit              Endpoints  TNS (ns)    WNS (ps)
================  =========  ==========  =========
u_rls_engine      192        -5.3        -62.8
g_lane[1]         163        -2.9        -93.3
g_lane[0]         107        -1.7        -50.4
u_predictor       31         -0.5        -49.7
u_gram            27         -0.3        -24.9
================  =========  ==========  =========

What the bit slices cost
------------------------

The slice stage fixes 7,793 of the 15,130 flops. For comparison we ran global placement on the
database before the slice stage, with everything else the same:

===========================  ==============  ==============
Figure                       With slices     Free placement
===========================  ==============  ==============
Wire length (HPWL)           706,177 um      458,858 um
WNS                          -93.3 ps        -95.1 ps
``clk`` TNS, endpoints       -10.7 ns, 519   -1.8 ns, 76
Routability peak             115 %           103 %
===========================  ==============  ==============

The slices keep the worst path but spread the misses: half again as much wire, and six times the
``clk`` TNS. A later netlist of the RTL (98,674 cells, with the lanes' new product units) shows more
of the same: -82.3 ps and -32.4 ns with the slices against -39.0 ps and -2.3 ns without, the misses
spread over the RLS products, the predictor and the lanes' step units. Its global route ends without
overflow (21% of the tracks used, the tightest gcell at 117%, 1.8% of the die over 100%). On an earlier netlist of the same RTL two other layouts did worse: unit strips the full
height of the core (columns of up to 382 bits) cost 59% more wire than free placement, and packing
each table into as few bands as its strip allows cost 71%, because the solid blocks of flops pushed
their logic out.
Spreading the bands to 30% flop density and running the lanes east to west, with their group
registers under the Gram unit, brought the figures above.

Power grid
----------

The grid was sized with the drop analysis at the typical corner, every net at activity 0.1 (271 mW
with the SRAMs at 16.5 mW), fed along every M9 pin. On an earlier netlist of the same RTL:

===========================================================  ==========  ========
Grid (width / pitch in um)                                   Average     Worst
===========================================================  ==========  ========
M5 0.12/10.8, M6 0.288/10.8, M7 0.544/10.24, M8 M9 1.6/21.6  34 mV       308 mV
all pitches halved                                           7.2 mV      98 mV
and M5 0.216, M6 0.576 (chosen)                              4.8 mV      69 mV
chosen, M7 at 10.24                                          7.0 mV      78 mV
chosen, M8 and M9 at 5.4                                     3.6 mV      63 mV
chosen, M5 at 2.7                                            3.9 mV      45 mV
===========================================================  ==========  ========

The average meets the 14 mV budget with room. The worst points lie in the multiplier clusters and
fall slowly with more metal, so we stopped at the chosen grid until the workload gives the real
activity.

What failed or went unchecked
-----------------------------

- The placer's ``check_setup`` reports ``u_rst_sync.stage1_q/D`` and ``u_cfg_rst_sync.stage1_q/D``
  unconstrained: the reset pins have no input delay, and it times a ``set_max_delay`` from a port only
  from an arrival. Sign-off counts both as timed by that ``set_max_delay`` ("constrained" passed), so
  the stage lets exactly these two pass and fails on any other unconstrained endpoint (seen to fail
  with the result port's output delays taken out, and on a ``set_false_path`` to a missing pin).
- The ``inputs`` group misses because the flow constraints leave ``scan_en`` free with the functional
  470 ps budget, against a buffer tree to 15,130 SE pins. Sign-off holds ``scan_en`` by case analysis
  in ``func`` and gives it 2.0 ns of 5.0 ns in ``shift``.
- The static drop estimate misses 2% at its worst points (10%). It rests on a default activity, not on
  the workload.
- Both checks were seen to fail on bad copies of the slice database: the floorplan check on one history
  SRAM turned back to R0 (orientation, top edge, pin heights, pin tracks and channel missed), the
  slice check on bits 3 and 4 of ``p11_q`` swapped (both out of bit order).
- The equivalence job on ``5_global_place.v`` ended INCONCLUSIVE (exit 2, 2,533 registers without a
  partner), as did the same job on the synthesized netlist of the later RTL, so the job itself needs
  work before it can judge the scan swap.
- Not run: detailed placement, the clock tree and routing.
