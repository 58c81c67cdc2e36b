=========================================
r014 and r015 Release runs of release 1.1
=========================================

1 Runs
======

``make release GRADE=1g2`` (run r014) and then ``make release`` (run r015,
the 1.0 GHz grade) were run, one after the other, each on its own clean
clone of commit 797ab90, the release commit of release 1.1, in a folder with
the locked limits and testbench beside it. Each rebuilt its grade from
synthesis to the GDS and the views, ran the whole sign-off command under the
release bars and the project's checks, and compared its figures with the
grade's rows of ``runs/signoff.csv``. Their status lines are kept in
``signoff/r014_kkr-1g2.txt`` and ``signoff/r015_kkr.txt``::

    r014  PASS  lock         3 of 3 items passed, 0 s
    r014  PASS  record       19 of 19 items passed, 0 s
    r014  SIGNOFF PASS kkr-1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    r014  checks: 9 passed, 0 failed, 0 not applicable
    r015  PASS  lock         3 of 3 items passed, 0 s
    r015  PASS  record       19 of 19 items passed, 0 s
    r015  SIGNOFF PASS kkr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    r015  checks: 9 passed, 0 failed, 0 not applicable

Run r014 took 29 minutes and run r015 30 minutes. Run r014's final
DEF equals that of run r013 byte for byte, so the closure record of r013 and
its picture stand for it. Run r015 is the first whole sign-off of the
1.0 GHz grade since the clock trees lost the builder's non-default rule
(run r012). Its figures are compared with release 1.0's below.

2 The 1.0 GHz grade against release 1.0
=======================================

The record check holds each main figure within 2% of release 1.0's (a
slack within 2% of the period). The figures that moved are listed below.

==============================  ================  ================
Figure                          r009 (1.0)        r015 (1.1)
==============================  ================  ================
Setup, SS, ps                   +96.5             +86.2
Hold, FF, ps                    +6.3              +5.3
Hold buffers                    857               788
Cell area, um2                  8,055.1           8,047.0
Placed cells                    53,456            53,387
Wire length, um                 526,573           526,540
Power at TT, mW                 64.27             64.26
Clock tree slew, SS, ps         44.1              44.0
Stage spread, ps                160.3             159.8
==============================  ================  ================

3 Lists and views
=================

The stage tables and duplicated-register lists of both runs are
``r014_stage_table.txt``, ``r015_stage_table.txt``, ``r014_dup_list.txt``
and ``r015_dup_list.txt``. ``make view-summary GRADE=1g2`` then read the
views of run r014, and its printout is kept in ``r014_view_summary.txt``.
The functional SDC view gives ``clk`` 833.3 ps, the LEF abstract equals the
frozen die, and each Liberty model's pin list equals the netlist's ports.
The views and their sizes are listed below.

=====================  ========  ==========  ========
File                   Size      Mode        Corner
=====================  ========  ==========  ========
``kkr.gds``            119.8 MB  \-          \-
``kkr.lef``            32.6 kB   \-          \-
``kkr.v``              10.6 MB   \-          \-
``kkr_func.sdc``       94.5 kB   func        both
``kkr_shift.sdc``      94.6 kB   shift       both
``kkr_SS.lib``         503.8 kB  func        SS
``kkr_FF.lib``         503.1 kB  func        FF
``kkr_SS.spef``        75.9 MB   \-          SS
``kkr_FF.spef``        75.9 MB   \-          FF
=====================  ========  ==========  ========

The views of run r015 were read in the same way (``r015_view_summary.txt``).

4 Not checked
=============

The duplicated-register list reads the legal placement, which the change of
the clock tree rule does not reach, so run r015's list equals release 1.0's.
The integration notes still give the 1.0 GHz figures of run r009.
