===============================================
r027 Single-frame capture in metal, 1.0 GHz
===============================================

1 Run
=====

The change was signed off on the 1.0 GHz base by ``make signoff
CONFIG=kkr_single SIGNOFF_FLAGS=--record`` on a clean clone of commit
d7b1b12, after run r026 had failed drc (``r026_single_first_signoff.rst``).
The run rebuilt release 1.2's layout from the frozen RTL and flow, found its
final DEF and GDS equal to the sums of the release notes, applied the patch,
routed the changed nets on M2 to M4, and signed off::

    SIGNOFF PASS kkr-single: 30 passed; not applicable: antenna, levels, faults, record

The project's checks gave 12 passed, 0 failed, the chain check of the
changed layout included. Sign-off wrote the 17 figures of
``kkr-single`` into ``runs/signoff.csv``. Its status lines are kept in
``runs/signoff/r027_kkr-single.txt``.

2 Patch
=======

The patch netlist is ``eco/single/patch_1g0.v``. It uses 13 spare cells in
four groups and moves four pins of base cells. Each cell sits in the group
nearest its loads, and every base net that gains or loses a pin is wired on
M1 to M4 in the base. The used spares are listed below.

====================  =======  =====  =====================  =================================================  ====================
Instance              Cell     Group  Function               Inputs                                             Output
====================  =======  =====  =====================  =================================================  ====================
spare_03_3_flop_0     SDFHx1   03_3   ``SINGLE`` register    D ``eco_single_next``, SI ``_00758_``,             ``eco_single_n``
                                                             SE ``net607``
spare_03_3_inv_1      INVx1    03_3   ``SINGLE``             ``eco_single_n``                                   ``eco_single``
spare_02_3_inv_1      INVx1    02_3   ``CTRL`` write or      ``u_regs._1228_``                                  ``eco_ctrl_load``
                                      reset
spare_03_3_aoi22_0    AOI22x1  03_3   ``SINGLE`` next state  ``eco_ctrl_load``, ``_10030_``,                    ``eco_single_next_n``
                                                             ``u_regs._1228_``, ``eco_single``
spare_03_3_inv_0      INVx1    03_3   ``SINGLE`` next state  ``eco_single_next_n``                              ``eco_single_next``
spare_03_3_nor2_0     NOR2x1   03_3   admission clear        ``eco_single_n``, ``u_intake._04187_``             ``eco_clear``
spare_02_3_nor2_1     NOR2x1   02_3   ``ENABLE`` kept        ``eco_ctrl_load``, ``eco_clear``                   ``eco_enable_keep``
spare_03_4_inv_1      INVx1    03_4   intake copy            ``u_intake._03585_``                               ``eco_port_enable_n``
spare_03_4_nor2_1     NOR2x1   03_4   intake copy cleared    ``eco_port_enable_n``, ``eco_clear``               ``eco_port_enable``
spare_02_2_nor2_0     NOR2x1   02_2   ``CTRL`` word          ``_10021_``, ``_08298_``                           ``eco_ctrl_word``
spare_02_2_nand2_1    NAND2x1  02_2   ``CTRL`` read          ``eco_ctrl_word``, ``u_regs._0593_``               ``eco_ctrl_read_n``
spare_02_2_oai21_0    OAI21x1  02_2   read of bit 1          ``eco_ctrl_read_n``, ``eco_single_n``,             ``eco_read_term_n``
                                                             ``u_regs._1424_``
spare_02_2_inv_1      INVx1    02_2   read of bit 1          ``eco_read_term_n``                                ``eco_read_term``
====================  =======  =====  =====================  =================================================  ====================

The base pins that the patch moves are listed below.

==================================  ====  ====================  ======================
Cell                                Pin   Was on                Moves to
==================================  ====  ====================  ======================
``u_regs._3014_`` (AO32x1)          B2    ``u_regs._1228_``     ``eco_enable_keep``
``u_intake.port_enable`` (SDFHx1)   D     ``u_intake._03585_``  ``eco_port_enable``
``u_regs._3349_`` (AND3x1)          C     ``u_regs._1424_``     ``eco_read_term``
``u_intake.background[41][1]``      SI    ``_00758_``           ``eco_single_n``
==================================  ====  ====================  ======================

The ``SINGLE`` register joins chain 1 right ahead of
``u_intake.background[41][1]``, so that chain holds 1,409 flops. The scan
shift simulation ran through it (``checks/scan_shift.tcl``).

3 Rerouted nets and changed layers
==================================

The 29 nets whose pins changed were routed again, 16 base nets and 13 new
ones, and no other net: ``_00758_``, ``_08298_``, ``_10021_``, ``_10030_``,
``net607``, ``u_intake._03585_``, ``u_intake._04187_``, ``u_regs._0593_``,
``u_regs._1228_``, ``u_regs._1424_``, the tie nets of groups 02_2 (both),
02_3 (low), 03_3 (both) and 03_4 (low), and the 13 nets ``eco_*``. Their
wiring before and after the change is listed below (``make single-wiring``).

=================  ========  ========  ========
Layer or via       Base      Change    Added
=================  ========  ========  ========
M2, um             51.35     9.68      -41.67
M3, um             33.56     172.97    +139.41
M4, um             36.25     247.43    +211.18
All, um            121.17    430.07    +308.90
VIA12              137       147       +10
VIA23              102       179       +77
VIA34              38        224       +186
=================  ========  ========  ========

No wire or via of another net moved. The changed area is drawn in
``runs/r029_change.png`` from the layout of the release run r029, which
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
nets_rerouted      29       29
=================  =======  =====

4 Timing
========

The paths through the new nets and into the new register's data pins were
timed on sign-off's netlist, parasitics and constraints (``make
single-paths``) and are given below beside the block's worst.

=====  ======  =====  ==========  ==========  ===========================================
Mode   Corner  Check  Block, ps   New, ps     Worst new path
=====  ======  =====  ==========  ==========  ===========================================
func   SS      setup  +114.8      +169.5      through ``eco_ctrl_load`` to
                                              ``u_regs.ctrl_enable`` D
func   FF      hold   +8.2        +14.2       ``_00758_`` to the new register's SI
shift  SS      setup  +6,411.9    +9,029.3    through ``eco_ctrl_load`` to
                                              ``u_regs.ctrl_enable`` D
shift  FF      hold   +8.2        +14.2       ``_00758_`` to the new register's SI
=====  ======  =====  ==========  ==========  ===========================================

The block's worst paths are those of the base, so the change moved no worst
figure of sign-off: setup +114.8 ps at SS and hold +8.2 ps at FF in both
modes, the port-register skew 30.2 ps at SS, the clock tree slew 42.9 ps at
SS, IR drop 1.17% on VDD and 1.00% on VSS, and 64.63 mW at TT on the
workload. The worst new hold is the scan hop from the flop ahead of the
register into its SI, which needed no delay cell. The view-ports check held
the SDC views to sign-off's port figures within 1 ps (64 figures).

5 Not checked
=============

- The drc check reads a sample of the die's windows, so its pass does not
  cover every window of the die. A second draw (``signoff run --only drc
  --seed 2``) on the same layout passed too.
- ``SINGLE`` is tested on the RTL and both netlists by the bench at the
  ports. The new runs fail on release 1.2's RTL and on its 1.0 GHz
  netlists (Kupari-KKR Verification, section 6.4). The scan
  shift simulation covers the new register's hop, and no capture mode is
  timed, as for the base.
- Power and IR drop rest on the SRAM's typical view and are estimates, as
  for the base.
