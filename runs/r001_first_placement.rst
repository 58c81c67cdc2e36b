====================================
r001 First placement of the full RTL
====================================

1 Run
=====

The RTL of commit 651ac67 was synthesized at the slow corner and taken
through floorplan, power grid, scan swap, global placement, scan stitch and
detailed placement with the flow of commit 6d320aa (``make synth floorplan
place``). The flow check, the equivalence check, the floorplan check and the
early sign-off run were then made on the same build. The whole flow took
34 s of wall time on 4 threads.

2 Synthesis
===========

Synthesis reported 46,698 cells, 9,123 of them registers, and missed the
1000 ps clock by 54 ps by its own layout estimate. The cell count by unit is
given below, each unit with its submodules and without macros.

============  =========  ======  =========
Unit          Instances  Cells   Area um2
============  =========  ======  =========
kkr_lane      2          22,784  3,001.6
kkr_intake    1          7,407   1,098.0
kkr_bank      6          4,510   1,052.9
kkr_regs      1          2,375   328.3
kkr_select    1          2,300   307.3
kkr_seq       1          1,200   152.0
kkr_fmt       1          547     91.8
kkr_pack      1          440     114.4
kkr_apb       1          330     57.9
kkr (all)     1          46,692  6,520.0
============  =========  ======  =========

The lanes hold four rotators (10,961 cells) and four complex-exponential
units (9,948 cells). The SRAM wrappers hold 1,591 inverters, which keep the
read data in the polarity of the RTL in front of flops that have only QN.
SLVT cells are 7.1% of the synthesized cells (LVT 11.8%, RVT 81.1%).

3 Floorplan and scan
====================

The core came out at 391.0 x 112.3 um (aspect ratio 3.48) at 53.00% of cells
and macros, with a south band of 28.1 um. The macros sit at y = 30.24 um in
the planned order and orientations, which leaves channels of 49.3 um (W),
93.7 um (C) and 48.4 um (E). The scan swap replaced 8,777 flops and kept the
four reset synchronizer flops plain. The stitch gave seven clk chains of 1,289
or 1,290 flops and one pclk chain of 92 flops.

4 Timing by stage
=================

The worst setup slack and its path at each stage are listed below.

====================  ======  ======  ===================================================
Stage                 WNS ps  TNS ps  Worst path
====================  ======  ======  ===================================================
synthesis estimate    -54     \-      ``u_lane[0].u_cexp_a.s1_re[1]`` to ``s2_level[16]``
global placement      -130.3  -2,657  ``u_lane[1].u_cexp_b.out_re[8]`` to ``u_rot_b.s5_re_sin_high[19]``
detailed placement    +15.7   0       ``u_lane[1].u_cexp_a.s1_re[1]`` to ``s2_level[12]``
====================  ======  ======  ===================================================

After global placement the rotator's product stage misses by 130 ps, where
``out_re[8]`` of the exponential unit drives 34 product terms through one
buffer::

     4   24.4  314.4  169.2  169.2 ^ u_lane[1].u_cexp_b.out_re[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    34   28.5   82.8   67.4  360.8 v rebuffer1173/Y (BUFx3_ASAP7_75t_SL)
     1    1.4   74.8   92.4  585.3 v u_lane[1].u_rot_b._5307_/SN (FAx1_ASAP7_75t_R)
                            -130.3   slack (VIOLATED)

Port buffering, design repair and setup repair in the detailed placement
stage closed every path. The worst is now the adder chain of the
exponential unit's level stage, 26 cells deep (914.8 ps of 930.5 ps).

The bridge path from the held APB address through the register file's read
multiplexer to ``u_regs.creq_rdata`` is bounded by the 1000 ps crossing bound.
It missed by 14.8 ps after global placement and has 143.1 ps to spare after
repair.

5 Repair
========

Design repair found 5,542 slew and 900 capacitance violations after the
stitch and added 9,707 buffers. Setup repair removed 9,122 buffers, added
13,388 and resized 4,409 cells, 3,506 of them by threshold voltage. The
placed design holds 63,126 cells besides 3,651 taps, at 57% of the core.
SLVT cells are 6.0% of all cells, against 3.8% after global placement.

6 Checks
========

The checks below were run on this build.

=====================  ==================================================
Check                  Result
=====================  ==================================================
flow check             0 failures on the stitched database
equivalence            equivalent, stitched netlist against the RTL, scan_en held low
floorplan check        0 failures (utilization, keep-outs, pins, macros, chains, layers)
early sign-off         lock, placement, constrained, sdc and exceptions passed
=====================  ==================================================

Hold, clock slews and pulse widths were not judged, since no clock tree
exists yet. Nothing was routed, so overflow and DRC have no figure. The
early run notes that ``rst_n`` and ``presetn`` are timed by their
``set_max_delay`` alone.

7 Layout
========

The placed design is shown below; the picture is made by
``flow/picture.tcl`` from ``build/flow/6_place_detail.def``.

.. image:: r001_place_detail.png
