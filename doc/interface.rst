.. ===========================================================================
.. interface.rst  Kupari-KKR ports, streams and registers
.. ===========================================================================

=========================================
Kupari-KKR Interface Specification
=========================================

1 Ports
=======

The engine takes a 64 x 64 pixel crop on the pixel stream, turns it into a
refocused complex field and sends the field on the field stream, a fixed
number of cycles after the crop's first pixel. Software configures it over
APB. The ports are listed below, grouped by interface. All inputs are sampled
on the rising edge of their clock, and all outputs are driven from registers.

================  ====  =====  ======  ======================================
Port              Dir   Width  Clock   Function
================  ====  =====  ======  ======================================
``clk``           in    1              core clock, 1.0 GHz
``rst_n``         in    1      async   core reset, active low
``pix_valid``     in    1      clk     pixel present
``pix_sof``       in    1      clk     first pixel of a frame
``pix_sol``       in    1      clk     first pixel of a row
``pix_data``      in    12     clk     pixel value, unsigned
``fld_valid``     out   1      clk     sample pair present
``fld_sof``       out   1      clk     first pair of a field
``fld_sol``       out   1      clk     first pair of a row
``fld_data``      out   64     clk     two complex samples
``pclk``          in    1              APB clock, 200 MHz
``presetn``       in    1      async   APB reset, active low
``apb_psel``      in    1      pclk    APB select
``apb_penable``   in    1      pclk    APB enable
``apb_pwrite``    in    1      pclk    APB direction, 1 for a write
``apb_paddr``     in    14     pclk    byte address
``apb_pwdata``    in    32     pclk    write data
``apb_prdata``    out   32     pclk    read data
``apb_pready``    out   1      pclk    transfer done
``apb_pslverr``   out   1      pclk    transfer failed
``irq``           out   1      pclk    interrupt, active high level
``test_mode``     in    1      static  0 in functional operation
``scan_en``       in    1      static  0 in functional operation
``scan_in``       in    8      clk     scan chain inputs (chain 7 on pclk)
``scan_out``      out   8      clk     scan chain outputs (chain 7 on pclk)
================  ====  =====  ======  ======================================

2 Pixel stream
==============

2.1 Frames
----------

A frame is 4,096 pixels of 12 bits in raster order, 64 rows of 64 columns,
carried one pixel per cycle with ``pix_valid`` at 1 in 4,096 consecutive
cycles. The first pixel has ``pix_sof`` and ``pix_sol`` at 1, the first pixel
of each later row has ``pix_sol`` at 1, and every other pixel has both at 0.
Between frames ``pix_valid`` may be 0 for any number of cycles. The stream has
no back-pressure.

2.2 Admission
-------------

The engine decides at a frame's first pixel whether to take the frame. In
this section edge 0 is the rising edge of ``clk`` that samples that pixel. The
frame is admitted if both conditions below hold, and dropped otherwise.

1. ``CTRL.ENABLE`` is 1 at edge 0. A write to ``CTRL`` that the core performs
   at edge 0 is seen only by later frames.
2. No committed frame (section 2.3) had its first pixel at an edge from
   -38,923 to -1, so that the engine is free when this frame's passes start.

The figure 38,924 is the engine's occupancy per frame at ``LANES`` = 2. At
``LANES`` = 4 it is 20,494. A dropped frame adds 1 to ``DROP_COUNT``, sets
``IRQ_STATUS.DROPPED``, and its pixels are ignored. A first pixel that is
sampled while the core is in reset is ignored and not counted. With
``CTRL.SINGLE`` at 1 the admission of a frame also clears ``ENABLE``, as
section 2.5 describes.

2.3 Checks and commitment
-------------------------

An admitted frame is checked pixel by pixel. It is dropped as faulty, which
adds 1 to ``ERROR_COUNT`` and sets ``IRQ_STATUS.ERROR``, on the first of the
faults below.

=====  ====================================================================
Fault  Condition
=====  ====================================================================
Gap    ``pix_valid`` is 0 in a cycle before the frame's 4,096th pixel
Start  ``pix_sof`` is 1 on a valid pixel after the first one. That pixel
       starts a new frame, which is judged by section 2.2 in the same cycle.
Row    ``pix_sol`` differs from (column is 0) on a valid pixel of the frame
       that is not a start fault
Long   ``pix_valid`` is 1 and ``pix_sof`` is 0 in the cycle after the
       4,096th pixel
=====  ====================================================================

