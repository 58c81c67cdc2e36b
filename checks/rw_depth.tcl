#!/usr/bin/env tclsh
# ===========================================================================
# rw_depth.tcl  Read-to-write depth of every pass
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

read_options $argv {
    files    {}
    out      build/checks/rw_depth
    limit    17
    planned  15
}

# Pass kinds, as the pass schedule lists them
set pass_kinds {
    1  1  "row forward, real input from intake"
    2  6  "row forward"
    7  7  "row inverse, one-sided mask"
    8  12 "row inverse"
    13 13 "2D forward rows, field rebuild"
    14 18 "2D forward rows"
    19 24 "2D forward columns"
    25 25 "2D inverse rows, kernel"
    26 30 "2D inverse rows"
    31 36 "2D inverse columns"
}

# Edges counted from the edge that samples the first pixel
proc edges_after {summary first last} {
    set pixel [dict get $summary FIRST_PIXEL]
    if {$pixel < 0 || [dict get $summary $first] < 0} {
        return none
    }
    return "[expr {[dict get $summary $first] - $pixel}] and [expr {[dict get $summary $last] - $pixel}]"
}

run_check rw_depth $option(out) {
    set simulate [expr {[info exists env(SIMULATE)] ? $env(SIMULATE) : "tools/simulate.sh"}]
    set bench    [file join [file dirname [info script]] rw_depth_tb.sv]
    set log      [file join $option(out) rtl.log]

    if {[llength $option(files)] == 0} {
        error "no design files given"
    }
    foreach file $option(files) {
        require_file $file "design file"
    }

    # Simulation
    set status [catch {
        exec $simulate --top rw_depth_tb --log $log {*}$option(files) $bench
    } output]

    set handle [open $log]
    set lines [split [read $handle] \n]
    close $handle

    set passes  [dict create]
    set summary [dict create]
    set errors  {}
    foreach line $lines {
        if {[regexp {^RWDEPTH PASS (\d+) WRITES (\d+) UNPAIRED (\d+) MIN (-?\d+) MAX (-?\d+)$} $line -> pass writes unpaired low high]} {
            dict set passes $pass [list $writes $unpaired $low $high]
        } elseif {[regexp {^RWDEPTH SUMMARY (.*)$} $line -> fields]} {
            foreach {key value} $fields {
                if {![string is integer -strict $value]} {
                    error "unparsed summary line: $line"
                }
                dict set summary $key $value
            }
        } elseif {[regexp {^RWDEPTH ERROR (.*)$} $line -> text]} {
            lappend errors $text
        } elseif {[regexp {^RWDEPTH} $line]} {
            error "unparsed line: $line"
        }
    }

    say "Read-to-write depth of kkr, measured at the macro pins in RTL simulation"
    say ""
    say "One frame is sent after both resets and CTRL.ENABLE is set. Every write"
    say "of a frame word is paired with the read of the same word in the other"
    say "frame (pass 1: with the intake word that holds its columns). The depth"
    say "is the number of clk edges from the read to the write. Field values are"
    say "not checked here, and the kernel is left unloaded."
    say ""

    set failures {}
    if {$status} {
        lappend failures "the simulation failed: [lindex [split $output \n] end]"
    }
    foreach text $errors {
        lappend failures $text
    }
    if {[dict size $summary] == 0} {
        lappend failures "the simulation printed no summary, so it did not reach its end"
        verdict $failures
    }
    foreach key {WRITES FRAME_READS PAIRED_READS READS_AT_LAST_WRITE UNKNOWN_PINS
                 FIELD_PAIRS FIRST_PIXEL FIRST_WRITE LAST_WRITE FIRST_FIELD LAST_FIELD} {
        if {![dict exists $summary $key]} {
            error "summary has no $key"
        }
    }

    # Depth by pass kind
    set rows [list [list Passes Kind Writes Unpaired Depth Result]]
    foreach {first last kind} $pass_kinds {
        set writes   0
        set unpaired 0
        set depths   {}
        for {set pass $first} {$pass <= $last} {incr pass} {
            if {![dict exists $passes $pass]} {
                error "no result for pass $pass"
            }
            lassign [dict get $passes $pass] pass_writes pass_unpaired low high
            incr writes $pass_writes
            incr unpaired $pass_unpaired
            if {$pass_writes != 512} {
                lappend failures "pass $pass wrote $pass_writes words, not 512"
            }
            if {$pass_unpaired > 0} {
                lappend failures "pass $pass has $pass_unpaired writes without a read"
            }
            if {$low >= 0} {
                lappend depths $low $high
            }
        }
        set depths [lsort -integer -unique $depths]
        set range  [expr {$first == $last ? "pass $first" : "passes $first to $last"}]
        set result ok
        if {[llength $depths] == 0} {
            set result "no depth"
            lappend failures "$range gave no depth"
        } elseif {[llength $depths] > 1} {
            set result varies
            lappend failures "$range: depth varies ($depths)"
        } else {
            set depth [lindex $depths 0]
            if {$depth > $option(limit)} {
                set result "over $option(limit)"
                lappend failures "$range: depth $depth is over $option(limit)"
            } elseif {$depth % 2 == 0} {
                set result even
                lappend failures "$range: depth $depth is even"
            } elseif {$depth != $option(planned)} {
                set result "ok, planned $option(planned)"
            }
        }
        lappend rows [list [expr {$first == $last ? $first : "$first-$last"}] $kind $writes $unpaired [join $depths ,] $result]
    }
    say_table $rows
    say ""

    # Totals
    set frame_reads [dict get $summary READS_AT_LAST_WRITE]
    set paired      [dict get $summary PAIRED_READS]
    say_table [list \
        [list "words written" [dict get $summary WRITES]] \
        [list "frame reads before the last write" $frame_reads] \
        [list "frame reads paired" $paired] \
        [list "unknown macro pins after reset" [dict get $summary UNKNOWN_PINS]] \
        [list "field pairs sent" [dict get $summary FIELD_PAIRS]] \
        [list "first and last write, after the first pixel" [edges_after $summary FIRST_WRITE LAST_WRITE]] \
        [list "first and last field pair, after the first pixel" [edges_after $summary FIRST_FIELD LAST_FIELD]] \
        [list "limit" "at most $option(limit) and odd, planned $option(planned)"]]
    if {$paired != $frame_reads} {
        lappend failures "[expr {$frame_reads - $paired}] frame reads have no write"
    }
    if {[dict get $summary UNKNOWN_PINS] > 0} {
        lappend failures "macro enables or addresses were unknown after reset"
    }
    say ""
    verdict $failures
}
