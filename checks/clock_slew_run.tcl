# ===========================================================================
# clock_slew_run.tcl  Clock tree slews of one mode at one corner
# ===========================================================================

# Run in openroad by clock_slew.tcl, with the options in the environment
# variable CHECK_OPTIONS. The results go to a file, one line each.

set check_dir [file dirname [info script]]
source $check_dir/common.tcl
source $check_dir/views.tcl

read_options $::env(CHECK_OPTIONS) {
    design  {}
    sdc     {}
    corner  SS
    spef    {}
    detect  0
    result  {}
}

# Clock-path limits are recorded as the constraints set them, and then set.
set clock_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    global clock_limits
    if {"-clock_path" in $args} {
        lappend clock_limits $args
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

# Pins of a clock's tree: the inputs and outputs of every buffer, inverter,
# gate and clock gate on it, and the clock pins of the registers and macros
# that it reaches. The clock as data at a register's data pin ends a branch.
proc tree_pins {clock} {
    set found {}
    set nets {}
    foreach source [get_property $clock sources] {
        lappend nets [get_nets [get_full_name $source]]
    }
    set seen [dict create]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1

        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] ne "input"} continue
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[regexp {^(DFF|SDF|fakeram)} $master]} {
                if {[get_property $pin is_clock]} {
                    lappend found $pin
                }
            } elseif {[regexp {^ICG} $master] && [get_property $pin lib_pin_name] ne "CLK"} {
                continue
            } else {
                lappend found $pin
                foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                    lappend found $output
                    set next [get_nets -of_objects $output]
                    if {$next ne ""} {
                        lappend nets $next
                    }
                }
            }
        }
    }
    return $found
}

run_check clock_slew_run [file dirname $option(result)] {
    require_file $option(design) "layout or netlist"
    require_file $option(sdc) "constraints"

    read_kit_lefs
    read_kit_libraries $option(corner)
    read_layout $option(design) kkr
    read_sdc $option(sdc)

    set lines {}
    set limits [dict create]
    foreach arguments $clock_limits {
        set value [lindex [lsearch -all -inline -regexp $arguments {^[0-9.]+$}] 0]
        if {$value eq ""} {
            error "unparsed limit: set_max_transition $arguments"
        }
        foreach clock [lindex $arguments end] {
            set name [get_full_name $clock]
            if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
                dict set limits $name $value
            }
        }
    }
    dict for {name value} $limits {
        lappend lines "LIMIT $name $value"
    }

    if {!$option(detect) && [dict size $limits] > 0} {
        set_propagated_clock [all_clocks]
        set parasitics [read_parasitics $option(design) $option(spef)]
        lappend lines "PARASITICS $parasitics"
        report_worst_slack -max > [file join [file dirname $option(result)] worst_slack.txt]
        dict for {name value} $limits {
            foreach pin [tree_pins [get_clocks $name]] {
                lappend lines "PIN $name [get_property $pin slew_max] [get_full_name $pin]"
            }
        }
    }
    lappend lines DONE

    set handle [open $option(result) w]
    puts $handle [join $lines \n]
    close $handle
    verdict {}
}
