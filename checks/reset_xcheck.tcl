#!/usr/bin/env tclsh
# ===========================================================================
# reset_xcheck.tcl  No unknown control output after reset
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

read_options $argv {
    level  rtl
    files  {}
    out    build/checks/reset_xcheck
}

run_check reset_xcheck $option(out) {
    set simulate [expr {[info exists env(SIMULATE)] ? $env(SIMULATE) : "tools/simulate.sh"}]
    set bench    [file join [file dirname [info script]] reset_xcheck_tb.sv]
    set log      [file join $option(out) $option(level).log]

    if {$option(level) ni {rtl gates}} {
        error "level must be rtl or gates, not $option(level)"
    }
    if {[llength $option(files)] == 0} {
        error "no design files given"
    }
    foreach file $option(files) {
        require_file $file "design file"
    }

    # Simulation
    set command [list $simulate --top reset_xcheck_tb --log $log]
    if {$option(level) eq "gates"} {
        lappend command --gates
    }
    lappend command {*}$option(files) $bench
    set status [catch {exec {*}$command} output]

    set handle [open $log]
    set lines [split [read $handle] \n]
    close $handle

    # Results
    set failures {}
    set summary  {}
    set unknown  {}
    foreach line $lines {
        if {[regexp {^XCHECK UNKNOWN (.*)$} $line -> text]} {
            lappend unknown $text
        } elseif {[regexp {^XCHECK SAMPLES (\d+) UNKNOWN (\d+) RESET_NS ([0-9.]+) WATCH_CYCLES (\d+)} $line -> samples count reset_ns cycles]} {
            set summary [list $samples $count $reset_ns $cycles]
        }
    }

    say "Four-state reset check of kkr ($option(level))"
    say ""
    say "Both resets are held low for the minimum length from time 0 with both"
    say "clocks running and every other input at 0. The control outputs (fld_valid,"
    say "fld_sof, fld_sol, fld_data, apb_prdata, apb_pready, apb_pslverr, irq) are"
    say "sampled at the end of the reset and once in every clk cycle after it."
    say ""
    set rows [list \
        [list "design files" [llength $option(files)]] \
        [list log $log] \
        [list "exit status" [expr {$status ? "non-zero" : 0}]]]
    if {$status} {
        lappend failures "the simulation failed: [lindex [split $output \n] end]"
    }
    if {[llength $summary] == 0} {
        lappend failures "the simulation printed no summary, so it did not reach its end"
    } else {
        lassign $summary samples count reset_ns cycles
        lappend rows \
            [list "reset length" "$reset_ns ns"] \
            [list "cycles watched" $cycles] \
            [list samples $samples] \
            [list "unknown samples" $count]
        if {$count > 0} {
            lappend failures "$count samples of control outputs were unknown"
        }
    }
    say_table $rows

    if {[llength $unknown] > 0} {
        say ""
        say "First unknown outputs:"
        foreach text $unknown {
            say "  $text"
        }
    }
    say ""
    verdict $failures
}
