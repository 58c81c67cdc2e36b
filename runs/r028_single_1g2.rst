===============================================
r028 Single-frame capture in metal, 1.2 GHz
===============================================

1 Run
=====

The change was signed off on the 1.2 GHz base by ``make signoff
CONFIG=kkr_single GRADE=1g2 SIGNOFF_FLAGS=--record`` on a clean clone of
commit d7b1b12, after run r027 had signed off the 1.0 GHz grade
(``r027_single_1g0.rst``).
The run rebuilt release 1.2's layout from the frozen RTL and flow, found its
final DEF and GDS equal to the sums of the release notes, applied the patch,
routed the changed nets on M2 to M4, and signed off::

    SIGNOFF PASS kkr-1g2-single: 30 passed; not applicable: antenna, levels, faults, record

The project's checks gave 12 passed, 0 failed, the chain check of the
changed layout included. Sign-off wrote the 17 figures of
``kkr-1g2-single`` into ``runs/signoff.csv``. Its status lines are kept in
``runs/signoff/r028_kkr-1g2-single.txt``.

2 Patch
=======

The patch netlist is ``eco/single/patch_1g2.v``. It uses 14 spare cells in
four groups and moves four pins of base cells. Each cell sits in the group
nearest its loads, and every base net that gains or loses a pin is wired on
M1 to M4 in the base. The 1.2 GHz base has no reset net wired on M1 to M4
only, so the written bit is gated with the reset by two spares of its own.
The used spares are listed below.

====================  =======  =====  =====================  =================================================  ====================
Instance              Cell     Group  Function               Inputs                                             Output
====================  =======  =====  =====================  =================================================  ====================
spare_02_3_flop_1     SDFHx1   02_3   ``SINGLE`` register    D ``eco_single_next``, SI ``_01521_``,             ``eco_single_n``
                                                             SE ``net633``
spare_02_3_inv_1      INVx1    02_3   ``SINGLE``             ``eco_single_n``                                   ``eco_single``
spare_03_3_nand2_0    NAND2x1  03_3   written bit 1, reset   ``_07751_``, ``net3849``                           ``eco_write_bit1_n``
spare_03_3_inv_0      INVx1    03_3   written bit 1          ``eco_write_bit1_n``                               ``eco_write_bit1``
spare_02_3_aoi22_0    AOI22x1  02_3   ``SINGLE`` next state  ``u_regs._0852_``, ``eco_write_bit1``,             ``eco_single_next_n``
                                                             ``u_regs._0853_``, ``eco_single``
spare_02_3_inv_0      INVx1    02_3   ``SINGLE`` next state  ``eco_single_next_n``                              ``eco_single_next``
spare_02_3_nor2_1     NOR2x1   02_3   admission clear        ``eco_single_n``, ``u_intake._03212_``             ``eco_clear``
spare_02_2_nor2_1     NOR2x1   02_2   ``ENABLE`` kept        ``u_regs._0852_``, ``eco_clear``                   ``eco_enable_keep``
spare_03_4_inv_1      INVx1    03_4   intake copy            ``u_intake._03753_``                               ``eco_port_enable_n``
spare_03_4_nor2_0     NOR2x1   03_4   intake copy cleared    ``eco_port_enable_n``, ``eco_clear``               ``eco_port_enable``
spare_02_2_nor2_0     NOR2x1   02_2   ``CTRL`` word          ``_10133_``, ``_10137_``                           ``eco_ctrl_word``
spare_02_2_nand2_1    NAND2x1  02_2   ``CTRL`` read          ``eco_ctrl_word``, ``u_regs._0249_``               ``eco_ctrl_read_n``
spare_02_2_oai21_0    OAI21x1  02_2   read of bit 1          ``eco_ctrl_read_n``, ``eco_single_n``,             ``eco_read_term_n``
                                                             ``u_regs._0878_``
spare_02_2_inv_1      INVx1    02_2   read of bit 1          ``eco_read_term_n``                                ``eco_read_term``
====================  =======  =====  =====================  =================================================  ====================

The base pins that the patch moves are listed below.

