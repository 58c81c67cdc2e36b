================================================
r059 and r060: Compact derivative, first layouts
================================================

Runs r059 (1.0 GHz) and r060 (1.2 GHz) built the compact derivative with
the settings that it keeps (``eco/compact/settings.tcl`` of commit 90128d4)
from the revision's synthesized netlist to GDS and the views in
``build/GRADE/compact`` of the working tree, on the flow of commit 458ade8,
and signed each off with ``make signoff CONFIG=kkr_compact [GRADE=1g2]
SIGNOFF_FLAGS=--record``, which wrote the rows of ``runs/signoff.csv``.

1 Result
========

==============  =========================================================================  ==================
Run             Sign-off                                                                   Project's checks
==============  =========================================================================  ==================
r059, 1.0 GHz   ``SIGNOFF PASS kkr-compact: 30 passed; not applicable: antenna, levels,    12 passed, 0 failed
                faults, record``
r060, 1.2 GHz   ``SIGNOFF PASS kkr-1g2-compact: 30 passed; not applicable: antenna,        12 passed, 0 failed
                levels, faults, record``
==============  =========================================================================  ==================

``record`` had nothing to compare for a new name and wrote its rows. The
frozen check passed on ports and pin order against the revision's final
DEF of each grade, and the goals on the die (37,560.2 um2 against 37,564)
and on power.

2 Against the revision
======================

The figures below compare each first layout with the revision's release run
of the same grade (r049 and r048), whose layouts the working tree rebuilt
with release 1.5's sums. Global-routing figures come from the flow's logs,
the read-word routes from ``flow/read_words.py`` and the channel figures
from ``flow/channel_use.py`` on the final DEFs, and the rest from sign-off.

====================================  ==============  ==============  ==============  ==============
Figure                                revision 1.0    derivative 1.0  revision 1.2    derivative 1.2
                                      (r049)          (r059)          (r048)          (r060)
====================================  ==============  ==============  ==============  ==============
Die, um                               405.378 x       324.270 x       405.378 x       324.270 x
                                      115.830         115.830         115.830         115.830
Channels W, C, E between halos, um    47.4, 94.9,     24.1, 60.4,     47.4, 94.9,     24.1, 60.4,
                                      46.1            22.8            46.1            22.8
Global route: overflow, gcell edges   1               6               2               25
Global route: wire length, um         640,441         612,818         648,638         617,295
Routed wire length, um                525,232         497,805         532,040         498,939
Longest read-word route, um           192.7           162.3           188.1           175.1
Setup at SS                           +143.1 ps       +149.1 ps       +94.3 ps        +101.7 ps
Hold at FF, both modes                +7.9 ps         +8.1 ps         +7.7 ps         +7.9 ps
Clock insertion of clk at SS          244.2 ps        248.5 ps        255.0 ps        233.3 ps
Clock skew of clk at SS               46.0 ps         40.1 ps         43.1 ps         27.7 ps
Port-register skew                    25.8 ps         24.4 ps         27.1 ps         15.7 ps
Placed cells, spares included         51,915          52,841          53,629          54,672
Cell area                             8,031.3 um2     8,151.0 um2     8,185.1 um2     8,375.6 um2
Utilization after routing             55.7%           70.1%           56.0%           70.7%
Hold buffers                          845             1,677           1,070           1,997
Power on the workload, TT             46.73 mW        47.11 mW        49.90 mW        50.53 mW
Static IR drop, worst rail            0.77%           0.72%           1.05%           1.04%
====================================  ==============  ==============  ==============  ==============

The overflow is one track on each edge named, with no edge short of tracks,
and detailed routing ended with no violation in both grades. The longest
read-word route in every layout runs from ``u_mem_fa0``'s read pins, on
the west side of the fa pair, to its bank port's capture registers in
channel C. The derivative gains 6.0 and 7.4 ps of setup and 0.2 ps of
hold. It has 926 and 1,043 more cells; of its 832 and 927 more hold
buffers, 382 and 421 stand in chains into the data inputs of one macro
(``u_mem_fa0`` at 1.0 GHz, ``u_mem_fb1`` at 1.2 GHz), whose clock tap hangs
on a nearer tree net with a smaller lead (specification, section 16.8); at
the clock tree stage those macros' inputs read -19.3 and -20.0 ps of hold
before repair.

3 Channels
==========

``flow/channel_use.py`` on the final layouts gives the following, against
the revision's (cells in um2 and as a share of the region; vertical wires
crossing the bottom of the macro row).

=======  ========================  ========================  ========================  ========================
Region   revision 1.0              derivative 1.0            revision 1.2              derivative 1.2
=======  ========================  ========================  ========================  ========================
W        1,407 (33.9%), 478 wires  1,022 (48.4%), 499 wires  1,556 (37.5%), 212 wires  1,013 (48.0%), 448 wires
C        3,599 (43.3%), 1,672      2,668 (50.4%), 1,220      3,570 (42.9%), 1,490      2,683 (50.7%), 1,031
E        772 (19.1%), 176          961 (48.1%), 363          778 (19.3%), 206          1,033 (51.7%), 299
South    2,254 (23.5%)             3,500 (45.7%)             2,281 (23.8%)             3,647 (47.7%)
Macros   301 wires                 366 wires                 284 wires                 587 wires
=======  ========================  ========================  ========================  ========================

Every region of the derivative is filled to 46% to 52%, where the
revision's ranged from 19% to 43%. The layout picture of r059
(``runs/r059_final.png``) shows the channels and the south band evenly
filled, and hold buffers along the pin edges of ``u_mem_fa0`` and
``u_mem_fb1``.

4 Checks
========

At 1.0 GHz the project's checks gave: SLVT 4.29%, stage spread 107.6 ps
(limit 200.0), 22 duplicated-register groups, clock tree slew at most
43.1 ps at SS, read-to-write depth 15, 9,953 flops shifted through the
eight chains, 39 spare groups full with every logic cell within 16.21 um
of one, the LEF pins equal to the derivative's listing, every macro's
clock through its own gate and tap, and the view-ports check within
+0.32 and -0.65 ps at the SDC view's drive, with its ten bad inputs
caught. At 1.2 GHz they gave SLVT 6.00%, stage spread 126.8 ps (limit
166.7), 22 groups, clock tree slew at most 45.3 ps at SS, depth 15, 9,953
flops shifted, 39 spare groups with every logic cell within 16.33 um, and
the view-ports check within +0.35 and -0.61 ps at the SDC view's drive.
