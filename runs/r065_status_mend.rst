=====================================================
Runs r065 to r067: layouts of the STATUS.INTAKE mend
=====================================================

1 Cause
=======

``STATUS.INTAKE`` was the intake's ``receiving`` register, which is loaded
one edge after the port registers that admission, commitment and the faults
read, while ``STATUS.ENGINE`` already took the combinational ``commit``
term. A lone frame therefore read 0x1 in the cycle after its admitting edge
and 0x6 in the cycle after its committing edge, and a long fault read 0x2 for
one cycle after the drop. Commit a655319 takes ``intake_open``, which feeds
``STATUS.INTAKE`` and the idle term of the configuration lock, from
``receiving_next``, the value that the register is about to load. The mend
lies in the RTL of every configuration, so the eight layouts were laid out
again from synthesis, each as one new run, rather than patched in metal: in
the base's netlist the cells that read ``receiving`` are shared by synthesis
between the intake's own terms and the register file's ``STATUS`` and idle
terms (for example the AND4 ``_12771_`` and the NOR2 ``_14803_`` of the
1.0 GHz netlist), so a spare-cell patch would have had to split shared gates
in four netlists. The single-frame change, made in metal in release 1.3, is
laid out whole as a revision since.

2 Run r065: first layouts
=========================

All eight layouts were built from commit a655319 with the flow of commit
d9ae3bd. The base of both grades and the 1.0 GHz revision routed and
finished. The 1.2 GHz revision stopped in the global route stage, whose
check of limits found two clock pins over the 50 ps slew limit at SS.

===========================================  ======  =====
Pin                                          Limit   Slew
===========================================  ======  =====
``clkbuf_0_u_intake__00755_/A``              50.00   50.47
``u_intake.u_icg_background.u_cell/GCLK``    50.00   50.46
===========================================  ======  =====

The intake's background gate, an ``ICGx1`` that the RTL instantiates, drove
the root of its subtree, a ``BUFx12f``, 3.5 um away. The tree builder roots
every gated subtree in its largest buffer, whose input capacitance loads the
gate's output past the sizing target of 38 ps; the placement's estimate was
already 45.9 ps. Trial sizes of that root on the clock tree stage's database
gave the figures below (SS, placement wires).

=========  ===============  ==============
Root       Gate output, ps  Root loads, ps
=========  ===============  ==============
BUFx12f    45.9             22.6
BUFx8      24.0             29.3
BUFx6f     29.1             32.4
BUFx4      19.4             46.7
=========  ===============  ==============

Fix: a gated subtree's root steps down through the clock buffers while the
gate's output is over 38 ps and the root's own loads stay within it.

3 Run r066: gated roots sized
=============================

With the roots sized, the 1.0 GHz revision stopped in the global route stage
on ``clkbuf_4_0_0_u_intake__00756_/A`` at 58.25 ps. Its net is a 74 um
single-load link of the intake pipeline gate's subtree, driven by a
``BUFx6f``. The placement's estimate of the net was 36.5 ps, under the
38 ps target, so the sizing loop left it, while global routes read 21.3 fF
of wire and 58.3 ps. A ``BUFx8`` driver gave 53.0 ps and a ``BUFx12f``
44.4 ps on the same routes. The flow split only nets that stayed over the
target under the largest driver.

Fix: every tree net whose loads lie 50 um or more from its driver gets a
buffer of the driver's size halfway, whatever the estimate. Both fixes are
commit 59f4439.

4 Run r067: the eight layouts
=============================

All eight layouts were built from commit a655319 with the flow of commit
59f4439. Each gated subtree root became a ``BUFx8`` (gate outputs 17.6 to
24.0 ps, from 39.4 to 45.9 ps), and three to seven long nets were split in
each layout. Every layout passed the stage checks of global route and
finished. The flow's own timing on the routed and repaired layouts is
listed below.

=============  =====  ========  ======  ==========================
Layout         Grade  Setup     Hold    Global route overflow
=============  =====  ========  ======  ==========================
base           1g0    +125.9    +8.3    0 edges
base           1g2    +92.5     +8.4    2 edges, 1 track each
change         1g0    +110.4    +8.2    0 edges
change         1g2    +86.0     +8.2    1 edge
revision       1g0    +129.5    +8.2    1 edge
revision       1g2    +97.7     +8.2    5 edges
derivative     1g0    +115.0    +8.3    4 edges
derivative     1g2    +94.4     +8.3    10 edges
=============  =====  ========  ======  ==========================

