============================================
r007 IR drop at the bumps and final sign-off
============================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` was run on a clean export of commit
30ffb1b, which holds the RTL frozen at commit 5c7a51f. It rebuilt every
result from synthesis to the GDS and the views in 3 minutes, ran the whole
sign-off command in 21 minutes and the project's checks in 4, and passed.
Sign-off ended on ``SIGNOFF PASS kkr: 28 passed``, and the project's checks
on ``checks: 8 passed, 0 failed``. The run wrote ``runs/signoff.csv``, and
its status lines are kept in ``signoff/r007_kkr.txt``.

2 IR drop
=========

In r006 the drop lay over the whole core and not only at the east macro. It
was 13 to 16 mV at the west end, beside the feed points, and 26.5 mV on
``u_mem_intake.u_macro``. Sign-off takes 0.4 ohm a square on M8 and M9, so a
1.6 um strap has 0.25 ohm/um, and each single feed point pushed about 5 mA
into one M9 strap. Summing the loss of each segment of ``VDD.current.csv``
by layer put 1.29 mW of the rail's loss in M9 and 0.26 mW in M8, against
0.22 mW in M5 to M7 together. The intake macro also stood beyond the last
feed point.

The feed points now model the chip's bumps. The block assumes micro-bumps
on a 43.2 um square array over the whole die, VDD and VSS alternating as on
a chessboard, with 16 um pads. Each bump feeds every M9 strap of its net
that lies wholly under its pad, at points 1.6 um apart along the pad.
``signoff/bump_sources.py`` writes them from the power grid DEF
(``make bumps``), 15 bumps and 150 points a rail. At the old 21.6 um M9
pitch, the VDD bump at (393.15, 59.40) covered no VDD strap, so the
generator now stops on such a bump. The M8 and M9 straps of each rail stand
10.8 um apart instead, and every pad covers at least one strap of its net.
The M9 loss on VDD fell from 1.29 to 0.08 mW.

Each step was judged by a quick run of the grid, power and ir checks, as
listed below. A denser M7 (5.4 um) gained only 0.2 points more on VDD and
takes M7 signal tracks, so it was not kept.

=============================================  ======  ======  ==========================================
Layout and feed                                VDD %   VSS %   Worst point on VDD
=============================================  ======  ======  ==========================================
r006, two rows of single points                3.78    3.24    ``u_mem_intake.u_macro``
r006, bump array (14 VDD bumps)                2.90    1.84    ``u_mem_intake.u_macro``
M8 and M9 at 10.8 um, bump array               1.21    1.12    ``u_mem_fb0.u_macro_clock_tap4102``
Same, with M7 at 5.4 um                        0.99    1.08    not kept
r007 sign-off                                  1.21    1.12    ``u_mem_fb0.u_macro_clock_tap4102``
=============================================  ======  ======  ==========================================

The final run reads::

    PASS  ir           2 of 2 items passed, 1220 s
          1.2133 % (at most 3), 8.49 mV at u_mem_fb0.u_macro_clock_tap4102 (248.346, 114.21)
          1.1219 % (at most 3), 7.85 mV at u_mem_fb0.u_macro_clock_tap4102 (248.346, 113.94)

3 Floorplan
===========

The back-to-back pairs ``u_mem_fa0``/``u_mem_fa1`` and
``u_mem_fb0``/``u_mem_fb1`` now stand 0.446 um apart, one site rounded up to
the macro grid, where they stood 0.014 um apart. Order, orientation and pin
sides are unchanged, and ``make floorplan-check`` reports no failure.
Detailed routing ends with no marker, where it left 8, so the routing stages
judge the router's markers themselves again.

4 Project's checks
==================

The stage table now passes. Its logic stages spread over 172.3 ps against
the 200 ps allowed, from ``transport and select`` (729.4 ps) to
``lane 4 to 5`` (901.7 ps), where r006 spread over 342 ps. The duplicated
registers form 22 groups of 44 copies. No copy is slower than the single
register it replaces, the least slack of a copy is +59.8 ps
(``u_seq.dup_select_step[3]``) and the least of a single register would have
been +2.5 ps (``u_seq.dup_select_kernel``). The 68 registers without a copy
keep +251 ps or more. Both reports are kept in ``r007_stage_table.txt`` and
``r007_dup_list.txt``.

5 Results
=========

The sign-off figures of r006 and r007 are compared below.

=============================  ==========  ==========
Figure                         r006        r007
=============================  ==========  ==========
Setup slack, SS, ps            +37.0       +36.6
Hold slack, FF, ps             +4.3        +4.2
Clock skew, ps                 48.0        48.2
Port-register skew, SS, ps     29.1        25.2
Clock slew at TT, ps           37.3        37.6
Power, TT, mW                  64.0        64.0
IR drop, VDD, %                3.78        1.21
IR drop, VSS, %                3.24        1.12
Router markers after routing   8           0
Router and drc markers         0           0
Placed cells                   57,818      54,958
Utilization                    56.2%       56.0%
Checks passed                  26          28
=============================  ==========  ==========

6 Open points
=============

The IR-drop figures hold only for a chip that places bumps at least as dense
over the block, and the chip's own drop above M9 comes on top. Drop under
switching activity was not analysed, and power counts no glitches. The
denser M7 variant was not taken through sign-off. Nothing failed in this
run.
