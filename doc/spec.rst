.. ===========================================================================
.. spec.rst  Kupari-KKR engine design specification
.. ===========================================================================

==========================================
Kupari-KKR Engine Design Specification
==========================================

1 Design
========

The Kupari-KKR engine turns each 64 x 64 pixel crop from an asymmetric-pupil
camera into a refocused complex field. The log-amplitude of the crop is formed
at intake, the phase is retrieved along rows by the Kramers-Kronig relation,
the field is rebuilt and then refocused by the angular-spectrum method. All of
this runs as 36 radix-2 passes over banked frame buffers, followed by a
read-out of the final frame two samples per cycle.

The block is one flat hardened level, ``kkr``, on ASAP7. It is built from one
RTL in two speed grades, with the core clock at 1.0 GHz or 1.2 GHz. It holds
about 50,000 placed standard cells and six ``fakeram7_256x256`` macros, and the
processor instantiates it once per imaging channel, eight times in all. The
ports, registers and stream timing seen by users are given in the Kupari-KKR
Interface Specification. This document gives the arithmetic, the pass
schedule, the memories, the pipeline, the clocking and the floorplan that the
RTL, the reference model and the layout follow.

The parameter ``LANES`` sets the number of radix-2 lanes. It is 2 or 4. One
lane misses the frame bound of section 7, since a group of 16 samples then
takes 8 cycles and the read-to-write depth grows beyond 17 cycles.

2 Number formats and rounding
=============================

All samples are 16-bit two's complement. The formats used are listed below.

=================  ==========  ==========================================
Quantity           Format      Range
=================  ==========  ==========================================
Pixel              u12         0 to 4,095
Log-amplitude      s16, Q4.11  -16 to +16 (1.0 is 2,048)
Phase (radians)    s16, Q4.11  -16 to +16 rad
Complex sample     2 x s16     real and imaginary parts, each Q4.11
Binary angle       u16         2^16 is one full turn
Cosine, sine       s16, Q1.14  -16,384 to +16,384
Kernel entry       u16         bit 15 pass bit, bits 14:0 phase (u15 angle)
=================  ==========  ==========================================

Two operators are used throughout. ``rhe(v, k)`` divides the integer ``v`` by
2^k and rounds half to even, so that ``q = floor(v / 2^k)`` and
``r = v - q * 2^k`` give ``q + 1`` if ``r > 2^(k-1)``, or if ``r = 2^(k-1)``
and ``q`` is odd, and ``q`` otherwise. ``sat16(v)`` clamps ``v`` to
-32,768 to +32,767. Every table entry below is ``floor(x + 0.5)`` of its real
value, and no entry lies on a tie.

3 Arithmetic
============

3.1 Intake
----------

Each pixel ``p`` becomes a log-amplitude ``a`` in the steps below. ``D`` is the
dark level and ``G[c]`` the background of column ``c``.

1. ``x = p - D`` if ``p > D``, else ``x = 1``.
2. ``e`` is the position of the leading one of ``x`` (0 to 11), and
   ``f = (x << (11 - e)) - 2048`` (11 bits). ``i = f >> 5`` and ``t = f & 31``.
3. ``LN[i] = floor(32768 * ln(1 + i/64) + 0.5)`` for ``i`` = 0 to 64, so
   ``LN[64]`` is 22,713.
4. ``y = LN[i] + rhe((LN[i+1] - LN[i]) * t, 5)`` and
   ``l = e * 22713 + y``, the natural log of ``x`` in Q.15.
5. ``a = sat16(rhe(l, 5) - G[c])``. The shift by 5 both halves the log and
   moves it to Q4.11.

3.2 Rotation on read
--------------------

Each butterfly input passes through a complex-exponential unit and a rotator
before the butterfly. For an input sample ``(xr, xi)`` with gain ``k``,
angle ``th``, and the rebuild flag of its pass, the steps are as follows.

1. Gain. ``k`` = 0 clears the sample, ``k`` = 1 passes it, ``k`` = 2 gives
   ``sat16(2 * xr)`` and ``sat16(2 * xi)``.
2. Rebuild, on pass 13 only. The real part is the log-amplitude and the
   imaginary part the phase. The sample becomes ``(m, 0)`` with
   ``m = exp2q(xr)``, and ``th`` becomes
   ``(th + rhe(xi * 41722, 13)) mod 2^16``. The constant is
   ``2^16 / (2 pi) / 2^11`` in Q.13.
3. Cosine and sine of ``th`` by ``cossin`` below.
4. Rotation. ``pr = xr * c - xi * s`` and ``pi = xr * s + xi * c`` as exact
   integers, then ``sat16(rhe(pr, 14))`` and ``sat16(rhe(pi, 14))``.

With ``th`` = 0 the rotation returns the sample exactly, since ``c`` is then
16,384 and ``s`` is 0.

``cossin(th)`` uses a quarter-wave sine table
``T[i] = floor(16384 * sin(pi * i / 256) + 0.5)`` for ``i`` = 0 to 128, with
``T[128]`` = 16,384. For ``r`` from 0 to 16,384,
``sinq(r) = T[r >> 7] + rhe((T[(r >> 7) + 1] - T[r >> 7]) * (r & 127), 7)``,
where the second term is 0 when ``r`` is 16,384. With quadrant
``q = th[15:14]``, ``r = th[13:0]``, ``S1 = sinq(r)`` and
``S2 = sinq(16384 - r)``, the result is given by the table below.

==========  ==========  ==========
``q``       cosine      sine
==========  ==========  ==========
0           S2          S1
1           -S1         S2
2           -S2         -S1
3           S1          -S2
==========  ==========  ==========

``exp2q(a)`` gives ``exp(a)`` in Q4.11 for a log-amplitude ``a``.

1. ``u = rhe(a * 47274, 15)``, which is ``a * log2(e)`` in Q.11.
2. ``n = u >> 11`` (arithmetic, -24 to +23) and ``v = u & 2047``.
3. ``E[i] = floor(16384 * 2^(i/64) + 0.5)`` for ``i`` = 0 to 64, with
   ``E[64]`` = 32,768. With ``i = v >> 5`` and ``t = v & 31``,
   ``w = E[i] + rhe((E[i+1] - E[i]) * t, 5)``, from 16,384 to 32,767.
4. With ``s = n - 3``: ``s > 0`` gives 32,767, ``s = 0`` gives ``w``, and
   ``s < 0`` gives ``rhe(w, min(-s, 16))``.

3.3 Butterfly and scaling
-------------------------

The butterfly takes the rotated inputs ``A`` (at the position whose pairing bit
is 0) and ``B`` (pairing bit 1). A forward pass writes
``sat16(rhe(A + B, 1))`` to A's position and ``sat16(rhe(A - B, 1))`` to B's,
for each part. An inverse pass writes ``sat16(A + B)`` and ``sat16(A - B)``.
The 2D round trip of 12 forward and 12 inverse passes therefore has unit gain.

4 Pass schedule
===============

4.1 Passes
----------

Samples are numbered ``n = 64 * row + col``, so bits 0 to 5 of ``n`` select
the column and bits 6 to 11 the row. A pass pairs every sample whose pairing
bit ``b`` is 0 with the sample ``n + 2^b``. Forward transforms are decimation
in frequency, with natural order in and bit-reversed order out. Inverse
transforms are decimation in time, with bit-reversed order in and natural order
out. The 36 passes of a frame are listed below.

