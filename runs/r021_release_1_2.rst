=====================================
r021 to r023 Release 1.2 and repeat
=====================================

1 Release runs
==============

Release 1.2 is commit 7985b8d. Each grade was released by ``make release``
on a clean clone of that commit in a folder with the locked limits beside
it. Both runs rebuilt every result from the RTL, judged the committed views
of ``views/GRADE`` against the ones just built, and held the main figures to
the rows that runs r019 and r020 recorded.

=====  =====  ================================  =================================================  ==========
Run    Grade  Command                           Sign-off                                           Own checks
=====  =====  ================================  =================================================  ==========
r021   1g0    ``make -j3 release``              ``SIGNOFF PASS kkr: 30 passed; not applicable:     11 passed
                                                frozen, antenna, levels, faults``
r022   1g2    ``make -j3 release GRADE=1g2``    ``SIGNOFF PASS kkr-1g2: 30 passed; not             11 passed
                                                applicable: frozen, antenna, levels, faults``
=====  =====  ================================  =================================================  ==========

In both runs the lines of sign-off's three project checks read::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  record       19 of 19 items passed, 0 s

Each ``rebuilt`` item compared one committed view with the one just built.
The abstract and the four SDC views were equal byte for byte, and the four
timing models had no entry that differed. The status lines of both runs are
kept under ``runs/signoff/``, and the view summaries, stage tables and
duplicated-register lists of both runs under ``runs/``.

2 Repeat build
==============

Run r023 built both grades again, from synthesis to the views, on a second
clean clone of commit 7985b8d, and printed the sums with ``make view-sums``.
Every sum equals the one of the release run and of the sign-off run of the
same grade (r019 and r020), as listed below by their first 16 digits.

==================  ==================  ==================
File                1.0 GHz             1.2 GHz
==================  ==================  ==================
``views/kkr.gds``   aae3157a5e59f9f3    6e9840bccab923fb
``final.def``       778c69b87267b1c7    948a307a8929763d
``views/kkr.v``     0437ae52487cf7b5    430693db2b64184a
SPEF, SS and FF     34fe90821ec3964d    a6a4e186fe800d34
==================  ==================  ==================

The SS and FF SPEF views are equal, since the kit has one set of extraction
rules. The committed views of both grades also equal those that r023 built,
byte for byte.

3 Not checked
=============

Only the files above were compared between the builds. The logs and
reports of the stages carry run times and were not compared.
