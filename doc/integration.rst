.. ===========================================================================
.. integration.rst  Notes for chip integration
.. ===========================================================================

====================================
Kupari-KKR Integration Notes
====================================

1 Block
=======

``kkr`` is a hard macro of one flat level on ASAP7, a strip 3.5 times as wide
as it is tall. It sits in each imaging channel between the camera receiver to
the north and the cell classifier to the south, and is placed eight times
without change. The views are built by ``make views`` from the routed
database and read back by ``make view-summary``, whose printout goes into the
release record.

The block comes in two speed grades from the same RTL, with the core clock at
1.0 GHz or 1.2 GHz. Both have the same outline, pins, macro row and power
grid, so either grade fits the same place in the chip. These notes describe
release 1.2, and section 9 adds what release 1.3 changes. Where a figure
differs between the grades, it is given in one column per grade, the 1.0 GHz
figures from sign-off run r019 and the 1.2 GHz figures from sign-off run
r020. Each run built its grade with ``make signoff`` from a clean clone of
commit 95c304a and recorded the result.
Both runs ended in SIGNOFF PASS with 29 checks passed, and the project's
checks passed 11 of 11 in each.

Release 1.2 adds spare cells to both grades (section 2.3), and its layouts
are the base that later metal-only changes keep. Hold is now repaired in an
ECO stage after detailed routing, on the extracted wires of each corner, to
a margin of 6 ps in the router's timing. At sign-off, hold at FF must keep
at least 5 ps of slack beyond its clock uncertainty in both modes. Setup
repair aims at a margin of 10% of the period. The worst slack that sign-off
found over both modes is listed below. It includes the clock uncertainty of
the specification, 30 ps for setup and 10 ps for hold.

===================  ======  ==============  ==============
Check                Corner  1.0 GHz (r019)  1.2 GHz (r020)
===================  ======  ==============  ==============
Setup                SS      +114.8 ps       +108.8 ps
Hold                 FF      +8.2 ps         +7.9 ps
===================  ======  ==============  ==============

The views are now written for each mode and corner (section 8).

2 Outline and pins
==================

2.1 Outline
-----------

The outline of the abstract is given below. Runs r019 and r020 wrote the
same LEF file, so the figures hold for both grades. The origin is the lower
left corner of the die.

==================  ====================  =========================================
Item                Value                 Note
==================  ====================  =========================================
Size                405.378 x 115.830 um  equals the frozen die
Class               ``BLOCK``             every copy placed in R0
Signal pins         188                   M4 to M7, on the die edge
Supply pins         ``VDD``, ``VSS``      M9 straps, section 5
Obstructions        M1 to M9              the whole outline, implant layers too
==================  ====================  =========================================

No chip wiring may cross the block. Its supply is fed from bumps that land on
its own M9 straps, as section 5 describes.

Every signal pin of both grades is placed from one list frozen at release
1.0. The project's LEF pin check (``checks/lef_pins.py``) compares the size
and every pin's name, direction, layers and rectangles in a grade's LEF with
release 1.0's. It passed on the LEF of run r019 and on that of run r020.

2.2 Pins
--------

Each neighbour meets its own interface on the facing edge. The pin groups are
listed below with the centre coordinates of their first and last pins, along
the edge (x on the north and south edges, y on the west edge), as the LEF of
both runs gives them.

==========================================  ======  ==========  ========  ========
Pins                                        Edge    Layers      From um   To um
==========================================  ======  ==========  ========  ========
``rst_n``                                   north   M5          199.356   199.356
``clk``                                     north   M7          206.288   206.288
``pix_data[11:0]``, ``pix_sof``,            north   M5, M7      321.680   323.024
``pix_sol``, ``pix_valid``
``fld_valid``, ``fld_sol``, ``fld_sof``,    south   M5, M7      208.016   223.184
``fld_data[63:0]``
``scan_in[7:0]``                            west    M4, M6        2.172     2.768
``apb_paddr[13:0]``                         west    M4, M6        2.940    27.920
``test_mode``                               west    M4           19.068    19.068
``scan_out[7:0]``                           west    M4, M6       19.088    19.836
``scan_en``                                 west    M6           19.856    19.856
``presetn``                                 west    M4           20.028    20.028
``pclk``                                    west    M6           20.048    20.048
``irq``                                     west    M4           20.220    20.220
``apb_pwrite``, ``apb_pslverr``,            west    M4, M6       20.240    24.656
``apb_psel``, ``apb_pready``,
``apb_penable``
``apb_pwdata[31:0]``                        west    M4, M6       20.412    27.728
``apb_prdata[31:0]``                        west    M4, M6       22.544    26.364
==========================================  ======  ==========  ========  ========

