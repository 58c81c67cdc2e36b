# ---------------------------------------------------------------------------
# port_skew.tcl  Port registers' clock arrival against the mean of a clock
# ---------------------------------------------------------------------------

# Sign-off holds every register on a port path within 5% of the period, and
# at least 30 ps, of the mean clock arrival at the clock's registers, at
# every corner ('signoff help timing', clocks). The ECO moves a port
# register that lies further than port_skew_margin inside that bound from
# the mean onto another net of its own clock subtree, one that the register
# reaches within port_register_reach and whose arrival there lies nearest
# the mean at both corners. The margin covers the flow's extraction against
# sign-off's: on the six layouts of release 1.7 that sign-off judged before
# the mend, the two read the worst port register within 1.2 ps of each other
# on five and 3.4 ps apart on the 1.2 GHz base (43.7 ps against 47.1 ps at
# SS), and 3.7 ps apart on that base after it (12.0 ps against 15.7 ps at
# FF).
set port_skew_margin      5
set port_register_reach   20
set port_wire_delay_per_um 0.25
set port_skew_clocks      {clk pclk}

# The bound of a clock, in ps
proc port_skew_bound {clock} {
    expr {max(0.05 * [get_property [get_clocks $clock] period], 30.0)}
}

# Midway between early and late rising arrival at a pin, in ps, at a corner
proc pin_latency {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "port_skew: no rising arrival of $clock at [get_full_name $pin] at $corner"
    }
    expr {($early + $late) / 2}
}

# {clock {corner mean}} and {clock {pin {corner ps}}} of the clocks' registers
proc register_latencies {clocks} {
    set means {}
    set times {}
    foreach clock $clocks {
        dict for {corner pins} [::clock_arrival::sinks $clock] {
            dict set means $clock $corner [::clock_arrival::mean $pins]
            dict for {pin time} $pins { dict set times $clock [get_full_name $pin] $corner $time }
        }
    }
    list $means $times
}

# Register instances on a path from an input port, clocks aside, or to an
# output port, under the session's case analysis
proc port_register_names {clocks} {
    set inputs [lmap port [get_ports -filter "direction == input"] {
        if {[get_full_name $port] in $clocks} continue else {set port}
    }]
    set names {}
    foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] { dict set names [get_full_name $cell] 1 }
    foreach cell [get_fanin -to [get_ports -filter "direction == output"] -startpoints_only -only_cells] {
        dict set names [get_full_name $cell] 1
    }
    dict keys $names
}

# {offset clock pin corner} of every port register, offset from the mean in
# ps at the corner where it lies furthest
proc port_register_offsets {clocks means times} {
    set rows {}
    foreach name [port_register_names $clocks] {
        set pin $name/CLK
        foreach clock $clocks {
            if {![dict exists $times $clock $pin]} continue
            set worst 0.0
            set where ""
            dict for {corner time} [dict get $times $clock $pin] {
                set offset [expr {$time - [dict get $means $clock $corner]}]
                if {$where eq "" || abs($offset) > abs($worst)} {
                    set worst $offset
                    set where $corner
                }
            }
            lappend rows [list $worst $clock $pin $where]
        }
    }
    lsort -real -decreasing -index 0 [lsort -index 2 $rows]
}

# Prints the furthest port register of each clock; returns the means and
# the offsets, which the mend reads in the same timing state
proc report_port_skew {label clocks} {
    lassign [register_latencies $clocks] means times
    set rows [port_register_offsets $clocks $means $times]
    foreach clock $clocks {
        set mine [lmap row $rows {if {[lindex $row 1] eq $clock} {set row} else continue}]
        if {![llength $mine]} continue
        set worst [lindex [lsort -real -decreasing -index 0 [lmap row $mine {
            list [expr {abs([lindex $row 0])}] {*}$row
        }]] 0]
        lassign $worst - offset - pin corner
        puts [format "eco: port registers of %s %s: %d, furthest %+.1f ps from the mean at %s (%s), bound %.1f ps" \
            $clock $label [llength $mine] $offset $corner $pin [port_skew_bound $clock]]
    }
    list $means $rows
}

# Nets of a register's clock subtree: from the net that a clock gate or the
# clock port drives, down through the buffers below it
proc subtree_nets {block net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
    lrange $nets 1 end
}

proc iterm_place {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Moves each port register past the aim, from the means and offsets that
# report_port_skew returned
proc mend_port_skew {block means rows} {
    global port_skew_margin port_register_reach port_wire_delay_per_um
    set dbu [$block getDbUnitsPerMicron]
    foreach row $rows {
        lassign $row offset clock pin corner
        set aim [expr {[port_skew_bound $clock] - $port_skew_margin}]
        if {abs($offset) <= $aim} continue
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst [string map {[ {\[} ] {\]}} $name]]
        if {$inst eq "NULL"} { error "port_skew: no instance $name in the database" }
        set clock_pin [$inst findITerm CLK]
        set own_net [$clock_pin getNet]
        lassign [iterm_place $clock_pin] reg_x reg_y
        set best ""
        set best_score 1e30
        foreach net [subtree_nets $block $own_net] {
            if {[$net getName] eq [$own_net getName]} continue
            # Macro clock taps and their feeds lead the registers on purpose
            if {[string match *_clock_tap [$net getName]] || [string match *_clock_feed [$net getName]]} continue
            # The load pin of the net nearest the register
            set near ""
            set near_distance 1e30
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [iterm_place $iterm] x y
                set distance [expr {double(abs($x - $reg_x) + abs($y - $reg_y)) / $dbu}]
                if {$distance < $near_distance} {
                    set near $iterm
                    set near_distance $distance
                }
            }
            if {$near eq "" || $near_distance > $port_register_reach} continue
            set near_pin [get_pins [string map {\\ {}} [[$near getInst] getName]]/[[$near getMTerm] getName]]
            set score 0.0
            dict for {side mean} [dict get $means $clock] {
                set guess [expr {[pin_latency $near_pin $clock $side] + $port_wire_delay_per_um * $near_distance}]
                set score [expr {max($score, abs($guess - $mean))}]
            }
            if {$score < $best_score} {
                set best_score $score
                set best [list $net $near_distance]
            }
        }
        if {$best eq "" || $best_score >= abs($offset)} {
            puts [format "eco: port register %s %.1f ps from the mean at %s, beyond the aim of %.1f ps, has no nearer net within %.0f um" \
                $pin $offset $corner $aim $port_register_reach]
            continue
        }
        lassign $best net distance
        $clock_pin disconnect
        $clock_pin connect $net
        puts [format "eco: port register %s %.1f ps from the mean at %s (aim %.1f ps) moved from %s to %s, %.1f um away, guessed %.1f ps" \
            $pin $offset $corner $aim [$own_net getName] [$net getName] $distance $best_score]
    }
}