===================================  ====  ====================  ======================
Cell                                 Pin   Was on                Moves to
===================================  ====  ====================  ======================
``u_regs._2636_`` (AO32x1)           B2    ``u_regs._0853_``     ``eco_enable_keep``
``u_intake.port_enable`` (SDFHx1)    D     ``u_intake._03753_``  ``eco_port_enable``
``u_regs._3437_`` (OA211x2)          C     ``u_regs._0878_``     ``eco_read_term``
``u_bank_kernel.mem_wdata[95]``      SI    ``_01521_``           ``eco_single_n``
===================================  ====  ====================  ======================

The ``SINGLE`` register joins chain 0 right ahead of
``u_bank_kernel.mem_wdata[95]``, so that chain holds 1,409 flops. The scan
shift simulation ran through it (``checks/scan_shift.tcl``).

3 Rerouted nets and changed layers
==================================

The 33 nets whose pins changed were routed again, 19 base nets and 14 new
ones, and no other net: ``_01521_``, ``_07751_``, ``_10133_``, ``_10137_``,
``net3849``, ``net633``, ``u_intake._03212_``, ``u_intake._03753_``,
``u_regs._0249_``, ``u_regs._0852_``, ``u_regs._0853_``, ``u_regs._0878_``,
the tie nets of groups 02_2 (both), 02_3 (both), 03_3 (both) and 03_4
(low), and the 14 nets ``eco_*``. Their wiring before and after the change
is listed below (``make single-wiring``).

=================  ========  ========  ========
Layer or via       Base      Change    Added
=================  ========  ========  ========
M2, um             60.89     13.04     -47.85
M3, um             57.63     251.87    +194.24
M4, um             23.94     250.99    +227.05
All, um            142.47    515.90    +373.43
VIA12              173       182       +9
VIA23              130       208       +78
VIA34              38        230       +192
=================  ========  ========  ========

No wire or via of another net moved. The changed area is drawn in
``runs/r030_change.png`` from the layout of the release run r030, which
equals this run's: used spares magenta, the rerouted nets' wiring black,
unused spares green (``make single-picture``). The masks that such a
change would make again are M2, M3, M4, V1, V2, V3 and M1, the last in the
pads of the vias on the pins that the patch moves. Sign-off's frozen check held V4 to M9 with no
change and gave the figures below.

=================  =======  =====
Figure             Value    Goal
=================  =======  =====
cells_added        0        0
cells_removed      0        0
cells_resized      0        0
cells_moved        0        0
nets_rerouted      33       33
=================  =======  =====

4 Timing
========

The paths through the new nets and into the new register's data pins were
timed on sign-off's netlist, parasitics and constraints (``make
single-paths``) and are given below beside the block's worst.

=====  ======  =====  ==========  ==========  ===========================================
Mode   Corner  Check  Block, ps   New, ps     Worst new path
=====  ======  =====  ==========  ==========  ===========================================
func   SS      setup  +108.8      +122.0      through ``eco_read_term`` to
                                              ``u_regs.creq_rdata[1]`` D
func   FF      hold   +7.9        +13.8       ``_01521_`` to the new register's SI
shift  SS      setup  +6,354.3    +9,064.5    through ``eco_enable_keep`` to
                                              ``u_regs.ctrl_enable`` D
shift  FF      hold   +7.9        +13.8       ``_01521_`` to the new register's SI
=====  ======  =====  ==========  ==========  ===========================================

The block's worst paths are those of the base, so the change moved no worst
figure of sign-off: setup +108.8 ps at SS at the period of 833.3 ps and
hold +7.9 ps at FF in both modes, the port-register skew 23.5 ps at SS
(limit 41.7), IR drop 1.30% on VDD and 0.95% on VSS, and 72.23 mW at TT on
the workload. The worst new setup path is the read of bit 1, whose term
joins the read multiplexer through three spares. The worst new hold is the
scan hop into the register's SI, which needed no delay cell.

5 Not checked
=============

- The drc check reads a sample of the die's windows, so its pass does not
  cover every window of the die. A second draw (``signoff run --only drc
  --seed 2``) on the same layout passed too.
- ``SINGLE`` is tested on the RTL and both netlists by the bench at the
  ports. The new runs fail on release 1.2's RTL and on its 1.0 GHz
  netlists, and were not run on its 1.2 GHz netlists (Kupari-KKR
  Verification, section 6.4). The scan
  shift simulation covers the new register's hop, and no capture mode is
  timed, as for the base.
- Power and IR drop rest on the SRAM's typical view and are estimates, as
  for the base.
