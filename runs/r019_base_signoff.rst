=========================================
r019 and r020 Sign-off of the ECO base
=========================================

1 Runs
======

Both grades were signed off with the spare cells, the ECO stage and the
views for each mode and corner, each by ``make signoff SIGNOFF_FLAGS=--record``
on a clean clone of commit 95c304a in a folder with the locked limits beside
it. Each clone first built its grade's views and copied them to
``views/GRADE`` (``make views-commit``), so that sign-off's ``rebuilt`` check
had files to compare. Those views were then committed from the clones
(commits 7bd25aa and 7985b8d), together with the rows that the runs wrote
into ``runs/signoff.csv``. The final DEF of each clone equals that of the
working tree's build of the same commit byte for byte.

=====  =====  ==================================================================  ==============
Run    Grade  Sign-off                                                            Own checks
=====  =====  ==================================================================  ==============
r019   1g0    ``SIGNOFF PASS kkr: 29 passed; not applicable: frozen, antenna,     11 passed
              levels, faults, record``
r020   1g2    ``SIGNOFF PASS kkr-1g2: 29 passed; not applicable: frozen,          11 passed
              antenna, levels, faults, record``
=====  =====  ==================================================================  ==============

Run r019 took 38 minutes from synthesis to the last check, of which
sign-off took 18 and the project's checks 13. Run r020 built its layout and
views beside r019 and then took 18 minutes for sign-off and 13 for the
checks. The ``record`` check has
nothing to compare in a recording run, and ``rebuilt`` compared the views with
the copies just made, so both are judged again by the release runs.

2 Closure by class
==================

Every class of violation that the base met on its way is listed below with
its cause, its fix and its result at sign-off.

=====================  ===================================  =====================================  ==================
Class                  Cause                                Fix                                    Result (r019, r020)
=====================  ===================================  =====================================  ==================
Clock slew at global   a tree branch of 96 um across the    split halfway with the largest         42.9 ps, 42.4 ps
route                  fa macro pair, 55.3 ps (r017)        buffer, clear of the macros            at SS (limit 50)
Stage spread           pack stage 71 ps shorter with the    setup repair aimed at 10% and 9.5%     145.4 ps (of 200),
                       spares, 223.6 ps (r018)              of the period                          125.6 ps (of 166.7)
Hold at FF             repair on global-route estimates     ECO stage on extracted wires, SDC      +8.2 ps, +7.9 ps
                       and an SDC read before the wires,    read after them, margin 6 ps
                       +1.8 ps (r014, r016)
Spare flops on chains  scan stages and checks took every    spare flops left out by name, both     0 spare flops on
                       scan flop                            checks fail on one on a chain          the chains
View port budgets      SDC views written with both          one SDC view for each mode and         within 0.01 ps of
                       corners, before the parasitics,      corner, on sign-off's parasitics       sign-off, every
                       3 to 5 ps off sign-off's register                                           port group
Shift views            OpenSTA passes no edge through a     scan_en held on the scan flops'        0 of 10,072 clock
                       gate whose SE is held at 1           SE pins, gates' SE left free           pins unclocked
Unequal rebuilds       GDS time stamps, SPEF date           written without them                   sums of two clean
                                                                                                   builds (r023)
=====================  ===================================  =====================================  ==================

The ECO added 61 cells in the 1.0 GHz grade and 142 in the 1.2 GHz grade,
and resized 12 and 5. Router markers were 0 after detailed routing and after
the ECO in both grades, and the last global route left 1 and 2 overflowing
gcell edges.

3 Figures
=========

The main figures of both runs are given below.

==============================  ==================  ==================
Figure                          1.0 GHz (r019)      1.2 GHz (r020)
==============================  ==================  ==================
Setup at SS, func               +114.8 ps           +108.8 ps
Hold at FF, func and shift      +8.2 ps             +7.9 ps
Port-register skew, clk, SS     30.2 ps (of 50)     23.5 ps (of 41.7)
Clock tree slew at SS           42.9 ps             42.4 ps
Placed cells, spares included   55,124              56,021
Function cells                  54,299              55,196
Spare cells (share)             825 (1.50%)         825 (1.47%)
Cell area, function             8,155.4 um2         8,348.8 um2
Cell area, spares               103.4 um2 (1.27%)   103.4 um2 (1.24%)
Utilization after routing       56.2%               56.6%
Largest distance to a group     15.01 um            15.12 um
SLVT share                      4.20%               6.34%
Static IR drop, VDD and VSS     1.17%, 1.00%        1.30%, 0.95%
Power at TT                     64.63 mW            72.23 mW
Stage spread                    145.4 ps            125.6 ps
Views against sign-off          0.00 ps             0.00 ps
==============================  ==================  ==================

The timing models differ from sign-off's port figures by at most 1.7 ps at
1.0 GHz and 3.0 ps at 1.2 GHz (``scan_in`` setup at SS, pessimistic), on
every group but ``rst_n`` and ``presetn``. Their bound ignores clock
latency, and the models read them 27 to 221 ps optimistic (integration
notes, section on views).

4 Not checked
=============

The ``rebuilt`` check of these runs compared each view with its own copy,
and so proved nothing by itself. Antenna rules are not in the kit. The
dont_touch marks of the spares are not in a DEF, so the spare check does not
read them, and no run tried a metal-only change on the spares.