A frame that passes these checks is committed at edge 4,096 and is always
processed to the end, whatever happens later at the ports, unless the core is
reset. A first pixel at edge 4,096 itself is not a start fault: the frame
before it is committed at that edge, and the new frame is judged by section
2.2, which drops it. Valid pixels outside any frame are ignored and not counted, except a
long fault. The counters and interrupt flags of a dropped or faulty frame
change within three core cycles of the edge that samples the pixel deciding
it.

2.4 Pixel processing
--------------------

The dark level ``DARK`` and the background table ``BG`` are applied as
pixels arrive, as the Kupari-KKR Engine Design Specification describes in its
section on intake arithmetic. Both can change only while the engine is idle
(section 4.4), so a frame always sees one set of values.

2.5 Single-frame capture
------------------------

With ``CTRL.SINGLE`` at 1 the engine takes one frame for each write of
``ENABLE`` = 1 and then stops by itself. The admission of a frame by section
2.2 also clears ``ENABLE``, whatever follows at the ports. The admitted frame
is checked, committed and processed as any other, and later first pixels are
dropped and counted as with ``ENABLE`` at 0. An admitted frame that fails a
check of section 2.3, for example on a first pixel with ``pix_sol`` at 0 or a
start fault on its second pixel, still uses up the write, and the error
interrupt tells software to write ``ENABLE`` = 1 again. After the frame's
field ``ENABLE`` reads 0 and ``STATUS.IDLE`` reads 1, so the configuration
lock (section 4.4) is open for the next kernel without a further ``CTRL``
write. ``SINGLE`` keeps its value. With ``SINGLE`` at 0, ``ENABLE`` changes
only by a write or a core reset.

Edge 0 is the edge that samples the frame's first pixel, as in section 2.2.
If ``SINGLE`` is 1 after edge 0 and the frame is admitted, ``ENABLE`` clears
at edge 1. A write to ``CTRL`` that the core performs at edge 0 therefore
decides the clear by its ``SINGLE``, although the admission still sees the
old ``ENABLE``. A first pixel sampled at edge 1 is a start fault of the
admitted frame (section 2.3) and is judged by section 2.2 with ``ENABLE`` at
0, so it is dropped and not admitted as a second frame. The outcome of a
``CTRL`` write around the admission of a frame with ``SINGLE`` at 1 is given
below.

==================  ======================================================
``CTRL`` write at   Outcome
==================  ======================================================
none                ``ENABLE`` clears at edge 1
edge 0              the old ``ENABLE`` admits the frame, and ``ENABLE``
                    clears at edge 1 if the written ``SINGLE`` is 1
edge 1              the written ``ENABLE`` and ``SINGLE`` stand, a first
                    pixel at edge 1 is dropped, and one at edge 2 or later
                    sees the written ``ENABLE``
edge 2 or later     while the frame arrives, the written values stand, and a
                    written ``ENABLE`` = 1 arms the engine for a later frame,
                    which the busy rule of section 2.2 may still drop
==================  ======================================================

3 Field stream
==============

Each processed frame gives one field of 4,096 complex samples in raster
order, two samples per cycle in 2,048 consecutive cycles with ``fld_valid``
at 1. The sample values are those of the reference model. The layout of
``fld_data`` is given below.

============  =========================================
Bits          Content
============  =========================================
15:0          real part of sample ``2q``, Q4.11
31:16         imaginary part of sample ``2q``, Q4.11
47:32         real part of sample ``2q + 1``
63:48         imaginary part of sample ``2q + 1``
============  =========================================

``fld_sof`` is 1 with pair 0, and ``fld_sol`` is 1 with every pair ``q``
that is a multiple of 32, pair 0 included. While ``fld_valid`` is 0, the
outputs ``fld_sof``, ``fld_sol`` and ``fld_data`` are 0.

The latency is fixed. If a frame's first pixel is sampled at edge 0, pair
``q`` of its field is sampled by the receiver at edge ``40,990 + q``, and the
last pair at edge 43,037. At ``LANES`` = 4 the pairs are sampled at
``22,560 + q``. At the last pair ``FRAME_COUNT`` grows by 1 and
``IRQ_STATUS.DONE`` is set.

4 APB registers
===============

4.1 Transfers
-------------

