// ===========================================================================
// patch_1g0.v  Single-frame capture on the 1.0 GHz base's spares
// ===========================================================================

// Written against release 1.2's 1.0 GHz netlist. Each gate sits in the
// spare group nearest its loads. Every base net that gains or loses a pin is
// wired on M1 to M4 in the base, so that rerouting it leaves M5 and above
// as they are.
module kkr_single_patch;

  // SINGLE register, written with ENABLE
  SDFHx1_ASAP7_75t_R spare_03_3_flop_0 (.D(eco_single_next), .SE(net607), .SI(_00758_), .QN(eco_single_n));
  INVx1_ASAP7_75t_R spare_03_3_inv_1 (.A(eco_single_n), .Y(eco_single));
  INVx1_ASAP7_75t_R spare_02_3_inv_1 (.A(\u_regs._1228_ ), .Y(eco_ctrl_load));
  AOI22x1_ASAP7_75t_R spare_03_3_aoi22_0 (.A1(eco_ctrl_load), .A2(_10030_), .B1(\u_regs._1228_ ), .B2(eco_single), .Y(eco_single_next_n));
  INVx1_ASAP7_75t_R spare_03_3_inv_0 (.A(eco_single_next_n), .Y(eco_single_next));

  // Admission clears ENABLE
  NOR2x1_ASAP7_75t_R spare_03_3_nor2_0 (.A(eco_single_n), .B(\u_intake._04187_ ), .Y(eco_clear));
  NOR2x1_ASAP7_75t_R spare_02_3_nor2_1 (.A(eco_ctrl_load), .B(eco_clear), .Y(eco_enable_keep));
  AO32x1_ASAP7_75t_R \u_regs._3014_ (.B2(eco_enable_keep));

  // and the intake's registered copy
  INVx1_ASAP7_75t_R spare_03_4_inv_1 (.A(\u_intake._03585_ ), .Y(eco_port_enable_n));
  NOR2x1_ASAP7_75t_R spare_03_4_nor2_1 (.A(eco_port_enable_n), .B(eco_clear), .Y(eco_port_enable));
  SDFHx1_ASAP7_75t_R \u_intake.port_enable$_DFF_P_ (.D(eco_port_enable));

  // CTRL read of bit 1
  NOR2x1_ASAP7_75t_R spare_02_2_nor2_0 (.A(_10021_), .B(_08298_), .Y(eco_ctrl_word));
  NAND2x1_ASAP7_75t_R spare_02_2_nand2_1 (.A(eco_ctrl_word), .B(\u_regs._0593_ ), .Y(eco_ctrl_read_n));
  OAI21x1_ASAP7_75t_R spare_02_2_oai21_0 (.A1(eco_ctrl_read_n), .A2(eco_single_n), .B(\u_regs._1424_ ), .Y(eco_read_term_n));
  INVx1_ASAP7_75t_R spare_02_2_inv_1 (.A(eco_read_term_n), .Y(eco_read_term));
  AND3x1_ASAP7_75t_L \u_regs._3349_ (.C(eco_read_term));

  // Scan chain through the register, ahead of u_intake.background[41][1]
  SDFHx1_ASAP7_75t_R \u_intake.background[41][1]$_DFFE_PP_ (.SI(eco_single_n));

endmodule
