# ---------------------------------------------------------------------------
# libraries.tcl  Slow-corner views and wire values
# ---------------------------------------------------------------------------

set lib_dir $platform/lib/NLDM

foreach flavour $vt_flavours {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib
                   SIMPLE_%s_SS_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour]
    }
}
read_liberty $lib_dir/$macro_master.lib

proc read_layout_views {} {
    global platform vt_flavours macro_master
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach tag [lmap flavour $vt_flavours {string map {LVT L RVT R SLVT SL} $flavour}] {
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $platform/lef/$macro_master.lef
}

proc set_wire_values {} {
    global platform top_layer_rc signal_layers clock_layers
    source $platform/setRC.tcl
    foreach {layer resistance} $top_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance 0
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Tool-specific additions of a stage, from the folder that FLOW_HOOKS names
proc stage_hook {stage} {
    if {![info exists ::env(FLOW_HOOKS)]} return
    set hook $::env(FLOW_HOOKS)/$stage.tcl
    if {[file exists $hook]} { uplevel #0 [list source $hook] }
}
