====================================================
r002 Scan stitch order and repair after legalization
====================================================

1 Cause
=======

In r001 design repair found 5,542 slew and 900 capacitance violations after
the scan stitch, against 81 after global placement, and added 9,707
buffers. The stitch sorted its units first by strip and then, in a second
stable sort, by height, so the height ruled and every chain zig-zagged across
the full width of the core. The scan inputs of the intake's background and
half-row registers led the list::

    563 u_intake.background[][]$_DFFE_PP_/SI
    426 u_intake.half_row[][]$_DFFE_PP_/SI

With the order corrected (height first, then the strip as the ruling key),
the chains follow 10 um strips from west to east. Setup repair then left
-57.9 ps at ``u_intake.stage_valid[1]`` after legalization, where it had
reported +22.0 ps before it. Cells that repair rebuilds are placed roughly,
and the legalized places cost the path about 80 ps of wire. A second setup
repair on the legal placement, followed by a second legalization that moved
no cell, closed it.

2 Results
=========

The same RTL (commit 651ac67) gave the figures below before and after the
two changes.

================================  ========  ========
Figure                            r001      r002
================================  ========  ========
Slew violations before repair     5,542     28
Buffers added by design repair    9,707     61
Cells after detailed placement    63,126    49,023
Cell and macro area, um2          25,146    24,282
Worst setup slack, ps             +15.7     +32.4
Total negative slack, ps          0         0
SLVT share of cells               6.0%      3.8%
================================  ========  ========

Cell counts leave out the 3,651 taps. Global placement is unchanged at
-130.3 ps, since both changes act after it. The worst path after detailed
placement is again the level stage of the exponential unit
(``u_lane[0].u_cexp_a.s2_level[11]``, 897.0 ps of 929.3 ps).

3 Checks
========

On this build the flow check found no failure on the stitched database, the
stitched netlist was proved equivalent to the RTL with scan_en held low, the
floorplan check found no failure on the legal placement, and the early
sign-off run passed lock, placement, constrained, sdc and exceptions in both
modes. Hold, clock slews and pulse widths wait for the clock tree, and
nothing was routed.
