# ---------------------------------------------------------------------------
# settings.tcl  Layout settings of the compact derivative, over flow/settings.tcl
# ---------------------------------------------------------------------------

# flow/settings.tcl reads this file last when make names it in FLOW_SETTINGS
# (CONFIG=kkr_compact). Each section below replaces, in the section of the
# same name, only the settings that it sets again; a stage whose sections
# change here restarts for the derivative alone.

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Die and core, derived in the specification (Compact derivative): the
# base's height of 115.830 um and the widest die on the site grid within
# 80% of the base's die area (37,564 um2). The starting utilization follows
# from the revision's netlists (65.96% at 1.0 GHz, 66.42% at 1.2 GHz); the
# floorplan check holds it to the figure below within 0.5 points.
set die_area       {0 0 324.270 115.830}
set core_area      {2.160 2.160 322.110 113.670}
set utilization    0.662
set outline_rule   {height 115.830 max_area 37564}

# Macro origins, west to east, from the channel widths that the
# specification derives: channels W, C and E of 24.09, 60.38 and 22.80 um
# between the halos
set macro_origin_x {
    u_mem_kernel    2.160
    u_mem_fa0      63.504
    u_mem_fa1      97.200
    u_mem_fb0     194.832
    u_mem_fb1     228.528
    u_mem_intake  288.576
}

# ---------------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------------

# Columns of the spare pattern (x of each group's centre, um), derived per
# channel in the specification from the macro positions above: the base's
# columns (8.64 um and then every 21.6 um) outside the channels, one column
# at the centre of channels W and E and two at the quarters of channel C,
# and, where two columns still stand more than 21.6 um apart, one halfway
# between them (over a macro it holds groups in the south band alone). The
# rows keep the base's pitch from its origin.
set spare_columns {
      8.640  30.240  49.457  61.449  73.440  95.040 116.640 132.093 147.546 162.642
    177.737 190.389 203.040 224.640 246.240 260.709 275.177 289.440 311.040
}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Tree nets ranked for each macro's clock tap (12 in the base). In the
# derivative's channels the leaf nets near the clock pins of u_mem_fb1 and
# u_mem_intake arrive late for the macros' lead, so the twelve nets ranked
# first by estimated arrival all lay far up the tree, and every way of
# hanging the tap on them put a tree pin over the 32 ps tap aim (51 and
# 76 ps at 1.2 GHz). Forty take in nearer nets within the aim; a lead that
# then falls short of the macros' hold is left to hold repair.
set macro_tap_candidates 40
