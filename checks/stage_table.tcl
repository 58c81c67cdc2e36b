# ===========================================================================
# stage_table.tcl  Worst delay of each read-to-write stage
# ===========================================================================

# Run in openroad, with the options in the environment variable
# CHECK_OPTIONS.

set check_dir [file dirname [info script]]
source $check_dir/common.tcl
source $check_dir/views.tcl

read_options $::env(CHECK_OPTIONS) {
    layout  {}
    spef    {}
    sdc     {}
    clocks  ideal
    share   0.20
    out     build/checks/stage_table
}

# Stages of the read-to-write path at the frame macros, by the registers
# that launch and capture them. Names are regular expressions on the flat
# instance names. Rows marked aside are the macro read and the macro write,
# which are listed but not held to the balance.
set stages {
    "macro read"             aside  {^u_mem_f[ab][01]\.u_macro$}
                                    {^u_bank_f[ab][01]\.rdata}
    "transport and select"   logic  {^u_bank_(f[ab][01]|intake|kernel)\.rdata}
                                    {^u_select\.}
    "select to lane 1"       logic  {^u_select\.}
                                    {^u_lane\[\d+\]\.u_cexp_[ab]\.s1_}
    "lane 1 to 2"            logic  {^u_lane\[\d+\]\.u_cexp_[ab]\.s1_}
                                    {^u_lane\[\d+\]\.u_cexp_[ab]\.s2_}
    "lane 2 to 3"            logic  {^u_lane\[\d+\]\.u_cexp_[ab]\.s2_}
                                    {^u_lane\[\d+\]\.u_cexp_[ab]\.s3_}
    "lane 3 to 4"            logic  {^u_lane\[\d+\]\.u_cexp_[ab]\.s3_}
                                    {^u_lane\[\d+\]\.u_cexp_[ab]\.out_}
    "lane 4 to 5"            logic  {^u_lane\[\d+\]\.u_cexp_[ab]\.out_}
                                    {^u_lane\[\d+\]\.u_rot_[ab]\.s5_}
    "lane 5 to 6"            logic  {^u_lane\[\d+\]\.u_rot_[ab]\.s5_}
                                    {^u_lane\[\d+\]\.u_rot_[ab]\.s6_}
    "lane 6 to 7"            logic  {^u_lane\[\d+\]\.u_rot_[ab]\.s6_}
                                    {^u_lane\[\d+\]\.s7_}
    "lane 7 to 8"            logic  {^u_lane\[\d+\]\.s7_}
                                    {^u_lane\[\d+\]\.out_}
    "lane output to pack"    logic  {^u_lane\[\d+\]\.out_}
                                    {^u_pack\.}
    "pack to write register" logic  {^u_pack\.|^u_lane\[\d+\]\.out_}
                                    {^u_bank_f[ab][01]\.mem_wdata}
    "macro write"            aside  {^u_bank_f[ab][01]\.mem_}
                                    {^u_mem_f[ab][01]\.u_macro$}
}

# Clock pins of the launching cells, and the capturing pins: D of a
# register (its scan input carries no stage) and every input of a macro
proc stage_pins {cells pattern kind} {
    set pins {}
    foreach cell $cells {
        if {![regexp $pattern [get_full_name $cell]]} continue
        if {$kind eq "launch"} {
            lappend pins {*}[get_pins -of_objects $cell -filter "is_clock==1"]
        } elseif {[regexp {^fakeram} [get_property $cell ref_name]]} {
            lappend pins {*}[get_pins -of_objects $cell -filter "direction==input && is_clock==0"]
        } else {
            lappend pins {*}[get_pins -of_objects $cell -filter "lib_pin_name==D"]
        }
    }
    return $pins
}

