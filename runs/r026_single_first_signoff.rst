==============================================
r026 First sign-off of the single-frame change
==============================================

1 Run
=====

The first whole sign-off of the single-frame change at 1.0 GHz was
``make signoff CONFIG=kkr_single SIGNOFF_FLAGS=--record`` on a clean clone
of commit 4b20cb2. The run rebuilt the base from the frozen RTL and flow,
found its final DEF and GDS equal to release 1.2's sums, applied
``eco/single/patch_1g0.v``, routed the 29 changed nets on M1 to M4 and
signed off. It ended::

    SIGNOFF FAIL kkr-single (not signed off): 29 passed; failed: drc;
    not applicable: antenna, levels, faults, record

Every other check passed, ``frozen`` among them (17 of 17 items, no cell
added, removed, resized or moved, V4 to M9 unchanged, 29 nets rerouted),
and so did ``equiv`` and ``rtl`` against the netlist synthesized from the
patched RTL and against that RTL, and ``gatesim`` with the change's bench on
both netlists. The run was stopped during the project's checks, after the
failure was read. Its status lines are kept in
``runs/signoff/r026_kkr-single.txt``.

2 Failure
=========

The drc check found two markers of one rule that stock blocks do not break::

    fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along
    the direction perpendicular to the M1 length' at (74.49, 80.05) in kkr,
    (74.92, 80.06) in kkr

Both lie in spare group ``spare_03_3``, the group of the ``SINGLE``
register. The router had laid 0.99 um of M1 in the change, short pieces
from the spares' pins, and where such a piece ran along a cell's own V0 the
M1 shape beside the via was wider than the via. The router's own check has
no V0 rule, so it reported no marker. The base routes signals on M2 to M7
and lays no M1 wire.

3 Fix
=====

The change's nets are routed on M2 to M4 (commit 384d172), so the change
lays no M1 wire. The route stage now also restarts when its layer range
changes. The figures of the rerouted nets are given below, as
``make single-wiring`` reads them from the base and the changed DEF.

=====================  ========  ================  ================
Figure                 Base      M1 to M4 (r026)   M2 to M4
=====================  ========  ================  ================
M1 wire, um            0.00      0.99              0.00
M2 wire, um            51.35     10.18             9.68
M3 wire, um            33.56     171.74            172.97
M4 wire, um            36.25     245.34            247.43
Wire in all, um        121.17    428.25            430.07
=====================  ========  ================  ================

The drc check reads a sample of the die's windows (99 of 492 in this run).
The window of the two markers was among them, but a clean result of one run
does not cover every window of the die.
