===============================================
r012 Clock slew on the global routes
===============================================

1 Run
=====

With the pins frozen (commit 948a2e8), the 1.2 GHz grade was built again
with ``make GRADE=1g2 finish`` in the working tree. Placement met the period
on ideal clocks with +12.7 ps and the clock tree stage passed, but the
global-route stage stopped on its limit check::

    clkbuf_2_2__f_clk/A                    50.00   55.02   -5.02 (VIOLATED)
    Check limits: fail, 1 pin(s) are over a limit (slew 1)

The 1.0 GHz grade still passed every stage.

2 Cause
=======

The pin is the far load of ``clknet_1_1_0_clk``, a tree net of 95 um (45 um
on M4 and 50 um on M5, with no detour) behind a ``BUFx24``. Sizing had
already reached the largest buffer, and the clock tree stage read the pin at
42.7 ps on the placement's wires. The net carried the builder's
non-default rule, which keeps the width and doubles the spacing. The same
global routes were read with three rules on this net alone.

=======================================  ==========  ==========
Rule on ``clknet_1_1_0_clk``             Far load    Driver
=======================================  ==========  ==========
Builder's rule, double spacing           55.0 ps     19.3 ps
Single width and spacing                 43.2 ps     20.1 ps
Double width and double spacing          40.8 ps     22.6 ps
=======================================  ==========  ==========

The route is the same in each, so the 12 ps come from the rule. Two fixes
that keep the rule were tried on whole builds of both grades first, and both
were dropped.

- The trunk nets (those that reach no register or macro pin) were routed on
  M6 and M7, whose resistance is 40% below that of M4 and M5. Global routing
  overflowed 4,415 tracks on its first pass, and five leaf inputs of the
  1.2 GHz grade rose to 51 to 53 ps.
- The ten nets left over 38 ps after sizing took double width and spacing.
  The root net then read 74.9 ps at its loads in the 1.2 GHz grade, and the
  1.0 GHz grade 80.3 ps.

3 Fix
=====

The builder now puts its rule on no level of the tree (commit 10f62b2).
Both grades pass every stage, with the results below. The 1.0 GHz figures
before come from run r009.

========================================  ==========  ==========  ==========
Figure                                    1.0, r009   1.0, now    1.2, now
========================================  ==========  ==========  ==========
Worst tree pin, final, SS, ps             44.1        44.0        43.4
Setup, sign-off, SS, ps                   +96.5       +86.2       +89.6
Hold, sign-off, FF, ps                    +6.3        +5.3        +1.8
Hold buffers, all stages                  857         788         1,098
========================================  ==========  ==========  ==========

The sign-off figures come from ``make signoff-timing`` (slack, electrical and
clocks alone) on each build. The 1.0 GHz grade is no longer byte-identical to
release 1.0. Its slacks lie within the record check's 2% of the period, and
its release run judges the rest.

4 Not checked
=============

The worst hold end of both grades is the ``scan_in[7]`` port into the head
of the ``pclk`` chain (``u_apb.held_wdata``), a path of the input-port class.
The router's own timing held it at its 5 ps margin, and sign-off reads it
3 to 4 ps lower. It was left as it is.
