# ---------------------------------------------------------------------------
# flow_check.tcl  Constraints, macros and supplies of a placed database
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl

read_db $::env(CHECK_DB)

set failures 0
proc fail {text} {
    global failures
    incr failures
    puts "flow_check: FAIL $text"
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# Every query of the constraints must find something. The file is sourced,
# not read as SDC, so that the queries go through these wrappers.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query _plain_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [_plain_QUERY {*}$args]
        if {[lsearch -regexp $args {^-(of_objects|filter|quiet|regexp)}] < 0} {
            foreach pattern [lsearch -all -inline -not -regexp $args {^-}] {
                foreach name $pattern {
                    if {[llength [_plain_QUERY $name]] == 0} { fail "QUERY $name matches nothing" }
                }
            }
        }
        return $found
    }]
}
source $::env(SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename _plain_$query $query
}
set_wire_values

set report $::env(CHECK_OUT)/unconstrained.txt
check_setup -unconstrained_endpoints -verbose > $report
set channel [open $report]
set lines [lmap line [split [read $channel] \n] {if {[string trim $line] ne ""} {set line} else continue}]
close $channel
if {[llength $lines] > 0} {
    fail "unconstrained endpoints, [llength $lines] report lines, first: [lrange $lines 0 2]"
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set row_step  [expr {round($row_height * $dbu)}]
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]

set macros [lmap inst [$block getInsts] {if {[[$inst getMaster] isBlock]} {set inst} else continue}]
if {[llength $macros] != [llength $macro_row] / 3} {
    fail "[llength $macros] macros, expected [expr {[llength $macro_row] / 3}]"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {([$box xMin] - [$die xMin]) % $site_step || ([$box yMin] - [$core yMin]) % $row_step} {
        fail "$name at [$box xMin] [$box yMin] is off the site and row grid"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {[incr open_pins] <= 5} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        }
    }
}
if {$open_pins > 5} { fail "$open_pins supply pins in all are not on a supply net" }

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "supply net $net: $message"
    }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

puts "flow_check: $failures failures in $::env(CHECK_DB)"
if {$failures} { exit 1 }
