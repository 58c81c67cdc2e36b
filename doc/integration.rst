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

The figures in the tables below were taken from the trial build of commit
ec69c3d, with its views written by the view scripts of commit a752208. They are
to be replaced by the figures of the final sign-off run, and every table names
the run that made its figures.

2 Outline and pins
==================

2.1 Outline
-----------

The outline of the abstract is given below (trial build of commit ec69c3d).
The origin is the lower left corner of the die.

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

2.2 Pins
--------

Each neighbour meets its own interface on the facing edge. The pin groups are
listed below with the centre coordinates of their first and last pins, along
the edge (x on the north and south edges, y on the west edge), from the trial
build of commit ec69c3d.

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

3 Clocks
========

3.1 Entry points and periods
----------------------------

The two clocks are asynchronous to each other and may come from unrelated
sources. Their entry points are listed below (trial build of commit ec69c3d).

=========  ===============  ==============  ===========  ===========
Clock      Pin              Position um     func period  shift period
=========  ===============  ==============  ===========  ===========
``clk``    north, M7        x = 206.288     1.0 ns       10 ns
``pclk``   west, M6         y = 20.048      5.0 ns       10 ns
=========  ===============  ==============  ===========  ===========

The constraints limit the slew on every clock path of the block to 50 ps,
the block's clock pins included, so the chip must deliver each clock with an
edge no slower than that.

3.2 Insertion delay
-------------------

The insertion delay from each clock pin to the registers is given below. The
figures are the clock tree paths of the Liberty models at 50 ps of slew at the
pin, as ``make view-summary`` read them (trial build of commit ec69c3d).

=========  ===========  ===========  ===========  ===========
Clock      SS earliest  SS latest    FF earliest  FF latest
=========  ===========  ===========  ===========  ===========
``clk``    134.8 ps     241.1 ps     97.3 ps      161.1 ps
``pclk``   46.3 ps      55.2 ps      31.1 ps      38.1 ps
=========  ===========  ===========  ===========  ===========

The earliest ``clk`` arrivals are at the six SRAM clock pins, which are hung on
the tree about 50 ps ahead of their bank-port registers to meet the macros'
input hold. The chip's clock tree must take the block's clock pins as sinks
with these insertion delays, so that the block's neighbours are clocked with
the block's registers rather than with its clock pins.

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

Every minimum delay is 0, and every input is driven by a ``BUFx4_ASAP7_75t_R``
in the constraints. In each SDC view the budgets refer to one register's clock
pin, the one nearest the mean arrival at both corners. The timing models and
sign-off take the register nearest the mean at their own corner. These
registers are listed below (trial build of commit ec69c3d).

=========  ====================================  ===============================
Clock      SDC views (both corners)              Models (SS, FF)
=========  ====================================  ===============================
``clk``    ``u_bank_kernel.mem_wdata[14]``       ``u_seq.dup_angle[0]``,
                                                 ``u_bank_kernel.mem_wdata[186]``
``pclk``   ``u_apb.apb_pready``                  ``u_apb.apb_pready`` at both
=========  ====================================  ===============================

4.2 Figures of the timing models
--------------------------------

The worst figure of each port group in the Liberty models is listed below
with its margin against the budget (trial build of commit ec69c3d). It was
read at 50 ps of slew on clock and data pins and at the loads of section 4.1.
Each limit takes the period, the budget and the model's insertion delay at
its less favourable end, so a positive margin means the budget holds with
that much to spare. The chip's own clock uncertainty comes off the margin.

=======  ==========  ===========  ===========  ===========  ===========
Ports    Check       SS worst     SS margin    FF worst     FF margin
=======  ==========  ===========  ===========  ===========  ===========
pix_*    setup       146.6 ps     +262.2 ps    78.1 ps      +410.8 ps
pix_*    hold        64.0 ps      +70.8 ps     51.2 ps      +46.1 ps
fld_*    delay max   413.1 ps     +271.7 ps    228.9 ps     +418.5 ps
fld_*    delay min   352.2 ps     +111.1 ps    203.1 ps     +42.1 ps
apb_*    setup       393.8 ps     +1801.1 ps   187.1 ps     +2024.8 ps
apb_*    hold        4.4 ps       +41.9 ps     9.3 ps       +21.7 ps
apb_*    delay max   285.0 ps     +2011.3 ps   143.2 ps     +2137.9 ps
apb_*    delay min   202.8 ps     +147.7 ps    110.0 ps     +71.9 ps
irq      delay max   237.4 ps     +2059.0 ps   120.9 ps     +2160.2 ps
irq      delay min   228.1 ps     +172.9 ps    116.2 ps     +78.0 ps
=======  ==========  ===========  ===========  ===========  ===========

