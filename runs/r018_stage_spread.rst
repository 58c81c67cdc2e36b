==================================
r018 Stage spread with spare cells
==================================

1 Run
=====

The 1.0 GHz grade was built with the spares and the ECO stage (commit
39e3c6d) and ``make checks`` was run on it. Nine checks passed, and the stage
balance check failed::

    longest logic stage   lane 4 to 5, 839.5 ps
    shortest logic stage  lane output to pack, 615.9 ps
    spread                223.6 ps, limit 200.0 ps

The 1.2 GHz build of the same commit passed the same check at 119.9 ps
against its limit of 166.7 ps.

2 Cause and fix
===============

The lane stages stayed where release 1.1 had them (845 ps at most in run
r015), while the stage from the lane outputs into the pack registers came out
71 ps shorter than in r015 (686.8 ps), because the spares and the new tree
moved the pack logic nearer the lane outputs. Setup repair, aimed at 60 ps of
slack at the clock tree and 55 ps at global route, leaves the lane stages at
their margin, so nothing pulled them down towards the short stage.

The repair margins are now a share of the period, 10% at the clock tree and
9.5% at global route (commit 7d3d3e6), that is 100 and 95 ps at 1.0 GHz and
83.3 and 79.2 ps at 1.2 GHz. Both grades were built again from the clock tree
stage on, and the check read the spreads below.

===============================  ===============  ===============
Figure                           1.0 GHz          1.2 GHz
===============================  ===============  ===============
Spread at 60 and 55 ps           223.6 ps (fail)  119.9 ps
Spread at 10% and 9.5%           145.4 ps         125.6 ps
Limit (20% of the period)        200.0 ps         166.7 ps
Setup after finish, router       +109.3 ps        +102.4 ps
Hold after the ECO, router       +8.4 ps          +8.2 ps
Cell and macro area              25,124 um2       25,317 um2
===============================  ===============  ===============

The larger margin cost no area at 1.0 GHz (25,152 um2 before) and 12 um2 at
1.2 GHz. The SLVT share of the placed netlist, which the margins do not
reach, stayed at 4.20% in the 1.0 GHz grade.

3 Not checked
=============

Only the stage balance, SLVT share and router's slack were read on these
builds. The whole sign-off of both grades followed in runs r019 and r020.
