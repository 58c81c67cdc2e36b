# ---------------------------------------------------------------------------
# eco.tcl  Timing ECO on the routed database
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
stage_hook eco
read_corner_libraries
set_thread_count $route_threads
set out $::env(FLOW_OUT)

read_db $out/9_route_detail.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $dont_use

set block [ord::get_db_block]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_before.spef
read_spef $out/eco_before.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Every cell that stands now is locked, so that only new and resized cells
# move when the repairs are legalized.
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend standing $inst
    }
}

# Pins of each net before the repair, to find the nets that it touches
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}
set pins_before [net_pins $block]

global_route -start_incremental
# scan_en is held by case analysis, under which its tree shows no input slew.
# It is left free during repair, so that the tree is sized for the slews
# that sign-off reads in each mode.
unset_case_analysis [get_ports $scan_enable_port]
repair_design -case_ports -slew_margin $repair_slew_margin
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
detailed_placement
foreach inst $standing {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Wires of nets whose pins changed are taken out, so that the detailed
# router lays them again from the new guides.
set touched 0
set pins_after [net_pins $block]
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr touched
    }
}
puts "eco: [dict size $pins_after] nets, $touched touched"
global_route -end_incremental

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

file mkdir $out/reports
detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1
check_antennas -report_file $out/reports/antenna_eco.txt
global_connect

write_db $out/10_eco.odb
write_def $out/10_eco.def

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/10_eco.spef
read_spef $out/10_eco.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 20 -format end > $out/reports/eco_ends.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $out/reports/eco_worst.txt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > $out/reports/eco_hold.txt