2.3 Spare cells
---------------

Both grades contain 55 groups of spare cells, 825 cells in all, of which 110
are flops. They take 103.4 um2 inside the core, are fixed in place and take
no part in the function. The outline, the pins and the obstructions of the
abstract are those of release 1.0, so the spares change nothing at the
block's boundary. The power figures of section 5 include the spares, which
draw 0.13 mW at 1.0 GHz and 0.16 mW at 1.2 GHz, nearly all of it in the spare
flops.

A later functional change is made with the spares nearest the changed logic
and in the metal layers alone, so it keeps the base layers of release 1.2. It
leaves the abstract and the pins as they are, and gives new versions of the
other views. The spare flops are clocked from the ``clk`` tree as ordinary
sinks. The cell list and the placement rule are given in the Kupari-KKR Engine
Design Specification, section Spare cells.

3 Clocks
========

3.1 Entry points and periods
----------------------------

The two clocks are asynchronous to each other and may come from unrelated
sources. Their entry points, equal in both grades, and their periods are
listed below.

=========  ==========  ============  ============  ============  ============
Clock      Pin         Position um   func 1.0 GHz  func 1.2 GHz  shift
=========  ==========  ============  ============  ============  ============
``clk``    north, M7   x = 206.288   1.0 ns        0.8333 ns     10 ns
``pclk``   west, M6    y = 20.048    5.0 ns        5.0 ns        10 ns
=========  ==========  ============  ============  ============  ============

The constraints limit the slew on every clock path of the block to 50 ps,
the block's clock pins included, so the chip must deliver each clock with an
edge no slower than that.

3.2 Insertion delay
-------------------

The insertion delay from each clock pin to the registers is given below,
from the earliest to the latest register. The figures are the clock tree
paths of the functional Liberty models at 50 ps of slew at the pin, as the
view summary (``flow/view_summary.py``, run by ``make view-summary``) reads
them from the views of each run. The shift models give the same figures.

=========  ======  ====================  ====================
Clock      Corner  1.0 GHz (r019)        1.2 GHz (r020)
=========  ======  ====================  ====================
``clk``    SS      179.1 to 284.9 ps     188.1 to 289.7 ps
``clk``    FF      115.3 to 183.9 ps     127.9 to 188.6 ps
``pclk``   SS      46.6 to 55.2 ps       46.7 to 55.2 ps
``pclk``   FF      30.5 to 37.7 ps       30.5 to 37.9 ps
=========  ======  ====================  ====================

The earliest ``clk`` arrivals are at the six SRAM clock pins, which are hung
on the tree ahead of their bank-port registers to meet the macros' input hold.
The tree aims to clock each macro 50 ps ahead of its bank-port registers. In
the clock tree stage's timing the six macros were clocked 18 to 42 ps ahead of
the mean of their bank-port registers in run r019, and 38 to 48 ps ahead in
run r020. The chip's clock tree must take the block's clock pins as sinks with
the insertion delays of the grade it places, so that the block's neighbours
are clocked with the block's registers rather than with its clock pins.

A tree net whose loads lie at least 50 um from its driver, and whose slew
stays over the aim under the largest driver, is split by a buffer halfway
along it, placed clear of the macros. In both runs this split the branch of
the ``u_intake`` clock gate that runs across the ``fa`` macro pair (96.2 um in
run r019, 97.9 um in run r020). Run r019 also split a leaf net of 55.1 um.

4 Port timing
=============

4.1 Budgets
-----------

The port budgets of the specification are listed below. They count from the
mean clock arrival at the block's registers, which the chip's tree meets as
section 3.2 describes.

==================  ============  ============  ================================
Ports               Input delay   Output delay  Clock, load
==================  ============  ============  ================================
``pix_*``           350 ps                      ``clk``
``fld_*``                         450 ps        ``clk``, 20 fF
``apb_*``           2.75 ns       2.75 ns       ``pclk``, 10 fF on outputs
``irq``                           2.75 ns       ``pclk``, 10 fF
other ports         30%           30%           of the period of their clock
==================  ============  ============  ================================

Only the budgets of the other ports follow the core period. On ``clk`` they
are 300 ps at 1.0 GHz and 250.0 ps at 1.2 GHz. Every minimum delay is 0, and
every input is driven by a ``BUFx4_ASAP7_75t_R`` in the constraints.

