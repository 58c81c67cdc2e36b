==============================================
r048 to r053: Release runs of release 1.5
==============================================

Each run was ``make -j3 release`` with the arguments below, on a clean clone
of commit 896061a with the locked limits beside it and ``build/`` linked to
an empty cache folder. A run started while the last one signed off and was
held before its own sign-off until the last one had ended, so that one
sign-off ran at a time. CI ran beside r048 (below).

1 Verdicts
==========

====  =================================  ============================================  ===================
Run   Arguments                          Sign-off                                      Project's checks
====  =================================  ============================================  ===================
r048  ``CONFIG=kkr_lowpower GRADE=1g2``  ``SIGNOFF PASS kkr-1g2-lowpower: 31 passed``  12 passed, 0 failed
r049  ``CONFIG=kkr_lowpower``            ``SIGNOFF PASS kkr-lowpower: 31 passed``      12 passed, 0 failed
r050  none                               ``SIGNOFF PASS kkr: 30 passed``               11 passed, 0 failed
r051  ``GRADE=1g2``                      ``SIGNOFF PASS kkr-1g2: 30 passed``           11 passed, 0 failed
r052  ``CONFIG=kkr_single``              ``SIGNOFF PASS kkr-single: 31 passed``        12 passed, 0 failed
r053  ``CONFIG=kkr_single GRADE=1g2``    ``SIGNOFF PASS kkr-1g2-single: 31 passed``    12 passed, 0 failed
====  =================================  ============================================  ===================

In each run of the revision the base's final DEF and GDS were first checked
against release 1.2's sums (``make base-sums``) before sign-off's frozen check
read the DEF.

2 Revision
==========

The revision's figures of both grades are listed below.

=================================  ===================  ===================
Figure                             1.0 GHz (r049)       1.2 GHz (r048)
=================================  ===================  ===================
Setup, SS                          +143.1 ps            +94.3 ps
Hold, FF, both modes               +7.9 ps              +7.7 ps
Port-register skew                 25.8 ps (limit 50)   27.1 ps (limit 41.7)
Power on the workload, TT          46.73 mW (goal 53)   49.91 mW (goal 59)
IR drop, VDD and VSS               0.77%, 0.63%         1.05%, 1.01%
Cells placed, spares included      51,915               53,629
Cells after synthesis              47,353               48,827
Mutants caught, all and control    27 of 30, 18 of 20   27 of 30, 18 of 20
Frozen ports, pins and outline     0 changes            0 changes
New gates' enables, setup at SS    +287.3 ps            +203.7 ps
New gates' enables, hold at FF     +105.7 ps            +107.4 ps
=================================  ===================  ===================

The project's checks of both runs are listed below, from ``make checks
CONFIG=kkr_lowpower``, which the release target runs after sign-off.

=================================  ===================  ===================
Check                              1.0 GHz (r049)       1.2 GHz (r048)
=================================  ===================  ===================
Clock tree slew, worst at SS       48.5 ps (limit 50)   44.3 ps (limit 50)
SLVT share                         3.68%                5.84%
Stage spread, routed               127.9 ps (200.0)     96.2 ps (166.7)
Read-to-write depth                15 in every pass     15 in every pass
Spares, farthest cell to a group   14.97 um (20.0)      15.12 um (20.0)
Scan flops shifted through         9,953 on 8 chains    9,953 on 8 chains
Macro clock gates                  6 of 6               6 of 6
Model ports, SDC view's drive      +0.39 to -0.69 ps    +0.28 to -0.77 ps
Model ports, 50 ps at the clocks   +0.53 to -0.64 ps    +0.45 to -0.70 ps
Resets at 50 ps, judged            -0.08 to +0.00 ps    -0.06 to +0.00 ps
View-ports bad inputs caught       10 of 10             10 of 10
=================================  ===================  ===================

The stage tables and duplicated-register lists are in
``runs/r049_stage_table.txt``, ``r048_stage_table.txt``,
``r049_dup_list.txt`` and ``r048_dup_list.txt``, the gates' enable slack and
the macros' clock arrivals in ``runs/r049_gates.txt`` and ``r048_gates.txt``,
and the view summaries in ``runs/r049_view_summary.txt`` and
``r048_view_summary.txt``. The layout and model sums are in the release
notes, section 1.3. r049's layout, views and sign-off figures equal those of
r042, the first attempt on commit 60b78b4, byte for byte in the final DEF,
GDS, netlist and SPEF.

3 Base and change
=================

The base and change runs rebuilt their layouts from the frozen RTL and the
flow of commit 896061a. Their sums (SHA-256, first eight digits) are listed
below against those of the earlier releases, and their LEF, models and SDC
views were byte-identical to the committed ones of release 1.4.

=====  =======  =====  ==========  ==========  ==========  ==========  ==============
Run    Layout   Grade  final DEF   GDS         netlist     SPEF        Sums of
=====  =======  =====  ==========  ==========  ==========  ==========  ==============
r050   base     1g0    778c69b8    aae3157a    0437ae52    34fe9082    release 1.2
r051   base     1g2    948a307a    6e9840bc    430693db    a6a4e186    release 1.2
r052   change   1g0    ff0d0c9a    1d16e1e9    65d22882    a40ba77b    release 1.3
r053   change   1g2    7c0a41f5    2514976e    f0748b9e    de94920c    release 1.3
=====  =======  =====  ==========  ==========  ==========  ==========  ==============

Each change run rebuilt its base first, with the final DEF of release 1.2,
and its power (64.63 mW at 1.0 GHz, 72.23 mW at 1.2 GHz) is the "before" of
the power table (``runs/r048_power.rst``).

4 CI
====

``.ci/run`` with an empty HOME on a clean clone of commit 896061a passed
12 of 12 steps in 1,222 s (20.4 minutes), with the release run r048
signing off beside it, and again in 1,223 s with the project's checks of
r053 running beside it, 0.4 minutes over the 20 minutes that CI aims at. On commit d9a7400, before the revision's layout was
built beside CI's first steps, it had taken 1,462 s with sign-off runs
beside it.
