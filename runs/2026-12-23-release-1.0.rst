Release 1.0
===========

Release 1.0 is commit a14af58. Both runs below were made on a fresh clone of that commit, with an empty
HOME and the build folder on an empty disk folder, beside the locked limits.

``make signoff`` started at 12:11:30 UTC and ended with status 0 after 5,293 s (88 minutes): synthesis,
the layout through the ECO stage to the filled database, GDS, pictures and views, the whole sign-off run
(``-j 4``) and then the project's checks. The sign-off run ended at 13:34:32 UTC::

    SIGNOFF PASS boldo_rsel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project check passed: routed checks (SLVT share, outline, scan chains, floorplan, slices), the
clock report at SS, TT and FF, the scan shift simulation and its self-test (5 bad inputs caught), the
equivalence of the routed netlist to the RTL (exit 0, 55 s), the four-state reset simulation, the lane's
clock-gate bench and its self-test, and the view check with its self-test (2 bad copies caught).

``signoff run signoff/boldo_rsel.toml --release -j 4`` on the same build started when the sign-off run
of ``make signoff`` had ended, beside its project checks, and took 4,139 s (69 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 3931 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... cell_area_um2=15336 ... power_mw=74.702 ... setup_slack_ns=0.032668 hold_slack_ns=0.008027 ...
    SIGNOFF PASS boldo_rsel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against the run that the README cites (the sign-off run of bb4d286, in the record ECO stage and the
rebuilt layout), the outputs are byte for byte equal:

=====================  ====================  ====================
File                   bb4d286 run           Release 1.0
=====================  ====================  ====================
Synthesized netlist    sha256 f5cb7b30...    sha256 f5cb7b30...
Final DEF              sha256 7074f189...    sha256 7074f189...
GDS                    sha256 cdf769a4...    sha256 cdf769a4...
=====================  ====================  ====================

The figures of both runs are therefore those of the bb4d286 run: setup +32.7 ps at SS, hold +8.0 ps at
FF, static drop 1.14%, 74.7 mW, 1,028 cycles per decision. Between bb4d286 and a14af58 only comments of
the layout scripts, documents and run records changed.

As in the sign-off run, the drc deck ran on 77 of the die's 384 windows, the rtl check rests 1,617 of
44,469 compare points on random cycles, and paths and power of the SRAMs are estimates.

CI (``.ci/run``, which calls ``make check``) passed on a fresh clone of commit d6e136c with an empty HOME
in 1,056 s. That commit differs from a14af58 in documents only.
