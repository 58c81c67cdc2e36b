====================================
r008 Clock tree slew and hold repair
====================================

1 Run
=====

The RTL of commit 5c7a51f was taken from synthesis to the GDS with the flow
of commit 91c0e1d (``make gds`` in a clean build folder), and the floorplan,
scan shift and clock slew checks were run on the result. The layout stages
took 2 minutes. Sign-off was not run on this layout. The figures before come
from the flow of commit 2b90696 on the same RTL, which stops in the clock
tree stage (section 2), so its routed figures do not exist.

2 Clock tree slew
=================

Both modes now limit the slew on clock paths to 50 ps. With the flow before,
the clock tree stage failed its own limit check on 13 pins. The macro taps
were the cause. Each tap (a ``BUFx12f``) was hung on a tree net and placed
beside the macro pin or the net's driver by arrival alone, so a weak tree
buffer drove a long wire into the large tap input, or the tap drove a long
wire into the macro, and the leaf buffers on the same net slowed with it.
By the placement's wires the worst pins read::

    112.3 u_mem_fb1.u_macro_clock_tap5007/A BUFx12f_ASAP7_75t_SL
    108.0 u_mem_fa0.u_macro/clk fakeram7_256x256
     75.7 clkbuf_leaf_5_clk/A BUFx12f_ASAP7_75t_SL

The tree builder now aims the leaves at 40 ps, where it took 50. Each tap is
timed in four ways: beside the macro pin, beside the tree driver, and beside
the pin behind a ``BUFx6f`` feed buffer at the driver or halfway to it.
Every place is first moved clear of the macros, their halos and the
placement blockages, since a place between the back-to-back pairs had been
legalized 34 um away. A way is taken only if no pin that it touches passes
32 ps and the macro's inputs keep the 5 ps hold margin at FF. Five of the
six taps now use a halfway feed buffer. Tree buffers whose loads still see
more than 38 ps are then sized up, a step each round, as far as ``BUFx24``
(25 buffers over two rounds). A tighter clock-path limit for the builder, of
35 to 45 ps, was tried first. It made the tree deeper (insertion 313 to 377
ps against 237 to 250 ps) and cost 929 to 1,956 hold buffers through global
route, so it was not kept.

The stage prints its worst tree pin at SS after the tree, the sizing and the
repair. The clock slew check on the final layout and its SPEF gives the
figures below.

========================================  =================  =================
Figure                                    Before (2b90696)   After (91c0e1d)
========================================  =================  =================
Worst tree pin, SS, placement, ps         112.3              43.9
Tree pins over 50 ps, placement           13 (stage stops)   0
Worst clk pin, SS, final, func, ps        not reached        43.8
Worst clk pin, SS, final, shift, ps       not reached        43.8
Worst pclk pin, SS, final, both, ps       not reached        32.8
Insertion delay of clk, SS, ps            223.1 to 243.1     236.8 to 249.8
========================================  =================  =================

The worst clk pin on the final layout is
``clkbuf_0_u_bank_kernel__0003_/A``, the input of the first buffer behind
the clock gate ``u_bank_kernel.g_gated.u_icg_request``, whose ``ICGx1`` the
sizing leaves alone. TT and FF read 33.9 and 32.6 ps.

3 Hold before repair
====================

A report stage (``flow/hold_classes.tcl``) reads the clock tree stage before
any repair, once on the tree with the first chains and once on the new
chains. It lists every end that misses hold at FF with the 10 ps
uncertainty, in func and then in shift. The classes of this build are given
below. Skew is the capture clock's early arrival at FF less the launch
clock's.

======  ======================  ============================  =========  ==========  ===============
Mode    Path                    Leaves                        Before     After       Worst, ps
======  ======================  ============================  =========  ==========  ===============
func    chain Q to SI           other leaf, capture later     262        1           -19.5 / -8.4
func    input port              none                          1          3           -2.1 / -15.5
shift   chain Q to SI           other leaf, capture later     262        1           -19.5 / -8.4
shift   input port              none                          1          3           -2.3 / -21.4
======  ======================  ============================  =========  ==========  ===============

Before the new stitch, 262 of the 263 misses in each mode were chain links
that launched on one leaf and captured on a later one, by 10.0 ps on average
and at most 21.9 ps. The first stitch follows 10 um strips, which cut across
the tree's clusters. No link within one leaf missed, and no macro pin or
register-to-register path missed. In the flow before, the stage's own report
of the functional mode counted 278 misses (256 scan inputs and 22 D pins),
and no macro pin either.

The clock tree stage now stitches the chains again once the tree and the
taps stand. Each chain takes a run of leaves from west to east (seven even
shares of 1,408 or 1,410 flops on clk, and 92 on pclk), visits every flop of
a leaf before it leaves it, and goes from leaf to leaf in falling order of
arrival at FF. Leaves within 2 ps of each other are taken nearest first. The
438 crossings on clk include 198 that go to a later leaf, none of them by
more than 2.0 ps. Each synchronizer's second stage stays right behind its
first, and the 63 buffers and ties that served only the old order were
removed. The one link still missing (-8.4 ps) crosses with 1.2 ps of skew,
and the input-port misses are ``scan_in`` paths into the first flop of three
chains, one of them the pclk chain.

Each macro tap is now also timed for hold at the macro's inputs, and the
kept ways leave +8.9 ps (``u_mem_intake``) to +28.5 ps at FF before repair,
so no ``wd_in`` pin misses. In neither build did a macro input miss hold
before repair.

4 Repair and results
====================

The figures of the clock tree stage of both flows, and of the routed stages
of the new one, are listed below. Area is the cell and macro area of the
stage's database, and the routed slacks rest on the router's own timing.

========================================  =================  =================
Figure                                    Before (2b90696)   After (91c0e1d)
========================================  =================  =================
Ends under 0 ps before repair, func       278                4
Hold buffers, clock tree stage            1,187              258
Hold buffers, global route                not reached        442
Hold slack, clock tree stage, FF, ps      +5.1               +6.7
Setup slack, clock tree stage, SS, ps     +23.8              +28.5
Area, clock tree stage, um2               24,905             24,852
Hold slack, detailed route, FF, ps        not reached        +2.6
Setup slack, detailed route, SS, ps       not reached        +28.8
Area, final, um2                          not reached        24,889
========================================  =================  =================

The 700 hold buffers are no longer set by the chain links. Before repair at
the clock tree stage, 82 ends lay under the 5 ps margin that repair aims at.
Of these, 75 were functional register-to-register paths between leaves with
about 10 ps of skew (the worst at +0.4 ps), which the new chains do not
touch, 4 were chain links and 3 the ``scan_in`` heads. After setup repair,
hold repair found 83 ends under the margin and added 258 buffers. At global
route only two ends missed, by 0.8 ps at worst, and repair added 442 buffers
and resized 255 cells to lift every end to its margin. The ends at global
route were not classified. The margin is left as it was. The worst end after
routing is ``u_apb.held_wdata[28]$_DFFE_PP_/SI``, the head of the pclk
chain, at +2.6 ps, less than the +5.1 ps of r007 at the same stage.

5 Checks
========

``make floorplan-check`` found no failure. Its chains group now reads the
clock tree stage's DEF, and the other groups still read the legal placement.
``make check-scan`` passed on the final netlist with the chain lines of the
clock tree stage. All 9,952 scan flops lie on the eight chains, none of them
inverts, and every chain shifted its 64 bits. Its fault case, which leaves
one scan enable open on chain 3 of the final netlist, still fails as it
must. ``make check-clock-slew`` passed in both modes at SS, TT and FF.
Sign-off, the views and the ECO stage were not run on this layout.
