===================================
r029 and r030 Release runs of 1.3
===================================

1 Runs
======

Release 1.3 is commit a868b6d. Each grade's release run was ``make release
CONFIG=kkr_single``, with ``GRADE=1g2`` for the 1.2 GHz grade, on a clean
clone of that commit in a folder with the locked limits beside it. Each run
built release 1.2's base layout from the frozen RTL and flow, compared its
final DEF and GDS with release 1.2's sums, applied the grade's patch, routed
the changed nets, built the views and signed off under the release bars.
The runs ended as below.

=====  =======  =================  =================
Run    Grade    Sign-off           Project's checks
=====  =======  =================  =================
r029   1.0 GHz  31 passed          12 passed
r030   1.2 GHz  31 passed          12 passed
=====  =======  =================  =================

The verdict lines read::

    SIGNOFF PASS kkr-single: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS kkr-1g2-single: 31 passed; not applicable: antenna, levels, faults

``lock`` passed 2 of 2, ``rebuilt`` 9 of 9 against ``views/single/GRADE``,
``record`` 19 of 19 against the rows that runs r027 and r028 wrote, and
``frozen`` 17 of 17 against the base layout, with the goals of no cell
added, removed, resized or moved and at most 29 and 33 nets rerouted. The
status lines are kept in ``runs/signoff/r029_kkr-single.txt`` and
``runs/signoff/r030_kkr-1g2-single.txt``.

A first start of r029 stopped after eight checks, when the build disk
filled with the folders of earlier runs. The folders were removed, and both
release runs were made again from fresh clones. Nothing of the first start
was used.

2 Repeat builds
===============

The changed layouts of both release runs are byte-identical to those of
runs r027 and r028, and to a second build of the same scripts in the
working tree, whose sums of the GDS, final DEF, netlist and SPEF views equal
the release runs' (release notes, section 4.5).
