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
release 1.2, section 9 adds what release 1.3 changes, section 10 the
low-power revision of release 1.5, section 11 the compact derivative of
release 1.6, and section 12 release 1.7, which mends the timing of
``STATUS.INTAKE`` and lays out all eight layouts again. Where a figure
differs between the grades, it is given in one column per grade, the 1.0 GHz
figures from sign-off run r019 and the 1.2 GHz figures from sign-off run
r020. Each run built its grade with ``make signoff`` from a clean clone of
commit 95c304a and recorded the result.
Both runs ended in SIGNOFF PASS with 29 checks passed, and the project's
checks passed 11 of 11 in each.

Release 1.2 adds spare cells to both grades (section 2.3). Hold is now
repaired in an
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

A later functional change of a few gates can be made with the spares nearest
the changed logic, in the metal layers alone, as release 1.3 made
single-frame capture on release 1.2's layouts. Such a change leaves the
abstract and the pins as they are, and gives new versions of the other
views. The spare flops are clocked from the ``clk`` tree as ordinary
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

Note that the reset arcs hold at these periods only. They agree with the
bound at the clock's arrival at the block's pin that the SDC view's drive
gives (L: 2.2 ps for ``clk`` and 5.4 ps for ``pclk`` at FF, 4.0 ps and
11.3 ps at SS). A chip that reads the model alone sees the model's figure at
any arrival: it counts the port budget from the reference register's clock,
which reaches that register through the model's pin, and the capture edge
from the same pin, so the arrival cancels. Only the block's own flat timing of the bound
moves with the arrival, since the bound ignores the capture clock's latency
while the budget counts from a register's clock that the arrival delays.
With 50 ps at ``pclk``, where the clock reaches the pin about 11.3 ps
earlier at SS than from the SDC view's drive, the flat figure of
``presetn``'s bound gains those 11.3 ps and the model's figure does not. The
view-ports check judges the reset figures at its second clock drive net of
that change (section 4.4). The input arcs are corrected for the SDC
view's driving cell, ``BUFx4_ASAP7_75t_R``, and hold best for drivers of
that strength.

The worst figure of each port group in the functional models is listed
below with its margin against the budget, as ``make view-summary`` reads
the models alone, in the release runs r036 (1.0 GHz) and r037 (1.2 GHz), at
50 ps of transition on clock and data pins and at the loads of section 4.1.
Each limit takes the period, the budget and the model's insertion delay at
its less favourable end, so a positive margin means that the budget holds
with that much to spare. The chip's own clock uncertainty comes off the
margin. The single-frame change's models (r038, r039) give the same figures
within 0.2 ps at 1.0 GHz and 0.1 ps at 1.2 GHz.

===========  ==========  ===========  ===========  ===========  ===========
Ports        Check       SS worst     SS margin    FF worst     FF margin
===========  ==========  ===========  ===========  ===========  ===========
``pix_*``    setup       90.3 ps      +274.9 ps    27.5 ps      +438.7 ps
``pix_*``    hold        96.9 ps      +82.2 ps     69.5 ps      +45.8 ps
``fld_*``    delay max   447.9 ps     +281.2 ps    238.1 ps     +427.2 ps
``fld_*``    delay min   385.1 ps     +100.2 ps    215.6 ps     +31.7 ps
``apb_*``    setup       514.2 ps     +1680.5 ps   247.0 ps     +1965.3 ps
``apb_*``    hold        -18.1 ps     +64.7 ps     -4.3 ps      +34.9 ps
``apb_*``    delay max   305.0 ps     +1991.6 ps   148.8 ps     +2131.7 ps
``apb_*``    delay min   229.5 ps     +174.2 ps    119.2 ps     +81.6 ps
``irq``      delay max   256.7 ps     +2039.9 ps   124.9 ps     +2155.6 ps
``irq``      delay min   234.8 ps     +179.6 ps    118.1 ps     +80.5 ps
===========  ==========  ===========  ===========  ===========  ===========

