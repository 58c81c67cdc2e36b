# ---------------------------------------------------------------------------
# port_path.tcl  Worst timing path from a port's edge
# ---------------------------------------------------------------------------

# Worst path from a port's edge: its capture clock, the port's arrival, the
# slack and the endpoint, empty where none is timed
proc port_path {port edge delay} {
    set worst ""
    foreach path [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 2]} {
            set start [lindex [get_property $path points] 0]
            set worst [list [get_name [get_property $path endpoint_clock]] [get_property $start arrival] $slack \
                           [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}
