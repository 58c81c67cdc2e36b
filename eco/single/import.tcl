# ===========================================================================
# import.tcl  Routed change read back into a database
# ===========================================================================

source flow/settings.tcl
source flow/corners.tcl
stage_hook eco_import
read_corner_libraries
set_thread_count $threads
set out $::env(FLOW_OUT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
    set tag [string map {SLVT SL LVT L RVT R} $flavour]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef
read_def $out/2_route.def

set ::clock_tree_built 1
set_wire_values

# A DEF carries no supply rules, which the later stages connect by.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground

# The unused spares keep the base's marks.
set block [ord::get_db_block]
set used [lmap line [split [string trim [exec cat $out/eco_patch_pins.txt]] "\n"] { lindex $line 0 }]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $spare_pattern $name] && [lsearch -exact $used $name] < 0} {
        $inst setDoNotTouch 1
    }
}

write_db $out/3_routed.odb

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------

read_extracted $out/3_routed.spef
read_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
