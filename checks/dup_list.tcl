# ===========================================================================
# dup_list.tcl  Duplicated registers with their slack before and after
# ===========================================================================

# Run in openroad, with the options in the environment variable
# CHECK_OPTIONS.

set check_dir [file dirname [info script]]
source $check_dir/common.tcl
source $check_dir/views.tcl
source $check_dir/walk.tcl

read_options $::env(CHECK_OPTIONS) {
    layout     {}
    sdc        {}
    tolerance  5.0
    out        build/checks/dup_list
}

# Input pins on a net, and the leaf loads behind buffers and inverters
proc fanout_of {net} {
    set direct 0
    set leaves 0
    if {$net eq "NULL"} { return {0 0} }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr direct
        set master [[$iterm getInst] getMaster]
        if {[is_buffer $master] || [is_inverter $master]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} {
                    incr leaves [lindex [fanout_of [$output getNet]] 1]
                }
            }
        } else {
            incr leaves
        }
    }
    return [list $direct $leaves]
}

proc output_slack {name} {
    set pin [get_pins -of_objects [get_cells $name] -filter "direction==output"]
    return [get_property [lindex $pin 0] slack_max]
}

run_check dup_list $option(out) {
    require_file $option(layout) "layout"
    require_file $option(sdc) "constraints"

    read_kit_lefs
    read_kit_libraries SS
    read_layout $option(layout) kkr
    read_sdc $option(sdc)
    set parasitics [read_parasitics $option(layout) ""]
    set block [ord::get_db_block]

    # Registers named dup_*
    set registers {}
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        if {[regexp {(^|\.)dup_} $name] && [regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
            lappend registers $name
        }
    }
    set registers [lsort -dictionary $registers]
    if {[llength $registers] == 0} {
        error "the layout holds no register named dup_*"
    }

    # Figures after duplication, as placed
    set groups [dict create]
    foreach name $registers {
        set cell [get_cells $name]
        set inst [sta::sta_to_db_inst $cell]
        set key  [data_source [$inst findITerm D]]
        dict lappend groups $key $name
        set output [lindex [get_pins -of_objects $cell -filter "direction==output"] 0]
        set net [[$inst findITerm [get_property $output lib_pin_name]] getNet]
        set figures($name) [list {*}[fanout_of $net] [output_slack $name]]
        set place($name) [$inst getLocation]
        set member($name) $key
    }

    # The single register that each group would have been: every copy's loads
    # move to the first copy, which is placed at the copies' centroid. The
    # copies go, and the design is timed again with placement wires and no
    # new buffers.
    set keepers [dict create]
    dict for {key names} $groups {
        if {[llength $names] < 2 || $key eq "constant"} continue
        set keeper [lindex $names 0]
        set keeper_inst [sta::sta_to_db_inst [get_cells $keeper]]
        set keeper_net  [[$keeper_inst findITerm QN] getNet]
        set sum_x 0
        set sum_y 0
        foreach name $names {
            lassign $place($name) x y
            incr sum_x $x
            incr sum_y $y
        }
        $keeper_inst setLocation [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]
        foreach name [lrange $names 1 end] {
            set inst [sta::sta_to_db_inst [get_cells $name]]
            set net [[$inst findITerm QN] getNet]
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm disconnect
                        $iterm connect $keeper_net
                    }
                }
            }
            odb::dbInst_destroy $inst
        }
        dict set keepers $key $keeper
    }
    if {[string match *.def $option(layout)]} {
        estimate_parasitics -placement
    }
    dict for {key keeper} $keepers {
        set before($key) [output_slack $keeper]
        set fanout($key) [fanout_of [[[sta::sta_to_db_inst [get_cells $keeper]] findITerm QN] getNet]]
    }

    # List
    set failures {}
    set copies 0
    set rows [list [list Register Copies Fanout Loads "After (ps)" "Before (ps)" "Gain (ps)"]]
    set alone {}
    dict for {key names} $groups {
        if {[llength $names] < 2 || $key eq "constant"} {
            lappend alone {*}$names
            continue
        }
        incr copies [llength $names]
        set worst ""
        foreach name $names {
            lassign $figures($name) direct leaves after
            if {![string is double -strict $after] || $after eq "INF" || abs($after) > 1e29} {
                lappend failures "$name has no timed path"
                set after -
            } elseif {$worst eq "" || $after < $worst} {
                set worst $after
            }
            lappend rows [list $name [llength $names] $direct $leaves \
                [expr {$after eq "-" ? "-" : [format %.1f $after]}] \
                [format %.1f $before($key)] \
                [expr {$after eq "-" ? "-" : [format %.1f [expr {$after - $before($key)}]]}]]
        }
        if {$worst ne "" && $worst < $before($key) - $option(tolerance)} {
            lappend failures [format "the copies of %s are %.1f ps worse than one register" \
                [lindex $names 0] [expr {$before($key) - $worst}]]
        }
    }
    if {$copies == 0} {
        lappend failures "no register named dup_* has a copy"
    }

    say "Duplicated registers of kkr, setup slack at the slow corner"
    say ""
    say "Registers named dup_* are grouped as copies when their data pins share"
    say "one source (through buffers and inverters). After is the slack of each"
    say "copy as placed. Before is the slack of the single register that the"
    say "group would have been: all the copies' loads are moved onto the first"
    say "copy, placed at the copies' centroid, the other copies are removed, and"
    say "the design is timed again in the same way without new buffers. Fanout"
    say "counts the pins on the register's output net, and loads the pins behind"
    say "its buffers and inverters. Registers with content of their own (one for"
    say "each lane with its own data) or with constant data have no single"
    say "register to compare and are listed apart."
    say ""
    say_table [list \
        [list layout $option(layout)] \
        [list constraints $option(sdc)] \
        [list parasitics $parasitics] \
        [list "dup_* registers" [llength $registers]] \
        [list "in groups of copies" $copies] \
        [list "groups" [dict size $keepers]]]
    say ""
    say_table $rows
    say ""
    if {[llength $alone] > 0} {
        say "Registers named dup_* without a copy or with constant data ([llength $alone]):"
        set lone {}
        foreach name $alone {
            lassign $figures($name) direct leaves after
            lappend lone [list "  $name" "fanout $direct" "loads $leaves" \
                "slack [expr {[string is double -strict $after] ? [format %.1f $after] : $after}] ps" \
                [expr {$member($name) eq "constant" ? "constant" : ""}]]
        }
        say_table $lone
        say ""
    }
    verdict $failures
}
