# ---------------------------------------------------------------------------
# cts.tcl  Clock trees, macro taps, scan chains and timing repair
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
source flow/netlist_walk.tcl
stage_hook cts
read_corner_libraries
set_thread_count $threads
set out $::env(FLOW_OUT)

read_db $out/6_place_detail.odb
read_sdc $::env(SDC)
set_wire_values
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

# The macros come off clk while the tree is built. Left on, they form a
# cluster of their own that the builder clocks well before the registers.
# A macro behind its own clock gate takes the gate off the tree with it, and
# the gate is hung on the tree in the tap's place below.
set macros [lmap inst [$block getInsts] {if {[[$inst getMaster] isBlock]} {set inst} else continue}]
foreach inst $macros {
    set name [$inst getName]
    set clock_net($name) [[$inst findITerm clk] getNet]
    set macro_gate($name) ""
    set driver [$clock_net($name) getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set macro_gate($name) [$driver getInst]
        set gate_net($name) [[$macro_gate($name) findITerm CLK] getNet]
        [$macro_gate($name) findITerm CLK] disconnect
    }
    [$inst findITerm clk] disconnect
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
    -max_slew $clock_slew -max_skew $clock_skew -apply_ndr $clock_ndr_levels

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Input and output pins of every cell on a clock's tree, down to the clock
# pins of registers and macros
proc clock_tree_pins {clock} {
    set found {}
    set nets [lmap source [get_property [get_clocks $clock] sources] {get_nets [get_full_name $source]}]
    set seen [dict create]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        if {[dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[regexp {^(DFF|SDF|fakeram)} $master]} {
                if {[get_property $pin is_clock]} { lappend found $pin }
                continue
            }
            if {[regexp {^ICG} $master] && [get_property $pin lib_pin_name] ne "CLK"} continue
            lappend found $pin
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend found $output
                set next [get_nets -quiet -of_objects $output]
                if {$next ne ""} { lappend nets $next }
            }
        }
    }
    return $found
}

# Worst slew on each tree at SS, the slower of the two corners
proc report_tree_slew {label} {
    global clock_slew_limit
    foreach clock [lmap clock [all_clocks] {get_full_name $clock}] {
        set worst 0.0
        set worst_pin ""
        set over 0
        set pins [clock_tree_pins $clock]
        foreach pin $pins {
            set slew [get_property $pin slew_max]
            if {$slew > $clock_slew_limit} { incr over }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
        puts [format "cts: %-4s tree slew after %-8s %5d pins, worst %5.1f ps at %s, %d over %.0f ps" \
            $clock $label [llength $pins] $worst $worst_pin $over $clock_slew_limit]
    }
}

report_tree_slew building

# ---------------------------------------------------------------------------
# Macro clock taps
# ---------------------------------------------------------------------------

proc late_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Nets of the ungated tree, from the clock port down through buffers alone
proc ungated_tree_nets {root} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $nets
}

proc net_arrival {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0.0 }
    late_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]
}

proc net_driver_location {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    [$driver getInst] getLocation
}

# Each macro's clock pin gets a buffer of its own, fed from the ungated tree
# net whose arrival comes nearest to the lead below the mean of the bank-port
# registers. The nets are ranked by their driver's arrival and distance, and
# the best few are timed in four ways: the tap beside the macro pin, the tap
# beside the net's driver, and the tap beside the pin behind a small feed
# buffer beside the driver or halfway to it. The feed buffer keeps the tap's
# large input off a weak tree net and splits a long wire. A way that puts a
# tree pin over the tap slew limit, or leaves the macro inputs short of the
# hold margin at FF, is taken only where none other is left.
set tree_nets [ungated_tree_nets [[$block findBTerm clk] getNet]]
set tap_candidates [expr {[info exists macro_tap_candidates] ? $macro_tap_candidates : 12}]
set wire_delay_per_um 0.25
set tap_delay 20.0

