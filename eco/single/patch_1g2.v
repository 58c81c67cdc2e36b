// ===========================================================================
// patch_1g2.v  Single-frame capture on the 1.2 GHz base's spares
// ===========================================================================

// Written against release 1.2's 1.2 GHz netlist. Each gate sits in the
// spare group nearest its loads. Every base net that gains or loses a pin is
// wired on M1 to M4 in the base, so that rerouting it leaves M5 and above
// as they are.
module kkr_single_patch;

  // SINGLE register, written with ENABLE
  SDFHx1_ASAP7_75t_R spare_02_3_flop_1 (.D(eco_single_next), .SE(net633), .SI(_01521_), .QN(eco_single_n));
  INVx1_ASAP7_75t_R spare_02_3_inv_1 (.A(eco_single_n), .Y(eco_single));
  NAND2x1_ASAP7_75t_R spare_03_3_nand2_0 (.A(_07751_), .B(net3849), .Y(eco_write_bit1_n));
  INVx1_ASAP7_75t_R spare_03_3_inv_0 (.A(eco_write_bit1_n), .Y(eco_write_bit1));
  AOI22x1_ASAP7_75t_R spare_02_3_aoi22_0 (.A1(\u_regs._0852_ ), .A2(eco_write_bit1), .B1(\u_regs._0853_ ), .B2(eco_single), .Y(eco_single_next_n));
  INVx1_ASAP7_75t_R spare_02_3_inv_0 (.A(eco_single_next_n), .Y(eco_single_next));

  // Admission clears ENABLE
  NOR2x1_ASAP7_75t_R spare_02_3_nor2_1 (.A(eco_single_n), .B(\u_intake._03212_ ), .Y(eco_clear));
  NOR2x1_ASAP7_75t_R spare_02_2_nor2_1 (.A(\u_regs._0852_ ), .B(eco_clear), .Y(eco_enable_keep));
  AO32x1_ASAP7_75t_R \u_regs._2636_ (.B2(eco_enable_keep));

  // and the intake's registered copy
  INVx1_ASAP7_75t_R spare_03_4_inv_1 (.A(\u_intake._03753_ ), .Y(eco_port_enable_n));
  NOR2x1_ASAP7_75t_R spare_03_4_nor2_0 (.A(eco_port_enable_n), .B(eco_clear), .Y(eco_port_enable));
  SDFHx1_ASAP7_75t_R \u_intake.port_enable$_DFF_P_ (.D(eco_port_enable));

  // CTRL read of bit 1
  NOR2x1_ASAP7_75t_R spare_02_2_nor2_0 (.A(_10133_), .B(_10137_), .Y(eco_ctrl_word));
  NAND2x1_ASAP7_75t_R spare_02_2_nand2_1 (.A(eco_ctrl_word), .B(\u_regs._0249_ ), .Y(eco_ctrl_read_n));
  OAI21x1_ASAP7_75t_R spare_02_2_oai21_0 (.A1(eco_ctrl_read_n), .A2(eco_single_n), .B(\u_regs._0878_ ), .Y(eco_read_term_n));
  INVx1_ASAP7_75t_R spare_02_2_inv_1 (.A(eco_read_term_n), .Y(eco_read_term));
  OA211x2_ASAP7_75t_L \u_regs._3437_ (.C(eco_read_term));

  // Scan chain through the register, ahead of u_bank_kernel.mem_wdata[95]
  SDFHx1_ASAP7_75t_R \u_bank_kernel.mem_wdata[95]$_DFF_P_ (.SI(eco_single_n));

endmodule