The models hold no arc for ``test_mode`` and ``scan_en``, which are constant
in the functional mode, nor for ``apb_paddr[1:0]``, which load nothing. The
resets ``rst_n`` and ``presetn`` have setup arcs only, since their paths are
bounded by a maximum delay and have no hold check.

5 Power and supply
==================

5.1 Power
---------

The power of one instance is given below (trial build of commit ec69c3d).
Sign-off's power check simulated the final netlist with its parasitics on
the ``workload`` run of the testbench (seed 1), in the functional mode at the
TT corner, and averaged the power over the whole run of 411.2 us. That run
sends 13 frames at and around the sustained frame period of 38,924 cycles,
some of them at random spacings.

==========================  ==========  ==========================================
Figure                      Value       Note
==========================  ==========  ==========================================
Power per instance, TT      63.81 mW    every pin annotated with activity
SRAMs                       47.68 mW    six macros, from their typical Liberty view
Registers                   8.89 mW
Combinational logic         3.74 mW
Clock network               3.50 mW
Leakage                     0.82 mW     part of the groups above
Eight instances             510.5 mW    eight times the figure per instance
==========================  ==========  ==========================================

The activity comes from a simulation without cell delays, so glitch power is
left out. The SRAMs draw three quarters of the power, and their figure rests
on the macro's own Liberty view alone, so it is an estimate. No power was
computed at SS or FF.

5.2 Supply feed
---------------

The block has one supply pair. Its M9 straps run north to south
over the whole core, and the IR-drop sign-off fed them from an array of
micro-bumps over the block, as listed below.

==========================  ==========================================
Item                        Value
==========================  ==========================================
M9 straps of each rail      1.6 um wide, 10.8 um apart, 37 per rail
First strap centre          ``VDD`` x = 6.760 um, ``VSS`` x = 4.160 um
Bump pitch                  43.2 um in x and y
Bump pad                    16 um square
Bumps over one block        10 columns x 3 rows, 15 ``VDD``, 15 ``VSS``
First bump centre           (6.777, 15.120) um in block coordinates
Nets                        chessboard, ``VDD`` where column plus row
                            is even
Feed points                 150 a rail on the M9 straps under the pads
Drop limit                  3% per rail, for the block alone
==========================  ==========================================

The static drop that sign-off found with this feed, at the power of section
5.1, is given below (trial build of commit ec69c3d).

==========  ==========  ==========  ======  ============================================
Rail        Drop        Drop mV     Limit   Worst point
==========  ==========  ==========  ======  ============================================
``VDD``     1.17%       8.19        3%      ``rebuffer2347`` at (250.236, 112.05)
``VSS``     1.15%       8.08        3%      ``u_mem_fb0.u_macro_clock_tap4539``
                                            at (250.074, 112.32)
==========  ==========  ==========  ======  ============================================

These figures hold only if the chip gives every copy the same feed. Its bump
array must keep the 43.2 um pitch and 16 um pads over the whole outline, with
the nets in the same chessboard, and every copy must stand at the same offset
from the array, with a bump centre at (6.777, 15.120) um of the block. Since
a pad is wider than one strap pitch of its rail, each pad then covers at least
one strap of its own net. The chip's own drop down to the bumps is not part
of the block's 3% and must be budgeted separately. Drop under switching
activity was not analysed.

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
its content through either reset, apart from a kernel write in progress. The full rules are given in the Kupari-KKR
Interface Specification, section Resets.

7 Test
======

7.1 Mode settings
-----------------

The two timed modes are listed below. ``test_mode`` and ``scan_en`` are static
and must be tied to 0 in functional operation.

