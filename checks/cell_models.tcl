#!/usr/bin/env tclsh
# ===========================================================================
# cell_models.tcl  Kit cell models for every threshold flavour
# ===========================================================================

# Usage: tclsh checks/cell_models.tcl OUTPUT_DIR
#
# The kit ships simulation models for its RVT cells only. The LVT and SLVT
# cells have the same functions, so their models are copies with the module
# suffix changed. The primitives inside are guarded by defines and load once.
# Tap, fill and decap cells have no model and get an empty module each.

set output_dir [lindex $argv 0]
set model_dir  $env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set groups     {AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020
                SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020}

file mkdir $output_dir

foreach {flavour suffix} {RVT R LVT L SLVT SL} {
    set text ""
    foreach group $groups {
        set handle [open $model_dir/asap7sc7p5t_$group.v]
        append text [read $handle] \n
        close $handle
    }

    regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$suffix text

    set handle [open $env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef]
    set lef [read $handle]
    close $handle
    foreach {match cell} [regexp -all -inline {MACRO (\S+)\s+CLASS CORE (?:SPACER|WELLTAP)} $lef] {
        if {![regexp "module $cell\\M" $text]} {
            append text "module $cell ();\nendmodule\n"
        }
    }

    set handle [open $output_dir/asap7_$flavour.v w]
    puts $handle $text
    close $handle
}
