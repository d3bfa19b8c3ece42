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
2026-12-23  2c6b34b   routed, repair  -29.1    -3.2     +4.0    0         0      15,641     2026-12-23-first-full-layout.rst
2026-12-23  c3ec8a3   sign-off (b)    -16.9    -0.54    +10.4   0         0      15,883     2026-12-23-first-full-layout.rst
2026-12-23  (trial)   routed, repair  met      0.0      met     0         0      15,385     2026-12-23-first-full-layout.rst
2026-12-23  a750116   sign-off (b)    +32.7    0.0      +12.2   0         0      15,454     2026-12-23-first-full-layout.rst
2026-12-23  bb4d286   ECO stage       +24.7    0.0      +10.3   0         0      \-         2026-12-23-eco-stage.rst
2026-12-23  (trial)   ECO, damaged    +10.2    0.0      +10.3   0         0      \-         2026-12-23-eco-stage.rst
2026-12-23  bb4d286   sign-off (b)    +32.7    0.0      +8.0    0         0      15,336     2026-12-23-eco-stage.rst
2026-12-23  a14af58   release (b)     +32.7    0.0      +8.0    0         0      15,336     2026-12-23-release-1.0.rst
2026-12-23  (trial)   ECO stage       +13.9    0.0      +14.1   0         0      \-         2026-12-23-release-1.1.rst
2026-12-23  aaefc02   sign-off (b)    +25.5    0.0      +13.4   0         0      15,355     2026-12-23-release-1.1.rst
2026-12-23  ad9005b   release (b)     +25.5    0.0      +13.4   0         0      15,355     2026-12-23-release-1.1.rst
2026-12-24  (trial)   ECO stage       +16.1    0.0      +10.7   0         0      \-         2026-12-24-release-2.0.rst
2026-12-24  (trial)   Vt recovery     +6.0     0.0      +10.1   0         0      \-         2026-12-24-release-2.0.rst
2026-12-24  a465123   sign-off (c)    +12.0    0.0      +9.1    0         \-     \-         2026-12-24-release-2.0.rst
2026-12-24  42de029   sign-off (b)    +12.0    0.0      +9.1    0         0      15,491     2026-12-24-release-2.0.rst
2026-12-24  398711e   release (b)     +12.0    0.0      +9.1    0         0      15,491     2026-12-24-release-2.0.rst
2026-12-24  (trial)   placed (d)      -149.9   -97.3    \-      0         \-     \-         2026-12-24-release-3.0.rst
2026-12-24  (trial)   routed, repair  +18.2    0.0      +8.5    0         0      \-         2026-12-24-release-3.0.rst
2026-12-24  f13818b   placed (d)      -149.9   -97.3    \-      0         \-     \-         2026-12-24-release-3.0.rst
2026-12-24  f13818b   Vt rec. (d)     +6.0     0.0      +10.4   0         0      \-         2026-12-24-release-3.0.rst
2026-12-24  f13818b   Vt recovery     +6.0     0.0      +10.1   0         0      \-         2026-12-24-release-3.0.rst
2026-12-24  4dadcc2   sign-off (b)    +11.6    0.0      +8.7    0         0      15,481     2026-12-24-release-3.0.rst
2026-12-24  4dadcc2   sign-off (b,d)  +5.5     0.0      +10.8   0         0      15,789     2026-12-24-release-3.0.rst
2026-12-24  ae2bbe2   release (b)     +11.6    0.0      +8.7    0         0      15,481     2026-12-24-release-3.0.rst
2026-12-24  ae2bbe2   release (b,d)   +5.5     0.0      +10.8   0         0      15,789     2026-12-24-release-3.0.rst
2026-12-24  (trial)   spare ECO (e)   +6.0     0.0      +10.9   0         0      \-         2026-12-24-release-3.1.rst
2026-12-24  fd9d8b3   sign-off (b)    +10.3    0.0      +10.2   0         0      15,864     2026-12-24-release-3.1.rst
2026-12-24  fd9d8b3   sign-off (b,d)  +10.6    0.0      +10.6   0         0      16,145     2026-12-24-release-3.1.rst
2026-12-24  15f662d   release (b)     +10.3    0.0      +10.2   0         0      15,864     2026-12-24-release-3.1.rst
2026-12-24  15f662d   release (b,d)   +10.6    0.0      +10.6   0         0      16,145     2026-12-24-release-3.1.rst
2026-12-24  2efd25d   metal ECO (d)   +6.0     0.0      +10.9   0         0      \-         2026-12-24-release-3.2.rst
2026-12-24  2efd25d   sign-off (b,d)  +10.7    0.0      +10.6   0         0      16,145     2026-12-24-release-3.2.rst
2026-12-25  2645d35   sign-off (b)    +10.3    0.0      +10.2   0         0      15,864     2026-12-24-release-3.2.rst
2026-12-25  2645d35   sign-off (b,d)  +10.7    0.0      +10.6   0         0      16,145     2026-12-24-release-3.2.rst
2026-12-25  a76a7fe   release (b)     +10.3    0.0      +10.2   0         0      15,864     2026-12-24-release-3.2.rst
2026-12-25  a76a7fe   release (b,d)   +10.7    0.0      +10.6   0         0      16,145     2026-12-24-release-3.2.rst
2026-12-25  (trial)   slices (f)      \-       \-       \-      \-        \-     \-         2026-12-25-release-4.0.rst
2026-12-25  b31833a   placed (f)      -33.2    -2.2     \-      0         \-     \-         2026-12-25-release-4.0.rst
2026-12-25  b31833a   global rt. (f)  0.0      0.0      0.0     0         \-     \-         2026-12-25-release-4.0.rst
2026-12-25  (trial)   sign-off (b,f)  +11.0    0.0      +8.9    0         0      15,812     2026-12-25-release-4.0.rst
2026-12-25  89f392c   sign-off (b)    +10.5    0.0      +9.9    0         0      15,888     2026-12-25-release-4.0.rst
2026-12-25  89f392c   sign-off (b,d)  -1.2     -0.002   +9.9    0         0      16,157     2026-12-25-release-4.0.rst
2026-12-25  89f392c   sign-off (b,f)  +11.0    0.0      +8.9    0         0      15,812     2026-12-25-release-4.0.rst
2026-12-25  (trial)   Vt rec. (d)     +10.6    0.0      +10.6   0         0      \-         2026-12-25-release-4.0.rst
2026-12-25  d9376bf   sign-off (b,d)  +11.1    0.0      +9.9    0         0      16,157     2026-12-25-release-4.0.rst
2026-12-25  69b3520   release (b,f)   +11.0    0.0      +8.9    0         0      15,812     2026-12-25-release-4.0.rst
2026-12-25  69b3520   release (b,d)   +11.1    0.0      +9.9    0         0      16,157     2026-12-25-release-4.0.rst
2026-12-25  69b3520   release (b)     +10.5    0.0      +9.9    0         0      15,888     2026-12-25-release-4.0.rst
2026-12-25  d00746c   floorplan       \-       \-       \-      \-        \-     20,116     2026-12-25-release-4.1.rst
2026-12-25  (trial)   global place    -60.0    -11.9    \-      0         \-     \-         2026-12-25-release-4.1.rst
2026-12-25  (trial)   Vt rec.         +6.0     0.0      +10.1   0         \-     \-         2026-12-25-release-4.1.rst
2026-12-25  (trial)   Vt rec. (d)     +9.4     0.0      +10.1   0         \-     \-         2026-12-25-release-4.1.rst
2026-12-25  (trial)   Vt rec. (f)     +6.0     0.0      +10.2   0         \-     \-         2026-12-25-release-4.1.rst
2026-12-25  a35a13a   sign-off (b)    +11.5    0.0      +10.0   0         0      16,026     2026-12-25-release-4.1.rst
2026-12-25  a35a13a   sign-off (b,d)  +8.7     0.0      +11.0   0         0      16,437     2026-12-25-release-4.1.rst
2026-12-25  a35a13a   sign-off (b,f)  +12.1    0.0      +9.9    0         0      15,970     2026-12-25-release-4.1.rst
2026-12-25  63654b4   release (b)     +11.5    0.0      +10.0   0         0      16,026     2026-12-25-release-4.1.rst
2026-12-25  63654b4   release (b,d)   +8.7     0.0      +11.0   0         0      16,437     2026-12-25-release-4.1.rst
2026-12-25  63654b4   release (b,f)   +12.1    0.0      +9.9    0         0      15,970     2026-12-25-release-4.1.rst
2026-12-26  (trial)   synthesis       -5 (a)   \-       \-      \-        \-     14,565     2026-12-26-release-5.0.rst
2026-12-26  (trial)   global place    -60.4    -4.5     \-      0         \-     \-         2026-12-26-release-5.0.rst
2026-12-26  (trial)   Vt rec.         +6.0     0.0      +10.1   0         0      \-         2026-12-26-release-5.0.rst
2026-12-26  (trial)   Vt rec. (d)     +8.4     0.0      +10.7   0         0      \-         2026-12-26-release-5.0.rst
2026-12-26  (trial)   Vt rec. (f)     +6.0     0.0      +10.6   0         0      \-         2026-12-26-release-5.0.rst
2026-12-26  c0930f7   sign-off (b)    +9.0     0.0      +9.6    0         0      17,134     2026-12-26-release-5.0.rst
2026-12-26  c0930f7   sign-off (b,g)  +10.5    0.0      +10.3   0         0      17,607     2026-12-26-release-5.0.rst
2026-12-26  1fa307b   sign-off (b,f)  +10.2    0.0      +10.1   0         0      17,033     2026-12-26-release-5.0.rst
2026-12-26  (trial)   Vt rec. (d)     +2.8     0.0      +10.7   0         0      \-         2026-12-26-release-5.0.rst
2026-12-26  (trial)   Vt rec. (f)     +6.0     0.0      +11.4   0         0      \-         2026-12-26-release-5.0.rst
2026-12-26  (trial)   ECO (f)         +18.8    0.0      +10.5   0         0      \-         2026-12-26-release-5.0.rst
2026-12-26  (trial)   Vt rec. (f)     +6.0     0.0      +10.8   0         0      \-         2026-12-26-release-5.0.rst
2026-12-26  3fae824   sign-off (b)    +11.9    0.0      +9.5    0         0      17,292     2026-12-26-release-5.0.rst
2026-12-26  3fae824   sign-off (b,d)  +11.7    0.0      +10.3   0         0      17,558     2026-12-26-release-5.0.rst
2026-12-26  3fae824   sign-off (b,f)  +10.9    0.0      +9.9    0         0      16,979     2026-12-26-release-5.0.rst
2026-12-26  2ba5e46   release (b)     +11.9    0.0      +9.5    0         0      17,292     2026-12-26-release-5.0.rst
2026-12-26  d8bf97a   release (b,d)   +11.7    0.0      +10.3   0         0      17,558     2026-12-26-release-5.0.rst
2026-12-26  d8bf97a   release (b,f)   +10.9    0.0      +9.9    0         0      16,979     2026-12-26-release-5.0.rst
==========  ========  ==============  =======  =======  ======  ========  =====  =========  ================================