========  ==============  ====================  =========  ==================
Pass      Pairing bit b   Kind                  Scale      Special on read
========  ==============  ====================  =========  ==================
1         5               row forward           1/2        real input from the
                                                           intake frame
2 to 6    4, 3, 2, 1, 0   row forward           1/2        none
7         0               row inverse           1          one-sided mask
8 to 12   1, 2, 3, 4, 5   row inverse           1          none
13        5               2D forward, rows      1/2        field rebuild
14 to 18  4, 3, 2, 1, 0   2D forward, rows      1/2        none
19 to 24  11, 10, ... 6   2D forward, columns   1/2        none
25        0               2D inverse, rows      1          kernel
26 to 30  1, 2, 3, 4, 5   2D inverse, rows      1          none
31 to 36  6, 7, ... 11    2D inverse, columns   1          none
========  ==============  ====================  =========  ==================

After pass 12 the real part of each sample holds the log-amplitude and the
imaginary part the retrieved phase. After pass 36 the frame holds the
refocused field in natural order.

4.2 Angles, gains and the kernel
--------------------------------

For a pairing bit ``b``, the local index ``j`` is ``n[5:0]`` when ``b < 6``
and ``n[11:6]`` otherwise, the local bit is ``l = b mod 6``, and
``k = j mod 2^l``. A forward pass leaves the twiddle of its difference output
to the next read, and an inverse pass applies its own twiddle on its read.
The angle of sample ``n`` on the read of pass ``P`` is the sum, modulo 2^16, of
the terms below.

- If pass ``P - 1`` is forward with pairing bit ``b'`` and ``n[b'] = 1``:
  ``-(k' << (15 - l'))``, with ``k'`` and ``l'`` taken for ``b'``.
- If pass ``P`` is inverse with pairing bit ``b`` and ``n[b] = 1``:
  ``+(k << (15 - l))``.
- On pass 25: the kernel angle ``phase << 1`` of the entry for ``n``.

The gain is 1 except on two passes. On pass 7 the frequency of sample ``n``
is ``f = bitrev6(n[5:0])``, and the gain is 1 for ``f`` = 0 and 32, 2 for
``f`` = 1 to 31, and 0 for ``f`` = 33 to 63. On pass 25 the gain is the pass
bit of the kernel entry.

The kernel entry for sample ``n`` on pass 25 belongs to row frequency
``bitrev6(n[11:6])`` and column frequency ``bitrev6(n[5:0])``. Software loads
the kernel in natural frequency order, entry ``e = 64 * fr + fc``, and the
kernel port stores entry ``e`` at the position ``n`` that pass 25 reads.

4.3 Word order and timing of a pass
-----------------------------------

A pass reads 16 samples at a time, one group, from two words of 8 samples that
lie in opposite banks. For pass ``P`` with pairing bit ``b``, let ``z = b - 3``
when ``b >= 3`` and ``z = 0`` otherwise. Group ``g`` (0 to 255) consists of the
words ``w0`` and ``w1 = w0 + 2^z``, where ``w0`` is ``g`` with a 0 inserted at
bit ``z``. Groups are read in increasing ``g``. When ``b >= 3`` the pairs are
slot ``s`` of ``w0`` with slot ``s`` of ``w1``. When ``b < 3`` the pairs lie
within the 16 samples ``8 * w0`` to ``8 * w0 + 15``.

Pass 1 reads the intake frame, one word per group, in increasing address. Its
word ``4 * row + q`` holds columns ``8q`` to ``8q + 7`` in slots 0 to 7 and
columns ``8q + 32`` to ``8q + 39`` in slots 8 to 15, so slot ``s`` pairs with
slot ``s + 8``.

A group starts every ``G = 8 / LANES`` cycles and a pass takes
``256 * G`` cycles. Passes follow one another with no gap. Group ``g`` of pass
``P`` has its read address sampled by the macros at edge
``E_P + G * g`` with ``E_P = E_1 + 256 * G * (P - 1)``, and the words holding
its results are written at the edge 15 cycles later. Reads therefore fall on
even and writes on odd cycles of the pass timeline, and a frame that one pass
reads while the previous pass drains into it never sees a read and a write on
one macro in one cycle.

