==========================================
r005 Scan enable slew and the macro clocks
==========================================

1 Run
=====

The RTL of commit 7e953ad was taken from synthesis to the GDS, the views and
the picture with the flow of commit eb1ca7f (``make views gds picture``), and
the whole sign-off run was made on the result. The layout stages took 2.4
minutes of wall time and the sign-off run 13 minutes. The flow differs from
r004 in design repair alone, which now lifts the case analysis on
``scan_en`` and keeps 10% of every slew limit in hand (``r004`` gives the
cause).

2 Scan enable tree
==================

With the real slews in view, design repair at global route inserted 7
buffers on 4 nets, and the worst slew on an SE pin fell to 252 ps by the
router's own timing. Sign-off's electrical check then passed in both modes. The
figures of the two runs are compared below. Slews are read by the router's
timer with the case analysis lifted, and the rest by sign-off.

==================================  ========  ========
Figure                              r004      r005
==================================  ========  ========
Pins over the slew limit, SS        26        0
Worst slew on the tree, SS, ps      361       252
Electrical items passed             11 of 13  13 of 13
Setup slack, SS, ps                 +33.7     +30.7
Hold slack, FF, ps                  +4.8      +4.0
==================================  ========  ========

3 Macro clocks
==============

Each macro's clock pin hangs on a tap buffer of its own, which is fed from
the ungated tree net whose arrival comes nearest to 50 ps before the mean of
the macro's 266 bank-port registers. The taps' arrivals at SS, as the clock
tree stage timed them, are listed below together with the worst hold slack
over the macro's input pins at FF on the final layout (the router's own
extraction).

==================  ===========  ===========  ===========  ============
Macro               Target, ps   Tap, ps      Hold, ps     Hold buffers
==================  ===========  ===========  ===========  ============
``u_mem_kernel``    201.4        204.6        +36.6        0
``u_mem_fa0``       200.5        205.2        +35.9        0
``u_mem_fa1``       200.1        197.4        +26.3        0
``u_mem_fb0``       204.8        204.3        +25.9        1
``u_mem_fb1``       202.7        202.4        +23.1        0
``u_mem_intake``    211.3        207.5        +17.2        0
==================  ===========  ===========  ===========  ============

The 50 ps hold of the 1,596 macro input pins is thus met by skew, with one
hold buffer in all. Hold repair still added 1,904 buffers after the tree and
1,198 at global route, at a margin of 5 ps. Before repair 685 ends missed
hold, most of them scan inputs (``u_bank_intake.mem_wdata`` 100,
``u_bank_fa1.rdata`` 32, ``u_bank_fa0.rdata`` 31) and none a macro pin.
Sign-off measured 41.3 ps of clock skew, 24.5 ps between the port registers
and the mean arrival (the limit is 50 ps), 37.0 ps of clock slew at TT (the
limit is 60 ps) and 227 ps of insertion at SS.

4 Routing
=========

Global routing left 16 gcell edges over the capacity that the 25% layer
adjustment leaves, one track each on M2, M4 and M6 at the south-west corner
of ``u_mem_fb0``, where the bank port's wires meet the macro's pin edge. None
is over its real track count, and detailed routing closed every net in 6
rounds, leaving only the 8 markers between the abutted SRAM pairs that r004
describes.

The ECO stage was tried once on a copy of this routed database. With setup
and hold met it added 107 hold buffers to reach its 3 ps margin, rerouted
the 214 nets that they touched in 10 s, and left setup at +25.5 ps. It is not
part of this layout, since nothing was left for it to mend.

5 Sign-off
==========

Sign-off failed on items outside the layout, and passed every layout and
timing check (placement, grid, macros, lvs, electrical, parasitics, corners,
slack, routing, drc, constrained, clocks, sdc and exceptions). The frame
test of the testbench fails on the RTL itself::

    fail run/test=frame,case=cell: BENCH FAIL 6 errors, after: ERROR 128386.000 ns,
        clk edge 128386: pair 0 of the frame at edge 87397: valid 1 sof 1 sol 1
        data e50c0f3bf38cedfb, expected data 001607ce000607d4

Bench, coverage, mutants and gatesim fail with it. Power and ir could not run,
because their workload is that test, so the static IR drop of this layout is
not checked. Structure lists ``apb_paddr[1:0]`` as unread inputs, goals
wants the bench's frame latency, and record wants a row in
``runs/signoff.csv``. The status lines are kept in
``signoff/r005_kkr.txt``.

6 Layout
========

The final layout is shown below. Logic cells are shaded by how much of each
pixel they cover, macros are grey, clock buffers red and hold buffers orange.

.. image:: r005_final.png
