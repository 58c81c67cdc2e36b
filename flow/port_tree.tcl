# ---------------------------------------------------------------------------
# port_tree.tcl  Pins reached by a port's buffer tree
# ---------------------------------------------------------------------------

# Pins that the buffer tree of a port reaches, by the value that they take
# when the port is held at value. Clock gates, whose output carries a clock,
# are left out. A port's net bears its name.
proc tree_loads {port value} {
    set found {}
    set todo [list [get_nets $port] $value]
    while {[llength $todo]} {
        set todo [lassign $todo net value]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_lib_cells -of_objects $cell]
            if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
                set next [expr {[get_property $master is_inverter] ? 1 - $value : $value}]
                set output [get_pins -of_objects $cell -filter "direction == output"]
                lappend todo [get_nets -of_objects $output] $next
            } elseif {1 ni [lmap output [get_pins -of_objects $cell -filter "direction == output"] {
                                sta::is_clock $output }]} {
                dict lappend found $value $pin
            }
        }
    }
    return $found
}
