======================================
r016 Hold at FF on the extracted wires
======================================

1 Run
=====

Sign-off of the 1.2 GHz release layout (run r014, commit 797ab90) read
+1.8 ps of hold at FF in both modes, on ``scan_in[7]`` into
``u_apb.held_wdata[21]$_DFFE_PP_/SI``, the head of the ``pclk`` chain. The
flow's global route had repaired that end to its 5 ps margin, and the finish
stage read +2.4 ps. The end was timed again on that layout in sessions of the
router that differ from the finish stage in one thing each (section 2). The
ECO and finish stages of commit 086c696 were then run on the same routed
database, and its detailed-route, ECO and finish stages on the global route
of the 1.2 GHz grade of commit a71468f, the first with spare cells. Both
grades were then built from synthesis to the final database with the flow of
commit 086c696.
Sign-off's slack check (``--only slack``) was run on every final layout, and
its electrical and clock checks as well on the two builds of commit 086c696.
The ECO stage took 10 s (1.0 GHz) and 12 s (1.2 GHz), and each build about
two minutes. The 1.0 GHz grade of commit a71468f stopped at global route on
one clock pin over its slew limit (55.3 ps at
``clkbuf_3_0_0_u_intake__00780_/A``), so that grade was built at commit
086c696 alone, whose clock tree stage splits long tree nets.

2 Cause
=======

The sessions below time the end at FF on the release layout. The reference
pin is the register clock pin that the port budgets of ``pclk`` refer to.
"Before" reads the SDC ahead of the parasitics, as the flow's stages did,
and "after" behind them, as sign-off does.

==================  ======================  ======  =======  =======================================  =====
Session             Parasitics              SDC     Corners  Reference pin                            Slack
==================  ======================  ======  =======  =======================================  =====
global route stage  global route estimate   before  SS, FF   ``u_apb.apb_prdata[13]$_SDFF_PP0_/CLK``  +5.48
finish stage        flow SPEF, one read     before  SS, FF   ``u_apb.apb_prdata[13]$_SDFF_PP0_/CLK``  +2.40
t1                  flow SPEF, each corner  before  SS, FF   ``u_apb.apb_prdata[13]$_SDFF_PP0_/CLK``  +2.40
t2                  flow SPEF, one read     after   SS, FF   ``u_apb.held_wdata[15]$_DFFE_PP_/CLK``   +1.86
t3                  flow SPEF, each corner  after   SS, FF   ``u_apb.held_wdata[15]$_DFFE_PP_/CLK``   +1.86
t4                  flow SPEF               before  FF       ``u_apb.apb_prdata[13]$_SDFF_PP0_/CLK``  +2.40
t5                  flow SPEF               after   FF       ``u_apb.held_addr[12]$_DFFE_PP_/CLK``    +1.88
t6                  sign-off's FF SPEF      after   FF       ``u_apb.held_wdata[15]$_DFFE_PP_/CLK``   +1.79
t7                  sign-off's FF SPEF      after   SS, FF   ``u_apb.request$_DFFE_PP_/CLK``          +1.88
sign-off, FF        sign-off's FF SPEF      after   FF       ``u_apb.held_wdata[15]$_DFFE_PP_/CLK``   +1.78
==================  ======================  ======  =======  =======================================  =====

The shift SDC gave the same slack in the finish stage's session (+2.40 ps),
in t5 (+1.88) and in t6 (+1.79), and sign-off read +1.78 ps in shift mode.

Two causes make up nearly all of the 3.7 ps between global route and
sign-off. Hold is repaired only on the estimated wires of global route. On
the extracted wires the data path from the port is 3.0 ps shorter, of which
2.1 ps lie in the hold buffer and 0.9 ps in the port's driving cell. The
clocks and the hold time take another 0.1 ps, so the end fell from +5.5 to
+2.4 ps. The SDC was also read before any parasitics, and its port budgets
then referred to a register whose clock reaches it 0.54 ps later at FF than
that of sign-off's register::

    13.61   31.72 ^ clkbuf_leaf_7_pclk/Y (BUFx6f_ASAP7_75t_SL)
     0.52   32.24 ^ u_apb.apb_prdata[13]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
    20.22   55.50 v hold5430/Y (BUFx4_ASAP7_75t_R)
             2.40   slack (MET)

    13.24   31.36 ^ clkbuf_leaf_3_pclk/Y (BUFx6f_ASAP7_75t_SL)
     0.35   31.70 ^ u_apb.held_wdata[15]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    20.22   54.96 v hold5430/Y (BUFx4_ASAP7_75t_R)
             1.86   slack (MET)

