First synthesis and the choice of LANES
=======================================

Run: ``make synth`` at commit f14aabc (``LANES`` = 2), and the same script with ``LANES`` = 3 on the
same RTL. Slow corner (SS, 0.63 V, 100 C), LVT and RVT cells, flops as DFFHQN, registers kept by name.

Cells per unit
--------------

=====================  =========  =========  ==========
Unit                   Cells      Registers  Area (um2)
=====================  =========  =========  ==========
each eval_lane (x2)    25,961     2,790      3,466
u_rls_engine           21,331     1,765      2,683
u_gram                 17,099     5,144      2,639
u_predictor            5,791      944        854
u_intake               2,649      907        432
u_selector             922        205        127
u_codebook             904        159        114
u_result_out           755        214        109
u_cfg_regs             583        204        98
u_history_buffer       161        2          19
top and synchronisers  29         6          3
total, LANES = 2       102,003    15,130     14,002
total, LANES = 3       127,369
=====================  =========  =========  ==========

The nine macros add 4,213 um2, so the synthesised area is 18,123 um2 with them.

Decision
--------

``LANES`` = 1 misses the throughput target (2,020 cycles a UE), so the choice is between 2 and 3.
Both are far above the planned 52,000 cells. ``LANES`` = 2 is the nearer and stays the default. The
bench measures 1,028 cycles per decision with it.

What the counts show
--------------------

- The two lanes are half the design. Each holds four wide product units for the fraction-free
  elimination, two form units and the log unit, and about 2,800 pipeline registers.
- Every register costs an inverter as well as its flop, since the library's plain flop has only QN and
  synthesis keeps the RTL's register polarity for equivalence and scan.
- The Gram unit holds two copies of the 1,536-bit scaled matrix (staging and output) besides its
  accumulators.

The size check of the sign-off limits (1.5 times the locked 104,000-cell ceiling) passes. The planned
52,000 cells are missed by a factor of two. The function was neither cut nor padded.

Timing estimate of synthesis: met with 1 ps to spare by the tool's layout estimate. Placed timing is
judged in the placement runs.
