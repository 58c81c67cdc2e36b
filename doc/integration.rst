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
without change. Its views are built by ``make views`` from the routed database
and are listed below.

==============================  =============================================
View                            Use
==============================  =============================================
GDS                             final layout, merged with the kit's cells
LEF abstract                    outline, pins, obstructions on M1 to M7
Liberty, SS and FF              interface timing, one file per corner
Verilog netlist                 gate-level simulation and equivalence
SPEF                            parasitics of the final layout
SDC                             the constraints the block was closed to
==============================  =============================================

2 Pins and placement
====================

Pins lie on the edges given below, so that each neighbour meets its own
interface on the facing edge.

========  ==================================================================
Edge      Pins
========  ==================================================================
North     ``clk`` and ``rst_n`` at the centre, the pixel stream above the
          east end, where the receiver abuts
South     the field stream at the centre, facing the classifier
West      APB, ``pclk``, ``presetn``, ``irq``, and the test ports
========  ==================================================================

Signals use M1 to M7 only. M8 and M9 are left to the chip's power grid, and
the block's supply pins are straps on M9 that the chip's M9 grid must overlap.

3 Clocks and timing
===================

``clk`` (1.0 GHz) and ``pclk`` (200 MHz) are asynchronous to each other and
may come from unrelated sources. The budgets at the ports are listed below.
They count from the mean clock arrival at the block's port registers, so the
chip's clock tree needs to balance to the block's clock pin, not to its
registers.

==================  ==========  ===========================================
Ports               Budget      Meaning
==================  ==========  ===========================================
``pix_*``           350 ps      input delay on ``clk`` (the receiver abuts)
``fld_*``           450 ps      output delay on ``clk``, 20 fF load
``apb_*``           2.75 ns     input and output delay on ``pclk``
``irq``             2.75 ns     output delay on ``pclk``
other ports         30%         of the period of their clock
==================  ==========  ===========================================

In scan shift mode both clocks run at 100 MHz with ``test_mode`` and
``scan_en`` at 1. Chains 0 to 6 shift on ``clk`` and chain 7 on ``pclk``.

4 Resets
========

``rst_n`` and ``presetn`` are asynchronous and may come from any source. Each
must be held low for at least 40 ns with both clocks running. Either may be
asserted alone, as the Kupari-KKR Interface Specification describes in its
section on resets.

5 Power
=======

The block draws from one supply pair on its M9 straps, which stand 10.8 um
apart for each rail. Its IR drop was signed off with the supply fed from
micro-bumps on a 43.2 um square array over the whole block, VDD and VSS
alternating as on a chessboard, with 16 um pads, each feeding the M9 straps of
its net that lie under it (``signoff/bump_sources.py`` writes these points).
The chip must feed the block at least as densely. The block's drop was then
1.21% on VDD and 1.12% on VSS (run r007) against the limit of 3% per rail. The
limit is taken by the block alone, so the chip's own drop above M9 comes on
top and must be budgeted separately.
