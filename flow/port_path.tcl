# ---------------------------------------------------------------------------
# port_path.tcl  Worst timing path from a port's edge
# ---------------------------------------------------------------------------

# Worst path from a port's edge: its capture clock, the port's arrival, the
# slack and the endpoint, empty where none is timed. A path with no capture
# clock is passed by: under a max_delay that names only its start, the timer
# also ends a path at a pin that a constant blocks (presetn at the AND term
# of the test-mode reset bypass, test_mode being 0), where no register
# captures it. Where only such paths come first, the search goes on through
# the paths of each group, one for each endpoint, to the worst that a clock
# captures.
proc port_path {port edge delay} {
    set paths [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay -group_path_count 1]
    set clocked [clocked_paths $paths]
    if {![llength $clocked] && [llength $paths]} {
        set clocked [clocked_paths [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay \
                                        -group_path_count 100000 -endpoint_path_count 1]]
    }
    set worst ""
    foreach path $clocked {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 2]} {
            set start [lindex [get_property $path points] 0]
            set worst [list [get_name [get_property $path endpoint_clock]] [get_property $start arrival] $slack \
                           [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

# The paths of a list that a clock captures
proc clocked_paths {paths} {
    set clocked {}
    foreach path $paths {
        if {[get_property $path endpoint_clock] ne "NULL"} { lappend clocked $path }
    }
    return $clocked
}
