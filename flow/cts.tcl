# ---------------------------------------------------------------------------
# cts.tcl  Clock trees, macro clock taps and timing repair
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
stage_hook cts
read_corner_libraries
set_thread_count $threads
set out $::env(FLOW_OUT)

read_db $out/6_place_detail.odb
read_sdc $::env(SDC)
set_wire_values
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

# The macros come off clk while the tree is built. Left on, they form a
# cluster of their own that the builder clocks well before the registers.
set macros [lmap inst [$block getInsts] {if {[[$inst getMaster] isBlock]} {set inst} else continue}]
foreach inst $macros {
    set clock_net([$inst getName]) [[$inst findITerm clk] getNet]
    [$inst findITerm clk] disconnect
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
    -max_slew $clock_slew -max_skew $clock_skew

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Macro clock taps
# ---------------------------------------------------------------------------

proc late_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Nets of the ungated tree, from the clock port down through buffers alone
proc ungated_tree_nets {root} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $nets
}

proc net_arrival {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0.0 }
    late_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]
}

proc net_driver_location {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    [$driver getInst] getLocation
}

# Each macro's clock pin gets a buffer of its own, fed from the ungated tree
# net whose arrival comes nearest to the lead below the mean of the bank-port
# registers. The nets are ranked by their driver's arrival and distance, and
# the best few are timed with the tap beside the macro pin and beside the
# net's driver, where a strong tap keeps the long wire off the tree.
set tree_nets [ungated_tree_nets [[$block findBTerm clk] getNet]]
set tap_candidates 10
set wire_delay_per_um 0.25
set tap_delay 20.0

foreach inst $macros {
    set name  [$inst getName]
    set pin   [$inst findITerm clk]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set registers {}
    foreach start [get_fanin -to $inputs -startpoints_only -only_cells] {
        set clock_pin [get_pins -quiet -of_objects $start -filter "name == CLK"]
        if {[llength $clock_pin]} { lappend registers [get_full_name $clock_pin] }
    }
    if {![llength $registers]} { error "cts: no bank-port register drives $name" }
    set target [expr {[mean [lmap register $registers {late_arrival $register}]] - $macro_clock_lead}]

    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set ranked {}
    foreach net $tree_nets {
        lassign [net_driver_location $net] x y
        set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
        set guess [expr {[net_arrival $net] + $tap_delay + $wire_delay_per_um * $distance}]
        lappend ranked [list [expr {abs($guess - $target)}] $net]
    }
    set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$tap_candidates - 1}]]

    $pin connect $clock_net($name)
    set tap [insert_buffer -buffer_cell $macro_tap_buffer -load_pins [list $name/clk] \
        -buffer_name ${name}_clock_tap -net_name ${name}_clock_tap \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]]
    set tap_inst  [$block findInst [get_full_name $tap]]
    set tap_input [$tap_inst findITerm A]

    set best_gap 1e30
    foreach candidate $ranked {
        set net [lindex $candidate 1]
        $tap_input disconnect
        $tap_input connect $net
        foreach place [list [list $pin_x $pin_y] [net_driver_location $net]] {
            $tap_inst setLocation {*}$place
            estimate_parasitics -placement
            set arrival [late_arrival $name/clk]
            set gap [expr {abs($arrival - $target)}]
            if {$gap < $best_gap} {
                set best_gap $gap
                set best_net $net
                set best_place $place
                set best_arrival $arrival
            }
        }
    }
    $tap_inst setLocation {*}$best_place
    $tap_input disconnect
    $tap_input connect $best_net
    puts [format "cts: %-22s tap on %-24s at %6.1f ps, target %6.1f ps, %d bank-port registers" \
        $name [$best_net getName] $best_arrival $target [llength $registers]]
}

detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# The port budgets now count from the registers' mean arrival, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

file mkdir $out/reports
report_checks -path_delay min -group_path_count 5000 -format end > $out/reports/cts_hold_before.txt

# scan_en is held by case analysis, under which its tree shows no input slew.
# It is left free during repair, so that the tree is sized for the slews
# that sign-off reads in each mode.
unset_case_analysis [get_ports $scan_enable_port]
repair_design -case_ports -slew_margin $repair_slew_margin
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $cts_setup_margin
detailed_placement
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

report_checks -path_delay max -group_path_count 20 -format end > $out/reports/cts_ends.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $out/reports/cts_worst.txt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > $out/reports/cts_hold.txt

write_db $out/7_cts.odb
write_def $out/7_cts.def
