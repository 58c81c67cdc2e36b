#!/usr/bin/env tclsh
# ===========================================================================
# clock_slew.tcl  Clock tree slew against the constraints' limit
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

read_options $argv {
    layout   {}
    netlist  {}
    spef     {}
    modes    {}
    corners  {SS TT FF}
    out      build/checks/clock_slew
}

# One run of the timer for a mode at a corner. Returns the lines of its
# result file.
proc slew_run {design sdc corner detect directory} {
    global option
    file mkdir $directory
    set result [file join $directory result.txt]
    file delete $result
    set options [list -design $design -sdc $sdc -corner $corner -spef $option(spef) \
                     -detect $detect -result $result]
    set status [catch {
        exec env CHECK_OPTIONS=$options openroad -exit -no_init -threads 4 \
            [file join [file dirname [info script]] clock_slew_run.tcl] \
            > [file join $directory openroad.log] 2>@1
    }]
    if {![file exists $result]} {
        set reason "see $directory/openroad.log"
        set report [file join $directory report.txt]
        if {[file exists $report]} {
            set handle [open $report]
            set reason [lindex [split [string trim [read $handle]] \n] end]
            close $handle
        }
        error "the timing run of $sdc at $corner wrote no result ($reason)"
    }
    set handle [open $result]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    if {[lindex $lines end] ne "DONE"} {
        error "the timing run of $sdc at $corner did not finish"
    }
    return [lrange $lines 0 end-1]
}

run_check clock_slew $option(out) {
    if {[llength $option(modes)] == 0} {
        error "no modes given"
    }
    set modes {}
    foreach entry $option(modes) {
        if {![regexp {^([^:]+):(.+)$} $entry -> mode sdc]} {
            error "mode '$entry' is not NAME:SDC"
        }
        require_file $sdc "constraints of mode $mode"
        lappend modes $mode $sdc
    }

    set final [expr {$option(layout) ne "" && [file exists $option(layout)]}]
    set design [expr {$final ? $option(layout) : $option(netlist)}]
    require_file $design "final layout, or a netlist to read the limits"

    say "Clock tree slew of kkr"
    say ""
    say "Where the constraints limit the slew on clock paths (set_max_transition"
    say "-clock_path), the slew is read at every pin of each limited clock's tree"
    say "(buffer, inverter and gate pins, clock gates and the clock pins of"
    say "registers and macros) on the final layout, with propagated clocks, in"
    say "every mode at every corner. Any pin over the limit fails."
    say ""

    # Limits of each mode, read at the slow corner
    set limited 0
    set limit_rows [list {Mode Constraints Clock Limit}]
    foreach {mode sdc} $modes {
        set lines [slew_run $design $sdc SS 1 [file join $option(out) $mode limits]]
        set mode_limits($mode) [dict create]
        foreach line $lines {
            if {[regexp {^LIMIT (\S+) ([0-9.eE+-]+)$} $line -> clock value]} {
                dict set mode_limits($mode) $clock $value
                lappend limit_rows [list $mode $sdc $clock "$value ps"]
                incr limited
            } else {
                error "unparsed result line: $line"
            }
        }
        if {[dict size $mode_limits($mode)] == 0} {
            lappend limit_rows [list $mode $sdc - none]
        }
    }
    say_table $limit_rows
    say ""

    if {$limited == 0} {
        not_applicable "no mode's constraints set set_max_transition -clock_path"
    }
    if {!$final} {
        error "the constraints limit clock slew, but the final layout '$option(layout)' is missing"
    }

    # Slews at every corner
    set failures {}
    set rows [list {Mode Corner Clock Limit Pins "Worst (ps)" Over "Worst pin"}]
    set parasitics ""
    foreach {mode sdc} $modes {
        if {[dict size $mode_limits($mode)] == 0} continue
        foreach corner $option(corners) {
            set lines [slew_run $design $sdc $corner 0 [file join $option(out) $mode $corner]]
            set count [dict create]
            set over  [dict create]
            set worst [dict create]
            foreach line $lines {
                if {[regexp {^LIMIT } $line]} {
                    continue
                } elseif {[regexp {^PARASITICS (.*)$} $line -> text]} {
                    set parasitics $text
                } elseif {[regexp {^PIN (\S+) ([0-9.eE+-]+) (.+)$} $line -> clock slew pin]} {
                    set limit [dict get $mode_limits($mode) $clock]
                    dict incr count $clock
                    if {$slew > $limit} {
                        dict incr over $clock
                    }
                    if {![dict exists $worst $clock] || $slew > [lindex [dict get $worst $clock] 0]} {
                        dict set worst $clock [list $slew $pin]
                    }
                } else {
                    error "unparsed result line: $line"
                }
            }
            dict for {clock limit} $mode_limits($mode) {
                if {![dict exists $count $clock]} {
                    lappend failures "$mode at $corner: no pin found on the tree of $clock"
                    lappend rows [list $mode $corner $clock $limit 0 - - -]
                    continue
                }
                set pins_over [expr {[dict exists $over $clock] ? [dict get $over $clock] : 0}]
                lassign [dict get $worst $clock] slew pin
                lappend rows [list $mode $corner $clock $limit [dict get $count $clock] \
                    [format %.1f $slew] $pins_over $pin]
                if {$pins_over > 0} {
                    lappend failures [format "%s at %s: %d pins of %s over %s ps, worst %.1f ps at %s" \
                        $mode $corner $pins_over $clock $limit $slew $pin]
                }
            }
        }
    }
    say_table [list \
        [list layout $option(layout)] \
        [list parasitics $parasitics] \
        [list corners $option(corners)]]
    say ""
    say_table $rows
    say ""
    verdict $failures
}
