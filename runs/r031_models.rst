================================================
r031: Timing models read alone, all four layouts
================================================

Run r031 timed the timing models of the four released layouts alone, as
chip integration reads them, and held every port to the flat timing of the
same netlist, SPEF and SDC view (``make view-ports``). The layouts are the
base of each grade (release 1.2) and the single-frame change of each grade
(release 1.3). The run was made in the build folders of the working tree, on
the scripts of commits 798df31 to 6e83f1b, against sign-off's timing of the
same layouts: the release runs r029 and r030 for the change, and sign-off
runs ``--only slack`` for the base (setup +114.8 ps and hold +8.2 ps at
1.0 GHz, +108.8 ps and +7.9 ps at 1.2 GHz, as in r021 and r022). The
release runs r032 to r035 then built the models again from clean clones.

1 Release 1.3's models read alone
=================================

The models as written are byte-identical to the committed models of release
1.3 on all four layouts. Timed in the new wrapper, without the SDC view's
exceptions on the resets, they gave the largest differences below, model
less flat, at the SDC view's clock drive. The base and the change gave the
same figures in each grade.

=====================  ========================  ========================
Port, check            1.0 GHz                   1.2 GHz
=====================  ========================  ========================
presetn setup, func    +2,523.8 ps (SS)          +2,690.6 ps (SS)
presetn setup, shift   -2,997.8 ps (FF)          -2,997.6 ps (FF)
rst_n setup            -114.4 to -2,937.0 ps     -66.5 to -2,887.9 ps
scan_in hold           +11.52 ps, scan_in[4]     +7.13 ps, scan_in[2]
scan_in setup          -14.33 ps, scan_in[4]     -8.55 ps, scan_in[2]
pix_* hold             +0.32 ps                  +1.82 ps, pix_data[11]
apb_in hold            -7.92 ps, apb_psel        -7.90 ps, apb_psel
=====================  ========================  ========================

2 Causes
========

The ``pix_data[11]`` hold difference of +1.82 ps, and the larger ones of the
long ``scan_in`` nets, come from the port's driver. For ``scan_in[2]`` at SS
(1.2 GHz) the flat timing gives the SDC view's ``BUFx4_ASAP7_75t_R`` a delay
of 33.9 ps into the extracted net, and the model read alone gives it 26.4 ps
into the pin's lumped 17.3 fF and then the arc. Timed flat from an ideal
source at the lumped transition and delayed by the lumped delay, the port
read 112.6 ps of hold slack, the model 112.2 ps and the flat timing with the
driver 105.1 ps.

Three attempts at the correction failed before the one kept.

- Taken against the writer's timing from an ideal source, it left setup up
  to 4.8 ps optimistic on the same ports. The layout tool's timer, which
  writes the models, reads these nets up to 4.8 ps slower than the sign-off
  timer (one inverter behind ``scan_in[2]``: 72.3 ps against 67.4 ps from the
  same 72.4 ps transition), and its setup arcs lie that much below its own
  timing. The correction is therefore taken against the model's own reading
  of each input: its arc at the lumped transition, with the clock ideal at
  the pin, against the flat slack with the driving cell in the sign-off
  timer (``flow/model_drivers.tcl``).
- With each input driven alone while it was timed, ``rst_n`` in shift mode
  at SS (1.0 GHz) still read 1.77 ps optimistic, and a margin of 1.0 ps was
  added for it. The reset's path there runs through 0.8 ns of logic to
  ``u_bank_intake.mem_we``, and the timer carries the slowest transition at
  a pin over all its inputs, so the other ports' drivers lengthened it by
  1.77 ps. With every input driven before any is timed, the difference
  vanished and the margin was dropped.
- Models written by the sign-off timer in place of the layout tool had other
  pin capacitances and some scalar hold arcs, and took 9 minutes a model.

``apb_psel`` hold, 7.9 ps pessimistic before, is one of the inputs that the
correction brought within 0.5 ps.

3 Figures after the edit
========================

The committed models of commit 6e83f1b gave the figures below, equal for the
base and the change of each grade. The flat timing of the SDC views was held
to sign-off's 64 group figures within 1 ps in every configuration.

==============================  ==================================  ==================================
Figure                          1.0 GHz                             1.2 GHz
==============================  ==================================  ==================================
Most optimistic, SDC drive      +0.53 ps, apb_prdata[18] hold       +0.55 ps, apb_prdata[7] hold
Most pessimistic, SDC drive     -0.68 ps, fld_data[54] setup        -0.92 ps, scan_out[3] hold
Inputs, SDC drive               -0.45 to +0.43 ps                   -0.44 to +0.42 ps
Most optimistic, 50 ps          +0.28 ps, scan_out[5] setup         +0.47 ps, scan_out[2] setup
rst_n setup, SDC drive          0.00 ps                             0.00 ps
rst_n setup, 50 ps              -4.04 to -2.24 ps                   -4.04 to -2.24 ps
presetn setup, SDC drive        -0.01 ps                            -0.01 to -0.00 ps
presetn setup, 50 ps            -11.34 to -5.39 ps                  -11.38 to -5.40 ps
==============================  ==================================  ==================================

Two figures of each configuration fail the check: ``presetn`` setup at SS
with 50 ps at the clocks, in both modes (-11.34 ps in func at 1.0 GHz,
-11.38 ps at 1.2 GHz). At the SDC view's drive the clock reaches the pin
11.3 ps after the edge (``BUFx4_ASAP7_75t_R`` into the 6.3 fF of ``pclk``),
and the reset arc is exact there. At 50 ps that arrival is gone, and the
flat figure gains it through the reference register's clock, while the
model's does not. No arc that is flat along the clock transition can be
within the bounds at both drives, so the item stands in ``signoff/pending``.

4 Bad inputs
============

``make view-ports-fails`` on the 1.0 GHz change's layout failed on each of
its five bad inputs with the expected lines, among them:

::

    view_ports: FAIL func_SS at the SDC's clock drive: presetn setup: model 3414.42, flat 890.58, +2523.84 ps optimistic, more than 1 ps
    view_ports: FAIL func_FF at the SDC's clock drive: apb_pwdata[30] setup: model 2159.69, flat 2156.29, +3.40 ps optimistic, more than 1 ps
    view_ports: FAIL shift_FF at 50 ps at the clocks: rst_n setup: model 9431.05, flat 9428.19, +2.87 ps optimistic, more than 1 ps

The fold put back on ``presetn`` instead of ``rst_n`` is not caught at 50 ps,
where that figure already fails, so the bad input takes ``rst_n`` at FF.

5 Not checked
=============

The first per-port runs used the ports' slack properties, which read a
figure on unconstrained ports (``test_mode``, ``apb_paddr[1:0]``); the check
finds each port's paths instead. The bad inputs were run here on the 1.0 GHz
change's layout only; the release runs run them on every layout.

6 Release runs
==============

The release runs r032 to r035, ``make release`` in each configuration on
clean clones of commit 2e62740, built the models again and gave the
figures of section 3 in every configuration. Each signed off (``SIGNOFF
PASS``, 30 checks on the base and 31 on the change, ``rebuilt`` 9 of 9), and
the project's checks failed only on view-ports, on the two ``presetn``
figures above, with all five bad inputs caught. The built views equalled the
committed ones byte for byte, and the final DEF, GDS, netlist and SPEF views
equalled the sums of release 1.2 (base) and 1.3 (change).