Because the next pass starts before the previous one has drained, each of its
groups must need only words that are already written. A word written by group
``g`` of one pass and read by group ``g'`` of the next is safe when
``G * (g - g') + 15 < 256 * G``, that is when ``g - g'`` is below 253 groups at
two lanes and below 249 at four. With the order above the largest ``g - g'``
over all words and all pairs of passes is 128 (passes 18 to 19, 19 to 20 and
35 to 36).
The reference model checks this for every pair of passes, and an assertion in
the sequencer checks it on every read.

5 Memories
==========

The six macros are ``fakeram7_256x256``: 256 words of 256 bits, single port,
218 ps access, 33.25 x 84 um, with every pin on one long edge on M4. Their use
is given below.

================  ===================================  ============================
Instance          Contents                             Word layout
================  ===================================  ============================
``u_mem_intake``  intake frame, 4,096 log-amplitudes   16 samples a word, slot
                                                       ``s`` at bits
                                                       ``16s+15:16s``, as in 4.3
``u_mem_fa0``,    frame A, 4,096 complex samples       8 samples a word, slot
``u_mem_fa1``                                          ``s`` at bits
                                                       ``32s+31:32s``, imaginary
                                                       part above the real part
``u_mem_fb0``,    frame B                              as frame A
``u_mem_fb1``
``u_mem_kernel``  4,096 kernel entries                 16 entries a word, entry
                                                       for ``n`` at address
                                                       ``n >> 4``, slot ``n & 15``
================  ===================================  ============================

Sample ``n`` of a complex frame lies in word ``w = n >> 3``, slot ``n & 7``.
The word is held in bank ``parity(w[8:0])`` (0 selects ``fa0`` or ``fb0``) at
macro address ``w[7:0]``. The two words of every group differ in one bit, so
they always lie in opposite banks. Pass 1 writes frame A, and each later pass
writes the frame that it does not read, so pass 36 writes frame B. The output
formatter then reads frame B in raster order, one word every four cycles.

The macros have no write mask, so software updates the kernel through a
read-modify-write of the macro word, which the interface allows only while the
engine is idle. No reset clears a macro.

6 Read-to-write pipeline
========================

The depth of the read-to-write path is counted from the edge at which a
word's read address is sampled by the macro (cycle 0) to the edge at which the
word holding its results is written. It is 15 cycles at both lane counts, which
is odd as section 4.3 needs and leaves two cycles below the bound of 17. The
stages at ``LANES`` = 2 are listed below.

=======  ====================  ==============================================
Cycle    Stage                 Content
=======  ====================  ==============================================
0        Address               duplicated address, bank and enable registers
                               in each bank port drive the macro
1        Macro read            218 ps access, capture in the bank port
2        Transport and select  up to 150 um to the lanes, bank swap by parity,
                               choice of the samples for each lane, gain
                               with saturation, tie test of the level
                               rounding
3 to 13  Lane, 8 stages        level product and sum, angle sum, table
                               reads and interpolation products,
                               interpolation add, quadrant and exponent
                               shift, rotator products, carry-save sums,
                               final add with rounding and saturation,
                               butterfly
14       Pack and transport    halving with rounding to even and
                               saturation, results placed in the words
                               (earlier pairs held in the pack), back to the
                               bank ports
15       Write                 write data and address at the macro
=======  ====================  ==============================================

At two lanes the four butterfly pairs of a group enter the lanes in cycles 3
to 6, so the last leaves the lanes in cycle 13. Each pair carries a pass tag
through the lane stages (rebuild, kernel, angles and the pack's group tag with
the scale), so that two passes can be in the lanes at once. The sequencer's
duplicated control registers drive only the select stage, the first lane stage
and the bank ports. The logic stages, the macro read and write aside, are
balanced to end within 200 ps of one another in routed timing.

7 Frame timeline
================

Let edge 0 be the clock edge that samples a frame's first pixel. The frame
passes its length check at edge 4,096 and is then committed to the engine.
The intake writes its last word before edge 4,110, and the first read of pass 1
is sampled at ``E_1`` = 4,110. The first read of the read-out is sampled at
``R = E_1 + 36 * 256 * G - G + 16``, the edge after the last write of pass 36,
and field pair ``q`` (0 to 2,047) is sampled by the receiver at edge
``R + 4 + q``. The resulting figures are listed below.

===============================================  ==========  ==========
Figure                                           LANES = 2   LANES = 4
===============================================  ==========  ==========
Group period ``G`` (cycles)                      4           2
Pass length (cycles)                             1,024       512
First read of the read-out ``R``                 40,986      22,556
First field pair                                 40,990      22,560
Last field pair (latency)                        43,037      24,607
Engine occupancy ``B`` (``R + 2048 - E_1``)      38,924      20,494
===============================================  ==========  ==========

The latency is fixed: every frame that is processed ends at the same edge
after its first pixel, so the classifier can assign each field to its cell by
time alone. A frame is admitted at its first pixel only if the frame that holds
the engine, if any, leaves it no later than this frame's pass 1 starts, which
means at least ``B`` cycles between the first pixels of two processed frames.
At two lanes the bound of 48,000 cycles leaves 4,963 cycles of margin.

8 Clocks, resets and modes
==========================

The block has two clocks, asynchronous to each other, listed below.

==========  ==================  =================================================
Clock       Frequency           Contents
==========  ==================  =================================================
``clk``     1.0 or 1.2 GHz      all logic except the APB slave
``pclk``    200 MHz             APB slave, request side of the bridge, ``irq``
==========  ==================  =================================================

Every register that the datapath reads lives in the ``clk`` domain and is
written through the bridge. The bridge carries one access at a time with a
four-phase request and acknowledge through two-stage synchronizers. The
address, write data and direction are held in ``pclk`` registers while the
request is high, and the read data and error flag in ``clk`` registers while
the acknowledge is high. These held registers have no reset and are loaded only
when a new request or acknowledge is raised, so that they stay stable through a
reset of either domain. The ``pclk`` side raises a request only while the
synchronized acknowledge is low and the core is seen out of reset, and drops it
once it sees the core in reset. After its own reset the core takes a request
only once it has seen the request low, so that a request aborted by a core
reset never lands later. The interrupt level has its own two-stage synchronizer
into ``pclk``, and the core's reset state has one too. These are the only
crossings.

Each reset is asserted and released through a synchronizer of two flops in its
own domain, with no asynchronous clear, so that every flop and clock-gate
enable sees the reset change at the same edge. ``test_mode`` bypasses both
synchronizers. Every functional flop that holds control state is reset
synchronously. Pipeline data registers, the bank ports' data registers and the
bridge's held registers have no reset, and nothing reads them before they are
loaded. While a domain's reset is asserted, every clock gate in that domain is
held open, so that the flops behind it are cleared. The reset rules seen at the
ports, and the minimum reset length, are given in the Kupari-KKR Interface
Specification.

Two modes are timed. In ``func``, ``clk`` runs at the grade's frequency and
``pclk`` at 200 MHz. In ``shift``, both run at 100 MHz in either grade with ``test_mode`` and ``scan_en``
at 1. Full scan uses eight chains, seven on ``clk`` and one on ``pclk``. No
chain mixes clocks or ends on a synchronizer's first stage, and the reset
synchronizers stay off the chains. Once the clock tree stands, each chain
visits the flops of one tree leaf together and passes from leaf to leaf in
falling order of clock arrival, so that a chain link never captures on a
later clock than it launches on. Clock gates (``ICGx1``) behind ``kkr_icg``
serve each lane, the intake, the formatter and the kernel port, with their test
enable on ``scan_en``. The low-power revision adds a gate for each macro and
gates the other five bank ports (section 15).

The speed grade only changes the core period. Both grades are built from the
same RTL, outline, pins, macro row and power grid, and they are listed
below.

=========  ==========  ===========  ==============  ================================
Grade      ``clk``     Period       Sign-off name   Sign-off file
=========  ==========  ===========  ==============  ================================
``1g0``    1.0 GHz     1,000 ps     ``kkr``         ``signoff/kkr.grade_1g0.toml``
``1g2``    1.2 GHz     833.3 ps     ``kkr-1g2``     ``signoff/kkr.grade_1g2.toml``
=========  ==========  ===========  ==============  ================================

The grade is chosen with ``GRADE`` on the make command line, and ``1g0``
(release 1.0) is the default. The grade's sign-off file sets the core period
as ``CLK_PERIOD_PS``, make passes it to every stage of the flow, and the
functional constraints take ``clk`` from it. The constraints have no default
period, so that no grade can be timed at another's. Each grade builds in a
folder of its own (``build/GRADE``), and ``make signoff GRADE=1g2`` signs
off the 1.2 GHz grade under its own name.

The budgets that follow the core period are listed below. The pixel, field,
APB and ``irq`` budgets are absolute and equal in both grades, and so are the
shift mode's.

======================================  ============  ==========  ==========
Budget                                  Rule          1.0 GHz     1.2 GHz
======================================  ============  ==========  ==========
``rst_n``, ``test_mode``, ``scan_en``,  30% of the    300 ps      250.0 ps
``scan_in[6:0]``, ``scan_out[6:0]``     period
``rst_n`` to its synchronizer           budget plus   1,300 ps    1,083.3 ps
                                        one period
``presetn`` to its synchronizer         1.5 ns plus   2,500 ps    2,333.3 ps
                                        one period
Crossings between ``clk`` and ``pclk``  one period    1,000 ps    833.3 ps
======================================  ============  ==========  ==========

9 Units
=======

The units are listed below with their first cell estimates at ``LANES`` = 2
and the counts of the synthesized netlists of both grades, from runs r009
(1.0 GHz) and r013 (1.2 GHz) of the RTL of commit 5c7a51f. Each count holds
the unit with its submodules and without macros.

================  ============================================  ========  =========  =========
Module            Function                                      Estimate  1.0 GHz    1.2 GHz
================  ============================================  ========  =========  =========
``kkr_apb``       APB slave, bridge, interrupt synchronizer     2,000     472        477
``kkr_regs``      control, status, dark level, counters,        1,500     2,176      2,173
                  kernel read-modify-write
``kkr_intake``    marker and length checks, admission, dark     5,000     7,421      7,406
                  subtraction, log table, background in 64 x
                  16 flops, half-row buffer, packing
``kkr_seq``       pass schedule, word addresses and banks,      3,000     1,414      1,373
                  angles, gains, duplicated registers
``kkr_bank``      six, one beside each macro: address, read     4,000     4,570      4,605
                  and write data registers
``kkr_select``    transport and select, gain                    \-        2,418      2,424
``kkr_lane``      two, each with two complex-exponential units  32,000    23,213     25,022
                  (``kkr_cexp``), two rotators (``kkr_rot``)
                  and the butterfly
``kkr_pack``      halving, rounding, word assembly              \-        1,123      1,133
``kkr_fmt``       read-out of frame B, markers                  1,000     549        549
wrappers          ``kkr_sram``, ``kkr_icg``, ``kkr_sync``,      \-        1,633      1,634
                  ``kkr_rst_sync``
``kkr``           logic that synthesis keeps in the top level   \-        4,509      4,482
total                                                           48,000    49,498     51,278
================  ============================================  ========  =========  =========

The wrappers' count is mostly inverters at the memory outputs, since the scan
flops of the kit have only an inverted output. ``LANES`` is set to 2. The
synthesized block then holds 49,498 cells and the placed one 53,456 at
1.0 GHz (run r009), and 51,278 and 55,436 at 1.2 GHz (run r013). The shorter
period makes synthesis build faster adders in the rotators and exponentials,
which accounts for most of the difference. Four lanes would add about 23,000
cells, and one lane misses the frame bound, so two lanes come nearest the
planned 50,000 cells.

10 Floorplan
============

The die is 3.5 times as wide as it is tall, and its core starts at 53%
utilization of cells and macros. The netlist of release 1.0 holds 6,937.8 um2
of cells and 16,758.0 um2 of macros (six of 33.25 x 84.0 um), so the core needs
``23,695.8 / 0.53`` = 44,709 um2. With a margin of 2.16 um on each side
(eight rows, on the macro grid), a die of width ``3.5 H`` and height ``H``
meets ``(3.5 H - 4.32) (H - 4.32)`` = 44,709 um2 at ``H`` = 115.81 um. The
core height is then taken as 413 rows of 0.27 um and the core width as 7,427
sites of 0.054 um. The outline is fixed at these figures in the layout
settings.

The die and core are given below.

==========  ===================  ==============  =========
Outline     Size (um)            Area (um2)      Aspect
==========  ===================  ==============  =========
Die         405.378 x 115.830    46,955          3.4998
Core        401.058 x 111.510    44,722          3.5966
==========  ===================  ==============  =========

The 1.2 GHz grade is placed in the same outline, with the pins, macro row
and power grid of release 1.0. Its netlist holds 7,119.6 um2 of cells, so
its core starts at 53.39%, within the 0.5 points around 53% that the
floorplan check allows. The utilization of both grades is given below.

==========================  ==============  ==============
Figure                      1.0 GHz (r009)  1.2 GHz (r013)
==========================  ==============  ==============
Cells after synthesis       49,498          51,278
Cell area after synthesis   6,937.8 um2     7,119.6 um2
Utilization at floorplan    52.98%          53.39%
Cells after routing         53,456          55,436
Utilization after routing   55.7%           56.4%
==========================  ==============  ==============

The 84 um macros fit only as one row. Their origins lie on a grid of 2.16 um
(the least common multiple of the 0.27 um rows and the 0.048 um M4 tracks),
so the row stands at y = 28.08 um, 1.59 um below the north core edge, inside
the macros' 2 um halo. That leaves a band of rows 25.92 um high along the south
edge. Each macro's pin edge faces a logic channel, never another macro, as
listed from west to east below.

=======  ==================  ===========  ==========
Order    Instance            Orientation  Pins face
=======  ==================  ===========  ==========
1        ``u_mem_kernel``    MY           channel W
2        ``u_mem_fa0``       R0           channel W
3        ``u_mem_fa1``       MY           channel C
4        ``u_mem_fb0``       R0           channel C
5        ``u_mem_fb1``       MY           channel E
6        ``u_mem_intake``    R0           channel E
=======  ==================  ===========  ==========

The lanes, the sequencer and the formatter sit in channel C and the south
band. Each frame has one bank at the centre and one about 130 um away. The
kernel, used by one pass, lies next to the APB logic at the west end, and the
intake logic in channel E under the pixel pins. Each bank port sits in its
macro's channel. The sequencer's mode, angle and bank-select registers are
duplicated for each channel and each lane, kept through synthesis, and listed
from placed timing.

The power grid uses M1 and M2 rails, M5 to M7 straps (M5 also over the macros
to their M4 rails), and M8 and M9 straps for the chip's supply, with the
block's supply pins on M9. Signals stay on M1 to M7. ``clk`` enters at the
north centre. The registers on port paths sit at the tree's mean arrival,
since the port budgets count from it. Each macro's clock pin is planned to
arrive about 50 ps before its bank-port registers, so that the macros' 50 ps
hold on about 1,600 input pins is met by skew rather than by delay chains.

11 Power
========

Power is found by sign-off's power check at the TT corner in the functional
mode. It simulates the final netlist with its parasitics on the testbench's
workload run (seed 1), which runs the core clock at the grade's period, and
averages over the whole run. The figures of one instance are given below.

=========================  ==============  ==============
Group                      1.0 GHz (r009)  1.2 GHz (r013)
=========================  ==============  ==============
SRAMs, six macros          47.67 mW        51.04 mW
Registers                  8.96 mW         11.16 mW
Combinational logic        3.76 mW         4.93 mW
Clock network              3.88 mW         4.73 mW
Total                      64.27 mW        71.85 mW
Leakage, within the above  0.87 mW         0.95 mW
=========================  ==============  ==============

Sign-off adds the specification's 5 mW per accessed macro to the power that
each macro's Liberty view gives, on every macro instance (``macro_mw`` in the
``[power]`` table of the locked limits). At 1.2 GHz
each macro thus takes 8.36 to 8.70 mW, of which 3.36 to 3.70 mW come from
its Liberty view, against 7.82 to 8.11 mW at 1.0 GHz. The IR-drop check
takes every instance's power from the power check, so it draws the same
macro current, 5 mW above the Liberty figure. Both checks rest on the
typical-only SRAM view, and their figures are estimates.