4.2 Reference registers
-----------------------

In each SDC view the budgets refer to the clock pin of one register, the one
whose clock arrival at the view's corner lies nearest the mean arrival. It is
chosen on the extracted wires of the final layout, and it is the register
that sign-off takes at that corner. In both runs the SDC views named the same
registers as sign-off's constraints at SS and at FF, in both modes. The
timing models are written from the SDC views and take the same registers.
Since the register differs between the corners, each SDC view holds only at
its corner. The registers are listed below.

=========  =======  ========================================  ========================================
Clock      Grade    SS                                        FF
=========  =======  ========================================  ========================================
``clk``    1.0 GHz  ``u_intake.half_row[21][5]``              ``u_intake.mem_wdata[187]``
``clk``    1.2 GHz  ``u_lane[0].u_cexp_b.out_im_sin[13]``     ``u_intake.background[48][5]``
``pclk``   1.0 GHz  ``u_apb.fail_count[1]``                   ``u_apb.apb_pslverr``
``pclk``   1.2 GHz  ``u_apb.held_wdata[1]``                   ``u_apb.held_wdata[15]``
=========  =======  ========================================  ========================================

Sign-off also measured how far the clock of each register on a port path
lies from the mean arrival, against a limit of 5% of the clock's period
(50.0 ps on ``clk`` at 1.0 GHz, 41.7 ps at 1.2 GHz, and 250 ps on ``pclk``).
The mean arrival and the largest distance, the port-register skew, are given
below. The shift mode has the same figures.

=========  ======  ==============  ==============  ==============  ==============
Clock      Corner  Mean, 1.0 GHz   Skew, 1.0 GHz   Mean, 1.2 GHz   Skew, 1.2 GHz
                   (r019)          (r019)          (r020)          (r020)
=========  ======  ==============  ==============  ==============  ==============
``clk``    SS      232.1 ps        30.2 ps         242.6 ps        23.5 ps
``clk``    FF      148.8 ps        21.9 ps         155.6 ps        19.0 ps
``pclk``   SS      58.5 ps         0.7 ps          58.6 ps         0.5 ps
``pclk``   FF      34.8 ps         0.8 ps          35.0 ps         0.8 ps
=========  ======  ==============  ==============  ==============  ==============

4.3 Reading the timing models
-----------------------------

Each timing model serves one mode and one corner, and is read alone: with the
chip's clocks at ``clk`` and ``pclk``, the port delays of section 4.1, and
the chip's own drivers and loads. The block's exceptions are not needed. The
budgets that count from a reference register (section 4.2) count from the
clock at the model's pin plus that register's clock arrival, which the SDC
view of the same mode and corner gives. The models carry no on-chip-variation
derate, so the chip's 5% derates must be applied to the instance (section
8.3).

The models are written by the layout tool from the SDC view without its
driving cells, and are then edited by ``flow/model_arcs.tcl`` in two ways.

1. Reset arcs. ``rst_n`` and ``presetn`` are bounded in the SDC by a maximum
   delay that ignores clock latency, with no hold check. The writer folds the
   capture register's insertion delay into their setup arcs, and a chip that
   reads the model alone judges the arc against the clock's period. Each reset
   setup arc is therefore rebuilt from its path, timed from an ideal source
   at each data transition of the table, as

       arc = A - B + T - U + L

   where A is the data arrival at the first synchronizer stage, counted from
   the port, plus that register's setup time, B is the bound, which counts
   from the clock edge and so includes the port budget, T is the clock's
   period in the mode, U the setup uncertainty of 30 ps and L the clock's
   early arrival at the model's pin from the SDC view's driving cell. A chip
   that applies the port budget and reads the arc against T then finds the
   slack that the bound gives.
   The arc is the same in every row of the clock-transition axis, since the
   bound ignores clock latency. The models hold no hold arc for the resets,
   whose hold stays a false path in the SDC.
2. Driver correction. Read alone, the model gets the driving cell's delay
   into the pin's lumped capacitance and then the arc, which the writer made
   from an ideal source through the port's wires. The flat timing computes
   the same cell into the extracted wires. On the long ``scan_in`` nets the
   two readings differ by up to 14.5 ps at SS, setup and hold in opposite
   directions. Each input's arcs are moved, for each edge, by the difference
   between its flat slack with the SDC view's driving cell
   (``flow/model_drivers.tcl``, in the sign-off timer) and the model's own
   reading of the same cell, with the clocks ideal at the pins. Every input
   is driven while each is timed, since the timer carries the slowest
   transition at a pin over all of its inputs, and the other ports' drivers
   lengthen the reset paths of shift mode by 1.8 ps.

