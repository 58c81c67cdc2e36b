# ---------------------------------------------------------------------------
# place_global.tcl  Timing-driven global placement
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads
set out $::env(FLOW_OUT)

read_db $out/3_scan_swap.odb
read_sdc $::env(SDC)
set_wire_values
stage_hook place_global
set_dont_use $dont_use

global_placement -timing_driven -routability_driven \
    -density $place_density \
    -pad_left $place_pad -pad_right $place_pad \
    -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
file mkdir $out/reports
report_checks -path_delay max -group_path_count 20 -format end > $out/reports/place_global_ends.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $out/reports/place_global_worst.txt

write_db $out/4_place_global.odb
write_def $out/4_place_global.def