12 Spare cells
==============

The block carries spare cells so that a later functional change of a few
gates and a register bit can be made in the metal layers alone, anywhere in
the logic. They serve later changes only, take no part in the function, and
are counted apart from the function's cells. The flow adds them after the
scan chains are stitched on the global placement, so the starting
utilization of section 10 stays that of the function's cells.

Each group holds the cells below, in one row. Every cell is RVT, as are most
of the design's own flops, and of the smallest drive that a repair may use.

==========  =======================  =====  ================================================
Role        Cell                     Count  Change that it serves
==========  =======================  =====  ================================================
``flop``    ``SDFHx1_ASAP7_75t_R``   2      a register bit, a scan flop without reset as
                                            the design's own
``inv``     ``INVx1_ASAP7_75t_R``    2      an inverted enable, select or output
``nand2``   ``NAND2x1_ASAP7_75t_R``  2      a gated enable, a changed decode term
``nor2``    ``NOR2x1_ASAP7_75t_R``   2      a gated enable, a synchronous reset term
``aoi21``   ``AOI21x1_ASAP7_75t_R``  1      a register bit's reset or load term
``oai21``   ``OAI21x1_ASAP7_75t_R``  1      the same term in the other polarity
``aoi22``   ``AOI22x1_ASAP7_75t_R``  1      a two-way select, a read-back term
``xor2``    ``XOR2x1_ASAP7_75t_R``   1      an inverted or compared bit
``buf``     ``BUFx2_ASAP7_75t_R``    1      a repeater on a moved net
``tiehi``   ``TIEHIx1_ASAP7_75t_R``  1      the group's high inputs, a constant changed to 1
``tielo``   ``TIELOx1_ASAP7_75t_R``  1      the group's low inputs, a constant changed to 0
==========  =======================  =====  ================================================