The remaining 0.09 ps lies between the flow's extraction and sign-off's
(t5 against t6). Reading the SPEF once or for each corner made no
difference, since the router's timer applies a SPEF without a corner to
every corner. Loading the fast corner alone changed the register that was
picked but moved the end by 0.02 ps at most.

On all ends the flow's extraction and sign-off's differ more. With the fast
corner alone and the SDC after the parasitics, the 85 hold ends under 10 ps
read between 0.09 ps less and 0.64 ps more slack than at sign-off. Ports
with long wires differed by up to 1.8 ps either way and macro inputs by up
to 2.3 ps, all of them over 10 ps.

3 Fix
=====

The ECO stage now runs between detailed routing and the finish stage. It
extracts the routed wires, reads the SPEF for each corner and then the SDC,
so that the port budgets refer to the register picked on the extracted
wires. It repairs setup, and then hold at a margin of 6 ps, 1 ps past the
5 ps kept in hand, to cover the 0.64 ps above. Unchanged cells are locked
while the new and resized ones are legalized, and the touched nets are
routed again. The detailed-route and finish stages read the SPEF for each
corner, and the finish stage reads the SDC after it. The detailed-route
stage still reads the SDC ahead of routing, because the router weighs nets
by their slack. Read after routing instead, the SDC gave another route
(536,896 um of wire and 559,859 vias against 537,735 um and 570,752) with
8.2 ps less setup slack at SS.

Hold is repaired under the functional case analysis. Every one of the
21,607 hold ends of shift mode is also a functional end. In the router's
timing at FF, 16 of them read another slack in shift mode, 15 more and one
0.2 ps less (at +103.6 ps), and at sign-off 12 read more and none less.
Registers behind the clock gates are clocked in the router's shift session
(10,072 of 10,072 clock pins). With ``scan_en`` left free, 9,957 hold checks
from ``scan_en`` to the scan enable pins are added, which no mode times, and
13 of them miss (-3.8 ps at worst).

A margin of 5 ps was tried first on the release layout. It added 77 buffers
and left +7.04 ps at sign-off, against 144 buffers and +7.74 ps at 6 ps. In
every build the repair left the worst end 2.1 to 2.3 ps over its margin in
the router's timing.

4 Results
=========

The table lists sign-off's worst hold at FF and setup at SS in ps, before
the ECO (the route's database finished directly) and after it, with the
buffers that the ECO added. Shift mode read the same hold as functional mode
in every run. Both builds of commit 086c696 passed sign-off's electrical
(13 of 13) and clock (16 of 16) checks after the ECO.

=================================  ===========  ==========  ============  ===========  =======
Layout                             Hold before  Hold after  Setup before  Setup after  Buffers
=================================  ===========  ==========  ============  ===========  =======
1.2 GHz release (r014)             +1.78        +7.74       +89.59        +89.60       144
1.2 GHz, commit a71468f            +2.88        +7.87       +73.38        +73.38       94
1.2 GHz, commit 086c696            +2.44        +7.80       +98.68        +98.68       114
1.0 GHz, commit 086c696            +4.41        +8.11       +89.82        +89.82       63
=================================  ===========  ==========  ============  ===========  =======

Before the ECO, the worst end of every layout was the head of the ``pclk``
chain (``u_apb.held_wdata[28]`` in the 1.0 GHz build). After it, that end
reads +13.6 ps at sign-off on the release layout, and the worst ends are
chain links between lane registers, such as ``u_lane[1].u_cexp_a.s1_im[4]``
at +8.1 ps on the 1.0 GHz build. All 825 spare cells kept their master,
their FIXED place and their nets through the ECO in the three builds that
have them.

5 Not checked
=============

The whole sign-off, the GDS, the views and the equivalence of the netlist
with the ECO's buffers were not run. The scan shift check was not run on
the final netlists. A second round of the ECO was not needed and was not
tried. The margin of 5 ps was judged by its slack check alone.
