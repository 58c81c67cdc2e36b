# ---------------------------------------------------------------------------
# scan_restitch.tcl  Scan chains stitched again along the clock tree
# ---------------------------------------------------------------------------

# Sourced by the clock tree stage once the trees and the macro taps stand.
# The chains keep their count, clocks and ports. Each chain takes a run of
# leaf nets from west to east, visits every flop of a leaf before it leaves
# it, and goes from leaf to leaf in falling order of clock arrival at FF, so
# that a crossing launches late and captures early. Leaves within
# scan_leaf_band of each other count as equal and are taken nearest first.

# ---------------------------------------------------------------------------
# Scan flops by clock
# ---------------------------------------------------------------------------

set chain_clocks [chain_clocks $scan_chains]
array set restitch_flops [scan_flops $block $chain_clocks scan_restitch]

# ---------------------------------------------------------------------------
# Units and leaves
# ---------------------------------------------------------------------------

# Units under the leaf net of their first flop, as a dict
proc units_by_leaf {units} {
    set leaves [dict create]
    foreach unit $units {
        set leaf [[[lindex $unit 0] findITerm CLK] getNet]
        dict lappend leaves [$leaf getName] $unit
    }
    return $leaves
}

proc clock_arrival {inst} {
    get_property [get_pins [$inst getName]/CLK] arrival_min_rise
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Nearest unit first, from a place, each unit given as {place insts}
proc nearest_order {units place} {
    set ordered {}
    while {[llength $units]} {
        set best 0
        set best_distance 1e30
        for {set index 0} {$index < [llength $units]} {incr index} {
            set length [distance $place [lindex $units $index 0]]
            if {$length < $best_distance} {
                set best_distance $length
                set best $index
            }
        }
        set unit [lindex $units $best]
        lappend ordered $unit
        set place [lindex $unit 0]
        set units [lreplace $units $best $best]
    }
    return $ordered
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

set old_scan_nets {}

foreach clock $chain_clocks {
    set chains [lmap {index chain_clock scan_in scan_out} $scan_chains {
        if {$chain_clock eq $clock} {list $index $scan_in $scan_out} else continue
    }]

    set units [scan_units $block $restitch_flops($clock) scan_restitch]

    # Leaves from west to east by their mean x, every unit under the leaf
    # net of its first flop
    set leaves [units_by_leaf $units]
    set keyed {}
    dict for {leaf members} $leaves {
        set xs [lmap unit $members {lindex [[lindex $unit 0] getLocation] 0}]
        lappend keyed [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] $leaf]
    }
    set sequence {}
    foreach entry [lsort -real -index 0 $keyed] {
        lappend sequence {*}[dict get $leaves [lindex $entry 1]]
    }

    # Even shares, cut between units. Where a cut leaves a chain odd, the
    # next single flop joins it.
    set total [llength [concat {*}$sequence]]
    set left_chains [llength $chains]
    set crossings 0
    set later 0
    set worst_rise 0.0
    foreach chain $chains {
        lassign $chain index scan_in scan_out
        set remaining [llength [concat {*}$sequence]]
        if {$left_chains == 1} {
            set share $remaining
        } else {
            set share [expr {2 * round($remaining / (2.0 * $left_chains))}]
        }
        incr left_chains -1
        set members {}
        set count 0
        while {[llength $sequence] && $count < $share} {
            set unit [lindex $sequence 0]
            set sequence [lrange $sequence 1 end]
            lappend members $unit
            incr count [llength $unit]
        }
        if {$count % 2 && [llength $sequence]} {
            set single [lsearch -exact -index 0 [lmap unit $sequence {list [llength $unit]}] 1]
            if {$single < 0} { error "scan_restitch: no single flop left to even chain $index" }
            lappend members [lindex $sequence $single]
            set sequence [lreplace $sequence $single $single]
            incr count
        }

        # Leaves in falling order of arrival, each taken whole from the
        # flop nearest to where the chain stands
        set pieces [units_by_leaf $members]
        set ranked {}
        dict for {leaf piece} $pieces {
            set arrivals [lmap unit $piece {clock_arrival [lindex $unit 0]}]
            lappend ranked [list [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}] $piece]
        }
        set place [[lindex [[$block findBTerm $scan_in] getBPins] 0] getBBox]
        set place [list [$place xMin] [$place yMin]]

        # Leaves whose arrivals lie within one band of the band's latest are
        # visited nearest first.
        set bands {}
        set band {}
        foreach entry [lsort -real -decreasing -index 0 $ranked] {
            if {[llength $band] && [lindex $band 0 0] - [lindex $entry 0] > $scan_leaf_band} {
                lappend bands $band
                set band {}
            }
            lappend band $entry
        }
        if {[llength $band]} { lappend bands $band }

        set order {}
        set previous ""
        foreach band $bands {
            while {[llength $band]} {
                set best 0
                set best_distance 1e30
                for {set position 0} {$position < [llength $band]} {incr position} {
                    foreach unit [lindex $band $position 1] {
                        set length [distance $place [[lindex $unit 0] getLocation]]
                        if {$length < $best_distance} {
                            set best_distance $length
                            set best $position
                        }
                    }
                }
                lassign [lindex $band $best] arrival piece
                set band [lreplace $band $best $best]
                set placed [lmap unit $piece {list [[lindex $unit 0] getLocation] $unit}]
                foreach item [nearest_order $placed $place] {
                    lappend order {*}[lindex $item 1]
                    set place [lindex $item 0]
                }
                if {$previous ne ""} {
                    incr crossings
                    if {$arrival > $previous} {
                        incr later
                        set worst_rise [expr {max($worst_rise, $arrival - $previous)}]
                    }
                }
                set previous $arrival
            }
        }

        # Stitch
        set net [port_net $block $scan_in scan_restitch]
        foreach inst $order {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                lappend old_scan_nets [$si getNet]
                $si disconnect
            }
            $si connect $net
            set net [output_net $block $inst]
        }
        set bterm [$block findBTerm $scan_out]
        if {[$bterm getNet] ne "NULL"} {
            lappend old_scan_nets [$bterm getNet]
            $bterm disconnect
        }
        $bterm connect $net
        puts [format "cts: chain %d on %-4s %5d flops, %s to %s, %d leaves" \
            $index $clock [llength $order] $scan_in $scan_out [dict size $pieces]]
    }
    puts [format "cts: %s chains cross between leaves %d times, %d to a later leaf (at most %.1f ps later)" \
        $clock $crossings $later $worst_rise]
}

# ---------------------------------------------------------------------------
# Leftovers
# ---------------------------------------------------------------------------

# Buffers and ties that served only the old order now drive nothing, and go.
set removed 0
set pending [lsort -unique $old_scan_nets]
while {[llength $pending]} {
    set next {}
    foreach net $pending {
        if {[catch {$net getName}]} continue
        set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
        if {[llength $loads] || [llength [$net getBTerms]]} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [is_repeater [[$driver getInst] getMaster]]} {
            set inst [$driver getInst]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        } elseif {$driver ne "NULL" && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $net
            incr removed
        }
    }
    set pending [lsort -unique $next]
}
puts "cts: $removed buffers and ties of the first stitch removed"
