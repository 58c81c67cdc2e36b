====================================
r017 First builds with spare cells
====================================

1 Run
=====

The spare stage (commit c7dff9d) was added between the scan stitch and
detailed placement, and both grades were built with it from the stitched
global placement of the working tree. The stage put 55 groups of 15 cells on
the spare pattern in 2 s, and detailed placement left all 825 spares where
the stage had fixed them. The clock tree stage took the 110 spare flops as
ordinary sinks of ``clk`` and kept them off the chains, and equivalence of
the netlist with the spares in it passed (commit 4f09420). The stage's
summary line of the 1.0 GHz build reads::

    spares: 55 groups, 825 cells of 103.4 um2 beside 51684 function cells of 7848.1 um2
            (1.57% of the cells, 1.30% of the area)

2 Clock slew at global route
============================

The 1.0 GHz build stopped at global route on one clock pin over its 50 ps
limit::

    clkbuf_3_0_0_u_intake__00780_/A        50.00   55.32   -5.32 (VIOLATED)

The pin is the only load of a net of the ``u_intake`` gate's tree that runs
96 um from a ``BUFx24`` driver in channel C to a buffer in channel W, across
the ``fa`` macro pair, mostly on M6 and M7 with 23.3 fF of wire. The
placement's estimate read 43 ps at the same pin. The spares had moved the
logic enough for the builder to lay this branch across the pair, and the
driver was already the largest buffer, so the sizing rounds of the clock tree
stage could not mend it.

The fix (commit baee731) splits a tree net that stays over the net slew aim
of 38 ps under the largest driver with a buffer of that size halfway along
it, moved clear of the macros. The first version split every such net. In
the 1.2 GHz build it also split a leaf net of five loads, which gained 0.2 ps
and added a buffer level to those registers, so only nets whose loads lie at
least 50 um from the driver are split now (commit 88c29eb). Each grade then
split one net, the same branch of the ``u_intake`` gate (96.2 um and
97.9 um), and the pin read 22.0 ps and 20.0 ps after the split.

3 Results
=========

The figures of the router's own timing are given below, before and after the
split. Hold at FF was then still repaired only at global route (run r016
covers the ECO that followed).

==========================  =================  =================  =================
Figure                      1.0 GHz, c7dff9d   1.0 GHz, 88c29eb   1.2 GHz, 88c29eb
==========================  =================  =================  =================
Setup after the clock tree  +76.1 ps           +75.2 ps           \-
Global route                stopped, 55.3 ps   passed             passed
Setup after finish          \-                 +74.7 ps           +91.1 ps
Hold after finish           \-                 +3.3 ps            +2.4 ps
==========================  =================  =================  =================

4 Not checked
=============

The 1.2 GHz grade was not built at commit c7dff9d, so whether it would have
stopped at global route too is not known. Sign-off was not run on these
builds, apart from a partial run on the 1.0 GHz build of commit 88c29eb
(``--only structure,constrained,clocks,electrical,placement``), which passed
those five checks with the spares in place.
