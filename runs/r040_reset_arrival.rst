=============================================================
r040: Reset figures judged net of the clock's arrival, trial
=============================================================

Run r040 tried the view-ports check of commit 28ce511 on the four layouts of
release 1.4's first release runs, before the release runs r036 to r039:
``make view-ports`` and ``make view-ports-fails`` on the build folders of
r032 (base, 1.0 GHz), r033 (base, 1.2 GHz), r034 (change, 1.0 GHz) and r035
(change, 1.2 GHz), with the committed models and SDC views and those runs'
sign-off results, the figures written to a folder of their own. The layouts
and models are those of r032 to r035, whose sums release 1.4's notes give.

1 Before
========

With every port judged as it reads, the check failed in all four
configurations on ``presetn`` setup at SS with 50 ps at the clocks,
-11.34 ps (1.0 GHz) and -11.38 ps (1.2 GHz) in both modes (runs r032 to
r035, the limit 10 ps), and read ``rst_n`` -2.24 to -4.04 ps there. At the
SDC view's drive both resets were within 0.01 ps.

2 The change
============

At the second drive each reset's setup figure, per data edge, is judged as
the raw difference (model less flat) plus the change in the clock's early
rising arrival at the model's pin, from the SDC view's drive to 50 ps, as
the model's own runs read it. The flat runs read the change at the block's
pin beside it.

- The first flat reading asked the clock port for its arrival, which the
  timer does not keep on a port object: the timing runs stopped with an
  error. The second looked the port's net up from the port object, which
  gave none, so every flat arrival was written unread and the check failed
  on all 16 reset figures of the first layout, naming each reset ("no
  arrival of clk at the block's pin"). The flat runs now read the earliest
  load of the net of the clock port's name (``clkbuf_0_clk/A``,
  ``clkbuf_0_pclk/A``), since the timer puts the driving cell's delay on the
  net: on a one-buffer test netlist the port's own pin read an arrival of 0
  with the driving cell.
- The no_arrival bad input first also gave the line "presetn has no setup
  figure that can be judged", a second failure for the same cause, so the
  harness's rule that every FAIL line be the input's own failed it once. The
  check now counts an edge that is timed in both runs as timed, whether or
  not its arrival can be read, and reports an untimed reset only when both
  edges are untimed.

3 After
=======

``make view-ports`` passed in all four configurations, with 2,888 port
figures and 16 judged reset figures each, and every figure within the
bounds. Raw and judged reset differences at 50 ps (ps):

=========  ========  =====  ===================  ===================
Reset      Corner    Clock  Raw, 1.0 / 1.2 GHz   Judged, 1.0 / 1.2 GHz
=========  ========  =====  ===================  ===================
rst_n      SS        clk    -4.04 / -4.04        -0.00 to +0.00
rst_n      FF        clk    -2.25 to -2.24       -0.00 to +0.00
presetn    SS        pclk   -11.37 to -11.34 /   -0.06 to -0.03
                            -11.40 to -11.38
presetn    FF        pclk   -5.43 to -5.39 /     -0.06 to -0.01
                            -5.44 to -5.40
=========  ========  =====  ===================  ===================

The arrival changes, model run against flat run: ``clk`` +4.04 / +4.06 at
SS and +2.25 / +2.26 at FF in both grades; ``pclk`` +11.31 / +11.21 at SS
and +5.37 / +5.25 at FF at 1.0 GHz, +11.35 / +11.26 and +5.39 / +5.28 at
1.2 GHz. They agree within 0.12 ps. The base and the change gave the same
figures in each grade. The other ports read as in r032 to r035: at the SDC
view's drive +0.53 / -0.68 ps (1.0 GHz) and +0.55 / -0.92 ps (1.2 GHz), at
50 ps, resets aside, +0.28 / -0.61 ps and +0.47 / -1.04 ps.

4 Bad inputs
============

``make view-ports-fails`` caught all ten bad inputs in all four
configurations, each failing on its own lines only. The new ones gave, on
the base at 1.0 GHz:

- fold_presetn (func, SS): passes at the SDC view's drive; at 50 ps raw
  -9.36 ps (within), judged +1.95 ps optimistic (fails); +1.96 ps at
  1.2 GHz.
- slope_rst_n (func, SS): raw -1.04 ps, judged +3.00 ps.
- slope_presetn (shift, SS): raw -8.37 and -8.34 ps, judged +2.94 and
  +2.97 ps.
- no_arrival (func, SS): "presetn setup rise: no arrival of pclk at the
  model's pin", and the same for the fall edge.
- arrivals_apart (func, FF): "clock clk arrives +2.25 ps earlier at the
  model's pin and +1.26 ps earlier at the block's pin".

A probe on r032's layout timed the earlier fold bad input, the writer's fold
on ``rst_n`` counted from the table's first row (shift, FF), at the SDC
view's drive as well: ``rst_n`` read 9,430.79 ps through the model and
9,429.21 ps flat, +1.59 ps optimistic, so that input fails already at the SDC
view's drive and does not test the judged figure (review finding M3). The
fold_presetn input counts the fold from the SDC view's clock transition at
the pin (30.97 ps for ``pclk`` at SS) instead.

The harness of ``make view-ports-fails`` was seen to fail on each of its
rules: on a FAIL line not its own (no_arrival's first form, section 2); on a
named line missing, with slope_rst_n's judged line looked for in the good
figures; and on a line that must not be there, with "raw outside" looked for
on ``presetn`` in slope_rst_n's figures. The last two were run by hand with
the recipe's commands.