The table below gives the values of the reset arcs' terms, with the port
budget that B includes (in ps, T_clk being the core period of the grade).

===========  ======  ========  =============  ============  ============
Reset        Mode    Clock     T              B             Budget
===========  ======  ========  =============  ============  ============
``rst_n``    func    ``clk``   T_clk          1.3 T_clk     0.3 T_clk
``presetn``  func    ``pclk``  5000           1500 + T_clk  1500
``rst_n``    shift   ``clk``   10000          13000         3000
``presetn``  shift   ``pclk``  10000          13000         3000
===========  ======  ========  =============  ============  ============

Note that the reset arcs hold at these periods only, and for a clock that
reaches the block's pin with the arrival of the SDC view's drive (L, 2.2 ps
for ``clk`` and 5.4 ps for ``pclk`` at FF, 4.0 ps and 11.3 ps at SS). A clock
that arrives later at the pin gives the reset that much more slack in a chip
that reads the model alone, while the flat timing of the bound gives it less,
because the budget counts from a register's clock and the bound ignores the
capture clock's latency. The input arcs are corrected for the SDC view's
driving cell, ``BUFx4_ASAP7_75t_R``, and hold best for drivers of that
strength.

In both grades the models hold no arc for ``test_mode`` and ``scan_en``,
which are held constant in both modes, nor for ``apb_paddr[1:0]``, which load
nothing.

4.4 Accuracy of the timing models
---------------------------------

The view-ports check (section 8.2) times each committed model alone, in a
wrapper netlist under the SDC view's clocks, port delays, driving cells,
loads and derates and without its exceptions on the resets, and compares
the setup and hold slack of every port with the flat timing of the same
netlist, SPEF and SDC view. It does so with the SDC view's clock drive, and
again with a 50 ps transition at ``clk`` and ``pclk``, at which the flat
timing is repeated. A model may read a port at most 1 ps optimistic and at
most 10 ps pessimistic. A negative difference below means that the model
reads less slack than the flat timing and is pessimistic. The largest
differences of run r031 are listed below, and the release runs r032 to r035
gave the same. The base layout and the
single-frame change gave the same figures in each grade, since they share
their port nets.

========================================  =================================  ================================
Figure                                    1.0 GHz, base and change           1.2 GHz, base and change
========================================  =================================  ================================
Most optimistic, SDC view's clock drive   +0.53 ps, ``apb_prdata[18]`` hold  +0.55 ps, ``apb_prdata[7]`` hold
Most pessimistic, SDC view's clock drive  -0.68 ps, ``fld_data[54]`` setup   -0.92 ps, ``scan_out[3]`` hold
Inputs, SDC view's clock drive            -0.45 to +0.43 ps                  -0.44 to +0.42 ps
Most optimistic, 50 ps at the clocks      +0.28 ps, ``scan_out[5]`` setup    +0.47 ps, ``scan_out[2]`` setup
``rst_n`` setup, SDC view's drive         -0.00 to +0.00 ps                  -0.00 to +0.00 ps
``rst_n`` setup, 50 ps                    -4.04 to -2.24 ps                  -4.04 to -2.24 ps
``presetn`` setup, SDC view's drive       -0.01 ps                           -0.01 to -0.00 ps
``presetn`` setup, 50 ps                  -11.34 to -5.39 ps                 -11.38 to -5.40 ps
========================================  =================================  ================================

``presetn`` at SS with 50 ps at the clocks is the one figure outside the
bounds, 11.3 to 11.4 ps pessimistic in both modes, and is listed as open.
With the clock's arrival at the pin gone (11.3 ps at SS), the flat figure
gains that much through the reference register's clock, and the flat reset
arc cannot follow. The other figures at 50 ps are within +0.5 and -5.4 ps.
No margin was needed on the arcs.

Before the edit, the models of release 1.3, read alone against the
periods, gave ``presetn`` up to 2,524 ps (1.0 GHz) and 2,691 ps (1.2 GHz)
optimistic in functional mode and 2,998 ps pessimistic in shift mode, and
``rst_n`` 66 to 2,937 ps pessimistic. The long ``scan_in`` nets read up to
11.5 ps optimistic in hold and 14.3 ps pessimistic in setup at 1.0 GHz, and
7.1 ps and 8.6 ps at 1.2 GHz (run r031).

