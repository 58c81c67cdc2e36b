=============================================
Balance of the read-to-write pipeline stages
=============================================

1 Target
========

The specification asks that the worst path delays of the logic stages of the
read-to-write pipeline, macro read and write aside, lie within 20% of the
period of one another, 200 ps at 1.0 GHz, in routed timing. The project's
``checks/stage_table.tcl`` (``make check-stages``) measures the spread. The
figures of section 2 are placed timing at the slow corner with ideal clocks,
each from a build of its own under ``build/``, and those of section 4 routed
timing with propagated clocks. The figure of the final run is given in that
run's record.

2 Attempts
==========

The first placement of the full RTL showed a spread of 734 ps. Three
attempts followed, each with a different means, and are listed below.

=======  ====================================================  ==========  =======
Attempt  Change                                                Spread ps   Commit
=======  ====================================================  ==========  =======
1        halving, rounding and word assembly moved from the    734 to 351  7e953ad
         lane into the pack, rotator sum split over two
         stages, butterfly into lane stage 8, constant
         duplicate registers removed
2        gain and kernel pass bit moved into the select        338 to 206  ebbd1df
         stage, level sum finished in lane stage 1, rounding
         of the halving into the pack, duplicated
         interpolation and cosine and sine registers
3        level sum split between lane stages 1 and 2, rotator  206 to 202  none
         low-bit add in stage 6 and a 20-bit add in stage 7
=======  ====================================================  ==========  =======

The stage figures before and after the second attempt, the last committed
one, are listed below in ps.

==========================  ==========  =========
Stage                       Before      After
==========================  ==========  =========
transport and select        589         826
select to lane 1            894         919
lane 1 to 2                 907         897
lane 2 to 3                 926         901
lane 3 to 4                 915         825
lane 4 to 5                 913         921
lane 5 to 6                 903         848
lane 6 to 7                 771         752
lane 7 to 8                 852         823
lane output to pack         681         715
pack to write register      796         757
spread                      338         206
==========================  ==========  =========

3 Result
========

The third attempt gained 4 ps, within the 60 to 120 ps by which placement
alone moves the transport and pack stages between builds, and was not
committed. The pack stage holds only the halving increment (about 350 ps) and
the slot multiplexer (about 290 ps), and synthesis builds ripple adders
wherever a stage has slack, so moving logic across stage boundaries does not
lower the placed spread much further.

In routed timing with propagated clocks, which the target binds, the RTL of
the second attempt meets it. The final run r007 gives a spread of 172.3 ps,
from ``transport and select`` at 729.4 ps to ``lane 4 to 5`` at 901.7 ps,
as ``r007_stage_table.txt`` lists. Placement noise is of the order of the
28 ps of margin, so a later layout change can move the figure either way.

4 Frozen outline
================

The die of 405.378 x 115.830 um widens the channels between the macros and
lowers the band below them. Its first routed build (commit ec69c3d, setup
repair aimed at 10 ps after the tree and 5 ps at global route) gave a spread
of 207.5 ps, over the 200 ps allowed. The stages that moved were the short
ones. ``lane output to pack`` fell from 737.9 to 689.5 ps, since the pack
now stands nearer the lanes, while ``lane 4 to 5`` stayed at 897.0 ps. Setup
repair works only on paths under its margin, so it leaves the lane stages
near ``1000 - 30 - margin`` and never touches the transport and pack stages,
which keep about 200 ps of slack by placement alone.

The fix was made where the long stages are closed. Setup repair now aims at
60 ps of slack after the tree and 55 ps at global route
(``cts_setup_margin`` and ``route_setup_margin``), which pulls every lane
stage down by 50 to 60 ps for 31 um2 of cell area. The routed figures of the
two builds are listed below in ps.

==========================  ==============  ==============
Stage                       ec69c3d         99507e2
==========================  ==============  ==============
transport and select        766.5           693.3
select to lane 1            884.6           809.1
lane 1 to 2                 888.7           814.3
lane 2 to 3                 887.3           843.1
lane 3 to 4                 851.3           785.6
lane 4 to 5                 897.0           834.6
lane 5 to 6                 890.1           841.0
lane 6 to 7                 750.5           742.9
lane 7 to 8                 821.2           779.8
lane output to pack         689.5           682.8
pack to write register      725.1           742.4
spread                      207.5           160.3
==========================  ==============  ==============

The build of commit 99507e2 also carries the new clock tree and chains of
run r008. Its spread leaves 40 ps against the placement noise of earlier
builds. The final run's figure is given in its record.
