# ---------------------------------------------------------------------------
# model_drivers.tcl  Reset paths and driven inputs of a model, timed flat
# ---------------------------------------------------------------------------

# The reset paths and each input of a model's mode and corner are timed flat
# in the sign-off timer, under the constraints that the model was written
# from, with the clocks at their ports ideal. flow/model_arcs.tcl makes the
# reset arcs from the first and sets the second against the model's own
# reading.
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

source flow/port_path.tcl

set measured [open $views/written/${design}_${mode}_$tag.ports w]

# Reset paths
# The writer takes the capture register's clock insertion off each setup
# arc, which the resets' bound ignores. Their paths are timed here as the
# writer drives the port, from an ideal source at each data transition, and
# each figure is the data arrival at the register less the bound's required
# time, counted from the port's arrival. In shift mode the reset of rst_n
# reaches the registers through 0.8 ns of logic, on which the layout tool's
# timer read 1.8 ps more than the sign-off timer, so the figures are taken
# here.
foreach port $scan_reset_ports {
    foreach edge {rise fall} {
        foreach slew {0 5 10 20 40 80 160 320} {
            set_input_transition -$edge $slew [get_ports $port]
            set worst [port_path $port $edge max]
            if {$worst eq ""} {
                error "model_drivers: no setup path from $port"
            }
            lassign $worst clock arrival slack end
            set figure [expr {-($slack + $arrival)}]
            puts $measured [format "reset %s %s %s %g %.4f %s" $port $clock $edge $slew $figure $end]
        }
        set_input_transition -$edge 0 [get_ports $port]
    }
}

# Inputs with their driving cells
# Every input takes its driving cell before any is timed, since the timer
# carries the slowest transition at a pin over all its inputs, and the slow
# edges of the other ports' drivers lengthen the reset paths of shift mode
# by 1.8 ps.
set driven {}
foreach line [split [string map [list "\\\n" " "] $text] \n] {
    if {![regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port]} {
        continue
    }
    if {[llength [get_clocks -quiet $port]] || [get_property [get_ports $port] direction] ne "input"} {
        continue
    }
    eval $line
    lappend driven $port
}
foreach port $driven {
    foreach edge {rise fall} {
        foreach delay {max min} {
            set worst [port_path $port $edge $delay]
            if {$worst ne ""} {
                puts $measured [format "driver %s %s %s %s %.4f %.4f" $port $edge $delay {*}[lrange $worst 0 2]]
            }
        }
    }
}
close $measured
puts "model_drivers: [llength $scan_reset_ports] resets, [llength $driven] inputs timed with their driving cells"
