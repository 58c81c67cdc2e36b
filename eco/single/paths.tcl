# ===========================================================================
# paths.tcl  Slack of the paths through a change's new nets
# ===========================================================================

# Run in sta on sign-off's own netlist, parasitics and constraints of one
# mode and corner.
set mode    $::env(PATHS_MODE)
set corner  $::env(PATHS_CORNER)
set run     $::env(PATHS_SIGNOFF)

source eco/signoff_run.tcl
read_signoff_run $run $mode $corner

# ---------------------------------------------------------------------------
# Worst paths
# ---------------------------------------------------------------------------

set nets [get_nets eco_*]
if {[llength $nets] == 0} {
    puts "paths: FAIL no net of the change in $run/layout/final.v"
    exit 1
}
set kind [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$kind eq "max" ? "setup" : "hold"}]

# One search a net: a search through all of them at once crashed the timer.
# A search gives one path a path group, each read at once, since the next
# search frees it.
proc worst_of {paths} {
    set worst {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq {} || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

lassign [worst_of [find_timing_paths -path_delay $kind -group_path_count 1]] block_slack block_end
set worst_slack ""
foreach net $nets {
    set found [worst_of [find_timing_paths -through $net -path_delay $kind -group_path_count 1]]
    if {$found eq {}} {
        puts "paths: FAIL no timed path through [get_full_name $net] in $mode at $corner"
        exit 1
    }
    lassign $found slack end
    puts [format "paths: %-5s %-2s %-5s net %-20s %7.1f ps at %s" $mode $corner $check [get_full_name $net] $slack $end]
    if {$worst_slack eq "" || $slack < $worst_slack} {
        set worst_slack $slack
        set worst_end $end
        set worst_net [get_full_name $net]
    }
}

# The scan input of a new register takes an old net, so the paths into its
# data pins are searched too. Its SE is held in either mode and times nothing.
foreach net $nets {
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        if {![string match SDFH* [get_property [get_lib_cells -of_objects $cell] name]]} continue
        foreach pin {D SI} {
            set target [get_pins [get_full_name $cell]/$pin]
            lassign [worst_of [find_timing_paths -to $target -path_delay $kind -group_path_count 1]] slack end
            if {$slack eq ""} {
                puts "paths: FAIL no timed path to [get_full_name $target] in $mode at $corner"
                exit 1
            }
            puts [format "paths: %-5s %-2s %-5s pin %-20s %7.1f ps" $mode $corner $check [get_full_name $target] $slack]
            if {$slack < $worst_slack} {
                set worst_slack $slack
                set worst_end $end
                set worst_net [get_full_name [get_nets -of_objects $target]]
            }
        }
    }
}

puts [format "paths: %-5s %-2s %-5s block  %7.1f ps at %s" $mode $corner $check $block_slack $block_end]
puts [format "paths: %-5s %-2s %-5s change %7.1f ps at %s, through %s" $mode $corner $check \
    $worst_slack $worst_end $worst_net]
report_checks -through [get_nets $worst_net] -path_delay $kind -fields {slew cap} -digits 1