The same figures of the 1.2 GHz grade, read in the same way at its period of
833.3 ps:

===========  ==========  ===========  ===========  ===========  ===========
Ports        Check       SS worst     SS margin    FF worst     FF margin
===========  ==========  ===========  ===========  ===========  ===========
``pix_*``    setup       7.6 ps       +186.0 ps    2.6 ps       +292.1 ps
``pix_*``    hold        143.7 ps     +44.4 ps     109.2 ps     +18.8 ps
``fld_*``    delay max   431.4 ps     +139.9 ps    243.7 ps     +267.5 ps
``fld_*``    delay min   338.2 ps     +48.5 ps     210.3 ps     +21.7 ps
``apb_*``    setup       571.8 ps     +1623.0 ps   277.0 ps     +1935.1 ps
``apb_*``    hold        -16.5 ps     +63.1 ps     -3.2 ps      +33.7 ps
``apb_*``    delay max   322.9 ps     +1973.8 ps   155.1 ps     +2125.4 ps
``apb_*``    delay min   235.0 ps     +179.8 ps    121.0 ps     +83.1 ps
``irq``      delay max   256.1 ps     +2040.6 ps   124.7 ps     +2155.9 ps
``irq``      delay min   233.6 ps     +178.4 ps    117.8 ps     +79.9 ps
===========  ==========  ===========  ===========  ===========  ===========

The shift models give the same worst figures as the functional models of
their corner, and are judged against the shift budgets at 10 ns, at which
the setup and maximum delay margins of the scan ports are over 6.6 ns in
both grades. Their hold and minimum delay margins, from the worst pin of
each check, are listed below. The ``scan_in`` hold margins lie 0.8 to
4.2 ps below those of release 1.2's models (runs r021 and r022), by the
driver correction above.

=============  ==========  ========  ==========  ==========  ==========  ==========
Ports          Check       Clock     1.0 GHz SS  1.0 GHz FF  1.2 GHz SS  1.2 GHz FF
=============  ==========  ========  ==========  ==========  ==========  ==========
``scan_in*``   hold        ``clk``   +39.1 ps    +10.0 ps    +18.9 ps    +26.4 ps
``scan_in*``   hold        ``pclk``  +63.2 ps    +32.9 ps    +62.9 ps    +32.7 ps
``scan_out*``  delay min   ``clk``   +91.4 ps    +34.9 ps    +65.1 ps    +25.2 ps
``scan_out*``  delay min   ``pclk``  +131.9 ps   +59.4 ps    +138.0 ps   +62.8 ps
=============  ==========  ========  ==========  ==========  ==========  ==========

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
reads less slack than the flat timing and is pessimistic.

At the second drive the setup figure of each reset, for each data edge, is
judged net of the change in its clock's arrival at the model's pin, for the
reason given in section 4.3: the judged difference is the raw one plus the
model run's early rising arrival of the clock at the pin with the SDC
view's drive less that with 50 ps, which is the reading from which the
arcs' L was made. The flat runs read the same change at the block's pin
(at the clock port net's first load, since the timer puts a driving cell's
delay on the net), and the check fails if the two differ by more than
0.5 ps, or if either can't be read. The bounds are the same; every other
port, and the resets at the SDC view's drive, are judged as they read.

The largest differences of the release runs r036 to r039 are listed below.
The base layout and the single-frame change gave the same figures in each
grade, since they share their port nets.

