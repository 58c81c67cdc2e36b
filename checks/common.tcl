# ===========================================================================
# common.tcl  Options, reports and verdicts of the checks
# ===========================================================================

# Options come as "-name value" pairs and are read into the array option.
proc read_options {arguments defaults} {
    global option
    array set option $defaults
    if {[llength $arguments] % 2 != 0} {
        error "options must come in pairs: $arguments"
    }
    foreach {name value} $arguments {
        set key [string trimleft $name -]
        if {![info exists option($key)]} {
            error "unknown option $name"
        }
        set option($key) $value
    }
}

proc report_open {name directory} {
    global report_name report_dir report_lines
    set report_name  $name
    set report_dir   $directory
    set report_lines {}
    file mkdir $report_dir
}

proc say {text} {
    global report_lines
    lappend report_lines $text
    puts $text
}

# Rows are lists of fields. Columns are left-aligned to their widest field.
proc say_table {rows} {
    set widths {}
    foreach row $rows {
        set column 0
        foreach field $row {
            set length [string length $field]
            if {$column >= [llength $widths]} {
                lappend widths $length
            } elseif {$length > [lindex $widths $column]} {
                lset widths $column $length
            }
            incr column
        }
    }
    foreach row $rows {
        set line ""
        set column 0
        foreach field $row {
            append line [format "%-*s  " [lindex $widths $column] $field]
            incr column
        }
        say [string trimright $line]
    }
}

proc require_file {path what} {
    if {$path eq "" || ![file exists $path]} {
        error "missing $what: '$path'"
    }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

proc verdict {failures} {
    global report_name report_dir report_lines
    if {[llength $failures] == 0} {
        set last "PASS $report_name"
    } else {
        foreach failure $failures {
            say "failure: $failure"
        }
        set last "FAIL $report_name: [lindex $failures 0]"
    }
    say $last
    set handle [open [file join $report_dir report.txt] w]
    puts $handle [join $report_lines \n]
    close $handle
    exit [expr {[llength $failures] == 0 ? 0 : 1}]
}

# A check with nothing to judge ends apart from PASS, with exit status 3.
proc not_applicable {reason} {
    global report_name report_dir report_lines
    say "NOT APPLICABLE $report_name: $reason"
    set handle [open [file join $report_dir report.txt] w]
    puts $handle [join $report_lines \n]
    close $handle
    exit 3
}

# Runs the body of a check. Any error in it, a missing input or a parse
# failure among them, ends the check with FAIL.
proc run_check {name directory body} {
    report_open $name $directory
    if {[catch {uplevel #0 $body} message options]} {
        if {[dict get $options -code] == 1} {
            verdict [list "could not run: $message"]
        }
    }
    verdict [list "check ended without a verdict"]
}

# The settings are sourced in an interpreter of their own, so that their
# names stay apart from the check's own.
proc read_settings {path names} {
    set reader [interp create]
    $reader eval [list source $path]
    set values [dict create]
    foreach name $names {
        # A name that ends in ? is optional, and empty where no file sets it.
        if {[string index $name end] eq "?"} {
            set name [string range $name 0 end-1]
            if {![$reader eval [list info exists $name]]} {
                dict set values $name ""
                continue
            }
        }
        dict set values $name [$reader eval [list set $name]]
    }
    interp delete $reader
    return $values
}
