=======================================================
r055 to r058: Compact derivative, floorplans judged
=======================================================

Runs r055 to r058 built the compact derivative (``CONFIG=kkr_compact``,
Kupari-KKR Engine Design Specification, section 16) from the revision's
synthesized netlist of each grade in the working tree, on the flow of
commits 308d16b and 90128d4 with the settings named below, and judged each
floorplan at placement, the clock tree stage or global routing against the
revision of the same grade (release runs r049 and r048, whose layouts the
working tree rebuilt with release 1.5's sums). Every run kept the die of
324.270 x 115.830 um and the macro row at y = 28.080 um; they differ in the
channel widths, the spare columns and the number of tree nets ranked for
each macro's clock tap. Runs r055, r056 and r058 were made in scratch
settings files and build folders and have no commit of their own; their
settings are given here in full.

1 First plan: widths in proportion to the revision's channel logic (r055)
=========================================================================

The three channels shared the 107.6 um of width that the macros leave in
proportion to the cells that the revision places in them (1,556, 3,599 and
778 um2 at 1.2 GHz), which gives W, C and E 28.2, 65.3 and 14.1 um between
the halos before the macro grid. Three widths of E were built in turn, C
giving up one macro grid step and then two more, with the spare columns at the
centre of W and E and at the quarters of C.

=========================  ===========================================  ===========================================
W, C, E between halos      1.0 GHz                                      1.2 GHz
=========================  ===========================================  ===========================================
28.41, 65.13, 13.73 um     stopped at detailed placement: 60 fixed      the same
                           spare cells outside the rows (E has no
                           rows under the 14 um rule)
28.41, 64.70, 14.16 um     stopped at detailed placement, the same      not judged
28.41, 63.84, 15.02 um     stopped at the clock tree stage: 3 clock     stopped at global routing:
                           pins over 50 ps, the worst 80.1 ps at the    ``u_mem_intake``'s clock feed at
                           clock feed of ``u_mem_intake``, whose tap    53.2 ps
                           read 68.1 ps
=========================  ===========================================  ===========================================

At 14.16 um the row segments of E would be 14.09 um on the site grid, and
the tap step still left E without rows. At 15.02 um the intake macro's
clock gate had to hang on a net far up the tree: channel E, filled to
about 70% at placement, had no tree net near the macro's clock pin that
arrived early enough for its 50 ps lead. The plan was dropped.

2 Plan taken: equal logic shares and C's tracks (r056)
======================================================

Each channel was given an equal share of the width for its logic and C its
through-tracks on top (specification, section 16.3): W 24.094, C 60.382
and E 22.798 um between the halos (macro origins 2.160, 63.504, 97.200,
194.832, 228.528 and 288.576 um). The spare columns were the base's outside
the channels, one at the centres of W and E and two at the quarters of C.
Both grades were built to global routing and compared with the revision's
global routing (the working tree's rebuild of r049 and r048).

==============================  ===============  ===============  ===============  ===============
Figure at global routing        revision 1.0     derivative 1.0   revision 1.2     derivative 1.2
==============================  ===============  ===============  ===============  ===============
Overflow, gcell edges           1                3                2                23
Tightest area                   101% at          95% at           102% at          101% at
                                (244.0, 22.8)    (43.3, 58.1)     (241.7, 26.2)    (202.9, 17.1)
Wire length, um                 640,441          612,831          648,638          615,703
Setup before / after repair     +102.4 / +135.2  +98.2 / +120.3   +41.5 / +82.4    +49.2 / +90.5
Hold before / after repair      -17.9 / +5.7     +1.0 / +5.0      +3.4 / +5.7      +2.2 / +5.2
Macro taps, worst slew          31.9 ps          31.9 ps          31.9 ps          31.9 ps
==============================  ===============  ===============  ===============  ===============

Overflow is one track on each edge named, with no edge short of tracks.
At 1.2 GHz the 23 edges lie on M4 (14), M6 (7) and M2 (2) in the south
band south of channel C and ``u_mem_fb0``, between x = 196 and 213 um,
on nets of ``u_select``, ``u_fmt`` and the lanes; the tightest area of
1.0 GHz lies in channel W. Setup at global routing was as good as the
revision's or better in both grades. The placement picture of the 1.0 GHz
clock tree stage showed every channel and the south band filled about
evenly. The plan was taken.

3 Spare columns derived (r057)
==============================

The spare columns were then derived per channel with the rule of section
16.7 without its last step: the base's columns outside the channels, the
centres of W and E and the quarters of C, and a column halfway between two
that stand more than 21.6 um apart where that halfway column stands over a
macro (17 columns). At 1.0 GHz the derivative reached its final layout,
with +147.3 ps of setup and +5.4 ps of hold after the ECO stage in the
flow's timing. The spare check on its clock tree stage passed, 33 groups
full and on their points, with the farthest cell 17.21 um from a full group
(``output3725``, a field port buffer at the south edge, from
``spare_07_0``), where the base's pattern gives about 15 um. Two more
columns halfway between columns more than 21.6 um apart were added in the
next run (61.449 and 162.642 um), so that the rule holds everywhere.

At 1.2 GHz the run stopped at global routing on one clock pin over the
limit, ``u_mem_intake``'s clock feed at 51.86 ps. At the clock tree stage
the taps of ``u_mem_fb1`` and ``u_mem_intake`` had read 51.4 and 76.1 ps
against the 32 ps aim: every way of hanging them on the 12 nets ranked
first by estimated arrival put a tree pin over the aim. The leaf nets near
those clock pins arrive later than the 50 ps lead asks, so the nets ranked
first lay far up the tree.

4 Forty tree nets for each tap (r058)
=====================================

The 1.2 GHz build of r057 was built again with 40 tree nets ranked for each
macro's tap (``macro_tap_candidates``, scratch settings). Every tap then
read at most 31.9 ps and global routing passed its limits, with 28 overflow
edges of one track, +78.9 and +96.3 ps of setup before and after repair and
+5.0 ps of hold after it. Nets nearer the pins gave smaller leads: at the
clock tree stage the macro inputs of ``u_mem_fb1`` and ``u_mem_intake`` read
-27.3 and -9.8 ps of hold before repair, which hold repair took up. The
derivative's settings were set to 40 (``eco/compact/settings.tcl``, section
Clock tree), with the 19 spare columns of section 16.7, and both grades were
built with them as runs r059 and r060 (``r059_compact_first.rst``).