========================================  =================================  ================================
Figure                                    1.0 GHz, base and change           1.2 GHz, base and change
========================================  =================================  ================================
Most optimistic, SDC view's clock drive   +0.53 ps, ``apb_prdata[18]`` hold  +0.55 ps, ``apb_prdata[7]`` hold
Most pessimistic, SDC view's clock drive  -0.68 ps, ``fld_data[54]`` setup   -0.92 ps, ``scan_out[3]`` hold
Most optimistic, 50 ps, resets aside      +0.28 ps, ``scan_out[5]`` setup    +0.47 ps, ``scan_out[2]`` setup
Most pessimistic, 50 ps, resets aside     -0.61 ps, ``scan_out[4]`` hold     -1.04 ps, ``scan_out[3]`` hold
``rst_n`` setup, SDC view's drive         -0.00 to +0.00 ps                  -0.00 to +0.00 ps
``rst_n`` setup, 50 ps, raw               -4.04 to -2.24 ps                  -4.04 to -2.24 ps
``rst_n`` setup, 50 ps, judged            -0.00 to +0.00 ps                  -0.00 to +0.00 ps
``presetn`` setup, SDC view's drive       -0.01 ps                           -0.01 to -0.00 ps
``presetn`` setup, 50 ps, raw             -11.37 to -5.39 ps                 -11.40 to -5.40 ps
``presetn`` setup, 50 ps, judged          -0.06 to -0.02 ps                  -0.06 to -0.01 ps
========================================  =================================  ================================

The raw figure of ``presetn`` at SS, 11.3 to 11.4 ps pessimistic in both
modes, lies outside the bounds; judged, every reset figure lies within
0.06 ps. The clocks' arrival changes behind the judged figures, model run
and flat run, are listed below (ps, the same in both modes).

=========  ======  ===================  ===================  ===================  ===================
Clock      Corner  1.0 GHz, model       1.0 GHz, flat        1.2 GHz, model       1.2 GHz, flat
=========  ======  ===================  ===================  ===================  ===================
``clk``    SS      +4.04                +4.06                +4.04                +4.06
``clk``    FF      +2.25                +2.26                +2.25                +2.26
``pclk``   SS      +11.31               +11.21               +11.35               +11.26
``pclk``   FF      +5.37                +5.25                +5.39                +5.28
=========  ======  ===================  ===================  ===================  ===================

The two runs agree within 0.12 ps. The model runs compute the driving cell
into the pin's lumped capacitance and the flat runs into the extracted net;
the difference was not traced further. No margin was needed on the arcs.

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
sign-off's worst items within their printed rounding and 0.01 ps, and fails
at a difference over 1 ps. It then reads
each committed timing model alone and holds every port to this flat timing
(section 4.4). ``make checks`` runs it, and then its ten bad inputs, each in
a folder of its own with the good figures, on each of which it must fail for
that input's reason only, on the named port or clock: an SDC view with a
``fld_*`` budget 2 ps longer; a shift view that holds ``scan_en`` on the
port; release 1.3's functional model at SS; a model with one input that is
not its group's worst read 3 ps optimistic; the writer's fold put back on
the ``rst_n`` arcs, counted from the table's first row; that fold on
``presetn``, counted from the SDC view's clock transition at the pin, which
passes at the SDC view's drive and raw at 50 ps and fails judged; ``rst_n``
and ``presetn`` arcs unchanged at the SDC view's clock transition and 3 ps
optimistic at 50 ps, whose raw figures pass and judged figures fail; a model
run that could not read ``pclk``'s arrival at the pin; and a flat run with
``clk``'s arrival moved by 1 ps. Its results in the release runs r036 to
r039 are listed below, the same in all four configurations.

==========================================  ================  ================
Figure                                      1.0 GHz           1.2 GHz
==========================================  ================  ================
Group figures of the SDC views compared     64                64
Worst items of sign-off confirmed           11                11
Port figures of the models compared         2,888             2,888
Reset figures judged at 50 ps               16                16
Figures outside the bounds                  0                 0
Bad inputs caught, release runs             10 of 10 in each  10 of 10 in each
==========================================  ================  ================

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

In release 1.3 the ``SINGLE`` register was a spare flop linked into the
nearest scan chain in metal, so one chain of section 7.2 held one more flop.
Since release 1.7 the change is laid out whole and the flow stitches its
chains (section 12).

9.2 Views
---------