5 Power and supply
==================

5.1 Power
---------

The power of one instance is given below. Sign-off's power check simulated
the final netlist with its parasitics on the ``workload`` run of the
testbench (seed 1), in the functional mode at the TT corner, with the core
clock at the grade's period, and averaged the power over the whole run. That
run sends 13 frames at and around the sustained frame period of 38,924
cycles, some of them at random spacings, and lasts 411.2 us at 1.0 GHz and
347.2 us at 1.2 GHz.

==========================  ==============  ==============
Figure                      1.0 GHz (r019)  1.2 GHz (r020)
==========================  ==============  ==============
Power per instance, TT      64.63 mW        72.22 mW
SRAMs, six macros           47.66 mW        51.05 mW
Registers                   9.13 mW         11.40 mW
Combinational logic         3.77 mW         4.84 mW
Clock network               4.07 mW         4.93 mW
Leakage, within the above   0.87 mW         0.96 mW
Eight instances             517.0 mW        577.8 mW
==========================  ==============  ==============

Every pin was annotated with activity in both runs. The activity comes from
a simulation without cell delays, so glitch power is left out. The SRAM
figure is the power of each macro's typical Liberty view plus the
specification's 5 mW per accessed macro, which sign-off adds to every macro
instance. Each macro thus takes 7.82 to 8.10 mW at 1.0 GHz and 8.36 to
8.71 mW at 1.2 GHz. The SRAMs draw 74% of the power at 1.0 GHz and 71% at
1.2 GHz, and their figure is an estimate. No power was computed at SS or FF.

5.2 Supply feed
---------------

The block has one supply pair, with the same grid in both grades. Its M9
straps run north to south over the whole core, and the IR-drop sign-off fed
them from an array of micro-bumps over the block, as listed below (runs r019
and r020).

==========================  ==========================================
Item                        Value
==========================  ==========================================
M9 straps of each rail      1.6 um wide, 10.8 um apart, 37 per rail
First strap centre          ``VDD`` x = 6.760 um, ``VSS`` x = 4.160 um
Bump pitch                  43.2 um in x and y
Bump pad                    16 um square
Bumps over one block        10 columns x 3 rows, 15 ``VDD``, 15 ``VSS``
First bump centre           (8.289, 14.715) um in block coordinates
Nets                        chessboard, ``VDD`` where column plus row
                            is even
Feed points                 150 ``VDD`` and 280 ``VSS``, ten on each
                            M9 strap under a pad of its net
Drop limit                  3% per rail, for the block alone
==========================  ==========================================

The static drop that sign-off found with this feed is given below. The
IR-drop check took every instance's power from the power check of section
5.1, 64.63 mW in all at 1.0 GHz and 72.22 mW at 1.2 GHz. Its macro currents
therefore include the specification's 5 mW per accessed macro on top of the
Liberty power, as the SRAM figure of section 5.1 does.

==========  ==============  ========  ========  ======  ====================================
Rail        Grade           Drop      Drop mV   Limit   Worst point
==========  ==============  ========  ========  ======  ====================================
``VDD``     1.0 GHz (r019)  1.17%     8.20      3%      ``clkbuf_leaf_2_clk_split4996``
                                                        at (249.75, 60.75)
``VDD``     1.2 GHz (r020)  1.30%     9.10      3%      ``u_mem_fb0.u_macro_clock_tap4318``
                                                        at (250.074, 112.05)
``VSS``     1.0 GHz (r019)  1.00%     7.01      3%      ``clkbuf_leaf_2_clk_split4996``
                                                        at (249.75, 61.02)
``VSS``     1.2 GHz (r020)  0.95%     6.64      3%      ``clkbuf_2_2_0_clk``
                                                        at (249.804, 86.94)
==========  ==============  ========  ========  ======  ====================================

These figures hold only if the chip gives every copy the same feed. Its bump
array must keep the 43.2 um pitch and 16 um pads over the whole outline, with
the nets in the same chessboard, and every copy must stand at the same offset
from the array, with a bump centre at (8.289, 14.715) um of the block. Since
a pad is wider than one strap pitch of its rail, each pad then covers at least
one strap of its own net. At this offset every ``VDD`` pad covers one strap
and 13 of the 15 ``VSS`` pads cover two, which gives the feed point counts
above. The chip's own drop down to the bumps is not part of the block's 3%
and must be budgeted separately. Drop under switching activity was not
analysed.

