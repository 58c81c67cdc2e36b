=========================================================
Runs r075 to r079: port-register skew of the 1.2 GHz base
=========================================================

1 Cause, read on the routed layouts
===================================

Run r072 failed the port-register skew of the 1.2 GHz base at SS, 47.1 ps
against 41.7 ps (5% of 833.3 ps), on ``u_intake.position_1[2]`` and
``u_intake.position_6[6]``. Both are port registers of the intake pipeline,
behind the gate ``u_intake.u_icg_pipe``. The subtree below that gate, read
on the routed database with the flow's extraction (offsets of each leaf's
registers from the mean arrival of all 9,978 registers of ``clk``):

==================================  =======  ==============  ==========  ==========
Leaf net                            Driver   Place, um       SS offset   FF offset
==================================  =======  ==============  ==========  ==========
``clknet_leaf_0_u_intake__00756_``  BUFx12f  (83.7, 91.3)    +40.9 ps    +33.7 ps
``clknet_leaf_1_u_intake__00756_``  BUFx4    (159.0, 111.2)  +44.9 ps    +33.7 ps
``clknet_leaf_2_u_intake__00756_``  BUFx4    (164.5, 110.7)  +43.7 ps    +32.9 ps
``clknet_leaf_6_u_intake__00756_``  BUFx12f  (82.6, 61.8)    +4.1 ps     +2.3 ps
the other 22 leaves                 BUFx12f                  +8.2 to     +7.0 to
                                                             +17.3 ps    +14.1 ps
==================================  =======  ==============  ==========  ==========

Leaves 0 to 2 hang on ``clknet_5_0__f_u_intake__00756_`` (a ``BUFx24`` at
(155.9, 83.4) um), which the tree builder feeds from the gate's side of the
die through ``clknet_2_0_0`` (156.9 to 83.7 um) and back through
``clknet_4_0_0`` (83.3 to 155.9 um). Both are single-load nets over 73 um,
and the clock tree stage split each with a buffer of its driver's size
after the builder had balanced the subtree, so these three leaves alone
carry two more buffers. Among the 96 port registers of ``clk``, only the
two named lie on them; every other one lies within 9.8 ps of the mean.

The flow's extraction read the worst port register of each layout of
release 1.7 as below, against sign-off's figure of runs r068 to r074. The
two agree within 1.2 ps on the five other layouts that have both, and read
3.4 ps apart on the 1.2 GHz base.

===================  ==============  ===========  ======
Layout               Flow, SS or FF  Sign-off     Bound
===================  ==============  ===========  ======
base, 1.0 GHz        23.7 ps         23.3 ps      50.0
change, 1.0 GHz      14.9 ps         15.6 ps      50.0
revision, 1.0 GHz    44.0 ps         44.3 ps      50.0
derivative, 1.0 GHz  13.3 ps         13.7 ps      50.0
base, 1.2 GHz        43.7 ps         47.1 ps      41.7
change, 1.2 GHz      21.1 ps         \-           41.7
revision, 1.2 GHz    28.1 ps         29.3 ps      41.7
derivative, 1.2 GHz  15.7 ps         \-           41.7
===================  ==============  ===========  ======

2 Fix: a step of the ECO stage
==============================

A fix in the clock tree stage (size a long net's driver before splitting
it, or balance the split subtree again) changes every layout from the
clock tree on and needs eight new sign-off runs. The miss is two
registers of one layout, so the ECO stage on the routed database mends it
instead (commits 0b044b9 and c3c8928, ``flow/port_skew.tcl``). Ahead of its
repair, the stage reads each port register's clock against the mean of its
clock at SS and FF on the routed database's extraction. A register further
than the bound less 5 ps from the mean moves onto the net of its own
subtree (below the same gate) that it reaches within 20 um and whose
arrival, guessed from the net's nearest load pin and 0.25 ps a um of wire,
lies nearest the mean at both corners. The repair then mends the setup and
hold that the move shifts, and the stage reports the furthest port register
before and after. A scratch run of the stage on the 1.2 GHz base's routed
database, before commit c3c8928, made the same two moves as run r075. The
5 ps margin covers the 3.4 ps gap above. The aim is
36.7 ps for ``clk`` at 1.2 GHz and 45.0 ps at 1.0 GHz (245 ps for
``pclk``), so no register of the other seven layouts moves. Commit c3c8928
took the core clock's bound for ``pclk`` too; a later commit takes each
clock's own, which moves no register in any layout (section 7).

3 Run r075: the ECO stage on the eight layouts
==============================================

``make gds`` of every layout on commit c3c8928 reran the ECO, finish and
GDS stages alone (about 1.5 minutes each). In the 1.2 GHz base the stage
moved both registers:

::

    eco: port register u_intake.position_6[6]$_DFF_P_/CLK 43.7 ps from the mean at slow (aim 36.7 ps) moved from clknet_leaf_2_u_intake__00756_ to clknet_5_0__f_u_intake__00756_, 3.5 um away, guessed 12.6 ps
    eco: port register u_intake.position_1[2]$_DFF_P_/CLK 41.9 ps from the mean at slow (aim 36.7 ps) moved from clknet_leaf_0_u_intake__00756_ to clknet_leaf_6_u_intake__00756_, 0.5 um away, guessed 4.7 ps
    eco: 111 cells added, 0 removed, 2 resized, 60227 nets, 228 touched
    eco: port registers of clk after the ECO: 96, furthest +12.0 ps from the mean at fast (u_intake.position_6[6]$_DFF_P_/CLK), bound 41.7 ps

