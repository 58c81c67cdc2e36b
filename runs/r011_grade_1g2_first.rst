===============================================
r011 First build of the 1.2 GHz grade
===============================================

1 Run
=====

``make signoff GRADE=1g2 SIGNOFF_FLAGS=--record`` was run on a clean clone
of commit 77d059f, with the RTL frozen at commit 5c7a51f and the flow of
release 1.0. The only change is the core period, which synthesis, every
layout stage and sign-off now read as 833.3 ps. It was the first of the
closure attempts that the grade allows, and it addressed the cause named for
the grade: the lane stages at 1.0 GHz run 780 to 843 ps because synthesis
and repair only had to meet 1 ns. Sign-off ended on
``SIGNOFF FAIL kkr-1g2: 26 passed; failed: power, ir``. Its figures were not
kept, since the layout changed after it (sections 3 and 4).

The grade's configuration was read by ``signoff validate`` (with the grade
written in, since validate takes no variables) and run with ``--only
lock,sdc`` while this layout was being built, not before it as planned. Both
passed: lock on 3 of 3 items and sdc on 21 of 21, with the period read as
833.3 ps.

2 Timing by stage
=================

Synthesis at 833 ps rebuilt the adders of the lanes for speed. The netlist
grew by 1,780 cells, most of them in the rotators and exponentials, as
listed below.

==============  ==================  ==================
Unit            1.0 GHz (r009)      1.2 GHz (r011)
==============  ==================  ==================
``kkr``         49,498 / 6,937.8    51,278 / 7,119.6
``kkr_lane``    23,213 / 3,124.1    25,022 / 3,298.3
``kkr_rot``     11,195 / 1,538.9    12,258 / 1,641.5
``kkr_cexp``    10,809 / 1,389.8    11,314 / 1,437.7
==============  ==================  ==================

Figures are cells and um2 after synthesis. The legal placement met the
period on ideal clocks with +14.4 ps, so the layout went on to routing.
The worst placed path ran from ``u_select.a_re[4]`` into
``u_lane[0].u_cexp_a.s1_level[16]`` through five ``FAx1`` cells. Sign-off
read the slacks below.

==============================  ============  ============
Figure                          r009 (1.0)    r011 (1.2)
==============================  ============  ============
Setup, SS, ps                   +96.5         +96.9
Hold, FF, ps                    +6.3          +3.0
Lane 4 to 5 (rotator stage 5)   834.6 ps      654.1 ps
Longest logic stage             843.1 ps      665.7 ps
Stage spread, ps (limit)        160.3 (200)   112.8 (166.7)
SLVT share, placed              4.79%         6.09%
Placed cells                    53,456        55,654
==============================  ============  ============

The worst setup path at SS is still a carry ripple in a rotator,
``u_lane[1].u_rot_b.s5_im_cos_low[3]`` to ``s6_imag_tie``, but the launching
flop now drives 3 loads in 86 ps where it drove 13 in 108 ps, and the ten
``FAx1`` carries take 33 to 45 ps each. Every stage of the lanes came down by
120 to 190 ps, so no stage needed work of its own.

3 Pins
======

The LEF pin check of the grade (``make check-lef-pins GRADE=1g2``) failed on
117 of the 190 pins. The 52 APB pins on the west edge and 65 field pins on
the south edge lay elsewhere than in release 1.0, some on another layer.
The pin placer had placed them within their edge regions on the grade's own
netlist. The floorplan now places every pin from ``flow/pins.txt``, written
from run r009's floorplan (commit 948a2e8). The 1.0 GHz grade's floorplan
and final DEF stay byte-identical to run r009's.

4 Power
=======

The power check failed because the bench's workload ran ``clk`` at 1 ns
while the grade signs it off at 0.8333 ns, and the IR-drop check, which
needs that power, could not run. The grade's configuration now passes
``+period_ns=0.8333`` to the workload (commit 8fec430). The testbench is
unchanged.

5 Not checked
=============

The project's own checks were not run in this clone. In the working tree the
same layout passed all eight of them, with the stage table above.
