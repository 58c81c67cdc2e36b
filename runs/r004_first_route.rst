=====================================
r004 First routed layout and sign-off
=====================================

1 Run
=====

The RTL of commit 4ff08f9 was taken from synthesis through the clock tree,
global and detailed routing, fill, the GDS merge and the hand-off views with
the flow of commit fa9c4f1 (``make views gds``), and the whole sign-off run
was made on the result. The layout stages took about 2.5 minutes of wall
time on 4 threads, with 8 for detailed routing. The sign-off run took 14
minutes.

2 Clock tree
============

The macros' clock pins were taken off ``clk`` before the tree was built and
hung afterwards on a tap buffer each, fed from the tree net whose arrival
came nearest to 50 ps ahead of the mean of the macro's 266 bank-port
registers. Every tap landed within 5 ps of its target at SS. Hold repair
after the tree added 2,011 buffers and global routing another 1,573, at
a hold margin of 5 ps.

3 Routing
=========

Global routing ended without overflow at 18% of the track capacity of M2 to
M7. The tightest gcell, at the south-west corner of ``u_mem_fb0``, is filled
to 93%. Detailed routing closed every net in 6 rounds. It leaves 8 markers,
all between the obstructions of the two SRAM pairs that the floorplan places
back to back (``u_mem_fa0`` against ``u_mem_fa1`` and ``u_mem_fb0`` against
``u_mem_fb1``, 0.014 um apart on M1 to M4)::

    violation type: Metal Spacing
        srcs: inst:u_mem_fa0.u_macro inst:u_mem_fa1.u_macro
        bbox = (117.9220, 30.2400) - (117.9360, 114.2400) on Layer M1

Sign-off's routing check does not count them (``router_violations`` 0), and
its drc check passed.

4 Sign-off
==========

Sign-off failed. Every layout and timing check passed except the electrical
one, which found 26 pins over the 320 ps slew limit at SS in both modes::

    fail slew/func/SS: 26 pins over; worst rebuffer207/A 0.3489 ns (at most 0.32),
        u_bank_fb0.rdata[210]$_DFFE_PP_/SE 0.3463 ns (at most 0.32)

All 26 pins lie on the ``scan_en`` tree. The functional and shift
constraints both hold ``scan_en`` by case analysis, under which the router's
timer gives the tree no input slew (0 ps at the driver of ``net205``, 98 ps
at the SE pins). With the case analysis lifted it reads 361 ps, close to
sign-off's 349 ps. Design repair therefore saw no violation. The fix lifts
the case analysis on ``scan_en`` around each design repair from the clock
tree on and keeps 10% of every slew limit in hand (r005).

The other failures are not in the layout. The testbench was not yet in the
repository, so design, bench, coverage, mutants, gatesim, power, ir and goals
could not run. The structure check lists ``apb_paddr[1:0]`` as unread
inputs, and record wants a row in ``runs/signoff.csv``. The status lines are
kept in ``signoff/r004_kkr.txt``.

5 Results
=========

The sign-off figures of this run are listed below.

=============================  ==========
Figure                         r004
=============================  ==========
Setup slack, SS, ps            +33.7
Hold slack, FF, ps             +4.8
Clock skew, ps                 41.7
Port-register skew, ps         17.5
Clock slew at TT, ps           36.3
Clock latency at SS, ps        219.4
Wire length, um                543,397
Router and drc markers         0
Placed cells                   53,569
Utilization                    56.1%
=============================  ==========