Every overflowing edge had free tracks left, and detailed routing cleared
them. The abstracts of the base, the change and the revision came out
byte-identical to the base's of earlier releases, and the derivative's to
its own of release 1.6.

5 Sign-off runs r068 to r074
============================

The layouts of r067 were signed off one at a time in the working tree at
commit dc76015, which holds the code and the committed views. The base's
rows of ``runs/signoff.csv`` were first written by partial runs of its own
(``--only bench,size,slack,power,routing,exceptions,constrained --record``,
then ``--only placement --record`` for the three area figures), and its
runs are ``make release``. The other layouts' runs are whole runs of ``make
signoff SIGNOFF_FLAGS=--record``, since sign-off refuses to record in a
release run. The first release run of the 1.0 GHz base was started with the
two partial runs of the change beside it, each running its timers in
parallel. The machine ran out of memory 12 minutes in, the kernel killed the
sign-off's RTL check and then the run, and the run started after it was
stopped with it. From then on one sign-off ran at a time, with only the
previous layout's project checks beside it. The runs are listed below.

===================  =====================================================================  ====  ===================================================  =======================
Layout               Command                                                                Run   Sign-off                                             Project's checks
===================  =====================================================================  ====  ===================================================  =======================
base, 1.0 GHz        ``make release``                                                       r068  ``SIGNOFF PASS kkr: 31 passed``                      11 passed, 0 failed (a)
change, 1.0 GHz      ``make signoff SIGNOFF_FLAGS=--record CONFIG=kkr_single``              r069  ``SIGNOFF PASS kkr-single: 31 passed``               11 passed, 0 failed (b)
revision, 1.0 GHz    ``make signoff SIGNOFF_FLAGS=--record CONFIG=kkr_lowpower``            r070  ``SIGNOFF PASS kkr-lowpower: 31 passed``             12 passed, 0 failed
derivative, 1.0 GHz  ``make signoff SIGNOFF_FLAGS=--record CONFIG=kkr_compact``             r071  ``SIGNOFF PASS kkr-compact: 31 passed``              12 passed, 0 failed
base, 1.2 GHz        ``make release GRADE=1g2``                                             r072  ``SIGNOFF FAIL kkr-1g2: 30 passed; failed: clocks``  11 passed, 0 failed
change, 1.2 GHz      ``make signoff SIGNOFF_FLAGS=--record CONFIG=kkr_single GRADE=1g2``    \-    stopped, open                                        \-
revision, 1.2 GHz    ``make signoff SIGNOFF_FLAGS=--record CONFIG=kkr_lowpower GRADE=1g2``  r074  ``SIGNOFF PASS kkr-1g2-lowpower: 31 passed``         \-
derivative, 1.2 GHz  ``make signoff SIGNOFF_FLAGS=--record CONFIG=kkr_compact GRADE=1g2``   \-    not run, open                                        \-
===================  =====================================================================  ====  ===================================================  =======================

Marks (a) and (b) name the checks run again on the same layout, as the
next paragraph says.

``make release`` of the 1.0 GHz base passed sign-off but failed the
project's view-ports check on one of its own bad inputs. The fold on
``presetn``'s arcs read -10.32 ps raw at 50 ps, just past the 10 ps bound,
where the bad input expected the raw figure to pass and only the judged one
(+1.76 ps optimistic) to fail. The check caught the fold; the bad input now
requires the judged failure alone (commit f20ccc1). The 1.0 GHz change then
failed the view-ports check itself on one worst item of sign-off, an output
whose setup read 249.790 ps in sign-off's report and 249.795 ps in the
check's own timing, where the check allowed only the 0.005 ps rounding of
the printed figure; the confirmation now allows 0.01 ps more (commit
d2a061d). Run again, the change's checks failed only the bad input
slope_presetn, whose good model already reads presetn's raw figure past the
bound (-14.45 ps, judged -0.03 ps), so all three reset bad inputs now
require their judged failure alone (commit d7b924a), and the change's
view-ports check then passed with all ten bad inputs caught. The base's
checks were run again after f20ccc1 and passed 11 of 11. The revision's
1.0 GHz checks ran after d2a061d, and the later layouts' after d7b924a.

