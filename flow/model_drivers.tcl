# ---------------------------------------------------------------------------
# model_drivers.tcl  Input slacks with the SDC view's driving cells
# ---------------------------------------------------------------------------

# Each input of a model's mode and corner is timed flat in the sign-off timer
# with its driving cell, one port at a time, under the constraints that the
# model was written from, with the clocks at their ports ideal.
# flow/model_arcs.tcl sets each figure against the model's own reading.
source flow/settings.tcl
source flow/corners.tcl
set views $::env(VIEWS)
set mode  $::env(VIEW_MODE)
if {[llength $corners] != 1} {
    error "model_drivers: load one corner, not $corners"
}
read_corner_libraries
set tag [dict get $corner_tags $corners]
read_verilog $views/$design.v
link_design $design

# The constraints as the model was written, without driving cells
set file [open $views/${design}_${mode}_$tag.sdc]
set text [read $file]
close $file
set model_sdc $views/written/${design}_${mode}_$tag.sdc
set file [open $model_sdc w]
puts -nonewline $file [regsub -all -line {^set_driving_cell .*\n} $text {}]
close $file
read_sdc $model_sdc
read_spef $views/${design}_$tag.spef

# Worst path from a port's edge: its capture clock, the port's arrival and the
# slack, empty where none is timed
proc port_path {port edge delay} {
    set worst ""
    foreach path [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 2]} {
            set start [lindex [get_property $path points] 0]
            set worst [list [get_name [get_property $path endpoint_clock]] [get_property $start arrival] $slack]
        }
    }
    return $worst
}

set measured [open $views/written/${design}_${mode}_$tag.drivers w]
set count 0
foreach line [split [string map [list "\\\n" " "] $text] \n] {
    if {![regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port]} {
        continue
    }
    if {[llength [get_clocks -quiet $port]] || [get_property [get_ports $port] direction] ne "input"} {
        continue
    }
    eval $line
    foreach edge {rise fall} {
        foreach delay {max min} {
            set worst [port_path $port $edge $delay]
            if {$worst ne ""} {
                puts $measured [format "driver %s %s %s %s %.4f %.4f" $port $edge $delay {*}$worst]
            }
        }
    }
    incr count
}
close $measured
puts "model_drivers: $count inputs timed with their driving cells"
