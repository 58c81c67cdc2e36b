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
1.0 GHz (release 1.0) or 1.2 GHz. Both have the same outline, pins, macro row
and power grid, so either grade fits the same place in the chip. Where a
figure differs between the grades, the notes give it in one column per grade,
the 1.0 GHz figures from sign-off run r009 (commit c25fb9c) and the 1.2 GHz
figures from sign-off run r013 (commit 290eb4a). Both runs passed. The flow
now builds the clock trees of both grades without the tree builder's
non-default rule, so a 1.0 GHz layout built today differs from release 1.0's.
The 1.0 GHz figures below stay release 1.0's. The release run of release
1.1 (run r015) rebuilt that grade with +86.2 ps of setup and +5.3 ps of hold
slack, and its figures are listed in the release notes (Kupari-KKR Engine
Release Notes, section Targets of release 1.1).

2 Outline and pins
==================

2.1 Outline
-----------

The outline of the abstract is given below (run r009, commit c25fb9c). The
1.2 GHz grade has the same abstract. The origin is the lower left corner of
the die.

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
release 1.0's. It passed on the LEF of each grade, for the 1.2 GHz grade in
run r013.

2.2 Pins
--------

Each neighbour meets its own interface on the facing edge. The pin groups are
listed below with the centre coordinates of their first and last pins, along
the edge (x on the north and south edges, y on the west edge), from run r009,
commit c25fb9c. The 1.2 GHz grade has the same pins.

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
paths of the Liberty models at 50 ps of slew at the pin, as ``make
view-summary`` read them from the views of each run.

=========  ======  ====================  ====================
Clock      Corner  1.0 GHz (r009)        1.2 GHz (r013)
=========  ======  ====================  ====================
``clk``    SS      188.8 to 268.9 ps     163.9 to 246.6 ps
``clk``    FF      122.7 to 174.0 ps     110.2 to 157.6 ps
``pclk``   SS      45.8 to 54.3 ps       46.6 to 54.9 ps
``pclk``   FF      30.1 to 36.9 ps       30.3 to 37.5 ps
=========  ======  ====================  ====================

The earliest ``clk`` arrivals are at the six SRAM clock pins, which are hung on
the tree ahead of their bank-port registers to meet the macros' input hold.
The tree aims at a lead of 50 ps. After clock tree synthesis the six macros
were clocked 29 to 45 ps ahead of the mean of their bank-port registers in
run r009, and 30 to 51 ps ahead in run r013. The chip's clock tree must take
the block's clock pins as sinks with the insertion delays of the grade it
places, so that the block's neighbours are clocked with the block's registers
rather than with its clock pins.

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
are 300 ps at 1.0 GHz and 250.0 ps at 1.2 GHz.

Every minimum delay is 0, and every input is driven by a ``BUFx4_ASAP7_75t_R``
in the constraints. In each SDC view the budgets refer to one register's clock
pin, the one nearest the mean arrival at both corners. The timing models and
sign-off take the register nearest the mean at their own corner. These
registers are listed below.

=========  =========  =========  ========================================  ===================================
Clock      Timing     Grade      SS                                        FF
=========  =========  =========  ========================================  ===================================
``clk``    SDC views  1.0 GHz    ``u_intake.background[12][6]``            ``u_intake.background[12][6]``
``clk``    SDC views  1.2 GHz    ``u_lane[1].s7_a_im[5]``                  ``u_lane[1].s7_a_im[5]``
``clk``    models     1.0 GHz    ``u_lane[1].u_cexp_a.out_cos_im[11]``     ``u_fmt.fld_data[11]``
``clk``    models     1.2 GHz    ``u_lane[1].out_a_re[10]``                ``u_intake.position_2[9]``
``clk``    sign-off   1.0 GHz    ``u_lane[0].out_b_im[7]``                 ``u_bank_intake.mem_wdata[65]``
``clk``    sign-off   1.2 GHz    ``u_intake.half_row[20][1]``              ``u_bank_fb0.rdata[105]``
``pclk``   SDC views  1.0 GHz    ``u_apb.apb_prdata[0]``                   ``u_apb.apb_prdata[0]``
``pclk``   SDC views  1.2 GHz    ``u_apb.apb_prdata[13]``                  ``u_apb.apb_prdata[13]``
``pclk``   models     1.0 GHz    ``u_apb.apb_prdata[0]``                   ``u_apb.apb_prdata[0]``
``pclk``   models     1.2 GHz    ``u_apb.apb_prdata[13]``                  ``u_apb.apb_prdata[13]``
``pclk``   sign-off   1.0 GHz    ``u_apb.u_sync_acknowledge.stage1``       ``u_apb.held_wdata[0]``
``pclk``   sign-off   1.2 GHz    ``u_apb.held_wdata[20]``                  ``u_apb.held_wdata[15]``
=========  =========  =========  ========================================  ===================================