A register bit with its read-back and reset takes one ``flop``, a ``nor2``
or ``aoi21`` ahead of its D input for the synchronous reset and load, and the
``aoi22`` or a ``nand2`` into the read multiplexer of the register file. A
changed constant takes its value from a tie cell of the nearest group.

The groups stand on a square pattern of 21.6 um (two M7 strap pitches)
whose first point lies at (8.64, 15.12) um. A point whose group would reach
into a macro's keep-out or past the core is left out. Of the 95 points in
the core, 55 remain: 19 in the south band and 9 in each of the four rows
above it, 2 in channel W, 5 in channel C and 2 in channel E. A group is
placed centred on its point, on legal sites, steps over any tap in its way,
and is fixed there. Every standard cell of the logic area lies within 20 um
of a full group, measured from the cell's centre to the nearest point of the
group's outline. The pattern gives about 15 um at most.

Every input of a spare gate is tied through its own group's tie cells. The
inputs of ``nand2``, ``aoi21`` and ``aoi22`` go to the tie-high cell, so
that their outputs rest low, and every other input, the flops' D, SI and SE
included, goes to the tie-low cell. Every gate output is left open. The
spare gates, the tie cells and their two nets are dont_touch, so that no
repair sizes, buffers or moves them. The spare flops are not dont_touch,
since the tree builder stops on a dont_touch flop. They are clocked from
the ``clk`` tree as ordinary sinks, and no repair touches them because no
timed path starts or ends on them. They stay off the scan chains, so that a
change can use one without restitching a chain. A register bit added in this
way is therefore not on a chain unless the change also links its SI and QN
into one.

Names follow one scheme. A group is ``spare_CC_R``, where ``CC`` is the
pattern column in two digits and ``R`` the pattern row, its cells are
``spare_CC_R_ROLE_N`` with ``N`` counting from 0, and its tie nets are
``spare_CC_R_tie_hi`` and ``spare_CC_R_tie_lo``. The scan stages and the
checks know the spares by the prefix ``spare_``.

The 55 groups hold 825 cells, 110 of them flops. A group covers 1.88 um2, so
the spares take 103.4 um2, about 1.3% of the function's cell area and 1.5% of
the placed cells. The figures of each grade are given in the release notes.

The spare check (``checks/spares.tcl``, in ``make checks``) reads the routed
layout and the layout that the spare stage wrote. A group is full when it
holds every cell of the list above with its own cell. Each group must stand
in one row on its pattern point, and every spare must be fixed and keep the
cell, location and orientation that the spare stage gave it. The check
fails on an input on the wrong tie net or on none, on a connected output, on
a spare flop that is not clocked from ``clk`` through a tree buffer or that
a scan input reaches, and on a standard cell farther than 20 um from a full
group. Fill, decap and tap cells are not counted. The dont_touch marks are
not carried in a DEF and are not checked, and placement legality is left to
sign-off. CI runs the same check on the clock tree stage's layout.

For a metal-only change the check also reads the change's patch netlist,
and a spare named in it is used. Each listed pin of a used spare must be on
the patch's net and none may stay on a tie net, every base pin that the
patch moves must be on its new net, and every other spare stays tied and
open. A used spare flop may lie on a scan chain only where the patch links
it in, right ahead of the flop whose SI it takes. The 20 um reach holds for
the full groups of the base, and it still holds after the change, since no
full group loses its cells' places. The check also reports, for every type,
the largest distance from a logic cell to the nearest group in which a cell
of that type is still free, and the distance to a group that keeps a free
cell of every type. These distances are not a limit, because a change that
takes every cell of a type from a group leaves a gap of about one pattern
pitch there. After release 1.3's metal change (section 14.3) they were
23.3 um at 1.0 GHz and 33.8 um at 1.2 GHz. A later change takes its cells
from groups within 20 um of its logic that are still free in the types it
needs.

13 Base of record
=================

Release 1.7 is the base that the revisions and the derivative keep. Its
layouts of both grades are rebuilt by ``make`` from the release commit
alone. The base consists of the RTL of commit a655319, the locked testbench
with the patch ``eco/status/tb.patch``, the outline, pins, macro row and
power grid of release 1.0, the spare cells of section 12, and the flow of
the release commit. The RTL is that of commit 5c7a51f with one mend:
``STATUS.INTAKE`` and the configuration lock's idle term take the value that
the intake's ``receiving`` register is about to load, so that ``INTAKE``
rises at the admitting edge and falls at the committing or dropping edge
(Kupari-KKR Interface Specification, section 4.3). The bench patch adds the
run ``status``, which reads ``STATUS`` in every cycle around the admission
and the commitment of a lone frame, and folds the two ``reset_random`` runs
into one of two rounds, so that the bench keeps twelve runs.

Each grade's abstract, timing models and SDC views are committed under
``views/GRADE`` and compared with the ones just built by sign-off's
``rebuilt`` check. The GDS, final DEF, netlist and SPEF views are not
committed. The release notes give their SHA-256 sums as the release runs
wrote them, and two clean builds of the release commit give the same sums.
The revisions' frozen check starts from the base's final DEF of the grade,
and ``make signoff`` of a revision first compares it with the sums in
``eco/base.sha256``.

The layouts of releases 1.2 to 1.6 are rebuilt from commit d9ae3bd, whose
RTL is that of commit 5c7a51f.

14 Single-frame capture
=======================

14.1 Function
-------------

Release 1.3 adds bit 1 of ``CTRL``, ``SINGLE``. While it is 1, the admission
of a frame also clears ``CTRL.ENABLE``, so each write of ``ENABLE`` = 1
admits one frame. Software that sweeps the refocus kernel frame by frame has
to stop the engine after each frame to rewrite ``KERNEL``, which is locked
while ``ENABLE`` is 1. With ``ENABLE`` alone it must write 0 while a frame is
still arriving and before the camera's next first pixel. That write races the
camera at the frame rate and must also cross the APB synchronizers. With
``SINGLE`` the engine stops by itself, and the configuration lock opens after
the frame's field without a further ``CTRL`` write. With ``SINGLE`` at 0 the
block behaves as release 1.2. The rules and cycles seen at the ports are
given in the Kupari-KKR Interface Specification, sections 2.5 and 5.