6 Resets
========

Each domain has its own active-low reset, listed below. Both are
asynchronous at the port and may come from any source. Each is asserted and
released through a two-flop synchronizer in its own domain.

===========  ========  ===========================  ===============================
Reset        Clock     Resets                       Minimum low time
===========  ========  ===========================  ===============================
``rst_n``    ``clk``   the core, every register     40 ns, with both clocks
                       of the register map          running
``presetn``  ``pclk``  the APB slave and the        40 ns, with both clocks
                       request side of the bridge   running
===========  ========  ===========================  ===============================

The two resets may be asserted and released in any order and at any time,
relative to each other and to traffic. The core enters or leaves reset at the
second or third rising edge of ``clk`` after ``rst_n`` changes. A core reset
alone loses the frame being received and any frame in the engine, and
``fld_valid`` falls within four ``clk`` cycles. Every APB transfer that the
core cannot complete ends with an error, and ``irq`` falls within four
``pclk`` cycles. An APB reset alone abandons a transfer in progress and leaves
frame processing and the core registers untouched. The kernel memory keeps
its content through either reset, apart from a kernel write in progress. The
full rules are given in the Kupari-KKR Interface Specification, section
Resets.

7 Test
======

7.1 Mode settings
-----------------

The two timed modes are listed below. ``test_mode`` and ``scan_en`` are static
and must be tied to 0 in functional operation.

=========  =============  ===========  ==============  ========
Mode       ``test_mode``  ``scan_en``  ``clk``         ``pclk``
=========  =============  ===========  ==============  ========
func       0              0            1.0 or 1.2 GHz  200 MHz
shift      1              1            100 MHz         100 MHz
=========  =============  ===========  ==============  ========

With ``test_mode`` at 1 the reset synchronizers are bypassed, and both resets
must be held inactive while the chains shift. No capture mode is timed in the
views.

7.2 Scan chains
---------------

The chains are stitched again after clock tree synthesis, along the leaves of
the tree. Each chain visits every flop of a leaf before it moves on, and goes
from leaf to leaf in falling order of clock arrival, so that a shift path
between two leaves launches late and captures early. Leaves whose arrivals lie
within 2 ps of each other count as equal. No chain mixes clocks or ends on a
synchronizer's first stage, and the four reset synchronizer flops are off the
chains. The 110 spare flops are off the chains as well, so that a later
change can use one without restitching a chain. The eight chains hold 9,952
scan flops, and in both runs the scan shift check found all of them on a
chain and no spare flop on any. The chains are listed below. Their lengths
are equal in both grades, while the leaves they pass follow each grade's
clock tree.

=======  ========  ===============  ================  ======  ==============  ==============
Chain    Clock     Input            Output            Flops   Leaves,         Leaves,
                                                              1.0 GHz (r019)  1.2 GHz (r020)
=======  ========  ===============  ================  ======  ==============  ==============
0        ``clk``   ``scan_in[0]``   ``scan_out[0]``   1,408   48              56
1        ``clk``   ``scan_in[1]``   ``scan_out[1]``   1,408   52              48
2        ``clk``   ``scan_in[2]``   ``scan_out[2]``   1,408   73              69
3        ``clk``   ``scan_in[3]``   ``scan_out[3]``   1,410   73              81
4        ``clk``   ``scan_in[4]``   ``scan_out[4]``   1,408   72              78
5        ``clk``   ``scan_in[5]``   ``scan_out[5]``   1,410   55              65
6        ``clk``   ``scan_in[6]``   ``scan_out[6]``   1,408   70              74
7        ``pclk``  ``scan_in[7]``   ``scan_out[7]``   92      8               8
=======  ========  ===============  ================  ======  ==============  ==============

The passes from one leaf to another are counted below.

==========================================  ==============  ==============
Figure                                      1.0 GHz (r019)  1.2 GHz (r020)
==========================================  ==============  ==============
``clk`` chains, passes between leaves       436             464
``clk`` chains, passes to a later leaf      180, by 1.7 ps  216, by 1.9 ps
                                            at most         at most
``pclk`` chain, passes between leaves       7               7
``pclk`` chain, passes to a later leaf      3, by 0.4 ps    4, by 0.4 ps
                                            at most         at most
==========================================  ==============  ==============

The scan flops of the kit have only an inverted output, and each one passes
that output to the next, so a bit is inverted once for every flop it passes.

8 Views
=======