Since release 1.7 the change is a layout of its own in the base's floorplan,
and its LEF is byte-identical to the base's. Sign-off's frozen check holds
its outline, ports, pins and pin order to the base's final DEF, and the
other views are its own. ``make views CONFIG=kkr_single
GRADE=1g2`` builds the views of the 1.2 GHz change into
``build/1g2/single/views``, with the files of section 8.1. As for the base, the LEF, the timing models and the SDC views
are committed by ``make views-commit CONFIG=kkr_single``, under
``views/single/1g0`` and ``views/single/1g2``, and sign-off's ``rebuilt``
check of ``kkr-single`` and ``kkr-1g2-single`` compares them with the ones
just built. The views of release 1.3 must not be mixed with those of release
1.2, since the netlist, the timing models and the parasitics differ.

10 Low-power revision
=====================

10.1 Drop-in
------------

Release 1.5 adds the low-power revision of both grades, a new RTL with its
own layout that gates each SRAM macro's clock and the frame and intake bank
ports at their access rate (Kupari-KKR Design Specification, section 15).
It includes single-frame capture (section 9), so ``CTRL.SINGLE`` and the
software of section 9.1 hold unchanged, and it has no other effect on the
function or on the cycles at the ports.

The revision is a drop-in for the base of its grade. Its die, pins, pin
order, macro row and power grid are the base's, which sign-off's frozen
check holds against the base's final DEF (ports, pins, pin order and
outline). Its LEF is byte-identical to the base's of the same grade, so the
abstract of section 2 and the pin table stand as they are. Its netlist,
parasitics, timing models and SDC views are its own, and must not be mixed
with those of the base or of the change. ``make views CONFIG=kkr_lowpower
GRADE=1g2`` builds the 1.2 GHz revision's views into
``build/1g2/lowpower/views``, and the LEF, models and SDC views are
committed under ``views/lowpower/1g0`` and ``views/lowpower/1g2``, where
sign-off's ``rebuilt`` check compares them.

Each macro's clock pin is now driven through the macro's own clock gate and
a tap buffer beside it, so its insertion delay at SS includes the gate's.
The tree still aims each macro 50 ps ahead of the mean of its bank-port
registers. In the release runs the leads at SS were 27.8 to 51.9 ps at
1.0 GHz and 38.7 to 82.5 ps at 1.2 GHz (``make lowpower-gates`` on r049 and
r048). The chip sees only the block's clock pins. The insertion delays that the
revision's functional models give at 50 ps of slew at the pin are listed
below, as ``flow/view_summary.py``, the recipe of ``make view-summary``,
read them from the release runs' views (``runs/r049_view_summary.txt`` and
``runs/r048_view_summary.txt``), against the base's of section 3.2.

=========  ======  ====================  ====================
Clock      Corner  1.0 GHz (r049)        1.2 GHz (r048)
=========  ======  ====================  ====================
``clk``    SS      187.6 to 295.4 ps     177.9 to 292.3 ps
``clk``    FF      116.5 to 193.4 ps     111.8 to 192.2 ps
``pclk``   SS      48.2 to 58.2 ps       46.5 to 55.7 ps
=========  ======  ====================  ====================

10.2 Power
----------