14.2 Logic
----------

The change adds a few lines to ``kkr_regs`` and ``kkr_intake``, and the top
level ``kkr`` carries the admission term to the register file and the clear
back to the intake. The new and changed terms are listed below.

================  ==============  ============================================
Signal            Unit            Function
================  ==============  ============================================
``ctrl_write``    ``kkr_regs``    ``write_enable && hit_register && word ==
                                  CTRL``
``single_clear``  ``kkr_regs``    ``ctrl_single && admit``
``ctrl_enable``   ``kkr_regs``    bit 0 of a ``CTRL`` write, else 0 on
                                  ``single_clear``
``ctrl_single``   ``kkr_regs``    bit 1 of a ``CTRL`` write
``port_enable``   ``kkr_intake``  ``ctrl_enable && !single_clear``,
                                  registered
================  ==============  ============================================

The clear is taken from the intake's admission term in the cycle after edge
0, and it acts at edge 1 on ``ENABLE`` and on ``port_enable``, the registered
copy of ``ENABLE`` that the admission reads. A clear of ``ENABLE`` alone
would leave the copy at 1 for one more cycle. A first pixel at edge 1, which
is a start fault of the admitted frame and is judged again by the admission
rule, would then be admitted as a second frame. A clear taken from the
receiving register would miss a frame whose first pixel has ``pix_sol`` at 0,
because such a frame is admitted but never sets that register. Both cases are
finding K1 of the Kupari-KKR Design Review Results.

A ``CTRL`` write that the core performs at edge 1 takes precedence over the
clear, and both bits take the written values. A write is then never lost, it
reads back as written, and its outcome is the same at edge 1 as at any later
edge of the frame. The intake's copy is cleared at edge 1 whatever the write,
so a first pixel at edge 1 is still dropped.

``SINGLE`` is cleared with ``ENABLE`` by a core reset, synchronously from the
synchronized reset as the other control registers are (section 8).

14.3 Layout
-----------

The change is laid out as a revision, from synthesis on, in
``build/GRADE/single``. Its RTL is the base's with ``eco/single/rtl.patch``
applied by make into ``build/single/rtl``, and its bench is the base's with
``eco/single/tb.patch`` on top, which adds the run ``single`` and folds the
two ``reset_sweep`` runs into one of two rounds. It keeps the base's
floorplan, the die, the pins, the macro row and the power grid, and every
stage runs with the flow and settings of the base. The checks of the
project read that folder and the patched RTL, and make stops with an error
if one of their inputs lies in the base's build or in the base's RTL.

Release 1.3 made the change in the metal layers of release 1.2's routed
layouts instead, with the spare cells of section 12. Its scripts stay in the
tree outside the build and CI: the patch netlists
``eco/single/patch_1g0.v`` and ``eco/single/patch_1g2.v``,
``eco/single/apply.tcl``, ``eco/single/import.tcl``,
``eco/single/paths.tcl``, ``eco/route_changed.tcl``,
``eco/splice_def.py``, ``eco/net_wiring.py`` and the make rules of
``eco/single/metal.mk``. They run at commit d9ae3bd, whose base is release
1.2's.

14.4 Sign-off
-------------

The change is signed off with ``signoff/kkr_single.toml`` and the grade
files ``signoff/kkr_single.grade_1g0.toml`` and
``signoff/kkr_single.grade_1g2.toml``, which include the locked limits of
the base and set the names ``kkr-single`` and ``kkr-1g2-single``. These keep
the change's output folders and rows in the sign-off record apart from the
base's (finding K4). ``make signoff CONFIG=kkr_single GRADE=1g2`` builds and
signs off the 1.2 GHz change. Its ``[frozen]`` table starts from the grade's
base final DEF and keeps the ports, pins, pin order and outline, because
the change is a drop-in for the base.

15 Low-power revision
=====================

15.1 Reason
-----------

The macro's Liberty view charges 1.345 pJ on each edge of its ``clk`` pin,
whether ``ce_in`` is high or not. In releases 1.0 to 1.3 every macro takes the
free-running ``clk``, so the six clock pins draw 16.1 mW at 1.0 GHz and
19.4 mW at 1.2 GHz on the workload, while each frame macro is accessed in at
most a quarter of the cycles of a pass and the intake and kernel macros in a
few hundred cycles a frame. Five of the six bank ports also clock their
address, write and read registers on every edge. The revision gates both at
their access rate. It has no other effect on the function, and it includes
single-frame capture (section 14).

The revision is a new RTL with its own full layout. Its RTL is the base's
RTL with ``eco/single/rtl.patch`` and then ``eco/lowpower/rtl.patch``
applied, both by make into ``build/lowpower/rtl``, and its bench is the
single-frame change's.

15.2 Clocking
-------------

The gates that the revision adds are listed below. Every one is an
``ICGx1`` behind ``kkr_icg`` with its test enable on ``scan_en``, so every
flop and macro behind it is clocked on each edge in ``shift``. Each enable
includes the core's synchronized reset ``rst``, so a gate is held open while
the core is in reset (section 8).

===================================  ==============  ==========================  ==========================================
Gate                                 Count           Enable                      Clocks
===================================  ==============  ==========================  ==========================================
``u_mem_*.u_icg``                    six, one a      ``ce | rst``                the macro's ``clk`` pin
                                     macro
``u_bank_*.g_gated.u_icg_request``   five (fa0,      ``rst | req_valid |         address, write word, ``mem_ce``,
                                     fa1, fb0, fb1,  mem_ce | read_pending``     ``mem_we`` and ``read_pending``
                                     intake)
``u_bank_*.g_gated.u_icg_capture``   five            ``rst | read_pending``      the 256-bit read word
===================================  ==============  ==========================  ==========================================

A macro's gate takes the bank port's registered ``ce``, the same register
that drives the macro's ``ce_in``. Every access of the sequencer, the
formatter, the intake and the APB read-modify-write of the kernel reaches
the macro through that register, so no access loses its edge, and an edge
with ``ce_in`` low, which does nothing in the macro, is not passed. The read
word now stays at its last value between accesses instead of going unknown
after an idle edge. The bank port captures it only in the cycle after a read,
as before. The bank ports use the ``GATED`` form of ``kkr_bank`` that the
kernel's port has had since release 1.0. Its request clock also runs in the
cycle after each access, so that ``mem_ce`` and ``read_pending`` return to 0.
Its address and write registers hold their values between accesses, which
the macro ignores while ``ce_in`` is low.

No other register group is gated in the revision. The gates of section 8
stay as they were.

15.3 Layout
-----------

The revision keeps the base's floorplan: the die, the pins, the macro row
and the power grid. Every stage from synthesis on is built from the patched
RTL in ``build/GRADE/lowpower``, with the flow and settings of the base.
The checks of the project read that folder and the patched RTL, and make
stops with an error if one of their inputs lies in the base's build or in
the base's RTL (``lowpower-inputs-fails``).

