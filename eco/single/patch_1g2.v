// ===========================================================================
// patch_1g2.v  Single-frame capture on the 1.2 GHz base's spares
// ===========================================================================

// Written against release 1.2's 1.2 GHz netlist. Each gate sits in the
// spare group nearest its loads, and the register joins the scan chain
// just ahead of u_intake.background[27][5].
module kkr_single_patch;

  // SINGLE register and its write
  SDFHx1_ASAP7_75t_R spare_03_2_flop_0 (.D(eco_single_next), .SE(net666), .SI(_00501_), .QN(eco_single_n));
  INVx1_ASAP7_75t_R spare_03_2_inv_0 (.A(eco_single_n), .Y(eco_single));
  AOI22x1_ASAP7_75t_R spare_03_2_aoi22_0 (.A1(\u_regs._0852_ ), .A2(_10359_), .B1(\u_regs._0853_ ), .B2(eco_single), .Y(eco_single_next_n));
  INVx1_ASAP7_75t_R spare_03_2_inv_1 (.A(eco_single_next_n), .Y(eco_single_next));

  // Admission clears ENABLE and the intake's copy
  NOR2x1_ASAP7_75t_R spare_03_3_nor2_1 (.A(eco_single_n), .B(\u_intake._03212_ ), .Y(eco_clear));
  NOR2x1_ASAP7_75t_R spare_03_3_nor2_0 (.A(_05838_), .B(eco_clear), .Y(eco_enable_hold));
  AO32x1_ASAP7_75t_R \u_regs._2636_ (.B1(eco_enable_hold));
  AND2x2_ASAP7_75t_R \u_intake._09103_ (.A(eco_enable_hold));

  // CTRL read of bit 1
  NAND2x1_ASAP7_75t_R spare_02_2_nand2_0 (.A(_10154_), .B(\u_regs._0249_ ), .Y(eco_ctrl_read_n));
  OAI21x1_ASAP7_75t_R spare_02_2_oai21_0 (.A1(eco_ctrl_read_n), .A2(eco_single_n), .B(\u_regs._0878_ ), .Y(eco_read_term_n));
  INVx1_ASAP7_75t_R spare_02_2_inv_0 (.A(eco_read_term_n), .Y(eco_read_term));
  OA211x2_ASAP7_75t_L \u_regs._3437_ (.C(eco_read_term));

  // Chain through the register
  SDFHx1_ASAP7_75t_R \u_intake.background[27][5]$_DFFE_PP_ (.SI(eco_single_n));

endmodule
