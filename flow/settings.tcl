# ---------------------------------------------------------------------------
# settings.tcl  Layout settings of kkr, by stage
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set design         kkr
set platform       $::env(FLOW_HOME)/platforms/asap7
set threads        4
set vt_flavours    {LVT RVT SLVT}
set macro_master   fakeram7_256x256
set site           asap7sc7p5t
set row_height     0.270
set signal_layers  M2-M7
set clock_layers   M4-M7

# The kit leaves M8 and M9 without resistance, which stops grid analysis.
set top_layer_rc   {M8 8.4e-3 M9 8.9e-3}

# Spare cells carry this prefix, and the scan stages, repair and the checks
# know them by it.
set spare_pattern  spare_*

# Cells that repair may not add
set dont_use {
    *x1p*_ASAP7*  *xp*_ASAP7*  DFFHQx4*  DFFL*  DFFASRHQN*  DHL*  DLL*
    SDFL*  ICG*
}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Die and core, derived in the specification (Floorplan) from the frozen
# netlist: a die 3.5 times as wide as it is tall, at 53.0% utilization
set die_area       {0 0 405.378 115.830}
set core_area      {2.160 2.160 403.218 113.670}
set utilization    0.53
set aspect_ratio   3.5
set die_margin     2.16
set macro_halo     2.0

# Macro row, west to east, with the channel that each pin edge faces
set macro_row {
    u_mem_kernel  MY  W
    u_mem_fa0     R0  W
    u_mem_fa1     MY  C
    u_mem_fb0     R0  C
    u_mem_fb1     MY  E
    u_mem_intake  R0  E
}

# Share of the free core width that each channel takes
set channel_weights {W 1 C 2 E 1}

# Macro origins snap to this grid (rows of 0.27 um and M4 tracks of 0.048 um)
set macro_grid_x   0.432
set macro_grid_y   2.160

# Signal pins, frozen at release 1.0 for every grade: pixels and clk north,
# field south, APB, irq, pclk, test and scan west, on M4 to M7
set pin_list       flow/pins.txt

set tap_master     TAPCELL_ASAP7_75t_R
set tap_distance   25

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

# Sign-off takes 0.4 ohm a square on M8 and M9, as on M7, so a 1.6 um strap
# has 0.25 ohm/um and most of the drop lies along the M9 straps next to the
# bumps. Each rail's M8 and M9 straps stand 10.8 um apart, so that every bump
# pad covers at least one strap of its net.
# layer  width  spacing  pitch  offset
set core_straps {
    M5   0.120  0.072    5.40   0.300
    M6   0.288  0.096    5.40   0.513
    M7   0.544  0.160   10.80   1.000
    M8   1.600  1.000   10.80   2.000
    M9   1.600  1.000   10.80   2.000
}
set rail_width       0.018
set rail_pitch       0.540
set supply_pin_layer M9

# The block assumes micro-bumps on a 43.2 um square array (four M9 pitches)
# over the whole die, VDD and VSS alternating as on a chessboard, with 16 um
# pads. Each bump reaches the M9 straps of its net under its pad, and the
# IR-drop check is fed there (signoff/kkr.bumps.toml, from make bumps).
set bump_pitch       43.2
set bump_pad         16.0

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Chain index, clock and scan ports
set scan_chains {
    0 clk  scan_in[0] scan_out[0]
    1 clk  scan_in[1] scan_out[1]
    2 clk  scan_in[2] scan_out[2]
    3 clk  scan_in[3] scan_out[3]
    4 clk  scan_in[4] scan_out[4]
    5 clk  scan_in[5] scan_out[5]
    6 clk  scan_in[6] scan_out[6]
    7 pclk scan_in[7] scan_out[7]
}
set scan_enable_port  scan_en