Setup stayed at +92.5 ps and hold at +8.4 ps on the flow's extraction, with
111 cells added by the stage against 108 before; the router left no
marker. The other seven layouts moved nothing, and their final DEF, GDS and
netlist came out byte-equal to those of r067 (and so to the layouts that
r068 to r071 and r074 signed off). The new base's pins and die area equal
r072's, so the frozen checks of the change and the revision, which read
them, judge the same figures. Its views were rewritten (commit f0755ce);
its abstract is unchanged. The picture of the new layout is
``r076_final.png`` (macros grey, logic shaded by density, clock buffers
red, hold buffers orange, spare cell groups green).

4 Sign-off runs r076 to r078
============================

The three layouts of release 1.7 that had no passing sign-off run were
signed off one at a time in the working tree at commit f0755ce (the code
and views of the release), each by ``make signoff SIGNOFF_FLAGS=--record``,
whose project checks ran after it. The base's rows of
``runs/signoff.csv`` were written anew by its run, since its figures moved
with the mend; ``signoff/pending`` was removed before it. The project's
checks of the 1.2 GHz revision, whose sign-off run r074 passed in the
previous series, ran alone at the same commit.

===================  ======================================================================  ====  ==========================================================================  =======================
Layout               Command                                                                 Run   Sign-off                                                                    Project's checks
===================  ======================================================================  ====  ==========================================================================  =======================
base, 1.2 GHz        ``make signoff SIGNOFF_FLAGS=--record GRADE=1g2``                       r076  ``SIGNOFF PASS kkr-1g2: 30 passed``                                          11 passed, 0 failed
change, 1.2 GHz      ``make signoff SIGNOFF_FLAGS=--record CONFIG=kkr_single GRADE=1g2``     r077  ``SIGNOFF PASS kkr-1g2-single: 31 passed``                                   11 passed, 0 failed
derivative, 1.2 GHz  ``make signoff SIGNOFF_FLAGS=--record CONFIG=kkr_compact GRADE=1g2``    r078  ``SIGNOFF PASS kkr-1g2-compact: 31 passed``                                  12 passed, 0 failed
revision, 1.2 GHz    ``make checks CONFIG=kkr_lowpower GRADE=1g2``                           \-    r074's run                                                                  12 passed, 0 failed
===================  ======================================================================  ====  ==========================================================================  =======================

The base's clocks check read its port registers at 13.5, 14.9 and 15.7 ps
from the mean at SS, TT and FF (bound 41.7 ps), with
``u_intake.position_6[6]`` the furthest at each corner, and no register
over; its other figures moved by 0.2 ps or 0.1% at most from r072's (setup
+98.3 ps and hold +8.0 ps as before, clock skew 58.3 ps against 58.1 ps,
power 72.39 mW, 56,178 placed cells against 56,175). The flow's extraction had read the same register 12.0 ps from the
mean at FF, 3.7 ps under sign-off, which the 5 ps margin still covers.

5 What stays
============

- The clock tree stage still splits long tree nets after the builder has
  balanced the tree, so the leaves behind a split run late. The clock
  skew at SS reads 52.0 to 59.0 ps in the 1.2 GHz base (58.3 ps), the
  1.0 GHz revision and the 1.2 GHz revision, and 29.5 to 33.9 ps in the
  other five layouts; how much of it the splits give was
  read only for the 1.2 GHz base (section 1). The ECO step mends only port
  registers; the other registers behind the splits keep their late clock,
  which setup and hold repair have met.
- The 1.0 GHz revision reads 44.3 ps of port-register skew against its
  50 ps bound (r070), within the ECO step's aim of 45.0 ps, so the step
  leaves it.
- The mend's guess of a register's new arrival (the nearest load pin's
  arrival and 0.25 ps a um) is a placement-level estimate; the step's
  report after the ECO's own extraction, and sign-off, give the figures
  that count.

6 Run r079: clean clone
=======================

A clean clone of commit 2f004e3 in a new folder, with an empty build,
rebuilt all eight layouts from synthesis with ``make views GRADE=1g2``
(the base) and ``make gds`` (the other seven), three to ten minutes each,
beside the sign-off runs of section 4. Every final DEF, GDS and netlist
came out byte-equal to the layouts that section 4 and runs r068 to r074
signed off, and the 1.2 GHz base's committed LEF, models and SDC views
equal those that the clone wrote. ``make release GRADE=1g2`` on the clone
then ran sign-off under the release bars, comparing the rows that r076 had
recorded: ``SIGNOFF PASS kkr-1g2: 30 passed; not applicable: lock, frozen,
antenna, levels``, the lock check having no locked files beside the
clone's folder; the project's checks 11 passed, 0 failed (excerpt
``signoff/r079_kkr-1g2.txt``).

7 After the runs
================

Commit 336562e gives the step each clock's own bound (250 ps for the
200 MHz ``pclk``, where c3c8928 had taken the core clock's for it too) and
corrects the extraction gap in its comment. ``make gds`` of all eight
layouts in the working tree on that commit reran the ECO, finish and GDS
stages: the same two registers of the 1.2 GHz base moved, nothing moved
elsewhere, and every final DEF, GDS and netlist came out byte-equal to the
signed-off ones, so the runs of section 4, runs r068 to r071 and r074,
and the rebuilds of r079 stand for that commit. A later commit has the mend
read the means and offsets that the step's first report has just timed,
instead of timing every register again; the eight layouts rebuilt on it
byte-equal once more, with the same two moves.
