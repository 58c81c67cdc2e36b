# ---------------------------------------------------------------------------
# views.tcl  Hand-off views of the final layout
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
stage_hook views
read_corner_libraries
set_thread_count $threads
set out   $::env(FLOW_OUT)
set views $::env(VIEWS)
set mode  $::env(VIEW_MODE)
file mkdir $views

read_db $out/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
# The log gives the clock periods, since the grade sets the functional one.
report_clock_properties
set_propagated_clock [all_clocks]
set_wire_values

# ---------------------------------------------------------------------------
# Constraints of the mode
# ---------------------------------------------------------------------------

# A session with the corners of the layout stages writes the mode's
# constraints. Each port budget then refers to the register nearest the mean
# clock arrival at every corner, and write_sdc gives that register's clock
# pin in place of the helper that chose it.
if {$corners eq $timing_corners} {
    set sdc_view $views/${design}_$mode.sdc
    write_sdc -digits 4 $sdc_view

    # write_sdc names the slow library of each driving cell. The name is taken
    # out, so that a session of either corner finds the cell in its own library.
    set file [open $sdc_view]
    set text [read $file]
    close $file
    set file [open $sdc_view w]
    puts -nonewline $file [regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell }]
    close $file
    report_clock_latency -digits 1
}

# ---------------------------------------------------------------------------
# Parasitics and timing model of one corner
# ---------------------------------------------------------------------------

if {[llength $corners] == 1} {
    set tag [dict get $corner_tags $corners]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/${design}_$tag.spef
    read_spef $views/${design}_$tag.spef
    write_timing_model -library_name ${design}_$tag -cell_name $design $views/${design}_$tag.lib
    report_clock_latency -digits 1

    # The model's own constraints, whose budgets refer to this corner's choice
    write_sdc -digits 4 $out/reports/views_$tag.sdc

    # The abstract does not depend on the corner.
    if {$tag eq "SS"} {
        write_abstract_lef -bloat_occupied_layers $views/$design.lef
    }
} elseif {$corners ne $timing_corners} {
    error "views: load one corner or all of $timing_corners, not $corners"
}