In the base, the clock tree stage takes each macro's ``clk`` pin off the
tree while the tree is built, and then feeds the pin from a tap buffer of
its own, hung on the tree net that brings the pin nearest to 50 ps ahead of
the mean arrival of its bank-port registers, so that the macros' input hold
is met by skew. In the revision the stage takes the macro's gate off the
tree with the pin, hangs the gate on the tree net in the tap's place, and
puts the tap buffer against the gate's output. Each macro's clock path is
therefore a net of the ungated tree, then the macro's gate, then the tap,
then the macro's pin. The ``ICGx1`` rises in 329 ps into 23 fF at SS, and
the pin alone is 25 fF, so the gate drives only the tap's input (2.3 fF) over
a few microns of wire. The nets are ranked with the gate's delay into that load,
40 ps at SS, added to the tap's. The check ``checks/macro_gates.tcl`` fails
unless each macro's pin hangs on a tap alone, the tap on its own gate alone,
the gate on the ``clk`` tree with its enable from the macro's ``ce`` register
and its test enable from ``scan_en``.

15.4 Sign-off
-------------

The revision is signed off with ``signoff/kkr_lowpower.toml`` and the grade
files ``signoff/kkr_lowpower.grade_1g0.toml`` and
``signoff/kkr_lowpower.grade_1g2.toml``, which include the locked limits and
set the names ``kkr-lowpower`` and ``kkr-1g2-lowpower``. ``make signoff
CONFIG=kkr_lowpower GRADE=1g2`` builds and signs off the 1.2 GHz revision in
``build/1g2/lowpower``. Its ``[frozen]`` table starts from the grade's base
final DEF and keeps the ports, pins, pin order and outline, because the
revision is a drop-in for the base. Its goals are listed below.

==========================  ==================  ====================
Item                        1.0 GHz             1.2 GHz
==========================  ==================  ====================
Sign-off name               ``kkr-lowpower``    ``kkr-1g2-lowpower``
Power on the workload       at most 53.0 mW     at most 59.0 mW
==========================  ==================  ====================

Both power goals lie at least 18% below the single-frame change of release
1.3 (64.63 and 72.23 mW).


16 Compact derivative
=====================

16.1 Reason and outline rule
----------------------------

The chip places the engine once in each of its eight imaging channels, so
every um2 of the engine counts eight times. The base's outline (section 10)
was set by a starting utilization of 53% at an aspect of 3.5 to 1, not by
what the cells need: after routing the standard cells fill about a third of
the core that the macros and their keep-outs leave. The compact derivative
lays out the low-power revision (section 15) again for a chip with narrower
channel columns. It keeps the base's height, so that the receiver to the
north and the classifier to the south keep theirs, and its width shrinks.

The derivative is a product of its own. Its RTL is the revision's exactly,
and its netlist is the revision's synthesized netlist of the same grade,
which ``make`` takes from the revision's build and never synthesizes again.
Its stages from the floorplan on are built in ``build/GRADE/compact`` with
the settings of ``eco/compact/settings.tcl`` laid over the base's. The
requirements' outline rule (3.5 to 1, 53% at the start, die at most
47,000 um2) stays the rule of the six released layouts. The derivative
cannot meet it by its purpose, since 53% of these cells and macros needs a
core of about 44,700 um2. Its own rule replaces the aspect ratio and the
starting utilization for it alone:

- the die is 115.830 um high, as the base's;
- the die area is at most 37,564 um2, 80.0% of the base's 46,955 um2, so the
  width is at most 324.30 um;
- the starting utilization follows from the netlist and is stated, not
  chosen.

The locked goal of at most 47,000 um2 of die still applies and is met.

16.2 Outline
------------

The height keeps the base's 413 rows, its margins of 2.16 um and its macro
grid, so the macro row stands at y = 28.08 um as in the base. The widest die
within 37,564 um2 whose core is a whole number of 0.054 um sites has 5,925
sites:

==========  ===================  ==============
Outline     Size (um)            Area (um2)
==========  ===================  ==============
Die         324.270 x 115.830    37,560.2
Core        319.950 x 111.510    35,677.6
==========  ===================  ==============

The die is 79.99% of the base's and 2.80 times as wide as it is tall. The
revision's netlists hold 6,776.6 um2 of cells at 1.0 GHz and 6,939.8 um2 at
1.2 GHz, with 16,758.0 um2 of macros, so the core starts at 65.96% and
66.42% utilization. The floorplan check holds the derivative to 66.2%
within 0.5 points, to its height and to its area ceiling, and still holds
the released layouts to 3.5 to 1 and 53%.

16.3 Channels
-------------

The six macros, their 2 um halos and the two back-to-back gaps take
212.4 um of the core's width, which leaves 107.6 um for the three channels
before the macro grid rounds the origins. Each channel is derived from
what it must carry:

- **Pins.** Each channel faces two macros' pin edges, 523 pins a macro on
  M4 along the 84 um edge: 256 read-data, 256 write-data, 8 address, write
  enable, chip enable and clock. Beside them stand the two bank ports and
  memory wrappers, about 167 um2 a macro (``kkr_bank`` and ``kkr_sram`` of
  the 1.0 GHz netlist), which at 50% take 7.6 um of an 87.6 um high channel.
  A channel must also be wider than the 14 um under which the tap step
  drops a row; at 13.7 and 14.2 um between the halos channel E kept no rows
  (run r055).
- **Logic.** In the revision's routed layouts (runs r049 and r048, read by
  ``flow/channel_use.py``) channels W, C and E hold 1,407 to 1,556, 3,570 to
  3,599 and 772 to 778 um2 of cells, and the south band 2,254 to 2,281 um2.
  Held at the derivative's mean share of the free core (about 47%), that
  logic would need about 144 um of channels, so about a quarter of it
  moves to the south band, whose 7,653 um2 then fill to about half (46% and
  48% in runs r059 and r060).
- **Tracks.** The read and write words cross the bottom of the macro row on
  their way to and from the lanes in channel C and the south band. In the
  revision's routed layouts W, C and E are crossed there by at most 478,
  1,672 and 206 vertical wires, and the macros by about 300 more on M5 and
  M7. M3, M5 and M7 give 27.8, 19.4 and 13.8 vertical tracks a micron after
  the straps, and 45.7 after the router's 25% reserve, so the crossings need
  10.5, 36.6 and 4.5 um.

W and E carry fewer vertical wires than any width over 14 um holds, so
their widths are set by their logic. C carries the read words of four
macros to the lanes, which need 36.6 um of tracks beside the wiring of its
own logic. Each channel is therefore given an equal share for its logic, and
C its tracks on top: ``3 s + 36.6 = 107.6`` gives ``s`` = 23.7 um, so W and
E are about 23.7 um wide and C about 60.3 um. On the macro grid the channels
are:

=======  ======================  ==========  ==================
Channel  Between the pin edges   Width (um)  Between the halos
=======  ======================  ==========  ==================
W        35.410 to 63.504 um     28.094      24.094
C        130.450 to 194.832 um   64.382      60.382
E        261.778 to 288.576 um   26.798      22.798
=======  ======================  ==========  ==================

A first plan shared the width in proportion to the revision's channel logic
(28.4, 65.1 and 13.7 um between the halos). Channel E then had no rows
under the 14 um rule, and at 15.0 um the clock tap of ``u_mem_intake``
reached 68 ps of slew at SS against the 50 ps limit, since no tree net near
its clock pin arrived early enough in a channel that full (run r055). The
plan above was judged at global routing in both grades (run r056) and
taken.