The power of one instance on the workload of section 5.1 is listed below,
for the change of release 1.3 (release runs r052 and r053, whose layouts
carry release 1.3's sums) and for the revision (release runs r049 and r048).
The
rows come from ``flow/power_table.py`` (``make power-table
CONFIG=kkr_lowpower``), which reads both sign-off runs. The macro clock-pin
row is each macro's clock transitions in sign-off's power window times the
1.345 pJ that its Liberty view charges on each edge. The other rows split
sign-off's ``power/instances.tsv`` by cell and name, and the 5 mW that
sign-off adds to each macro is a row of its own.

==================================  ============  ============  ============  ============
Group                               change 1.0    revision 1.0  change 1.2    revision 1.2
==================================  ============  ============  ============  ============
Macro clock pins                    16.140 mW     2.025 mW      19.353 mW     2.398 mW
Macros' other pins and leakage      1.523 mW      1.037 mW      1.700 mW      1.078 mW
Sign-off's 5 mW per macro           30.000 mW     30.000 mW     30.000 mW     30.000 mW
Bank-port registers                 3.372 mW      1.080 mW      4.043 mW      1.260 mW
Other registers                     5.737 mW      5.862 mW      7.329 mW      6.870 mW
Clock network, with the gates       4.053 mW      3.010 mW      4.913 mW      3.828 mW
Combinational logic                 3.711 mW      3.584 mW      4.706 mW      4.329 mW
Standard-cell leakage               0.093 mW      0.128 mW      0.182 mW      0.140 mW
Total                               64.629 mW     46.726 mW     72.225 mW     49.905 mW
Eight instances                     517.0 mW      373.8 mW      577.8 mW      399.2 mW
==================================  ============  ============  ============  ============

The revision draws 27.7% less than the change at 1.0 GHz and 30.9% less at
1.2 GHz. The macros' clock edges on the workload are listed below, counted
as transitions, two to a cycle.

==============  ==================  ==================
Macro           1.0 GHz, edges/us   1.2 GHz, edges/us
==============  ==================  ==================
Change, each    2,000.0             2,398.1
u_mem_kernel    50.0                59.3
u_mem_fa0       358.8               425.0
u_mem_fa1       358.8               425.0
u_mem_fb0       358.8               425.0
u_mem_fb1       358.8               425.0
u_mem_intake    20.1                23.9
==============  ==================  ==================

Each frame macro is thus clocked in 17.9% of the cycles at 1.0 GHz and 17.7%
at 1.2 GHz, and the intake and kernel macros in 1.0% and 2.5%. The saving by item of the revision is
listed below. The first item is the macros' rows with the macro gates and
taps, the second the bank-port registers with the bank gates and the tree
below them, and the third the rest, which holds the free tree's change and
the differences of placement and repair.

===================================  ==================  ==================
Item                                 1.0 GHz             1.2 GHz
===================================  ==================  ==================
Macro clock gates                    14.690 mW (82.1%)   17.695 mW (79.3%)
Gated bank ports                     1.933 mW (10.8%)    2.320 mW (10.4%)
Rest                                 1.279 mW (7.1%)     2.306 mW (10.3%)
Total saving                         17.903 mW           22.321 mW
===================================  ==================  ==================

The figures rest on the macro's typical Liberty view and on sign-off's fixed
5 mW a macro, and are estimates. The IR-drop check takes the same power.


11 Compact derivative
=====================

11.1 Not a drop-in
------------------

Release 1.6 adds the compact derivative of both grades, the low-power
revision laid out again in a die of the base's height and 80% of its area
for a chip with narrower channel columns (Kupari-KKR Engine Design
Specification, section 16). Its netlist is the revision's of the same grade,
so the function, the registers, the cycles at the ports, ``CTRL.SINGLE``
and the software of section 9.1 are the revision's.

The derivative is not a drop-in for the base or the revision. It has its
own abstract, its own pin positions on the north and south edges and its
own supply straps; it keeps the same ports on the same edges in the same
order along each edge, which sign-off's frozen check holds against the
revision's final DEF of the grade. Its views are its own and must not be
mixed with those of the other layouts. ``make views CONFIG=kkr_compact
GRADE=1g2`` builds the 1.2 GHz views into ``build/1g2/compact/views``, and
the LEF, models and SDC views are committed under ``views/compact/1g0`` and
``views/compact/1g2``, where sign-off's ``rebuilt`` check compares them. The
two grades' LEFs are byte-identical.

==================  ====================  =========================================
Item                Value                 Note
==================  ====================  =========================================
Size                324.270 x 115.830 um  the derivative's die, 37,560.2 um2
Class               ``BLOCK``             every copy placed in R0
Signal pins         188                   M4 to M7, on the die edge
Supply pins         ``VDD``, ``VSS``      30 M9 straps a rail, 10.8 um apart
Obstructions        M1 to M9              the whole outline, implant layers too
==================  ====================  =========================================

11.2 Pins
---------

The pin groups are listed below with the centre coordinates of their first
and last pins along the edge, as the derivative's LEF gives them. The west
edge is the base's (section 2.2), pin for pin. Each group on the north and
south edges keeps the base's layers, pitch and span and stands over the
channel that it feeds.

==========================================  ======  ==========  ========  ========
Pins                                        Edge    Layers      From um   To um
==========================================  ======  ==========  ========  ========
``rst_n``                                   north   M5          159.228   159.228
``clk``                                     north   M7          166.160   166.160
``pix_data[11:0]``, ``pix_sof``,            north   M5, M7      274.448   275.792
``pix_sol``, ``pix_valid``
``fld_valid``, ``fld_sol``, ``fld_sof``,    south   M5, M7      155.024   170.192
``fld_data[63:0]``
west pins, as in section 2.2                west    M4, M6        2.172    27.920
==========================================  ======  ==========  ========  ========

11.3 Clocks and timing
----------------------

The tree still aims each macro 50 ps ahead of the mean of its bank-port
registers, through the macro's own gate and tap as in the revision. The
insertion delays that the derivative's functional models give at 50 ps of
slew at the pin are listed below, as ``make view-summary CONFIG=kkr_compact``
read them from the views of runs r059 and r060 (``runs/r059_view_summary.txt``
and ``runs/r060_view_summary.txt``), against the revision's of section 10.1:
at SS the low end of the insertion rises by 8.4 ps at 1.0 GHz and 0.2 ps
at 1.2 GHz, and its high end falls by 4.4 and 26.8 ps. The worst
slack that sign-off found is listed below against the revision's release
runs.

===================  ======  ==============  ==============  ==============  ==============
Check                Corner  revision 1.0    derivative 1.0  revision 1.2    derivative 1.2
===================  ======  ==============  ==============  ==============  ==============
Setup                SS      +143.1 ps       +149.1 ps       +94.3 ps        +101.7 ps
Hold, both modes     FF      +7.9 ps         +8.1 ps         +7.7 ps         +7.9 ps
Port-register skew   SS      25.8 ps         24.4 ps         27.1 ps         15.7 ps
===================  ======  ==============  ==============  ==============  ==============

=========  ======  ====================  ====================
Clock      Corner  1.0 GHz (r059)        1.2 GHz (r060)
=========  ======  ====================  ====================
``clk``    SS      196.0 to 291.0 ps     178.1 to 265.5 ps
``clk``    FF      120.6 to 187.3 ps     110.9 to 173.0 ps
``pclk``   SS      42.6 to 50.9 ps       42.8 to 51.1 ps
=========  ======  ====================  ====================

The port budgets and constraints are those of section 4; the SDC views are
the derivative's own.

11.4 Supply feed
----------------

The grid has the base's straps and pitches over the narrower die. The
IR-drop sign-off fed it from the same bump array as the base's, laid centred
on the derivative's die, as listed below.

==========================  ==========================================
Item                        Value
==========================  ==========================================
M9 straps of each rail      1.6 um wide, 10.8 um apart, 30 per rail
Bump pitch and pad          43.2 um, 16 um square, as the base's
Bumps over one block        8 columns x 3 rows, 12 ``VDD``, 12 ``VSS``
First bump centre           (10.935, 14.715) um in block coordinates
Feed points                 240 ``VDD`` and 240 ``VSS`` on M9
==========================  ==========================================

The chip's bump array for the derivative's copies must keep the pitch, the
pads and the chessboard of nets, with a bump centre at (10.935, 14.715) um
of each copy; the IR-drop figures of section 11.5 hold for that feed only.

11.5 Power and IR drop
----------------------

The power of one instance on the workload of section 5.1 is listed below
against the revision's release runs r049 and r048, as ``make power-table
CONFIG=kkr_compact POWER_BEFORE=...`` gave it with the revision's sign-off
run as its first column (``runs/r059_power_table.txt`` and
``runs/r060_power_table.txt``).

==================================  ============  ==============  ============  ==============
Group                               revision 1.0  derivative 1.0  revision 1.2  derivative 1.2
==================================  ============  ==============  ============  ==============
Macro clock pins                    2.025 mW      2.025 mW        2.398 mW      2.398 mW
Macros' other pins and leakage      1.037 mW      0.997 mW        1.078 mW      1.030 mW
Sign-off's 5 mW per macro           30.000 mW     30.000 mW       30.000 mW     30.000 mW
Bank-port registers                 1.080 mW      1.026 mW        1.260 mW      1.245 mW
Other registers, spares included    5.862 mW      6.026 mW        6.870 mW      7.245 mW
Clock network, with the gates       3.010 mW      3.111 mW        3.828 mW      3.758 mW
Combinational logic                 3.584 mW      3.774 mW        4.329 mW      4.668 mW
Standard-cell leakage               0.128 mW      0.155 mW        0.140 mW      0.190 mW
Total                               46.726 mW     47.113 mW       49.905 mW     50.533 mW
Eight instances                     373.8 mW      376.9 mW        399.2 mW      404.3 mW
==================================  ============  ==============  ============  ==============

The derivative draws 0.39 mW (0.8%) more than the revision at 1.0 GHz and
0.63 mW (1.3%) more at 1.2 GHz, within its goals of 53.0 and 59.0 mW. The
macros' clock edges are the revision's. The rise lies in the registers,
the logic and the leakage: the derivative has 926 and 1,043 more cells
(52,841 and 54,672 placed) and 832 and 927 more hold buffers, of which 382
and 421 stand in chains into the data inputs of one macro (``u_mem_fa0`` at
1.0 GHz, ``u_mem_fb1`` at 1.2 GHz), whose clock tap hangs on a nearer tree
net with a smaller lead (specification, section 16.8). Its shorter wires
carry 3.3% and 4.3% less capacitance.

The static drop that sign-off found with the feed of section 11.4 is listed
below.

==========  ==============  ==============  ==============  ==============
Rail        revision 1.0    derivative 1.0  revision 1.2    derivative 1.2
==========  ==============  ==============  ==============  ==============
worst       0.77%           0.72%           1.05%           1.04%
==========  ==============  ==============  ==============  ==============

The figures rest on the macro's typical Liberty view and on sign-off's fixed
5 mW a macro, and are estimates.

12 Release 1.7
==============

12.1 STATUS timing
------------------

Release 1.7 changes what software reads in ``STATUS``, and nothing else at
the ports. ``STATUS.INTAKE`` rises at the edge that admits a frame and falls
at the edge that commits or drops it, and ``ENGINE`` rises at the
commitment, so a lone frame reads ``INTAKE`` alone (0x2) through the cycle
after edge 4,095 and ``ENGINE`` alone (0x4) from the cycle after edge 4,096,
and never both together. Before, it read ``IDLE`` in the cycle after its
admitting edge and 0x6 in the cycle after its committing edge. A driver that
polls ``STATUS`` to tell intake from processing can therefore take 0x6 as
two frames in the block, one in intake and one in the passes. With
``ENABLE`` at 0, as single-frame capture leaves it, the configuration lock
opens one cycle earlier after a frame dropped as faulty.

12.2 Layouts and views
----------------------

The mend is in the RTL, so every layout of both grades is new, from
synthesis on, with the flow of commit 59f4439, and the single-frame change
is laid out whole like the revision. The abstracts of the base, the change
and the revision are byte-identical to one another and to the base's of
earlier releases, and the derivative's equals its own of release 1.6, so the
pin tables of sections 2.2 and 11.2 stand. The netlists, the parasitics, the
timing models and the SDC views are new and must not be mixed with those of
earlier releases. The chains of section 7.2 are restitched in each layout.

In the 1.2 GHz base, the ECO stage moved the clocks of two port registers
of the intake pipeline (``u_intake.position_1[2]`` and ``position_6[6]``)
onto other nets of their gate's subtree, nearer the mean arrival, since the
clock tree stage's long-net splits had left them two buffers late (run
r075). The port-register skew, which the port budgets of section 4 rest
on, reads 15.7 ps there against its 41.7 ps bound (run r076). The other
seven layouts are unchanged by that step.

