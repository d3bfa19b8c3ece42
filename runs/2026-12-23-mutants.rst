Mutation check and the codebook's lane slots
============================================

Run: ``signoff run signoff/boldo_rsel.toml --only lock,design,bench,mutants,coverage``, six cores.

First attempt
-------------

The check stopped before drawing any mutant, because the unmutated design failed the workload run
as the check reads the RTL (through Yosys, flattened and optimised, then built by Verilator)::

    BENCH ERROR at cycle 2582: result 0 (UE index 3) mismatch, expected/got: best_rank2 45/43
    BENCH ERROR at cycle 3610: result 1 (UE index 17) mismatch, expected/got: tpmi 5/6 capacity 346/340

We converted one unit at a time the same way and put it back among the other units' RTL. Only the
codebook changed the results. A side-by-side simulation of the RTL codebook and its optimised form over
20,000 random cycles showed the held candidate of lane 1 reading 0, because the optimised netlist writes
``lane_cand_q[6*slot_lane +: 6]`` as a shifted mask that Verilator evaluated differently. The same
netlist passed in the four-state simulator. The codebook now selects each lane's slot by a compare with a
constant part-select index, and the optimised form matched the RTL in all 20,000 cycles.

Second and third attempts
-------------------------

==========================  =================  =================
Figure                      Before new cases   After new cases
==========================  =================  =================
mutants, all modules        24 of 30 (80%)     27 of 30 (90%)
mutants, control logic      19 of 20           20 of 20
lines, branches covered     97.9%, 96.3%       97.9%, 96.3%
bench simulation time       1.3 s              1.42 s
==========================  =================  =================

The cases added are in ``tests/cases/generate.py``: index 5 revisited after another index (the valid
bit of a stored state), nonCoherent UEs whose port 1 changes between groups (lane 1's group select),
a strong static UE over eight steps of sigma2 (radix-4 digits of the lane products) and weak UEs at
noise values where one partial product of the Gram scaling decides a rounding half.

Three survivors are left, and the reasons were worked out by hand, not proved:

- ``u_rls_engine.u_round_grow12_im``: the saturation arm is never taken, since the product that it
  rounds fits 20 bits for every P and gain in range.
- ``p1_exponent_q`` of a lane: the first pivot is at least 64, so the bottom stage of its leading-one
  encoder never decides.
- The lane's clock-gate enable held on changes only power.

All ten runs pass with each of the three switched on. Each new case was seen to fail on the mutant it
targets.
