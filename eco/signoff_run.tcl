# ===========================================================================
# signoff_run.tcl  Timer session on a sign-off run's own inputs
# ===========================================================================

# The kit's libraries of one corner, sign-off's netlist, its effective
# constraints of one mode and corner, and its parasitics of that corner
proc read_signoff_run {run mode corner} {
    set kit_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach flavour {LVT RVT SLVT} {
        foreach group [list AO_${flavour}_${corner}_nldm_211120.lib.gz \
                            INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                            OA_${flavour}_${corner}_nldm_211120.lib.gz \
                            SEQ_${flavour}_${corner}_nldm_220123.lib \
                            SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
            read_liberty $kit_dir/asap7sc7p5t_$group
        }
    }
    read_liberty $kit_dir/fakeram7_256x256.lib
    read_verilog $run/layout/final.v
    link_design kkr

    set_cmd_units -time ns -capacitance fF
    read_sdc $run/timing/$mode/$corner/effective.sdc
    set_cmd_units -time ps -capacitance fF

    # The registers behind the clock gates stay clocked in shift mode only
    # with scan_en held on the scan enable pins, as sign-off times them.
    if {$mode eq "shift"} {
        source flow/port_tree.tcl
        set port [get_ports scan_en]
        unset_case_analysis $port
        dict for {value pins} [tree_loads scan_en 1] {
            set_case_analysis $value $pins
        }
        set_false_path -from $port
    }
    read_spef $run/parasitics/$corner.spef
}
