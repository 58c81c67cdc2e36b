==============================================
r061 to r064: Release runs of release 1.6
==============================================

Runs r061 and r062 were each ``make -j3 release`` with the arguments below,
on a clean clone of commit e2d872e with the locked limits beside it and
``build/`` linked to an empty cache folder. r062 started while r061 signed
off; r061's sign-off had ended before r062's began, so one sign-off ran at
a time. Runs r063 and r064 rebuilt the six released layouts on clean clones
of the same commit beside them.

1 Verdicts
==========

====  =================================  ============================================  ===================
Run   Arguments                          Sign-off                                      Project's checks
====  =================================  ============================================  ===================
r061  ``CONFIG=kkr_compact``             ``SIGNOFF PASS kkr-compact: 31 passed``       12 passed, 0 failed
r062  ``CONFIG=kkr_compact GRADE=1g2``   ``SIGNOFF PASS kkr-1g2-compact: 31 passed``   12 passed, 0 failed
====  =================================  ============================================  ===================

Not applicable in both: antenna, levels and faults. ``make release`` exited
0 in both. In each run ``make compact-start`` first built the
revision's layout of the grade and found its final DEF and GDS equal to
release 1.5's sums, before sign-off's frozen check read that DEF; the
frozen check then passed on ports and pin order, ``rebuilt`` on the nine
committed views, ``record`` on the rows of r059 and r060 (19 of 19), and
``goals`` on the die area, the power and, at 1.2 GHz, the period. The status
lines are in ``signoff/r061_kkr-compact.txt`` and
``signoff/r062_kkr-1g2-compact.txt``.

2 Derivative
============

The final DEF, GDS, netlist and SPEF of both release runs equal those of
the first layouts r059 and r060 byte for byte, so their figures are those
of ``r059_compact_first.rst``: setup +149.1 and +101.7 ps, hold +8.1 and
+7.9 ps in both modes, 47.11 and 50.53 mW. The read-to-write stage tables
and the duplicated-register lists are ``r061_stage_table.txt``,
``r062_stage_table.txt``, ``r061_dup_list.txt`` and ``r062_dup_list.txt``.

3 Released layouts
==================

r063 (1.0 GHz) and r064 (1.2 GHz) each ran ``make -j2 views`` for the base,
then for ``CONFIG=kkr_single`` and ``CONFIG=kkr_lowpower``, and compared the
final DEF, GDS, netlist and SPEF with the sums of releases 1.2, 1.3 and 1.5
and the views with the committed ones. All 30 files and all 54 committed
views were equal (release notes, section 1.3). ``git status`` showed no
change in any of the four clones after the runs, and the base's bump file
kept release 1.5's sum (fd67afba).