The 1.0 GHz registers come from run r009 and the 1.2 GHz registers from run
r013. Sign-off also measured how far the clock of each register on a port
path lies from the mean arrival, against a limit of 5% of the clock's period
(50.0 ps on ``clk`` at 1.0 GHz, 41.7 ps at 1.2 GHz, and 250 ps on ``pclk``).
The mean arrival and the largest distance, the port-register skew, are given
below.

=========  ======  ==============  ==============  ==============  ==============
Clock      Corner  Mean, 1.0 GHz   Skew, 1.0 GHz   Mean, 1.2 GHz   Skew, 1.2 GHz
                   (r009)          (r009)          (r013)          (r013)
=========  ======  ==============  ==============  ==============  ==============
``clk``    SS      233.5 ps        7.6 ps          222.1 ps        15.7 ps
``clk``    FF      149.0 ps        14.1 ps         141.0 ps        6.5 ps
``pclk``   SS      56.7 ps         0.8 ps          57.3 ps         0.5 ps
``pclk``   FF      33.9 ps         0.7 ps          34.3 ps         0.7 ps
=========  ======  ==============  ==============  ==============  ==============

4.2 Figures of the timing models
--------------------------------

The worst figure of each port group in the Liberty models of the 1.0 GHz
grade is listed below with its margin against the budget (run r009, commit
c25fb9c). It was read at 50 ps of slew on clock and data pins and at the
loads of section 4.1. Each limit takes the period, the budget and the model's
insertion delay at its less favourable end, so a positive margin means the
budget holds with that much to spare. The chip's own clock uncertainty comes
off the margin.

=======  ==========  ===========  ===========  ===========  ===========
Ports    Check       SS worst     SS margin    FF worst     FF margin
=======  ==========  ===========  ===========  ===========  ===========
pix_*    setup       133.5 ps     +247.7 ps    48.3 ps      +427.7 ps
pix_*    hold        112.3 ps     +76.5 ps     84.1 ps      +38.6 ps
fld_*    delay max   452.1 ps     +286.7 ps    242.2 ps     +430.5 ps
fld_*    delay min   382.0 ps     +113.2 ps    219.4 ps     +45.4 ps
apb_*    setup       495.8 ps     +1699.9 ps   238.6 ps     +1974.5 ps
apb_*    hold        1.5 ps       +44.3 ps     4.4 ps       +25.7 ps
apb_*    delay max   654.0 ps     +1641.8 ps   261.6 ps     +2018.5 ps
apb_*    delay min   203.1 ps     +148.8 ps    108.6 ps     +71.7 ps
irq      delay max   238.3 ps     +2057.5 ps   119.5 ps     +2160.5 ps
irq      delay min   228.6 ps     +174.3 ps    115.2 ps     +78.2 ps
=======  ==========  ===========  ===========  ===========  ===========

The same figures of the 1.2 GHz grade, read in the same way at its period of
833.3 ps, are listed below (run r013, commit 290eb4a).

