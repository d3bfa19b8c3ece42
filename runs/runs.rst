Runs
====

One line for each run that reached a stage and decided something. Timing is setup at SS with the flow
constraints (estimated wires and ideal clocks before the clock tree), in ps; TNS in ns. Area is the
standard-cell area reported by the stage, macros excluded. Each record of the ``Record`` column is a
file beside this one.

==========  ========  ==============  =======  =======  ======  ========  =====  =========  ================================
Date        Commit    Stage reached   WNS      TNS      Hold    Overflow  DRC    Area um2   Record
==========  ========  ==============  =======  =======  ======  ========  =====  =========  ================================
2026-12-22  f14aabc   synthesis       +1 (a)   \-       \-      \-        \-     14,002     2026-12-22-first-synthesis.rst
2026-12-22  f14aabc   global place    -93.3    -16.9    \-      0         \-     15,098     2026-12-22-first-placement.rst
2026-12-22  c9e7372   global place    -118.8   -47.0    \-      0         \-     15,238     2026-12-22-first-placement.rst
2026-12-23  e5c7305   global place    -37.3    -5.5     \-      0         \-     15,098     2026-12-23-placement-closure.rst
2026-12-23  (trial)   global place    -79.7    -12.5    \-      0         \-     \-         2026-12-23-long-path-trial.rst
==========  ========  ==============  =======  =======  ======  ========  =====  =========  ================================

(a) the synthesis tool's own layout estimate, not a timing report.

Hold, DRC and routing are not reached yet. The first placement's overflow figure comes from a trial
global route on the placed database, which ended without overflow.