12.3 Figures
------------

The figures that sign-off and the project's checks gave on the layouts of
release 1.7 are listed below (runs r068 to r078). They take the place of
the figures of sections 1 to 11 for these layouts, which stay those of the
runs that they name.

=======================  ============  ============  ============  ==============
Figure                   base 1.0      change 1.0    revision 1.0  derivative 1.0
                         (r068)        (r069)        (r070)        (r071)
=======================  ============  ============  ============  ==============
Setup at SS              +133.7 ps     +116.8 ps     +135.7 ps     +129.2 ps
Hold at FF, both modes   +7.8 ps       +7.8 ps       +8.1 ps       +7.7 ps
Port-register skew       23.3 ps       15.6 ps       44.3 ps       13.7 ps
Clock insertion at SS    236.3 ps      222.0 ps      250.5 ps      258.3 ps
Clock skew at SS         33.5 ps       31.3 ps       59.0 ps       29.5 ps
Clock tree slew          41.7 ps       42.1 ps       44.4 ps       42.9 ps
Stage spread             146.2 ps      156.2 ps      152.8 ps      143.2 ps
SLVT share               4.62%         4.20%         4.09%         4.63%
Placed cells             54,735        54,901        53,020        52,995
Farthest cell to spares  14.86 um      15.01 um      15.08 um      16.03 um
Routed wire length       535,831 um    556,018 um    524,712 um    492,528 um
Static IR drop, worst    1.13%         1.12%         0.73%         0.77%
Power on the workload    64.52 mW      64.68 mW      46.65 mW      46.46 mW
Mutants caught           29/30, 18/20  29/30, 18/20  27/30, 18/20  27/30, 18/20
=======================  ============  ============  ============  ==============

