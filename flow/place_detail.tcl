# ---------------------------------------------------------------------------
# place_detail.tcl  Port buffers, repair and legal placement
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads
set out $::env(FLOW_OUT)

read_db $out/5_spares.odb
read_sdc $::env(SDC)
set_wire_values
set_dont_use $dont_use
stage_hook place_detail

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

buffer_ports
estimate_parasitics -placement

# scan_en is held by case analysis in this mode but still needs its tree.
repair_design -case_ports
repair_timing -setup -setup_margin $place_setup_margin

# ---------------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------------

detailed_placement

# Logic that repair rebuilds is placed roughly and legalized afterwards, which
# cost 80 ps in r001, so timing is repaired once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
file mkdir $out/reports
report_checks -path_delay max -group_path_count 20 -format end > $out/reports/place_detail_ends.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $out/reports/place_detail_worst.txt

write_db $out/6_place_detail.odb
write_def $out/6_place_detail.def
write_verilog $out/6_place_detail.v
