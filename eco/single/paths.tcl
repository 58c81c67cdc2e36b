# ===========================================================================
# paths.tcl  Slack of the paths through a change's new nets
# ===========================================================================

# Run in sta on sign-off's own netlist, parasitics and constraints of one
# mode and corner.
set mode    $::env(PATHS_MODE)
set corner  $::env(PATHS_CORNER)
set run     $::env(PATHS_SIGNOFF)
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

# The registers behind the clock gates stay clocked in shift mode only with
# scan_en held on the scan enable pins, as sign-off times them.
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

# ---------------------------------------------------------------------------
# Worst paths
# ---------------------------------------------------------------------------

set nets [get_nets eco_*]
if {[llength $nets] == 0} {
    puts "paths: FAIL no net of the change in $run/layout/final.v"
    exit 1
}
set kind [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$kind eq "max" ? "setup" : "hold"}]

set block [lindex [find_timing_paths -path_delay $kind -group_path_count 1] 0]
set change [find_timing_paths -through $nets -path_delay $kind -group_path_count 1000 -endpoint_path_count 1]
if {[llength $change] == 0} {
    puts "paths: FAIL no timed path through the change's nets in $mode at $corner"
    exit 1
}
set worst [lindex [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $change] 0]

proc slack_ps {path} { format %.1f [get_property $path slack] }

puts [format "paths: %-5s %-2s %-5s block %7s ps at %s" $mode $corner $check [slack_ps $block] \
    [get_full_name [get_property $block endpoint]]]
puts [format "paths: %-5s %-2s %-5s change %7s ps at %s, %d ends" $mode $corner $check [slack_ps $worst] \
    [get_full_name [get_property $worst endpoint]] [llength $change]]
report_checks -through $nets -path_delay $kind -fields {slew cap} -digits 1