proc tap_slew {macro tap_inst feed_inst net {gate ""}} {
    set pins [list $macro/clk [$tap_inst getName]/A [$tap_inst getName]/Y]
    if {$gate ne ""} { set pins [list $macro/clk [$tap_inst getName]/Y [$gate getName]/CLK] }
    if {$feed_inst ne ""} { lappend pins [$feed_inst getName]/A [$feed_inst getName]/Y }
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set worst 0.0
    foreach pin $pins {
        set slew [get_property [get_pins $pin] slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    return $worst
}

# A place outside every macro, its halo and the placement blockages, so that
# legalizing moves the cell little from where it was timed. A place inside
# is moved across the nearest edge, and again where that edge lies in
# another box, as between the back-to-back pairs.
proc clear_of_macros {place} {
    global block macros macro_halo dbu
    set margin [expr {round(($macro_halo + 1.0) * $dbu)}]
    set boxes {}
    foreach macro $macros {
        set box [$macro getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $place x0 y0
    set frontier [list $place]
    for {set round 0} {$round < 4} {incr round} {
        set clear {}
        set next {}
        foreach point $frontier {
            lassign $point x y
            set inside ""
            foreach box $boxes {
                lassign $box x_low y_low x_high y_high
                if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
                    set inside $box
                    break
                }
            }
            if {$inside eq ""} {
                lappend clear [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y]
                continue
            }
            lassign $inside x_low y_low x_high y_high
            lappend next [list $x_low $y] [list $x_high $y] [list $x $y_low] [list $x $y_high]
        }
        if {[llength $clear]} {
            return [lrange [lindex [lsort -integer -index 0 $clear] 0] 1 2]
        }
        set frontier $next
    }
    return $place
}

proc worst_hold {pins} {
    set worst 1e30
    foreach pin $pins {
        set slack [get_property $pin slack_min]
        if {$slack < $worst} { set worst $slack }
    }
    return $worst
}

foreach inst $macros {
    set name  [$inst getName]
    set pin   [$inst findITerm clk]
    set gate  $macro_gate($name)
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set registers {}
    foreach start [get_fanin -to $inputs -startpoints_only -only_cells] {
        set clock_pin [get_pins -quiet -of_objects $start -filter "name == CLK"]
        if {[llength $clock_pin]} { lappend registers [get_full_name $clock_pin] }
    }
    if {![llength $registers]} { error "cts: no bank-port register drives $name" }
    set register_mean [mean [lmap register $registers {late_arrival $register}]]
    set target [expr {$register_mean - $macro_clock_lead}]
    set data_inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk"]
    set head_delay [expr {$gate eq "" ? $tap_delay : $tap_delay + $macro_gate_delay}]

    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set ranked {}
    foreach net $tree_nets {
        lassign [net_driver_location $net] x y
        set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
        set guess [expr {[net_arrival $net] + $head_delay + $wire_delay_per_um * $distance}]
        lappend ranked [list [expr {abs($guess - $target)}] $net]
    }
    set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$tap_candidates - 1}]]

    # The head is the cell that the tree net feeds: the tap, or the macro's
    # gate with the tap beside its output.
    $pin connect $clock_net($name)
    set pin_place [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
    set tap [insert_buffer -buffer_cell $macro_tap_buffer -load_pins [list $name/clk] \
        -buffer_name ${name}_clock_tap -net_name ${name}_clock_tap -location $pin_place]
    set tap_inst  [$block findInst [get_full_name $tap]]
    if {$gate eq ""} {
        set head_inst  $tap_inst
        set head_input [$tap_inst findITerm A]
    } else {
        [$gate findITerm CLK] connect $gate_net($name)
        set head_inst  $gate
        set head_input [$gate findITerm CLK]
    }
    set head_pin [$head_inst getName]/[[$head_input getMTerm] getName]
    set feed [insert_buffer -buffer_cell $macro_feed_buffer -load_pins [list $head_pin] \
        -buffer_name ${name}_clock_feed -net_name ${name}_clock_feed -location $pin_place]
    set feed_inst  [$block findInst [get_full_name $feed]]
    set feed_input [$feed_inst findITerm A]
    set feed_net   [$head_input getNet]

    set best_score 1e30
    foreach candidate $ranked {
        set net [lindex $candidate 1]
        set driver_place [net_driver_location $net]
        lassign $driver_place driver_x driver_y
        set middle_place [clear_of_macros [list [expr {($driver_x + $pin_x) / 2}] [expr {($driver_y + $pin_y) / 2}]]]
        set tap_place [clear_of_macros [list $pin_x $pin_y]]
        foreach way {pin driver feed middle} {
            $head_input disconnect
            $feed_input disconnect
            if {$way in {feed middle}} {
                $feed_input connect $net
                $head_input connect $feed_net
                $feed_inst setLocation {*}[expr {$way eq "feed" ? $driver_place : $middle_place}]
                $head_inst setLocation {*}$tap_place
                set used $feed_inst
            } else {
                $head_input connect $net
                $head_inst setLocation {*}[expr {$way eq "pin" ? $tap_place : $driver_place}]
                set used ""
            }
            if {$gate ne ""} {
                lassign [$gate getLocation] gate_x gate_y
                $tap_inst setLocation [expr {$gate_x + [[$gate getMaster] getWidth]}] $gate_y
            }
            estimate_parasitics -placement
            set arrival [late_arrival $name/clk]
            set slew [tap_slew $name $tap_inst $used $net $gate]
            set hold [worst_hold $data_inputs]
            set score [expr {abs($arrival - $target)}]
            if {$hold < $cts_hold_margin} { set score [expr {$score + 1000 + $cts_hold_margin - $hold}] }
            if {$slew > $macro_tap_slew} { set score [expr {$score + 10000 + $slew}] }
            if {$score < $best_score} {
                set best_score $score
                set best [list $net $way [$head_inst getLocation] [$feed_inst getLocation] $arrival $slew $hold \
                    [$tap_inst getLocation]]
            }
        }
    }
    lassign $best best_net best_way best_head_place feed_place best_arrival best_slew best_hold best_tap_place
    $head_input disconnect
    $feed_input disconnect
    $head_inst setLocation {*}$best_head_place
    $tap_inst setLocation {*}$best_tap_place
    if {$best_way in {feed middle}} {
        $feed_input connect $best_net
        $head_input connect $feed_net
        $feed_inst setLocation {*}$feed_place
    } else {
        $head_input connect $best_net
        odb::dbInst_destroy $feed_inst
        odb::dbNet_destroy $feed_net
    }
    if {$gate eq ""} {
        puts [format "cts: %-22s tap on %-24s by %-6s at %6.1f ps, target %6.1f ps, slew %5.1f ps, macro hold %+6.1f ps, %d bank-port registers" \
            $name [$best_net getName] $best_way $best_arrival $target $best_slew $best_hold [llength $registers]]
    } else {
        estimate_parasitics -placement
        puts [format "cts: %-22s gate %s on %-24s by %-6s, gate clock at %6.1f ps, macro at %6.1f ps, target %6.1f ps, bank-port registers at %6.1f ps (%d), gate output slew %5.1f ps, tap slew %5.1f ps, macro hold %+6.1f ps" \
            $name [$gate getName] [$best_net getName] $best_way [late_arrival $head_pin] $best_arrival $target \
            $register_mean [llength $registers] [get_property [get_pins [$gate getName]/GCLK] slew_max] $best_slew $best_hold]
    }
}

detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Gated subtree roots
# ---------------------------------------------------------------------------

# The builder roots each gated subtree in its largest buffer, whose input
# takes an ICGx1 output past clock_net_slew (46 ps at SS behind the intake's
# background gate). The RTL fixes the gate's size, so such a root steps
# down through clock_buffers while the gate's output is over clock_net_slew
# and the root's own loads stay within it.
proc load_slew {net} {
    set slew 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    return $slew
}

set db [ord::get_db]
set resized 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $loads] != 1} continue
    set root [[lindex $loads 0] getInst]
    if {![string match clkbuf_* [$root getName]]} continue
    set before [load_slew $net]
    set size [lsearch -exact $clock_buffers [[$root getMaster] getName]]
    while {$size > 0 && [load_slew $net] > $clock_net_slew} {
        set master [[$root getMaster] getName]
        $root swapMaster [$db findMaster [lindex $clock_buffers [expr {$size - 1}]]]
        estimate_parasitics -placement
        if {[load_slew [[$root findITerm Y] getNet]] > $clock_net_slew} {
            $root swapMaster [$db findMaster $master]
            estimate_parasitics -placement
            break
        }
        incr size -1
    }
    if {[load_slew $net] != $before} {
        incr resized
        puts [format "cts: %s root %s is %s, gate output slew %.1f ps before, %.1f ps after, root loads %.1f ps" \
            [$gate getName] [$root getName] [[$root getMaster] getName] $before [load_slew $net] \
            [load_slew [[$root findITerm Y] getNet]]]
    }
}
if {$resized} {
    detailed_placement
    estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Tree drivers
# ---------------------------------------------------------------------------

# The builder aims its leaves under the limit but leaves some inner nets near
# 45 ps. Their buffers are sized up, a step each round, until their loads
# are within clock_net_slew or the largest size is reached.
for {set round 0} {$round < 4} {incr round} {
    set drivers [dict create]
    foreach clock [lmap clock [all_clocks] {get_full_name $clock}] {
        foreach pin [clock_tree_pins $clock] {
            if {[get_property $pin direction] ne "input"} continue
            if {[get_property $pin slew_max] <= $clock_net_slew} continue
            set driver [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]] getNet]
            set driver [$driver getFirstOutput]
            if {$driver ne "NULL"} { dict set drivers [[$driver getInst] getName] 1 }
        }
    }
    set resized 0
    foreach name [dict keys $drivers] {
        set inst [$block findInst $name]
        set size [lsearch -exact $clock_resize_buffers [[$inst getMaster] getName]]
        if {$size < 0 || $size == [llength $clock_resize_buffers] - 1} continue
        $inst swapMaster [$db findMaster [lindex $clock_resize_buffers [expr {$size + 1}]]]
        incr resized
    }
    puts "cts: round $round, [dict size $drivers] tree drivers over $clock_net_slew ps, $resized resized"
    if {$resized == 0} break
    detailed_placement
    estimate_parasitics -placement
}

