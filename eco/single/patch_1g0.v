// ===========================================================================
// patch_1g0.v  Single-frame capture on the 1.0 GHz base's spares
// ===========================================================================

// Written against release 1.2's 1.0 GHz netlist. Each gate sits in the
// spare group nearest its loads, and the register joins the scan chain
// just ahead of u_bank_kernel.mem_wdata[95].
module kkr_single_patch;

  // SINGLE register and its write
  SDFHx1_ASAP7_75t_R spare_02_3_flop_0 (.D(eco_single_next), .SE(net598), .SI(_01503_), .QN(eco_single_n));
  INVx1_ASAP7_75t_R spare_02_3_inv_0 (.A(eco_single_n), .Y(eco_single));
  AOI22x1_ASAP7_75t_R spare_02_3_aoi22_0 (.A1(\u_regs._1227_ ), .A2(_10030_), .B1(\u_regs._1228_ ), .B2(eco_single), .Y(eco_single_next_n));
  INVx1_ASAP7_75t_R spare_02_3_inv_1 (.A(eco_single_next_n), .Y(eco_single_next));

  // Admission clears ENABLE and the intake's copy
  NOR2x1_ASAP7_75t_R spare_02_4_nor2_1 (.A(eco_single_n), .B(\u_intake._04187_ ), .Y(eco_clear));
  NOR2x1_ASAP7_75t_R spare_02_3_nor2_0 (.A(_05838_), .B(eco_clear), .Y(eco_enable_hold));
  AO32x1_ASAP7_75t_R \u_regs._3014_ (.B1(eco_enable_hold));
  NOR2x1_ASAP7_75t_R spare_02_4_nor2_0 (.A(net2611), .B(eco_clear), .Y(eco_port_keep));
  AND2x2_ASAP7_75t_R \u_intake._08950_ (.B(eco_port_keep));

  // CTRL read of bit 1
  NAND2x1_ASAP7_75t_R spare_02_2_nand2_0 (.A(_10026_), .B(\u_regs._0593_ ), .Y(eco_ctrl_read_n));
  OAI21x1_ASAP7_75t_R spare_02_2_oai21_0 (.A1(eco_ctrl_read_n), .A2(eco_single_n), .B(\u_regs._1564_ ), .Y(eco_read_bit1_n));
  INVx1_ASAP7_75t_R spare_02_2_inv_0 (.A(eco_read_bit1_n), .Y(eco_read_bit1));
  OAI21x1_ASAP7_75t_L \u_regs._3350_ (.A2(eco_read_bit1));

  // Chain 2 through the register
  SDFHx1_ASAP7_75t_R \u_bank_kernel.mem_wdata[95]$_DFF_P_ (.SI(eco_single_n));

endmodule