=======  ==========  ===========  ===========  ===========  ===========
Ports    Check       SS worst     SS margin    FF worst     FF margin
=======  ==========  ===========  ===========  ===========  ===========
pix_*    setup       41.0 ps      +195.7 ps    3.9 ps       +321.8 ps
pix_*    hold        137.9 ps     +26.0 ps     88.0 ps      +22.3 ps
fld_*    delay max   406.3 ps     +141.0 ps    228.8 ps     +264.7 ps
fld_*    delay min   319.5 ps     +73.0 ps     198.1 ps     +40.6 ps
apb_*    setup       579.7 ps     +1615.4 ps   279.6 ps     +1932.8 ps
apb_*    hold        -16.9 ps     +63.4 ps     -3.3 ps      +33.7 ps
apb_*    delay max   306.0 ps     +1990.6 ps   149.6 ps     +2130.7 ps
apb_*    delay min   236.9 ps     +182.0 ps    121.1 ps     +83.5 ps
irq      delay max   252.3 ps     +2044.3 ps   122.9 ps     +2157.5 ps
irq      delay min   229.3 ps     +174.4 ps    116.0 ps     +78.5 ps
=======  ==========  ===========  ===========  ===========  ===========

The ``fld_*`` margins shrink most at 1.2 GHz, since the field budget of
450 ps is absolute while the period is 166.7 ps shorter.

In both grades the models hold no arc for ``test_mode`` and ``scan_en``,
which are constant in the functional mode, nor for ``apb_paddr[1:0]``, which
load nothing. The resets ``rst_n`` and ``presetn`` have setup arcs only,
since their paths are bounded by a maximum delay and have no hold check.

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
Figure                      1.0 GHz (r009)  1.2 GHz (r013)
==========================  ==============  ==============
Power per instance, TT      64.27 mW        71.85 mW
SRAMs, six macros           47.67 mW        51.04 mW
Registers                   8.96 mW         11.16 mW
Combinational logic         3.76 mW         4.93 mW
Clock network               3.88 mW         4.73 mW
Leakage, within the above   0.87 mW         0.95 mW
Eight instances             514.2 mW        574.8 mW
==========================  ==============  ==============

Every pin was annotated with activity in both runs. The activity comes from
a simulation without cell delays, so glitch power is left out. The SRAM
figure is the power of each macro's typical Liberty view plus the
specification's 5 mW per accessed macro, which sign-off adds to every macro
instance. Each macro thus takes 7.82 to 8.11 mW at 1.0 GHz and 8.36 to
8.70 mW at 1.2 GHz. The SRAMs draw 74% of the power at 1.0 GHz and 71% at
1.2 GHz, and their figure is an estimate. No power was computed at SS or FF.

5.2 Supply feed
---------------

The block has one supply pair, with the same grid in both grades. Its M9
straps run north to south over the whole core, and the IR-drop sign-off fed
them from an array of micro-bumps over the block, as listed below (runs r009
and r013).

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
5.1, 64.27 mW in all at 1.0 GHz and 71.85 mW at 1.2 GHz. Its macro currents
therefore include the specification's 5 mW per accessed macro on top of the
Liberty power, as the SRAM figure of section 5.1 does.

==========  ==============  ========  ========  ======  ====================================
Rail        Grade           Drop      Drop mV   Limit   Worst point
==========  ==============  ========  ========  ======  ====================================
``VDD``     1.0 GHz (r009)  1.06%     7.40      3%      ``u_mem_fb0.u_macro_clock_tap5008``
                                                        at (250.074, 112.05)
``VDD``     1.2 GHz (r013)  1.29%     9.06      3%      ``u_mem_fb0.u_macro_clock_tap4315``
                                                        at (250.074, 112.05)
``VSS``     1.0 GHz (r009)  0.81%     5.68      3%      ``u_mem_fb0.u_macro_clock_tap5008``
                                                        at (250.074, 111.78)
``VSS``     1.2 GHz (r013)  1.01%     7.07      3%      ``clkbuf_3_4_0_clk``
                                                        at (250.236, 61.56)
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
chains. The eight chains are listed below. Their lengths are equal in both
grades, while the leaves they pass follow each grade's clock tree.

=======  ========  ===============  ================  ======  ==============  ==============
Chain    Clock     Input            Output            Flops   Leaves,         Leaves,
                                                              1.0 GHz (r009)  1.2 GHz (r013)
