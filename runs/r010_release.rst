=====================================
r010 Release run of release 1.0
=====================================

1 Run
=====

``make release`` was run on a clean clone of commit ac41944, the release
commit of release 1.0, which holds the RTL frozen at commit 5c7a51f. It runs
``make signoff`` with the sign-off command's release bars, under which
nothing may be open, and compares the run's figures with those that run r009
recorded in ``runs/signoff.csv``. The run rebuilt every result from
synthesis to the GDS and the views, ran the whole sign-off command and the
project's checks, and passed in 28.5 minutes. Its status lines are kept in
``signoff/r010_kkr.txt``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kkr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    checks: 8 passed, 0 failed, 0 not applicable

The lock check compared the committed limits with the locked ones, which it
could not do in run r009. Between r009 and r010 only documents changed and
the two scan stitch scripts took their shared walks from one file. The
release build's final DEF equals that of run r009 byte for byte, and every
recorded figure is the same, so the layout figures of the r009 record and
its picture stand for this run.

2 Views
=======

``make view-summary`` then read the views of the release build. Its whole
printout is kept in ``r010_view_summary.txt``, and it reads the same as that
of run r009. The views and their sizes are listed below.

=====================  ========  ==========  ========
File                   Size      Mode        Corner
=====================  ========  ==========  ========
``kkr.gds``            119.0 MB  \-          \-
``kkr.lef``            32.6 kB   \-          \-
``kkr.v``              10.3 MB   \-          \-
``kkr_func.sdc``       95.9 kB   func        both
``kkr_shift.sdc``      96.0 kB   shift       both
``kkr_SS.lib``         524.6 kB  func        SS
``kkr_FF.lib``         516.5 kB  func        FF
``kkr_SS.spef``        73.8 MB   \-          SS
``kkr_FF.spef``        73.8 MB   \-          FF
=====================  ========  ==========  ========

What was read from them is summarized below.

- The LEF's outline, 405.378 x 115.830 um, equals the frozen die. Its 188
  signal pins equal the netlist's ports and each group lies on its planned
  edge: ``pix_*`` north at x = 321.680 to 323.024 um, ``fld_*`` south at
  x = 208.016 to 223.184 um, ``clk`` and ``rst_n`` north, and the APB,
  interrupt, scan and test pins west at y = 2.172 to 27.920 um, on M4 to M7.
- Each rail has 37 M9 straps, 1.6 um wide at a 10.8 um pitch, and M1 to M9
  and the implant layers are obstructed over the whole outline.
- Both SDC views hold no source line and name no library, and every pin and
  cell that they name is in the netlist.
- Each Liberty model's pin list equals the port list, directions included.
  Every input has setup and hold arcs to its clock but ``apb_paddr[1:0]``
  (unloaded), ``test_mode`` and ``scan_en`` (constant in func), and the two
  resets, which have setup arcs alone. Every output has a delay arc.
- Every port group meets its budget at SS and FF. The smallest margins are
  +25.7 ps (``apb_*`` hold at FF) and +38.6 ps (``pix_*`` hold at FF).

3 Open points
=============

Nothing failed, and nothing stood open. The estimates and assumptions that
remain are listed in the release notes (Kupari-KKR Engine Release 1.0,
section Open and estimated items).