# Plain flop master and its scan twin, by drive
set scan_swap {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

# The reset synchronizers behind these ports stay off the chains.
set scan_reset_ports {rst_n presetn}

# Synchronizer stages, which the chains keep in order
set sync_first_stage  *u_sync*.stage1*
set sync_stage_names  {stage1 stage2}

# Width of the strips that the chains follow, alternately north and south
set scan_strip_width 10.0

# After the clock tree, leaves whose arrivals at FF lie this close (ps) are
# taken nearest first by the chains.
set scan_leaf_band   2.0

# ---------------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------------

# Groups of spare cells stand on a square pattern of 21.6 um (two M7 strap
# pitches) over the core. A point whose group would reach into a macro's
# keep-out or past the core is left out. Every logic cell then lies within
# spare_reach of a group, as the specification's spare plan derives.
set spare_pitch    21.6
set spare_origin   {8.64 15.12}
set spare_reach    20.0

# Role, master and count of the cells of one group, in the order in which
# they stand in its row
set spare_cells {
    flop   SDFHx1_ASAP7_75t_R   2
    inv    INVx1_ASAP7_75t_R    2
    nand2  NAND2x1_ASAP7_75t_R  2
    nor2   NOR2x1_ASAP7_75t_R   2
    aoi21  AOI21x1_ASAP7_75t_R  1
    oai21  OAI21x1_ASAP7_75t_R  1
    aoi22  AOI22x1_ASAP7_75t_R  1
    xor2   XOR2x1_ASAP7_75t_R   1
    buf    BUFx2_ASAP7_75t_R    1
    tiehi  TIEHIx1_ASAP7_75t_R  1
    tielo  TIELOx1_ASAP7_75t_R  1
}

# Inputs of these roles are tied high, so that their outputs rest low; every
# other input, the flops' D, SI and SE included, is tied low.
set spare_tied_high {nand2 aoi21 aoi22}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density       0.62
set place_pad           1
set place_seed          1
set place_setup_margin  0

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Stages from the clock tree on time SS and FF in one session.
set timing_corners      {slow fast}
set corner_tags         {slow SS fast FF}

# Clock wires are estimated with M5's values. The platform's own clock
# estimate takes 51 ohm/um, against 19 on M5, and overstates the insertion.
set clock_rc_layer      M5
set clock_buffers       {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_slew          40
set clock_skew          30

# The constraints hold every tree pin to 50 ps at SS, and routing adds up to
# 15 ps on long clock wires. The builder aims the leaves at clock_slew, and
# a tree buffer whose loads see more than clock_net_slew on the placement's
# wires takes the next size of clock_resize_buffers.
set clock_slew_limit    50
set clock_net_slew      38
set clock_resize_buffers {
    BUFx4_ASAP7_75t_SL  BUFx6f_ASAP7_75t_SL  BUFx8_ASAP7_75t_SL  BUFx12f_ASAP7_75t_SL
    BUFx16f_ASAP7_75t_SL  BUFx24_ASAP7_75t_SL
}

# A tree net whose loads lie this far from its driver (um, Manhattan, to
# their centre) is split halfway. Shorter nets gain nothing from a split.
set clock_split_length  50

# The builder's double-spacing rule stays off every level of the tree. On the
# global routes a net under it read 12 ps more slew than under single spacing,
# which took one tree pin past the limit.
set clock_ndr_levels   none

# Each macro's clock pin is hung on the register tree this far ahead of its
# bank-port registers, so that the macros' input hold is met by skew.
set macro_clock_lead    50
set macro_tap_buffer    BUFx12f_ASAP7_75t_SL
set macro_feed_buffer   BUFx6f_ASAP7_75t_SL

# Aim of the tap's own pins and of the tree net that feeds it
set macro_tap_slew      32

# A macro behind its own clock gate (the low-power revision) has the gate
# ahead of the tap, and the nets are ranked with the gate's delay at SS into
# the tap's input (ICGx1 into 2.6 fF at 40 ps).
set macro_gate_delay    40

# Setup repair aims every path at a tenth of the period, so that the lane
# stages, which repair alone leaves at its margin, end within the stage
# balance target of the short transport and pack stages with room for
# placement noise. At 60 ps, the 1.0 GHz build with spares spread 223.6 ps.
set cts_setup_margin    [expr {0.10 * $::env(CLK_PERIOD_PS)}]
set cts_hold_margin     5

# Share of each slew limit kept in hand by design repair, in percent
set repair_slew_margin  10

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Share of each layer's tracks that global routing holds back for the
# detailed router
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

set route_setup_margin  [expr {0.095 * $::env(CLK_PERIOD_PS)}]
set route_hold_margin   5
set route_threads       8

# The ECO repairs hold on the extracted wires to 1 ps past the 5 ps kept in
# hand at FF, because the flow's extraction gave ends under 10 ps up to
# 0.6 ps more slack than sign-off's.
set eco_setup_margin    5
set eco_hold_margin     6

# ---------------------------------------------------------------------------
# Finish
# ---------------------------------------------------------------------------

# Plain fillers of every flavour, since a gap takes the implant of its
# neighbours. Decap cells are left out.
set fill_cells {
    FILLERxp5_ASAP7_75t_R   FILLER_ASAP7_75t_R
    FILLERxp5_ASAP7_75t_L   FILLER_ASAP7_75t_L
    FILLERxp5_ASAP7_75t_SL  FILLER_ASAP7_75t_SL
}

# ---------------------------------------------------------------------------
# Derivative
# ---------------------------------------------------------------------------

# A derivative's own settings, which make names in FLOW_SETTINGS, are read
# last and replace the settings above that they set again.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