# A tree net whose loads lie clock_split_length or more from its driver gets
# a buffer of the driver's size halfway, moved clear of the macros. The
# placement's estimate of such a net runs low whatever its driver: on one
# 95 um net the routed slew came 12 ps above it, and on one 74 um net global
# route read 58.3 ps where the estimate gave 36.5 ps.
set long_nets {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    if {[lsearch -exact $clock_resize_buffers [[$inst getMaster] getName]] < 0} continue
    set net [[$inst findITerm Y] getNet]
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    lassign [$inst getLocation] driver_x driver_y
    set load_x [mean [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]]
    set load_y [mean [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]]
    set length [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / $dbu}]
    if {$length >= $clock_split_length} {
        lappend long_nets [list $inst $net $loads $length $load_x $load_y]
    }
}
set split 0
foreach entry $long_nets {
    lassign $entry inst net loads length load_x load_y
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set load_pins [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lassign [$inst getLocation] driver_x driver_y
    lassign [clear_of_macros [list [expr {round(($driver_x + $load_x) / 2)}] [expr {round(($driver_y + $load_y) / 2)}]]] x y
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    set before [tcl::mathfunc::max {*}[lmap pin $load_pins {get_property [get_pins $pin] slew_max}]]
    insert_buffer -buffer_cell $master -load_pins $load_pins -buffer_name ${name}_split \
        -net_name [$net getName]_split -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    estimate_parasitics -placement
    set after [tcl::mathfunc::max {*}[lmap pin $load_pins {get_property [get_pins $pin] slew_max}]]
    puts [format "cts: %s split at (%.1f, %.1f) um, %.1f um to %d loads, slew %.1f ps before, %.1f ps after" \
        [$net getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $length [llength $loads] $before $after]
    incr split
}
if {$split} {
    detailed_placement
    estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Constraints on the tree
# ---------------------------------------------------------------------------

# The port budgets now count from the registers' mean arrival, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree_slew sizing

# The hold class report reads the tree before and after the chains change.
write_db $out/7_cts_tree.odb

# ---------------------------------------------------------------------------
# Scan chains along the tree
# ---------------------------------------------------------------------------

source flow/scan_restitch.tcl
estimate_parasitics -placement
write_db $out/7_cts_restitched.odb

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

file mkdir $out/reports
report_checks -path_delay min -group_path_count 5000 -format end > $out/reports/cts_hold_before.txt

# scan_en is held by case analysis, under which its tree shows no input slew.
# It is left free during repair, so that the tree is sized for the slews
# that sign-off reads in each mode.
unset_case_analysis [get_ports $scan_enable_port]
repair_design -case_ports -slew_margin $repair_slew_margin
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $cts_setup_margin
detailed_placement
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_tree_slew repair
report_clock_latency
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

report_checks -path_delay max -group_path_count 20 -format end > $out/reports/cts_ends.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $out/reports/cts_worst.txt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > $out/reports/cts_hold.txt

write_db $out/7_cts.odb
write_def $out/7_cts.def
