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

=====  ==========================================  ======================================  ===================
Run    Arguments                                   Sign-off                                Project's checks
=====  ==========================================  ======================================  ===================
r048   ``CONFIG=kkr_lowpower GRADE=1g2``           ``SIGNOFF PASS kkr-1g2-lowpower: 31     12 passed, 0 failed
                                                   passed``
r049   ``CONFIG=kkr_lowpower``                     V_R049                                  C_R049
r050   none                                        V_R050                                  C_R050
r051   ``GRADE=1g2``                               V_R051                                  C_R051
r052   ``CONFIG=kkr_single``                       V_R052                                  C_R052
r053   ``CONFIG=kkr_single GRADE=1g2``             V_R053                                  C_R053
=====  ==========================================  ======================================  ===================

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
Frozen ports, pins, order, outline 0 changes            0 changes
New gates' enables, setup at SS    +287.3 ps            +203.7 ps
New gates' enables, hold at FF     +105.7 ps            +107.4 ps
=================================  ===================  ===================

REVISION_CHECKS

3 Base and change
=================

SUMS_COMPARED

4 CI
====

``.ci/run`` with an empty HOME on a clean clone of commit 896061a passed
12 of 12 steps in 1,222 s (20.4 minutes), with the release run r048
signing off beside it. On commit d9a7400, before the revision's layout was
built beside CI's first steps, it had taken 1,462 s with sign-off runs
beside it.
