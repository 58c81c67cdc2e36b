# ---------------------------------------------------------------------------
# views.tcl  Hand-off views of the final layout, one corner
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
stage_hook views
read_corner_libraries
set_thread_count $threads
set out   $::env(FLOW_OUT)
set views $::env(VIEWS)
file mkdir $views

if {[llength $corners] != 1} { error "views: load exactly one corner, not $corners" }
set tag [dict get $corner_tags $corners]

read_db $out/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values

# ---------------------------------------------------------------------------
# Parasitics and timing model
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$tag.spef
read_spef $views/${design}_$tag.spef
write_timing_model -library_name ${design}_$tag -cell_name $design $views/${design}_$tag.lib

# ---------------------------------------------------------------------------
# Abstract and constraints
# ---------------------------------------------------------------------------

# These do not depend on the corner and are written with the slow one.
if {$tag eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_sdc $views/$design.sdc
}