The slave follows the AMBA 3 APB protocol with wait states and error
responses. Addresses are byte addresses, bits 1 and 0 are ignored, and every
transfer moves 32 bits. Every transfer is carried to the core and back through
synchronizers, so ``apb_pready`` stays 0 for at least two ``pclk`` cycles of
the access phase. With both clocks at their functional rates a transfer
completes within 16 ``pclk`` cycles of its access phase. The core performs
each transfer at one ``clk`` edge, at the same delay after the request for
every address. ``apb_pready`` is 1 only in the cycle that ends a transfer.
``apb_prdata`` carries the read data in that cycle of a read and is 0 in every
other cycle. A transfer that ends with ``apb_pslverr`` at 1 changes nothing
and reads 0.

4.2 Register map
----------------

The register map is listed below. Addresses not listed end with an error.

============  ===============  ======  ================  ===========================
Address       Name             Access  Reset             Content
============  ===============  ======  ================  ===========================
0x0000        ``ID``           RO      0x4B4B5202 at     bits 31:8 0x4B4B52, bits
                                       ``LANES`` = 2,    7:0 ``LANES``
                                       0x4B4B5204 at 4
0x0004        ``CTRL``         RW      0                 bit 0 ``ENABLE``, bit 1
                                                         ``SINGLE``
0x0008        ``STATUS``       RO      0x1               bit 0 ``IDLE``, bit 1
                                                         ``INTAKE``, bit 2
                                                         ``ENGINE``
0x000C        ``IRQ_STATUS``   W1C     0                 bit 0 ``DONE``, bit 1
                                                         ``DROPPED``, bit 2
                                                         ``ERROR``
0x0010        ``IRQ_ENABLE``   RW      0                 bits 2:0, as ``IRQ_STATUS``
0x0014        ``DARK``         RW, L   0                 bits 11:0, dark level
0x0018        ``FRAME_COUNT``  RO, C   0                 bits 15:0, fields sent
0x001C        ``DROP_COUNT``   RO, C   0                 bits 15:0, frames dropped
0x0020        ``ERROR_COUNT``  RO, C   0                 bits 15:0, faulty frames
0x0100 +      ``BG[c]``        RW, L   0                 bits 15:0, background of
4c                                                       column c (0 to 63), Q4.11
0x2000 +      ``KERNEL[i]``    RW, L   none              bits 15:0 kernel entry 2i,
4i                                                       bits 31:16 entry 2i + 1,
                                                         i from 0 to 2,047
============  ===============  ======  ================  ===========================

Bits not listed read 0 and ignore writes. Writes to ``ID`` and ``STATUS`` are
ignored and end without error. A register marked C is cleared by a write of
any value, and otherwise stops at 65,535. A register marked L is locked as
section 4.4 says. ``IRQ_STATUS`` bits are cleared by writing 1.

4.3 Status and kernel
---------------------

``STATUS.INTAKE`` is 1 while an admitted frame is being received and not yet
committed. ``STATUS.ENGINE`` is 1 from a frame's commitment to its last field
pair. ``STATUS.IDLE`` is 1 when both are 0. ``INTAKE`` rises at the edge that
admits a frame and falls at the edge that commits or drops it, and ``ENGINE``
rises at the commitment and falls at the edge that samples the last pair.

Kernel entry ``e = 64 * fr + fc`` belongs to row frequency ``fr`` and column
frequency ``fc``, both in FFT order (0 to 63, where 32 to 63 are the negative
frequencies). Bit 15 is the pass bit: 0 clears the spectrum at that frequency.
Bits 14:0 are the phase as an unsigned fraction of a turn, so 0x2000 is a
quarter turn. The kernel memory is not cleared by any reset, and its content
after power-up is undefined.

4.4 Configuration lock
----------------------

``DARK``, ``BG`` and ``KERNEL`` may be written, and ``KERNEL`` read, only
while ``CTRL.ENABLE`` is 0 and ``STATUS.IDLE`` is 1 in the core cycle in which
the core performs the transfer. Any other such transfer ends with an error and
changes nothing. Reads of ``DARK`` and ``BG`` are always allowed.

4.5 Interrupt
-------------

``irq`` is 1 while any bit of ``IRQ_STATUS`` is 1 together with the same bit
of ``IRQ_ENABLE``. It follows the core within four ``pclk`` cycles, with or
without APB traffic.

5 Requests that meet
====================

Where two requests can meet on one register or resource, the outcome is fixed
as listed below.

