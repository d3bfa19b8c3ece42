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

Survivors answered
------------------

We went back to the three survivors with the specification, the model and the mutated netlist. One is
now killed by a unit testbench of the lane, which the mutation check cannot count, and the other two
cannot be reached from any input or stored state. The design, the top-level bench and the draw are
unchanged, so the check still counts 27 of 30.

**Lane clock-gate enable (27).** With the issue and tag terms of ``busy`` stuck at 1 the gate of lane 1
never closes, and no output changes. The specification now states the power intent (Evaluator, section
Lane): the enable is high for the 41 cycles from each issue strobe (t = -1 to t = 39) and low from then
on until the next strobe. ``tests/unit/lane_gate_tb.sv`` runs one lane with jobs, idle gaps and a reset
inside a job, and checks the enable, the gated clock and the result timing in every cycle. It passes in
the simulator and in Verilator (41,700 and 43,119 cycles checked, since the random draws differ).
``make lane-gate-selftest`` applies ``tests/unit/lane_gate_fault.patch``, the same change in the lane's
source, to a copy of the RTL, and both runs fail at the first checked cycle after reset::

    LANE GATE FAIL cycle 4: clock-gate enable (enable 1, expected 0, cycles since the last issue 1000)
    LANE GATE FAIL 20888 errors, 31256 open and 10444 closed cycles, 613 results

The enable has no port, so the testbench reads it inside the lane. The mutation check runs only benches
of the top that do not reach inside ``dut``, so this mutant stays a survivor there, for the reason that it
changes only power. The ``result_valid`` term of ``busy`` turned out to be redundant, because the tag of
group 3 is still valid when the result is given. A copy without that term passes the unit testbench, so a
mutant on it alone would survive every bench.

**Leading one of P1 (30).** In the netlist the mutated stage is the one for bit 2 of ``pivot1``
(``pivot1[2] ? 2'h2 : {1'h0, pivot1[1]}``), and the stages for bits 3 and up replace its value whenever a
higher bit is set. The mutant therefore shows only for P1 < 8. No input gives such a pivot:

- T0 = 16 s is at least 64, since s is at least 4.
- T1 = round(T0 P0 / 2^e0) is at least T0, because P0 / 2^e0 is at least 1.
- P1 = max(S11, T1) is then at least 64, and e1 at least 6.

A zero Gram with s = 4 reaches P1 = 64 exactly. In a one-off run of the model over 3,003 groups (zero,
full scale in both signs and random fields with extremes) and all 62 candidates, the smallest pivot was
64. P1 and its exponent are written at t = 12 from the same job's values and read only from t = 13 to 19,
so the pivots that the lane forms between jobs reach no result. We wrote no directed case.

**Saturation of the P12 imaginary growth term (8).** The mutant sets the sign bit of the saturated value,
so it shows only on a positive saturation. The rounder reads W product 3, which holds p12i d_k from the
end of step 0 through step 4, and its result is written into ``p12_im_q`` only in step 2. The bound
follows from the formats:

- p12i is a 20-bit field, so abs(p12i) <= 2^19 for every state word, stored or computed.
- d_k is at most 299,593 (k = 3, also the table's default) and is 0 on a skip step.
- abs(p12i d_k) <= 2^19 x 299,593 = 157,073,342,464, below 2^37.2.
- rnd(p12i d_k, 21) lies within +-74,898, while saturation needs at least 2^19 (524,288), that is a
  product of about 2^40.

Even a 19-bit d_k of 2^19 - 1 would keep the term below 2^17. The bound is now stated in the
specification (RLS engine and state store, section Recurrence).

==============================  ==========================  ==========================
Figure                          Before                      After
==============================  ==========================  ==========================
mutants, all modules            27 of 30 (90%)              27 of 30 (90%)
mutants, control logic          20 of 20                    20 of 20 (106 set aside)
survivors killed by a test      none                        27, by the lane unit bench
survivors out of reach          a line of reason each       8 and 30, bounds above
lines, branches covered         97.9%, 96.3%                97.9%, 96.3%
==============================  ==========================  ==========================

Run: ``signoff run signoff/boldo_rsel.toml --only lock,design,bench,coverage,mutants -j 4``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 27 s
    PASS  bench        14 of 14 items passed, 41 s
    PASS  coverage     3 of 3 items passed, 42 s
    PASS  mutants      2 of 2 items passed, 355 s

The survivor rows of ``mutants/mutants.csv``::

    8,all,survived,,"rtl/rls_round.v:32: u_rls_engine.u_round_grow12_im.rounded[23] stuck at 1 in 'fits ? rounded[OUT-1:0] : {rounded[IN], {(OUT-1){~rounded[IN]}}}', in the logic of u_rls_engine.u_round_grow12_im.result (Yosys's $mux, pin A, bit 19 of 20)"
    27,all,survived,,"rtl/eval_lane.v:22: 'issue_valid | (|tag_valid_q)' stuck at 1 in 'issue_valid | (|tag_valid_q) | result_valid', in the logic of g_lane[1].u_eval_lane.busy"
    30,all,survived,,"rtl/eval_lane.v:39: bit 0 of the value after 'leading_one = i[4:0];' stuck at 1, in the logic of g_lane[0].u_eval_lane.p1_exponent_q (Yosys's $mux, pin Y, bit 0 of 2)"

The equivalence proofs of all three stopped at the check's limit of 20 s of CPU with empty logs, so none
was replaced. The bounds above are by hand and not proved. ``make check`` (CI) runs the lane testbench,
and ``make signoff`` runs it with its self-test.
