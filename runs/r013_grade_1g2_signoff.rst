===============================================
r013 Sign-off of the 1.2 GHz grade
===============================================

1 Run
=====

``make signoff GRADE=1g2 SIGNOFF_FLAGS=--record`` was run on a clean clone
of commit 290eb4a, in a folder with the locked limits beside it. It rebuilt
the grade from synthesis to the GDS and the views, ran the whole sign-off
command and the project's checks, and passed in 28 minutes. Sign-off ended on
``SIGNOFF PASS kkr-1g2: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``, and the project's checks on ``checks: 9 passed,
0 failed, 0 not applicable``. The run wrote the grade's rows of
``runs/signoff.csv``, and its status lines are kept in
``signoff/r013_kkr-1g2.txt``. Its final DEF equals that of the working
tree's build of the same commit byte for byte. The goal on the period reads::

    PASS  goals        3 of 3 items passed, 0 s
          period_ns: 0.8333 (at most 0.8334)

2 Closure by class
==================

Every class of violation that the grade met on its way is listed below
with its cause, its fix and the run that shows the result.

=====================  ===================================  =====================================  ===============
Class                  Cause                                Fix                                    Result
=====================  ===================================  =====================================  ===============
Setup at SS            lanes synthesized for 1 ns run       synthesis at 833.3 ps (r011)           +89.6 ps
                       780 to 843 ps a stage
Pin positions          pin placer on the grade's netlist    pins from release 1.0's list (r011)    190 pins equal
                       moved 117 pins
Clock slew, routes     builder's double-spacing rule on     no rule on the tree (r012)             43.4 ps at SS
                       a 95 um tree net, 55.0 ps
Power workload         bench ran clk at 1 ns                ``+period_ns=0.8333`` (r011)           71.85 mW
Hold at FF             chain links and ports, section 3     chains along the tree, repair          +1.8 ps
=====================  ===================================  =====================================  ===============

Setup, hold and the limits were met at every stage from the clock tree on,
so the ECO stage was not needed. Electrical limits passed on 13 of 13 items.

3 Hold
======

The hold class report of the clock tree stage lists the ends under 0 ps at
FF before any repair. The chains of the first stitch lose 134 ends in each
mode, nearly all of them links that capture on a later leaf. After the
chains are stitched again along the tree, 5 remain, as listed below for the
functional mode (the shift mode reads the same ends).

=====================  =============================  ====  =========
Path                   Leaves                         Ends  Worst, ps
=====================  =============================  ====  =========
chain Q to SI          other leaf, capture earlier    1     -2.8
input port             port                           3     -21.8
register to register   other leaf, capture later      1     -4.0
=====================  =============================  ====  =========

Repair then lifts every end to its margin. Its buffers are given below
beside those of release 1.0.

========================  ===============  ===============
Hold buffers              1.0 GHz (r009)   1.2 GHz (r013)
========================  ===============  ===============
Clock tree stage          264              147
Global route              593              951
All                       857              1,098
========================  ===============  ===============

The grade adds 241 buffers, nearly all at global route, where repair lifts
the ends between leaves about 8 ps apart. The worst end at sign-off is
``scan_in[7]`` into ``u_apb.held_wdata[21]/SI``, the head of the ``pclk``
chain, at +1.8 ps. The router's own timing held it at its 5 ps margin.

4 Targets
=========

The targets that the grade keeps from the requirements read as below.

==============================  ====================  ==========================
Target                          Limit                 r013
==============================  ====================  ==========================
Core clock, SS                  833.3 ps              +89.6 ps setup slack
Hold, FF                        0 ps                  +1.8 ps
Port-register skew, SS          41.7 ps               15.7 ps
Clock tree slew, SS             50 ps                 43.4 ps (clk), 32.7 (pclk)
SLVT share                      28%                   5.34%
Static IR drop                  3% per rail           VDD 1.29%, VSS 1.01%
Read-to-write depth             17 cycles             15
Frame latency                   48,000 cycles         43,037
Stage spread                    166.7 ps              126.7 ps
Duplicated registers            listed                22 groups, worst copy +34.5 ps
Die area                        47,000 um2            46,955 um2
==============================  ====================  ==========================

Power at TT on the workload is 71.85 mW, of which the six macros draw
51.04 mW. The power check takes each macro's power from its typical Liberty
view (3.36 to 3.70 mW) and adds the specification's 5 mW for each accessed
macro, so each macro counts 8.36 to 8.70 mW. The IR-drop check takes every
instance's power from the power check, these figures included.
Utilization is 53.39% at the floorplan and 56.4% after routing, with 55,436
placed cells. The longest logic stage is lane 5 to 6 (673.4 ps) and the
shortest lane output to pack (546.7 ps).

5 Not checked
=============

Hold at FF keeps +1.8 ps, less than release 1.0's +6.3 ps, on a port path
that only the shift mode uses. Power and the SRAM paths rest on the macro's
typical view and are estimates.
