==============================================
r041: Low-power revision, first layout
==============================================

Run r041 built the low-power revision of both grades from synthesis to GDS
and the views in ``build/GRADE/lowpower`` of the working tree, with the RTL
of commit 5c7a51f, ``eco/single/rtl.patch`` and ``eco/lowpower/rtl.patch``,
and the flow of commit 60b78b4 (its flow, settings and patch files are the
ones built). The 1.0 GHz grade was signed off with ``make signoff
CONFIG=kkr_lowpower``. The 1.2 GHz grade was signed off only with ``signoff
run ... --record --only bench,size,placement,routing,slack,power,
constrained,exceptions,sdc``, which wrote its rows of ``runs/signoff.csv``;
its drc, lvs, gatesim, mutants, ir and the other checks first ran in its
release run r043. The 1.0 GHz rows were recorded in the same way, after the
whole run.

1 Result
========

The whole 1.0 GHz run gave ``SIGNOFF FAIL kkr-lowpower: 30 passed; failed:
record``, since ``runs/signoff.csv`` had no row for the new name, and every
other check passed. The project's checks passed 12 of 12, the macro gate
check among them. The figures of both grades are listed below against the
change of release 1.3 on the same workload (runs r038 and r039, layouts of
r029 and r030).

============================  ===============  ===============  ===============  ===============
Figure                        change 1.0 GHz   revision 1.0     change 1.2 GHz   revision 1.2
============================  ===============  ===============  ===============  ===============
Cells after synthesis         49,518           47,353           51,705           48,827
Setup, SS                     +114.8 ps        +143.1 ps        +108.8 ps        +94.3 ps
Hold, FF, both modes          +8.2 ps          +7.9 ps          +7.9 ps          +7.7 ps
Power on the workload, TT     64.63 mW         46.73 mW         72.23 mW         49.91 mW
Cell area, spares included    8,258.8 um2      8,031.3 um2      \-               8,185.1 um2
============================  ===============  ===============  ===============  ===============

The revision has 2,165 fewer cells after synthesis at 1.0 GHz. The six bank
ports have 1,208 fewer (3,344 against 4,552), since the five read words that
are now gated need no hold multiplexer on each bit. The other 957 lie
outside the bank ports and were not traced.

2 Clock tree
============

The clock tree stage hung each macro's gate in the tap's place. Its log at
1.0 GHz reads as follows.

.. code-block:: text

   cts: u_mem_fa0.u_macro      gate u_mem_fa0.u_icg.u_cell on clknet_3_0__f_clk        by feed  , gate clock at  143.8 ps, macro at  211.4 ps, target  213.9 ps, bank-port registers at  263.9 ps (266), gate output slew  39.4 ps, tap slew  30.1 ps, macro hold  +33.0 ps
   cts: u_mem_kernel.u_macro   gate u_mem_kernel.u_icg.u_cell on clknet_3_0__f_clk        by middle, gate clock at  151.3 ps, macro at  220.5 ps, target  212.0 ps, bank-port registers at  262.0 ps (266), gate output slew  39.4 ps, tap slew  31.8 ps, macro hold  +12.2 ps

Each macro's clock arrives through the gate and its tap 67 to 71 ps after
the gate's clock pin at SS in the stage's timing. The bank-port registers
now sit behind their own request gates, so their mean arrival rose from
about 250 ps to 262 to 268 ps at 1.0 GHz, and the macros were hung later to
keep the 50 ps lead. The gates' output slew was 39.2 to 41.8 ps at SS into
the tap's input in both grades.

The arrival at sign-off at SS of each macro's clock pin against the mean of
its 266 bank-port registers (``make lowpower-gates``) is listed below, before
in the change's run and after in the revision's.

==============  ==================  ==================  ==================  ==================
Macro           lead, change 1.0    lead, revision 1.0  lead, change 1.2    lead, revision 1.2
==============  ==================  ==================  ==================  ==================
u_mem_kernel    38.2 ps             49.1 ps             47.9 ps             48.1 ps
u_mem_fa0       43.7 ps             27.8 ps             63.5 ps             47.0 ps
u_mem_fa1       37.2 ps             42.5 ps             38.6 ps             48.1 ps
u_mem_fb0       41.0 ps             43.0 ps             41.1 ps             73.2 ps
u_mem_fb1       6.5 ps              51.9 ps             61.2 ps             82.5 ps
u_mem_intake    17.3 ps             43.5 ps             39.0 ps             38.7 ps
==============  ==================  ==================  ==================  ==================

At 1.0 GHz the macros arrive at 207.8 to 232.8 ps and their registers at
255.1 to 281.6 ps, against 195.3 to 254.5 ps and 234.4 to 271.8 ps in the
change. The leads at FF are 15.0 to 36.0 ps at 1.0 GHz. The gating checks of
the sixteen new gates' enables are met by far: at 1.0 GHz the worst setup at
SS is +287.3 ps (``u_bank_fb0``'s request gate) and the worst hold at FF
+105.7 ps, and at 1.2 GHz +203.7 ps and +107.4 ps (both at ``u_bank_intake``'s
request gate), in both modes, with shift setup over 8.9 ns.

The tightest clock pin of the final layout at 1.0 GHz is the input of the
root buffer under the intake's pipeline gate, 48.5 ps at SS against the
limit of 50 (``checks/clock_slew.tcl``), which the base read at 42.9 ps. That
gate is the base's, and its root buffer lies 3.7 um from it in this
placement, against well under 1 um for the other gates' roots.

3 Timing
========

With ideal clocks, detailed placement read +10.0 ps at 1.0 GHz against the
base's +28.6 ps (r019), on a path from lane 1's exponential unit into its
rotator (``u_lane[1].u_cexp_b.out_sin_im[2]`` to ``u_rot_b.s5_im_sin_low[22]``)
where the base's worst path ran from the select unit into a lane. The
repair after the tree took it to +108.0 ps, as in the base. At 1.0 GHz setup
rose by 28.3 ps at sign-off. At 1.2 GHz it fell by
14.5 ps, to +94.3 ps, on a path inside lane 0's rotator that launches and
captures behind lane 0's own clock gate: the launching register is clocked
at 283.9 ps and the capturing one at 244.6 ps, 39.3 ps earlier, so the
path's 670 ps of logic meets the 833.3 ps period with the skew taken off.
The lane's gate and its tree are the base's, and the skew follows from
where the builder put that tree's leaves in this placement. No path through
a new gate is among the worst.

The rows of the runs table for both grades are those of the stages' own
timing, and the sign-off rows those of the two runs above.

4 Not checked here
==================

The 1.2 GHz grade's drc, lvs, gatesim, mutants and IR-drop checks, its views'
port check and the project's checks did not run in r041. They ran in its
release run r043.