# Launch clock arrival, data arrival and slack of the worst path through two
# pins, read from the timer's own report of it. The delay runs from the
# launching clock pin to the capturing pin, so clock-to-output is in it and
# the setup time is not.
proc path_figures {start end directory} {
    set file [file join $directory path.rpt]
    report_checks -through [get_pins $start] -to [get_pins $end] -path_delay max \
        -format full_clock_expanded -digits 3 > $file
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle

    set instance [file dirname $start]
    set previous ""
    set launch ""
    set arrival ""
    set slack ""
    foreach line $lines {
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $line -> step time pin]} {
            if {$pin eq $start && $launch eq ""} {
                lassign $previous previous_time previous_pin
                if {[file dirname $previous_pin] ne $instance} {
                    error "no clock pin of $instance before $start in the path report"
                }
                set launch $previous_time
            }
            set previous [list $time $pin]
        } elseif {$arrival eq "" && [regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time]} {
            set arrival $time
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> value]} {
            set slack $value
        }
    }
    if {$launch eq "" || $arrival eq "" || $slack eq ""} {
        error "unparsed path report from $start to $end"
    }
    return [list $launch $arrival $slack]
}

run_check stage_table $option(out) {
    require_file $option(layout) "layout"
    require_file $option(sdc) "constraints"

    read_kit_lefs
    read_kit_libraries SS
    read_layout $option(layout) kkr
    read_sdc $option(sdc)
    if {$option(clocks) eq "propagated"} {
        set_propagated_clock [all_clocks]
    }
    set parasitics [read_parasitics $option(layout) $option(spef)]

    set period [get_property [get_clocks clk] period]
    set spread_limit [expr {$option(share) * $period}]

    # Registers and macros, the only cells that start or end a stage
    set cells {}
    foreach cell [get_cells *] {
        if {[regexp {^(DFF|SDF|fakeram)} [get_property $cell ref_name]]} {
            lappend cells $cell
        }
    }

    set failures {}
    set rows [list [list Stage Kind "Launch pins" "Capture pins" "Delay (ps)" "Slack (ps)" "Worst path"]]
    set logic_delays {}
    foreach {name kind from to} $stages {
        set launch  [stage_pins $cells $from launch]
        set capture [stage_pins $cells $to capture]
        if {[llength $launch] == 0 || [llength $capture] == 0} {
            lappend failures "stage '$name' matches [llength $launch] launch and [llength $capture] capture pins"
            lappend rows [list $name $kind [llength $launch] [llength $capture] - - "no registers"]
            continue
        }

        set paths [find_timing_paths -from $launch -to $capture -path_delay max \
                       -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            lappend failures "stage '$name' has no timed path"
            lappend rows [list $name $kind [llength $launch] [llength $capture] - - "no path"]
            continue
        }

        set path  [lindex $paths 0]
        set start [get_full_name [get_property $path startpoint]]
        set end   [get_full_name [get_property $path endpoint]]
        lassign [path_figures $start $end $option(out)] launch_time arrival slack
        set delay [expr {$arrival - $launch_time}]
        if {$kind eq "logic"} {
            lappend logic_delays [list $delay $name]
        }
        lappend rows [list $name $kind [llength $launch] [llength $capture] \
            [format %.1f $delay] [format %.1f $slack] \
            "$start to $end"]
    }

    say "Read-to-write stages of kkr, worst setup paths at the slow corner"
    say ""
    say_table [list \
        [list layout $option(layout)] \
        [list constraints $option(sdc)] \
        [list parasitics $parasitics] \
        [list clocks $option(clocks)] \
        [list "clk period" "[format %.1f $period] ps"]]
    say ""
    say "Each stage's delay runs from the clock pin of the launching register to"
    say "the data pin of the capturing one. The logic stages must lie within"
    say "[format %.0f [expr {100 * $option(share)}]] % of the period of one another. The macro read and write are listed aside."
    say "Launch pins counts the clock pins that launch a stage, and capture pins"
    say "the data and macro input pins that capture it."
    say ""
    say_table $rows
    say ""

    if {[llength $logic_delays] > 0} {
        set sorted [lsort -real -index 0 $logic_delays]
        lassign [lindex $sorted 0] shortest short_name
        lassign [lindex $sorted end] longest long_name
        set spread [expr {$longest - $shortest}]
        say_table [list \
            [list "longest logic stage" "$long_name, [format %.1f $longest] ps"] \
            [list "shortest logic stage" "$short_name, [format %.1f $shortest] ps"] \
            [list spread "[format %.1f $spread] ps, limit [format %.1f $spread_limit] ps"]]
        say ""
        if {$spread > $spread_limit} {
            lappend failures [format "stages spread over %.1f ps, more than %.1f ps ('%s' against '%s')" \
                $spread $spread_limit $long_name $short_name]
        }
    }
    verdict $failures
}
