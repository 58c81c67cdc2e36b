# ===========================================================================
# views.tcl  Kit views and layouts for the timing checks
# ===========================================================================

set kit_dir      $::env(FLOW_HOME)/platforms/asap7
set kit_flavours {LVT RVT SLVT}
set kit_macros   {fakeram7_256x256}

proc read_kit_lefs {} {
    global kit_dir kit_flavours kit_macros
    read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour $kit_flavours {
        set tag [string map {LVT L RVT R SLVT SL} $flavour]
        read_lef $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro $kit_macros {
        read_lef $kit_dir/lef/$macro.lef
    }
}

# Corner is SS, TT or FF. The macro has one typical view, which every corner
# takes. With a scene name the views go to that corner of define_corners.
proc read_kit_libraries {corner {scene ""}} {
    global kit_dir kit_flavours kit_macros
    set where [expr {$scene eq "" ? {} : [list -corner $scene]}]
    foreach flavour $kit_flavours {
        foreach group [list AO_${flavour}_${corner}_nldm_211120.lib.gz \
                            INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                            OA_${flavour}_${corner}_nldm_211120.lib.gz \
                            SEQ_${flavour}_${corner}_nldm_220123.lib \
                            SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
            read_liberty {*}$where $kit_dir/lib/NLDM/asap7sc7p5t_$group
        }
    }
    foreach macro $kit_macros {
        read_liberty {*}$where $kit_dir/lib/NLDM/$macro.lib
    }
}

# A layout is a DEF, or a Verilog netlist that is linked without placement.
proc read_layout {path top} {
    if {[string match *.def $path]} {
        read_def $path
    } else {
        read_verilog $path
        link_design $top
    }
}

# Parasitics: a SPEF where one is given, else estimates from placement. A
# netlist without placement is timed without wires.
proc read_parasitics {layout spef {scene ""}} {
    global kit_dir
    if {![string match *.def $layout]} {
        return "none, the netlist is not placed"
    }
    if {$spef ne ""} {
        set where [expr {$scene eq "" ? {} : [list -corner $scene]}]
        read_spef {*}$where $spef
        return "extracted ([file tail $spef])"
    }
    source $kit_dir/setRC.tcl
    estimate_parasitics -placement
    return "estimated from placement"
}
