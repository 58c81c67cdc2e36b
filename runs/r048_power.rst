==============================================
r048: Power of the low-power revision
==============================================

The power of the revision's release runs r049 (1.0 GHz) and r048 (1.2 GHz)
was split by ``make power-table CONFIG=kkr_lowpower`` against the change's
release runs r052 and r053, whose layouts carry release 1.3's sums, all on
the workload run of the bench (seed 1) at TT. ``flow/power_table.py`` reads
each run's ``report.json``, ``power/instances.tsv`` and
``activity/activity.tcl``. Its rows add up to each run's ``power_mw`` within
0.01 mW, and its clock, register, logic, macro and leakage groups match
sign-off's own group figures within 1 uW.

1 Cause
=======

The macro's Liberty view charges 1.345 pJ on each edge of its clock pin,
whatever ``ce_in`` is. In the change every macro takes the free-running
clock, 2,000 edges (transitions) a microsecond at 1.0 GHz, so each draws
2.690 mW on its clock pin, 16.14 mW for the six, a quarter of the block.
The frame macros are accessed in 17.9% of the cycles of the workload and
the intake and kernel macros in 1.0% and 2.5%, so most of those edges move
no data. The five ungated bank ports also clocked 523 registers each on
every edge.

2 Result
========

The groups of both grades are listed below.

==================================  ==========  ============  ==========  ============
Group (mW)                          r052        r049          r053        r048
==================================  ==========  ============  ==========  ============
Macro clock pins                    16.140      2.025         19.353      2.398
Macros' other pins and leakage      1.523       1.037         1.700       1.078
Sign-off's 5 mW per macro           30.000      30.000        30.000      30.000
Bank-port registers                 3.372       1.080         4.043       1.260
Other registers                     5.737       5.862         7.329       6.870
Clock network, with the gates       4.053       3.010         4.913       3.828
Combinational logic                 3.711       3.584         4.706       4.329
Standard-cell leakage               0.093       0.128         0.182       0.140
Total, ``power_mw``                 64.629      46.726        72.225      49.905
==================================  ==========  ============  ==========  ============

The saving is 17.90 mW (27.7%) at 1.0 GHz and 22.32 mW (30.9%) at 1.2 GHz,
of which the macro gates give 14.69 and 17.70 mW, the gated bank ports 1.93
and 2.32 mW, and the rest 1.28 and 2.31 mW. The rest holds the free clock
tree, which lost the bank-port registers to the new gates' subtrees, and the
differences of placement and repair. The macros' other pins draw less too,
since their address and write-data inputs now hold between accesses. The
power of the new gates and taps is 0.089 and 0.119 mW more than that of the
change's taps.

With gated clocks each frame macro takes 358.8 edges a microsecond at
1.0 GHz, 147,542 in the window of 411.2 us, against 2,000 and 822,488. The
kernel macro takes 50.0 and the intake macro 20.1 edges a microsecond.

3 Not judged here
=================

Every figure rests on the macro's typical Liberty view, on sign-off's fixed
5 mW a macro, which no change of the block can recover, and on activity
without cell delays, so glitch power is left out. No power was computed at
SS or FF. The split between the bank-port item and the rest follows names:
the tree below a bank gate is counted with the bank ports, the free tree is
not, although it shrank because those registers moved below their gates.
