# ---------------------------------------------------------------------------
# libraries.tcl  Slow-corner views, wire values and stage hooks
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