==========================================  ==================================
Case                                        Outcome
==========================================  ==================================
``CTRL`` write and a first pixel at one     the frame sees the old ``ENABLE``
edge
Counter clear and its event in one cycle    the counter reads 1 afterwards
``IRQ_STATUS`` clear and its event in one   the bit stays 1
cycle
A dropped first pixel that also ends an     both counters grow and both flags
open frame as a start fault                 are set
A first pixel in the cycle after a          the open frame is committed, and
frame's 4,096th pixel                       the new frame is dropped
``CTRL`` write at edge 0 of a frame         the old ``ENABLE`` admits the
admitted with ``SINGLE`` at 1               frame, and the written ``SINGLE``
                                            decides the clear at edge 1
``CTRL`` write at edge 1, where             the written ``ENABLE`` and
``SINGLE`` clears ``ENABLE``                ``SINGLE`` stand, and a first
                                            pixel at edge 1 is still dropped
``CTRL`` write at edge 2 or later while     the written values stand
a frame admitted with ``SINGLE`` at 1
arrives
A first pixel at edge 1 after an            dropped as with ``ENABLE`` at 0,
admission with ``SINGLE`` at 1              and a start fault of the admitted
                                            frame, so both ``DROP_COUNT`` and
                                            ``ERROR_COUNT`` grow
Configuration write and a frame             cannot meet, since writes need
                                            ``ENABLE`` at 0 and ``IDLE`` at 1,
                                            while a frame is admitted with
                                            ``ENABLE`` at 1 and holds ``IDLE``
                                            at 0 until it ends
Kernel access and the engine's kernel       cannot meet, since kernel access
read                                        needs ``IDLE``
Two APB transfers                           serialized by the protocol
==========================================  ==================================

6 Resets
========

6.1 Core reset
--------------

``rst_n`` resets the core. Its assertion and its release are both
synchronized to ``clk``, and the core enters or leaves reset at the second or
third rising edge of ``clk`` after the change. A core reset alone does the
following.

- The frame being received and any frame in the engine are lost.
  ``fld_valid`` falls within four ``clk`` cycles of ``rst_n`` falling and no
  part of a lost field is sent later.
- Every register of section 4.2 returns to its reset value, the ``BG`` table
  included. The kernel memory keeps its content, except that a ``KERNEL``
  write in progress may have changed neither, one or both of its entries.
- Pixels are ignored until the core leaves reset. A frame whose first pixel is
  sampled four or more ``clk`` cycles after ``rst_n`` rises is handled
  normally, and is dropped because ``ENABLE`` is 0 after reset.
- Every APB transfer that the core can't complete ends with an error. A
  transfer in progress when ``rst_n`` falls ends normally or with an error.
  The APB side withdraws a request once it sees the core in reset, and the
  core, after leaving reset, takes a request only once it has seen the
  request low, so a transfer that ended with an error never lands later. A
  transfer that starts its access phase six or more ``pclk`` cycles after
  ``rst_n`` rises ends normally, and one that starts earlier ends normally or
  with an error.
- ``irq`` falls within four ``pclk`` cycles of the core entering reset.

6.2 APB reset
-------------

``presetn`` resets the APB slave and the request side of the bridge. Its
assertion and release are synchronized to ``pclk`` in the same way. An APB
reset alone does the following.

- While the slave is in reset, ``apb_pready``, ``apb_pslverr``,
  ``apb_prdata`` and ``irq`` are 0 and no transfer is taken.
- A transfer in progress is abandoned, whether the master drops its signals
  when ``presetn`` falls or holds them for up to three ``pclk`` cycles. A
  write in progress is performed by the core once or not at all.
- Frame processing and every core register are unaffected.
- A transfer whose setup phase is sampled by a ``pclk`` edge three or more
  ``pclk`` periods after ``presetn`` rises is handled normally.
- ``irq`` shows the core's interrupt level again within four ``pclk`` cycles
  after the slave leaves reset.

6.3 Reset length
----------------

Each reset must be held low for at least 40 ns, with both clocks running. The
core's own clearing takes four ``clk`` cycles (two synchronizer stages, one
cycle for the clock gates to open, one to clear the flops behind them), and the
APB side needs up to four ``pclk`` cycles to see the core's reset state, so
the shortest safe length is 4 ``pclk`` plus 4 ``clk`` periods, 24 ns, which
the specification rounds up. The two resets may be asserted and released in any
order and at any time relative to each other and to traffic.

7 Test
======

``test_mode`` and ``scan_en`` are 0 in functional operation. With
``test_mode`` at 1 the reset synchronizers are bypassed, and with ``scan_en``
at 1 the eight scan chains shift on ``clk`` (chains 0 to 6) and ``pclk``
(chain 7) at up to 100 MHz.
