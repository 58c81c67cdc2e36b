# ---------------------------------------------------------------------------
# corners.tcl  Slow and fast views for the stages after placement
# ---------------------------------------------------------------------------

# Stages from the clock tree on time setup at SS and hold at FF in one
# session. A stage that names CORNERS in its environment loads only those,
# which the hand-off views use to write one corner a session.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $timing_corners}]
define_corners {*}$corners

# Stages run their hook first, because the SRAM's library is read once for
# each corner and the hook lets the repeated name pass.
proc read_corner_libraries {} {
    global platform corners corner_tags vt_flavours macro_master
    set lib_dir $platform/lib/NLDM
    foreach corner $corners {
        set tag [dict get $corner_tags $corner]
        foreach flavour $vt_flavours {
            foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                           OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                           SIMPLE_%s_%s_nldm_211120.lib.gz} {
                read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $flavour $tag]
            }
        }
        # The SRAM has one typical view, which serves both corners under the
        # doubled derate of the constraints.
        read_liberty -corner $corner $lib_dir/$macro_master.lib
    }
}

proc set_wire_values {} {
    global platform top_layer_rc signal_layers clock_layers clock_rc_layer
    source $platform/setRC.tcl
    foreach {layer resistance} $top_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance 0
    }
    set_wire_rc -clock -layer $clock_rc_layer
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# The kit has one set of extraction rules, so every corner reads the same
# SPEF, each by a read of its own.
proc read_extracted {spef} {
    global platform corners
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners { read_spef -corner $corner $spef }
}

# Sign-off reads the constraints after the extracted wires, and their port
# budgets refer to the register nearest the mean clock arrival on them. A
# stage that reads them before its parasitics picks another register, whose
# clock at FF came 0.5 ps later on the pclk ports.
proc read_constraints {} {
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
}

proc stage_hook {stage} {
    if {![info exists ::env(FLOW_HOOKS)]} return
    set hook $::env(FLOW_HOOKS)/$stage.tcl
    if {[file exists $hook]} { uplevel #0 [list source $hook] }
}
