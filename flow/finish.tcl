# ---------------------------------------------------------------------------
# finish.tcl  Fill cells and the final database
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
stage_hook finish
read_corner_libraries
set_thread_count $threads
set out $::env(FLOW_OUT)

read_db $out/[expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "10_eco.odb"}]
set ::clock_tree_built 1
set_wire_values

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $out/final.odb
write_def $out/final.def
# Fillers hold no logic and stay out of the netlist.
write_verilog -remove_cells $fill_cells $out/final.v

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------

read_extracted $out/final.spef
read_constraints
file mkdir $out/reports
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/final_limits.txt
report_checks -path_delay max -group_path_count 20 -format end > $out/reports/final_ends.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $out/reports/final_worst.txt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > $out/reports/final_hold.txt
