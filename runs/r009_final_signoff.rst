===============================================
r009 Sign-off in the frozen outline
===============================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` was run on a clean clone of commit
c25fb9c, which holds the RTL frozen at commit 5c7a51f, the die of
405.378 x 115.830 um, the clock tree and chains of run r008 and the setup
margins of ``runs/stage_balance.rst`` section 4. It rebuilt every result from
synthesis to the GDS and the views, ran the whole sign-off command and the
project's checks, and passed in 29 minutes. Sign-off ended on
``SIGNOFF PASS kkr: 27 passed``, and the project's checks on
``checks: 8 passed, 0 failed, 0 not applicable``. The run wrote
``runs/signoff.csv``, and its status lines are kept in
``signoff/r009_kkr.txt``.

The clone stood in a folder without the locked limits beside it, so the
lock check had nothing to compare and reported N/A. The limits that the run
applied are the committed copy, which equals the locked file. The release
run compares the lock again.

2 Outline
=========

The die is fixed at 405.378 x 115.830 um (aspect 3.4998) and the core at
401.058 x 111.510 um, as the specification derives them (Floorplan). The
goal on the die area reads::

    PASS  goals        2 of 2 items passed, 0 s
          bench_frame_latency_cycles: 43037 (at most 48000)
          die_area_um2: 46955 (at most 47000)

Utilization is 52.98% at the floorplan and 55.7% after routing.
``make floorplan-check`` holds the die's aspect to 3.50 within 0.01 and the
starting utilization to 53.0% within 0.5 points, and it fails on the earlier
402.354 x 116.640 um die (``make floorplan-check-fails``).

3 Clocks and hold
=================

Both modes limit the clock tree slew to 50 ps. The project's clock slew
check read every tree pin of the final layout with its SPEF. The worst pins
are listed below, and none is over the limit.

=======  ======  ==========  ===========  ==========================================
Mode     Clock   SS, ps      TT, ps       Worst pin at SS
=======  ======  ==========  ===========  ==========================================
func     clk     44.1        31.5         ``clkbuf_0_u_bank_kernel__0003_/A``
func     pclk    32.8        22.4         ``clkbuf_0_pclk/A``
shift    clk     44.1        31.5         ``clkbuf_0_u_bank_kernel__0003_/A``
shift    pclk    32.8        22.4         ``clkbuf_0_pclk/A``
=======  ======  ==========  ===========  ==========================================

The chains are stitched again along the clock tree's leaves once the tree
stands (run r008). The clock tree stage added 264 hold buffers and global
route 593, 857 in all where r007 added about 3,100. The worst hold end at FF
is ``u_intake.step_3[3]/SI`` at +6.3 ps, a chain link inside one unit.

4 Project's checks
==================

The stage table passes. Its logic stages spread over 160.3 ps against the
200 ps allowed, from ``lane output to pack`` (682.8 ps) to ``lane 2 to 3``
(843.1 ps). The duplicated registers form 22 groups of 44 copies. No copy is
slower than the single register it replaces, the least slack of a copy is
+100.4 ps (``u_seq.dup_select_step[3]``), and the least of a single register
would have been +40.2 ps (``u_seq.dup_route_swap``). Both reports are kept in
``r009_stage_table.txt`` and ``r009_dup_list.txt``. The SLVT share is 4.79%,
the read-to-write depth 15 in every pass, and every chain shifted its 64
bits.

5 Results
=========

The sign-off figures of r007 and r009 are compared below.

=============================  ==========  ==========
Figure                         r007        r009
=============================  ==========  ==========
Die, um                        402.4 x     405.4 x
                               116.6       115.8
Die aspect ratio               3.45        3.50
Die area, um2                  46,931      46,955
Setup slack, SS, ps            +36.6       +96.5
Hold slack, FF, ps             +4.2        +6.3
Clock skew, ps                 48.2        26.6
Port-register skew, ps         25.2        14.1
Clock slew at TT, ps           37.6        26.9
Hold buffers                   about       857
                               3,100
Cell area, um2                 8,161.3     8,055.1
Placed cells                   54,958      53,456
Power, TT, mW                  64.0        64.3
IR drop, VDD, %                1.21        1.06
IR drop, VSS, %                1.12        0.81
Router and drc markers         0           0
Stage spread, ps               172.3       160.3
Checks passed                  28          27 (lock N/A)
Project's checks passed        8           8
=============================  ==========  ==========

6 Open points
=============

The ECO stage was not run, since routing left no violation to mend. The
worst IR-drop point of both rails lies at the tap buffer of
``u_mem_fb0``'s clock (7.40 mV on VDD, 5.68 mV on VSS). The IR-drop and power
figures rest on the bump array of the integration notes and on the SRAM's
typical view, and drop under switching activity was not analysed. Nothing
failed in this run.