(a) the synthesis tool's own layout estimate, not a timing report.

(b) the full sign-off run: setup of the ``func`` mode at SS and hold at FF, worst over both modes, with
sign-off's own extraction. The DRC column there is the command's drc check (0 markers beyond the stock
classes, on the windows that it samples), elsewhere the router's count.

(c) stopped after the parasitics check failed on four nets; slack from its timing checks, which passed.

(d) the 1.2 GHz grade (833 ps); rows without (d) are at 941 ps. "Vt rec." is the Vt recovery stage.

(e) release 3.2's change tried on both grades' release 3.1 databases; the flow's setup and hold, the
same at both grades, before and after the change.

(f) the compact part, ``boldo_rsel_compact``. The first row stopped in the slice stage (lane table at 45
bits a column); "placed" is global placement with ideal clocks, "global rt." the global route after
repair (before it -1.2 ps). The (trial) sign-off row is the working tree's run, which passed every check
but ``record``; the record run of 89f392c gave the same figures on a byte-equal layout.

(g) the 1.2 GHz grade's record run of release 5.0 (833 ps) before the lanes' group register gates:
every check passed but the power goal (58.30 mW against 57.5 mW), so the run is ``SIGNOFF FAIL``.

Rows after the route give hold at FF on extracted wires. The first placement's overflow figure comes
from a trial global route on the placed database, which ended without overflow.