8.1 Files
---------

``make views GRADE=1g0`` builds the views of the 1.0 GHz grade and ``make
views GRADE=1g2`` those of the 1.2 GHz grade, each into the view folder of
its grade (``VIEWS``, by default ``build/GRADE/flow/views``). Both grades
give the same files, which are listed below with their sizes in runs r019
and r020.

=====================  ========  ========  ======  ======  =====================================
File                   1.0 GHz   1.2 GHz   Mode    Corner  Content
=====================  ========  ========  ======  ======  =====================================
``kkr.gds``            120.4 MB  119.8 MB  \-      \-      final layout with the kit's cells
``kkr.lef``            32.8 kB   32.8 kB   \-      \-      abstract: outline, pins, obstructions
``kkr.v``              10.5 MB   10.7 MB   \-      \-      flat netlist, fillers left out
``kkr_func_SS.sdc``    93.6 kB   95.0 kB   func    SS      constraints with budgets resolved
``kkr_func_FF.sdc``    93.2 kB   94.2 kB   func    FF      constraints with budgets resolved
``kkr_shift_SS.sdc``   801.5 kB  802.9 kB  shift   SS      constraints with budgets resolved
``kkr_shift_FF.sdc``   801.1 kB  802.1 kB  shift   FF      constraints with budgets resolved
``kkr_func_SS.lib``    518.9 kB  508.6 kB  func    SS      timing model of the block
``kkr_func_FF.lib``    515.5 kB  517.7 kB  func    FF      timing model of the block
``kkr_shift_SS.lib``   519.1 kB  508.9 kB  shift   SS      timing model of the block
``kkr_shift_FF.lib``   515.7 kB  517.9 kB  shift   FF      timing model of the block
``kkr_SS.spef``        106.4 MB  104.8 MB  \-      SS      parasitics of the final layout
``kkr_FF.spef``        106.4 MB  104.8 MB  \-      FF      parasitics of the final layout
=====================  ========  ========  ======  ======  =====================================

The views of one grade must not be mixed with the other's, since the netlist,
the timing models and the parasitics of the grades differ. The functional SDC
views of each grade hold the ``clk`` period of that grade. Each SDC view
belongs to one mode and one corner, and must be read with the kit's Liberty
and the SPEF view of that corner, because its port budgets refer to the
reference register of that corner (section 4.2). Each timing model likewise
serves its mode and corner only.

Each view leaves out what is noted below.

- The GDS holds the SRAMs as black boxes, since the kit has no layout of
  ``fakeram7_256x256``.
- The LEF has no antenna figures, since the kit has no antenna rules.
- The netlist holds the tap cells, which have no logic model, and the spare
  cells.

8.2 Constraints and parasitics
------------------------------

The SPEF views are extracted from the final DEF with the kit's rule file and
via resistances, as sign-off extracts them. The kit has one rule set, so the
SS and FF files are equal. Each SDC view holds every command of its mode with
the port budgets resolved, so it sources no file, and its driving cells name
no library. Times are given in picoseconds.

In shift mode ``scan_en`` is held at 1. The shift SDC views hold it on the SE
pins of the 9,952 scan flops and declare a false path from the port. The SE
pins of the clock gates are left free, because OpenSTA passes no rising edge
through an ``ICGx1`` whose SE is held at 1. A gate with a free SE passes every
clock edge, as it does with SE high. A hold on the port instead leaves the
registers behind the clock gates unclocked, and the view-ports check fails
wherever a register clock pin is left so. With the views as written, all
register clock pins see their clock edge in both modes (10,072 in each run,
the spare flops included), and the shift models time all registers as well.

``make view-ports`` times each port group of the views in OpenSTA, once for
each mode and corner, with the netlist view, the kit's Liberty of the corner,
the SRAM's view, the SPEF view and the committed SDC view. It compares the
worst setup and hold slack of each group with the same figure timed on
sign-off's layout, parasitics and constraints, which it confirms against
sign-off's worst items, and fails at a difference over 1 ps. It then reads
each committed timing model alone and holds every port to this flat timing
(section 4.4). ``make checks`` runs it, and then its bad inputs, on each of
which it must fail: an SDC view with a ``fld_*`` budget 2 ps longer, a shift
view that holds ``scan_en`` on the port, release 1.3's models, a model with
one input that is not its group's worst read 3 ps optimistic, and a reset arc
with the writer's fold put back. Its results in run r031 and the release
runs r032 to r035 are listed below, the same in all four configurations.