=======================  ============  ============  ============  ==============
Figure                   base 1.2      change 1.2    revision 1.2  derivative 1.2
                         (r076)        (r077)        (r074)        (r078)
=======================  ============  ============  ============  ==============
Setup at SS              +98.3 ps      +89.4 ps      +101.5 ps     +97.3 ps
Hold at FF, both modes   +8.0 ps       +7.9 ps       +7.9 ps       +7.8 ps
Port-register skew       15.7 ps       22.2 ps       29.3 ps       15.5 ps
Clock insertion at SS    231.1 ps      253.0 ps      269.1 ps      266.9 ps
Clock skew at SS         58.3 ps       33.9 ps       52.0 ps       30.1 ps
Clock tree slew          42.7 ps       40.7 ps       43.5 ps       45.2 ps
Stage spread             124.2 ps      99.6 ps       136.6 ps      145.3 ps
SLVT share               5.81%         5.14%         6.01%         6.70%
Placed cells             56,178        57,720        54,861        54,222
Farthest cell to spares  15.04 um      15.01 um      15.12 um      16.29 um
Routed wire length       544,797 um    545,776 um    545,066 um    502,850 um
Static IR drop, worst    1.24%         1.30%         1.06%         0.95%
Power on the workload    72.39 mW      71.73 mW      50.57 mW      50.39 mW
Mutants caught           29/30, 18/20  29/30, 18/20  27/30, 18/20  27/30, 18/20
=======================  ============  ============  ============  ==============

Power and IR drop rest on the macro's typical Liberty view and on
sign-off's fixed 5 mW a macro, and are estimates.

