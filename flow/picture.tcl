# ---------------------------------------------------------------------------
# picture.tcl  Layout picture of a DEF, for openroad
# ---------------------------------------------------------------------------

source flow/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
    set tag [string map {SLVT SL LVT L RVT R} $flavour]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef
read_def $::env(PICTURE_DEF)

# Rails and straps would hide the cells, so only cell outlines are drawn.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    lappend hidden -display_option [list Layers/$layer false]
}

save_image -width $::env(PICTURE_WIDTH) {*}$hidden $::env(PICTURE_PNG)