==========================================  ==============  ==============
Figure                                      1.0 GHz         1.2 GHz
==========================================  ==============  ==============
Group figures of the SDC views compared     64              64
Worst items of sign-off confirmed           11              11
Port figures of the models compared         2,896           2,896
Figures outside the bounds                  2 (presetn)     2 (presetn)
Bad inputs caught, release runs             5 of 5 in each  5 of 5 in each
==========================================  ==============  ==============

8.3 Timing models
-----------------

Each timing model is written from the SDC view of its mode and corner
without the driving cells, and takes the same reference registers. The model
as written is kept in ``views/written`` of the build, and the committed model
is that file after the edits of section 4.3. The shift models time the scan
ports against the shift budgets.
The models carry no on-chip-variation derate, so the chip's 5% derates must
be applied to the instance. They hold no exception that ends on an inner
register (the bridge's synchronizers and held words). The SRAM has a typical
view only, timed with twice the derate of the cells, so every figure that
rests on it is an estimate. The measured difference of the models to
sign-off is given in section 4.4.

8.4 Committed views and checksums
---------------------------------

The LEF, the timing models and the SDC views of each grade are committed under
``views/GRADE`` by ``make views-commit``, and sign-off's ``rebuilt`` check
compares them with the ones just built. The GDS is written without time stamps
and the SPEF views with a blank date, so that two builds of one layout give
equal files. ``make view-sums`` prints the SHA-256 sums of the GDS, the final
DEF, the netlist and the SPEF views of a grade. The sums of release 1.2 are
given in the Kupari-KKR Engine Release Notes, release 1.2. In the release
runs r021 and r022 the ``rebuilt`` check found the committed views equal to
the ones just built, and a second clean build of the release commit (run
r023) gave the same sums as the release runs for every one of these files.

9 Single-frame capture
======================

9.1 Software
------------

Release 1.3 adds bit 1 of ``CTRL``, ``SINGLE``. With ``SINGLE`` at 1 the
engine clears ``CTRL.ENABLE`` when it admits a frame, so each write of
``ENABLE`` = 1 takes one frame, and software no longer has to stop the
engine between two frames of the camera. The rules are given in the
Kupari-KKR Interface Specification, section 2.5. A kernel sweep runs as
follows.

1. Write the kernel through ``KERNEL``, and ``DARK`` or ``BG`` if they
   change. The configuration lock is open, since ``ENABLE`` is 0 and the
   engine is idle.
2. Write 3 to ``CTRL``, which sets ``SINGLE`` and ``ENABLE``.
3. Wait for ``IRQ_STATUS.DONE``, or poll until ``CTRL`` reads 2 and
   ``STATUS.IDLE`` reads 1. Then clear ``DONE``.
4. Repeat from step 1 with the next kernel.

Note that ``STATUS.IDLE`` also reads 1 while the engine is armed and the
frame has not yet arrived, so a polling loop must see ``ENABLE`` at 0 first.
If ``IRQ_STATUS.ERROR`` is set instead of ``DONE``, the admitted frame failed
a check and used up the write. Software then clears the flag and writes 3 to
``CTRL`` again, with the kernel left as it is. Frames that arrive while the
engine is not armed are dropped and set ``IRQ_STATUS.DROPPED``, so a sweep
can run with that interrupt masked.

``SINGLE`` keeps its value through the sweep. A write to ``CTRL`` loads both
bits, so a write of 1 returns the engine to continuous capture and a write of
0 stops it. A core reset clears ``SINGLE`` with ``ENABLE``.

The ``SINGLE`` register is a spare flop linked into the nearest scan chain
in metal, so in release 1.3 one chain of section 7.2 holds one more flop.

9.2 Views
---------

The change is made in the metal layers of release 1.2's layouts. Sign-off's
frozen check holds its outline, ports and pins to those of sections 2.1 and
2.2, and the other views are new. ``make views CONFIG=kkr_single
GRADE=1g2`` builds the views of the 1.2 GHz change into
``build/1g2/single/views``, with the files of section 8.1. As for the base, the LEF, the timing models and the SDC views
are committed by ``make views-commit CONFIG=kkr_single``, under
``views/single/1g0`` and ``views/single/1g2``, and sign-off's ``rebuilt``
check of ``kkr-single`` and ``kkr-1g2-single`` compares them with the ones
just built. The views of release 1.3 must not be mixed with those of release
1.2, since the netlist, the timing models and the parasitics differ.