=========  =============  ===========  ========  ========
Mode       ``test_mode``  ``scan_en``  ``clk``   ``pclk``
=========  =============  ===========  ========  ========
func       0              0            1.0 GHz   200 MHz
shift      1              1            100 MHz   100 MHz
=========  =============  ===========  ========  ========

With ``test_mode`` at 1 the reset synchronizers are bypassed, and both resets
must be held inactive while the chains shift. No capture mode is timed in the
views.

7.2 Scan chains
---------------

The eight chains are listed below (trial build of commit ec69c3d). No chain
mixes clocks or ends on a synchronizer's first stage, and the four reset
synchronizer flops are off the chains.

=======  ========  ===============  ================  ==========
Chain    Clock     Input            Output            Flops
=======  ========  ===============  ================  ==========
0        ``clk``   ``scan_in[0]``   ``scan_out[0]``   1,409
1        ``clk``   ``scan_in[1]``   ``scan_out[1]``   1,409
2        ``clk``   ``scan_in[2]``   ``scan_out[2]``   1,409
3        ``clk``   ``scan_in[3]``   ``scan_out[3]``   1,409
4        ``clk``   ``scan_in[4]``   ``scan_out[4]``   1,408
5        ``clk``   ``scan_in[5]``   ``scan_out[5]``   1,408
6        ``clk``   ``scan_in[6]``   ``scan_out[6]``   1,408
7        ``pclk``  ``scan_in[7]``   ``scan_out[7]``   92
=======  ========  ===============  ================  ==========

The scan flops of the kit have only an inverted output, and each one passes
that output to the next, so a bit is inverted once for every flop it passes.

8 Views
=======

The views that ``make views`` writes into the view folder (``VIEWS``, by
default ``views`` under the build folder) are listed below with their sizes in
the trial build of commit ec69c3d.

=====================  ========  ==========  ========  =====================================
File                   Size      Mode        Corner    Content
=====================  ========  ==========  ========  =====================================
``kkr.gds``            121.6 MB  \-          \-        final layout with the kit's cells
``kkr.lef``            32.6 kB   \-          \-        abstract: outline, pins, obstructions
``kkr.v``              10.4 MB   \-          \-        flat netlist, fillers left out
``kkr_func.sdc``       95.1 kB   func        both      constraints with budgets resolved
``kkr_shift.sdc``      95.1 kB   shift       both      constraints with budgets resolved
``kkr_SS.lib``         493.5 kB  func        SS        timing model of the block
``kkr_FF.lib``         504.3 kB  func        FF        timing model of the block
``kkr_SS.spef``        76.9 MB   \-          SS        parasitics of the final layout
``kkr_FF.spef``        76.9 MB   \-          FF        parasitics of the final layout
=====================  ========  ==========  ========  =====================================

Each view leaves out what is noted below.

- The GDS holds the SRAMs as black boxes, since the kit has no layout of
  ``fakeram7_256x256``.
- The LEF has no antenna figures, since the kit has no antenna rules.
- The netlist holds the tap cells, which have no logic model.
- Each SDC view holds every command of its mode's constraints with the port
  budgets resolved, so it sources no file. The driving cells name no library,
  so that either corner finds its own cell. The budgets refer to the
  register nearest the mean at both corners, where sign-off takes each
  corner's own. Timed from the views in OpenSTA, the ``clk`` reference
  register of the SDC views was clocked 20 ps earlier at SS and 2 ps earlier
  at FF than sign-off's (trial build of commit ec69c3d), so port figures
  timed with the views differ from sign-off's by as much.
- In the shift view, timed in OpenSTA, an ``ICGx1`` whose test enable is held
  at 1 passes no clock edge, so the registers behind the clock gates are
  untimed there, the ``clk`` reference register among them. Sign-off and the
  router's timer time them.
- The timing models cover the functional mode alone, so the scan ports' shift
  timing is in the shift SDC view only. They count no driving cell into their
  arcs and hold no exception that ends on an inner register (the bridge's
  synchronizers and held words). The SRAM has a typical view only, timed with
  twice the derate of the cells, so every figure that rests on it is an
  estimate.
- The SS and FF parasitics come from the kit's one extraction rule set, so
  their net capacitances are equal. Each was written in its own corner's
  session.
