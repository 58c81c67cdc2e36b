# ---------------------------------------------------------------------------
# route_detail.tcl  Detailed route and extracted timing
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
stage_hook route_detail
read_corner_libraries
set_thread_count $route_threads
set out $::env(FLOW_OUT)

read_db $out/8_route_global.odb
set ::clock_tree_built 1
# The router weighs nets by their slack, so the constraints are read ahead
# of it. Their port budgets then refer to registers chosen before any wire
# is timed, and the ECO stage reads them again on the extracted wires.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $dont_use

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

file mkdir $out/reports
detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1

check_antennas -report_file $out/reports/antenna_detail.txt

write_db $out/9_route_detail.odb
write_def $out/9_route_detail.def

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------

read_extracted $out/9_route_detail.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/route_detail_limits.txt
report_checks -path_delay max -group_path_count 20 -format end > $out/reports/route_detail_ends.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $out/reports/route_detail_worst.txt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > $out/reports/route_detail_hold.txt
