# ---------------------------------------------------------------------------
# route_global.tcl  Global route, antennas and timing on routes
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
stage_hook route_global
read_corner_libraries
set_thread_count $threads
set out $::env(FLOW_OUT)

read_db $out/7_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $dont_use

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

file mkdir $out/reports
global_route -congestion_report_file $out/reports/congestion.rpt -verbose

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

# The kit's LEF has no antenna rules and the kit no diode cell, so there is
# nothing to repair. The check stays, so that a LEF with rules shows its
# violations here.
check_antennas -report_file $out/reports/antenna_global.txt

# ---------------------------------------------------------------------------
# Timing on routes
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
# scan_en is held by case analysis, under which its tree shows no input slew.
# It is left free during repair, so that the tree is sized for the slews
# that sign-off reads in each mode.
unset_case_analysis [get_ports $scan_enable_port]
repair_design -case_ports -slew_margin $repair_slew_margin
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $route_setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_repaired.rpt
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/route_global_limits.txt
report_checks -path_delay max -group_path_count 20 -format end > $out/reports/route_global_ends.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $out/reports/route_global_worst.txt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > $out/reports/route_global_hold.txt

write_db $out/8_route_global.odb
write_def $out/8_route_global.def