The figures of the signed-off layouts, from each run's report and the
project's checks after it, are listed below.

=======================  ============  ============  ============  ==============  ============  ============
Figure                   base 1.0      change 1.0    revision 1.0  derivative 1.0  base 1.2      revision 1.2
                         (r068)        (r069)        (r070)        (r071)          (r072)        (r074)
=======================  ============  ============  ============  ==============  ============  ============
Setup at SS              +133.7 ps     +116.8 ps     +135.7 ps     +129.2 ps       +98.3 ps      +101.5 ps
Hold at FF, both modes   +7.8 ps       +7.8 ps       +8.1 ps       +7.7 ps         +8.0 ps       +7.9 ps
Port-register skew       23.3 ps       15.6 ps       44.3 ps       13.7 ps         47.1 ps       29.3 ps
Clock insertion at SS    236.3 ps      222.0 ps      250.5 ps      258.3 ps        231.1 ps      269.1 ps
Clock skew at SS         33.5 ps       31.3 ps       59.0 ps       29.5 ps         58.1 ps       52.0 ps
Clock tree slew          41.7 ps       42.1 ps       44.4 ps       42.9 ps         42.7 ps       \-
Stage spread             146.2 ps      156.2 ps      152.8 ps      143.2 ps        124.2 ps      136.6 ps
SLVT share               4.62%         4.20%         4.09%         4.63%           5.81%         6.01%
Placed cells             54,735        54,901        53,020        52,995          56,175        54,861
Farthest cell to spares  14.86 um      15.01 um      15.08 um      16.03 um        15.04 um      \-
Routed wire length       535,831 um    556,018 um    524,712 um    492,528 um      544,782 um    545,066 um
Static IR drop, worst    1.13%         1.12%         0.73%         0.77%           1.24%         1.06%
Power on the workload    64.52 mW      64.68 mW      46.65 mW      46.46 mW        72.39 mW      50.57 mW
Mutants caught           29/30, 18/20  29/30, 18/20  27/30, 18/20  27/30, 18/20    29/30, 18/20  27/30, 18/20
=======================  ============  ============  ============  ==============  ============  ============


6 Run r072: port skew at 1.2 GHz
================================

``make release GRADE=1g2`` of the base failed sign-off's clocks check on the
port-register skew, the only failing check, 30 of 31 passed:

::

    FAIL  clocks       14 of 16 items passed
        fail port_skew/func/SS/clk: 0.047099 ns (at most 0.041665), u_intake.position_1[2]$_DFF_P_/CLK at 0.2782, mean 0.2311; 2 of 95 port registers over
        fail port_skew/func/TT/clk: 0.042162 ns (at most 0.041665), u_intake.position_1[2]$_DFF_P_/CLK at 0.2177, mean 0.1756; 1 of 95 port registers over

The register is a port register of the intake pipeline, behind the pipeline
gate ``u_intake.u_icg_pipe``. Its clock passes the gate, the subtree root
and seven more buffers, two of which are split buffers that the clock tree
stage of commit 59f4439 added on long nets of that subtree
(``clknet_2_0_0_u_intake__00756_``, 73.8 um, and
``clknet_4_0_0_u_intake__00756_``, 73.9 um). The builder had balanced the
subtree before the splits, so each split adds its buffer's delay to the
leaves behind it alone. The port skew limit is 41.7 ps at 1.2 GHz against
50 ps at 1.0 GHz, where the same kind of split passed (the 1.0 GHz
revision, with two splits in that subtree, read 44.3 ps). The items stand in
``signoff/pending`` with their figures. A fix in the clock tree stage
(size a long net's driver up to the largest clock buffer before it is
split, and split only a net still over the target, or balance the other
leaves of a split subtree) would change every layout from the clock tree
on. The ECO stage's port-skew step of run r075 moves the two registers
instead, and nothing in the other layouts (``r075_port_skew_eco.rst``).

The change's 1.2 GHz run was started after r072 and stopped five minutes in,
since its intake pipeline subtree holds two split buffers as the base's
does; the revision's 1.2 GHz run took its place.

7 The 1.2 GHz change and derivative
===================================

No sign-off run of the change at 1.2 GHz and the derivative at 1.2 GHz was
completed in this series. Their layouts of r067 were signed off by runs r077
and r078 after run r075 (``r075_port_skew_eco.rst``).
