====================================
r006 Make signoff on the current RTL
====================================

1 Run
=====

``make signoff`` was run on a clean export of commit e014d94 (RTL of commit
8589f9a, flow of commit b3d4335). It rebuilt every result from synthesis to
the GDS and the views in 2.5 minutes, ran the whole sign-off command in 16
minutes and the project's checks in 4, and failed, as both did. The same
target, run before on the RTL of r005, rebuilt that layout with the same
figures to the last digit.

2 Sign-off
==========

With the testbench's frame and workload tests passing, bench, coverage,
gatesim on the routed netlist, power and goals now pass, and 26 checks pass
in all. Three fail. The mutants check fails because one seed of the frame
test (``seed=11``) reads a wrong kernel word on the RTL as Yosys reads it,
record wants a row in ``runs/signoff.csv``, and the static IR drop is over
the specification's 3% on both rails::

    fail drop/VDD: 3.7816 % (at most 3), 26.5 mV at u_mem_intake.u_macro (378.641, 74.304)
    fail drop/VSS: 3.2353 % (at most 3), 22.6 mV at u_mem_intake.u_macro (378.641, 74.304)

The worst point lies on the east macro. The configuration feeds each rail
at every other M9 strap up to x = 352.4 um, as planned for a core of 391 um,
but the core has since grown to 398 um, and the intake macro stands 14 to
48 um beyond the last feed point. A trial run of the ir check alone, with
feed points added on the last straps of each rail (VDD at x = 373.96 um, VSS
at 392.96 um, in both rows), brought VSS within the limit and VDD down to
3.08%, now at a clock buffer in the south band::

    fail drop/VDD: 3.08 % (at most 3), 21.6 mV at clkbuf_2_4__f_u_lane_1___0444_ (250.344, 15.93)

That point lies 14 um below the lower row of feed points. Meeting 3% needs
feed points over the east end of the core and a stronger grid or feed under
the south band. Both are changes to the power grid or to the feed points of
the sign-off configuration, and none to the routing.

The ECO stage, revised so that only new and resized cells move around
locked neighbours, was tried on a copy of this routed database. It added 39
hold buffers to reach its 3 ps margin, rerouted the 112 nets that they
touched in 14 s, and raised hold at FF from +4.5 to +5.6 ps by the router's
own timing, with setup unchanged. It is not part of this layout.

The project's checks passed but for the stage table, whose logic stages
spread over 342 ps against the 200 ps allowed (``lane 7 to 8`` against
``transport and select``).

3 Results
=========

The sign-off figures of r005 and r006 are compared below.

=============================  ==========  ==========
Figure                         r005        r006
=============================  ==========  ==========
Setup slack, SS, ps            +30.7       +37.0
Hold slack, FF, ps             +4.0        +4.3
Clock skew, ps                 41.3        48.0
Port-register skew, SS, ps     24.5        29.1
Clock slew at TT, ps           37.0        37.3
Power, TT, mW                  \-          64.0
IR drop, VDD, %                \-          3.78
Router and drc markers         0           0
Placed cells                   54,668      57,818
Utilization                    56.1%       56.2%
=============================  ==========  ==========

The worst port register is ``u_intake.port_valid``, 29 ps after the mean
arrival at SS, inside the 50 ps that the clocks check allows. The status
lines are kept in ``signoff/r006_kkr.txt``.