=======  ========  ===============  ================  ======  ==============  ==============
0        ``clk``   ``scan_in[0]``   ``scan_out[0]``   1,408   45              44
1        ``clk``   ``scan_in[1]``   ``scan_out[1]``   1,408   46              42
2        ``clk``   ``scan_in[2]``   ``scan_out[2]``   1,408   74              58
3        ``clk``   ``scan_in[3]``   ``scan_out[3]``   1,410   74              54
4        ``clk``   ``scan_in[4]``   ``scan_out[4]``   1,408   80              56
5        ``clk``   ``scan_in[5]``   ``scan_out[5]``   1,410   71              49
6        ``clk``   ``scan_in[6]``   ``scan_out[6]``   1,408   55              57
7        ``pclk``  ``scan_in[7]``   ``scan_out[7]``   92      7               8
=======  ========  ===============  ================  ======  ==============  ==============

The passes from one leaf to another are counted below.

==========================================  ==============  ==============
Figure                                      1.0 GHz (r009)  1.2 GHz (r013)
==========================================  ==============  ==============
``clk`` chains, passes between leaves       438             353
``clk`` chains, passes to a later leaf      198, by 2.0 ps  165, by 1.9 ps
                                            at most         at most
``pclk`` chain, passes between leaves       6               7
``pclk`` chain, passes to a later leaf      4, by 0.5 ps    4, by 0.4 ps
                                            at most         at most
==========================================  ==============  ==============

The scan flops of the kit have only an inverted output, and each one passes
that output to the next, so a bit is inverted once for every flop it passes.

8 Views
=======

``make views GRADE=1g0`` builds the views of the 1.0 GHz grade and ``make
views GRADE=1g2`` those of the 1.2 GHz grade, each into the view folder of
its grade (``VIEWS``, by default ``build/GRADE/flow/views``). Both grades
give the same files, which are listed below with their sizes in runs r009
and r013.

=====================  ========  ========  ======  ======  =====================================
File                   1.0 GHz   1.2 GHz   Mode    Corner  Content
=====================  ========  ========  ======  ======  =====================================
``kkr.gds``            119.0 MB  119.8 MB  \-      \-      final layout with the kit's cells
``kkr.lef``            32.6 kB   32.6 kB   \-      \-      abstract: outline, pins, obstructions
``kkr.v``              10.3 MB   10.6 MB   \-      \-      flat netlist, fillers left out
``kkr_func.sdc``       95.9 kB   94.5 kB   func    both    constraints with budgets resolved
``kkr_shift.sdc``      96.0 kB   94.6 kB   shift   both    constraints with budgets resolved
``kkr_SS.lib``         524.6 kB  503.8 kB  func    SS      timing model of the block
``kkr_FF.lib``         516.5 kB  503.1 kB  func    FF      timing model of the block
``kkr_SS.spef``        73.8 MB   75.9 MB   \-      SS      parasitics of the final layout
``kkr_FF.spef``        73.8 MB   75.9 MB   \-      FF      parasitics of the final layout
=====================  ========  ========  ======  ======  =====================================

The views of one grade must not be mixed with the other's, since the netlist,
the timing models and the parasitics of the grades differ. The SDC views of
each grade hold its own ``clk`` period.

Each view leaves out what is noted below.

- The GDS holds the SRAMs as black boxes, since the kit has no layout of
  ``fakeram7_256x256``.
- The LEF has no antenna figures, since the kit has no antenna rules.
- The netlist holds the tap cells, which have no logic model.
- Each SDC view holds every command of its mode's constraints with the port
  budgets resolved, so it sources no file. The driving cells name no library,
  so that either corner finds its own cell. The budgets refer to the
  register nearest the mean at both corners, where sign-off takes each
  corner's own. In sign-off's timing, the ``clk`` reference register of the
  SDC views is clocked 2.9 ps later at SS and 5.4 ps later at FF than
  sign-off's in run r009, and 5.3 ps later at SS and 3.1 ps later at FF in
  run r013. Port figures timed with the views can differ from sign-off's by
  about as much.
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
- The SS and FF parasitics come from the kit's one extraction rule set, and
  each was written in its own corner's session. Their net capacitances agree
  on every net but one, which differs in the last digit written.