In the derivative's routed layouts each channel and the south band hold
cells over 46% to 52% of their area (runs r059 and r060). The longest
read-word route, from ``u_mem_fa0``'s read pins to its bank port's capture
registers in channel C (``flow/read_words.py``), is 162.3 um at 1.0 GHz and
175.1 um at 1.2 GHz, against 192.7 and 188.1 um in the revision.

16.4 Macro row
--------------

The macro order, orientations and pin-edge faces are the base's (section
10), since the derivation gave no reason to change them. The origins, all at
y = 28.080 um, are given below.

=======  ==================  ===========  ==========  ==========
Order    Instance            Orientation  x (um)      Pins face
=======  ==================  ===========  ==========  ==========
1        ``u_mem_kernel``    MY           2.160       channel W
2        ``u_mem_fa0``       R0           63.504      channel W
3        ``u_mem_fa1``       MY           97.200      channel C
4        ``u_mem_fb0``       R0           194.832     channel C
5        ``u_mem_fb1``       MY           228.528     channel E
6        ``u_mem_intake``    R0           288.576     channel E
=======  ==================  ===========  ==========  ==========

16.5 Pins
---------

The derivative has the same ports on the same edges in the same order as
the revision: pixels and ``clk`` north, the field south, APB, ``irq``,
``pclk``, test and scan west. Sign-off's frozen check holds its ports and
the order of its pins on each edge to the revision's final DEF of the same
grade, because a chip's channel routing keeps that order. The pin file is
written by ``eco/compact/pins.py`` from ``flow/pins.txt``, whose interleaved
order it keeps (``fld_data[19]``, ``fld_data[52]``, ``fld_data[22]`` and so
on). The west pins keep their places, as the derivative keeps the base's
west edge. Each north and south group keeps its layers, shapes, pitch and
span, and moves whole by the multiple of 0.192 um (the common pitch of the
M5 and M7 tracks) that brings its centre nearest the centre of the channel
that it feeds:

==============================  =====  ===================  ==========  ===================
Group                           Edge   Span (um)            Moved (um)  Over
==============================  =====  ===================  ==========  ===================
``rst_n``, ``clk``              north  159.216 to 166.176   -40.128     channel C
``pix_*`` (15 pins)             north  274.432 to 275.808   -47.232     channel E
``fld_*`` (67 pins)             south  155.008 to 170.208   -52.992     channel C
APB, ``irq``, ``pclk``, test    west   as in the base       0           \-
and scan (104 pins)
==============================  =====  ===================  ==========  ===================

Within the pixel and field groups the pins stand 0.192 um apart on each of
M5 and M7, as in the base. The LEF pin check holds each grade's abstract to
a listing of the derivative's own (``checks/kkr_compact_pins_GRADE.txt``,
written by ``make compact-pins-reference`` from its first signed-off
abstract), so that the derivative's release compares its own pins and
supply shapes.

16.6 Power grid and bumps
-------------------------

The grid keeps the base's straps and pitches on M5 to M9 (section 10), laid
over the narrower die. The IR-drop check is fed from the same bump array as
the base's, 43.2 um apart with 16 um pads, VDD and VSS alternating, laid
centred on the derivative's die by ``signoff/bump_sources.py``: 8 columns
and 3 rows, the first bump at (10.935, 14.715) um, 12 VDD and 12 VSS bumps
feeding 240 points each on M9. The derivative's file
``signoff/kkr_compact.bumps.toml`` is made from its own power grid (``make
bumps CONFIG=kkr_compact``) and its sign-off configuration includes it in
place of the base's, whose file is made from the base's grid alone.

16.7 Spare cells
----------------

The spare groups are the base's (section 12), but the base's columns, every
21.6 um, would leave a narrow channel's edge up to 22 um from its first
group. The derivative's columns are derived per channel from its macro
positions: the base's columns outside the channels, one column at the
centre of W (49.457 um) and of E (275.177 um) and two at the quarters of C
(147.546 and 177.737 um), and, where two columns still stand more than
21.6 um apart, one halfway between them (61.449, 132.093, 162.642, 190.389
and 260.709 um). Over a macro such a column holds groups in the south band
alone; the one at 162.642 um stands in C and gives C a third column.
The 19 columns and the base's five rows give 95 pattern points, of which
39 keep a group clear of the macros' keep-outs: 19 in the south band and 5
in each of the four rows above it, one in W, three in C and one in E. The
spare check counted them on the final layouts of runs r059 and r060 as
below.

================================  ==================  ==================
Figure                            1.0 GHz (r059)      1.2 GHz (r060)
================================  ==================  ==================
Groups, full                      39 of 39            39 of 39
Spare cells, of them flops        585, 78             585, 78
Spare area                        73.4 um2            73.4 um2
Share of the function's area      0.91%               0.88%
Largest distance to a group       16.21 um (of 20)    16.33 um (of 20)
================================  ==================  ==================

The farthest cells stand at the top of channel C, beside the halo of
``u_mem_fa1``, 12 um above the top row of groups. The spare check holds
every logic cell to 20 um of a full group on the clock tree stage and on
the final layout; on the clock tree stage of run r057, before the halfway
columns at 61.4 and 162.6 um were added, the farthest cell stood 17.2 um
from a group, at the south edge between the columns at 147.5 and 177.7 um.

16.8 Clock taps
---------------

The clock tree stage hangs each macro's gate on the tree net that brings
its clock pin nearest 50 ps ahead of its bank-port registers (section 15.3),
choosing among the tree nets ranked first by estimated arrival. The base
ranks 12. In the derivative's channels the leaf nets near the clock pins of
``u_mem_fb1`` and ``u_mem_intake`` arrive too late for that lead, so the
twelve nets ranked first all lay far up the tree, and each way of hanging
the tap on them put a tree pin over the 32 ps tap aim (51 and 76 ps at
1.2 GHz, run r057). The derivative ranks 40, which takes in nearer nets
within the aim. Where the lead that such a net gives falls short of the
macros' input hold, hold repair adds the delay.

16.9 Sign-off
-------------

The derivative is signed off with ``signoff/kkr_compact.toml`` and the grade
files ``signoff/kkr_compact.grade_1g0.toml`` and
``signoff/kkr_compact.grade_1g2.toml``, which include the locked limits and
set the names ``kkr-compact`` and ``kkr-1g2-compact``. ``make signoff
CONFIG=kkr_compact GRADE=1g2`` builds the revision's layout of the grade and
checks it against the sums in ``eco/compact/start.sha256`` (the start of
the frozen check), builds the
derivative and signs it off. Its ``[frozen]`` table keeps the ports and the
pin order of the revision's final DEF. Its goals are listed below.

==========================  ==================  ====================
Item                        1.0 GHz             1.2 GHz
==========================  ==================  ====================
Sign-off name               ``kkr-compact``     ``kkr-1g2-compact``
Die area                    at most 37,564 um2  at most 37,564 um2
Power on the workload       at most 53.0 mW     at most 59.0 mW
==========================  ==================  ====================
