# ---------------------------------------------------------------------------
# hold_classes.tcl  Hold misses before repair, by path and branch
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
stage_hook hold_classes
read_corner_libraries
set_thread_count $threads
set out $::env(FLOW_OUT)
set tag $::env(HOLD_TAG)

read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_values
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------------

# Every end that misses hold at FF, clock uncertainty included, by the kind
# of path and by the leaf nets of its launch and capture clock pins.
# Arrivals are the early clock arrivals at FF.
proc clock_pin_of {cell} {
    set pins [get_pins -quiet -of_objects $cell -filter "is_clock == 1 && direction == input"]
    lindex $pins 0
}

proc hold_classes {mode} {
    global classes totals
    set ends [find_timing_paths -path_delay min -scenes [get_scenes fast] -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]
    set totals($mode) [list [llength $ends] 0.0]
    foreach end $ends {
        set slack    [get_property $end slack]
        set start    [get_property $end startpoint]
        set endpoint [get_property $end endpoint]
        set capture  [get_property $end endpoint_clock_pin]
        set end_cell [get_cells -quiet -of_objects $endpoint]

        set launch ""
        if {[llength [get_ports -quiet [get_full_name $start]]]} {
            set kind "input port"
        } else {
            set start_cell [get_cells -of_objects $start]
            set launch [clock_pin_of $start_cell]
            if {[llength $end_cell] && [string match fakeram* [get_property $end_cell ref_name]]} {
                set kind "macro pin"
            } elseif {[string match fakeram* [get_property $start_cell ref_name]]} {
                set kind "macro output"
            } elseif {[get_property $endpoint lib_pin_name] eq "SI"} {
                set kind "chain Q to SI"
            } else {
                set kind "register to register"
            }
        }

        if {$launch eq "" || $capture eq ""} {
            set branch "port"
            set difference 0.0
        } else {
            set difference [expr {[get_property $capture arrival_min_rise] - [get_property $launch arrival_min_rise]}]
            if {[get_full_name [get_nets -of_objects $launch]] eq [get_full_name [get_nets -of_objects $capture]]} {
                set branch "same leaf"
            } elseif {$difference > 0} {
                set branch "other leaf, capture later"
            } else {
                set branch "other leaf, capture earlier"
            }
        }

        set key [list $mode $kind $branch]
        if {![info exists classes($key)]} { set classes($key) {} }
        lappend classes($key) [list $slack $difference]
        if {$slack < [lindex $totals($mode) 1]} { lset totals($mode) 1 $slack }
    }
}

hold_classes func

# The shift constraints take the place of the functional ones.
read_sdc -mode shift $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
hold_classes shift

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

set report $out/reports/cts_hold_classes_$tag.txt
set handle [open $report w]
puts $handle "Hold misses at FF before repair, $tag ([file tail $::env(HOLD_DB)])"
puts $handle ""
set format "%-6s %-21s %-28s %6s %10s %12s %12s"
puts $handle [format $format Mode Path Branches Ends "Worst ps" "Mean skew ps" "Max skew ps"]
puts $handle [string repeat - 101]
foreach key [lsort [array names classes]] {
    lassign $key mode kind branch
    set slacks [lmap entry $classes($key) {lindex $entry 0}]
    set skews  [lmap entry $classes($key) {lindex $entry 1}]
    puts $handle [format $format $mode $kind $branch [llength $slacks] \
        [format %.1f [tcl::mathfunc::min {*}$slacks]] \
        [format %.1f [expr {[tcl::mathop::+ {*}$skews] / double([llength $skews])}]] \
        [format %.1f [tcl::mathfunc::max {*}$skews]]]
}
puts $handle [string repeat - 101]
foreach mode {func shift} {
    lassign $totals($mode) count worst
    puts $handle [format "%-6s %-21s %-28s %6d %10.1f" $mode all "" $count $worst]
}
close $handle

set handle [open $report]
puts [read $handle]
close $handle
