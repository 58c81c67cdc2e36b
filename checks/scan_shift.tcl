# ===========================================================================
# scan_shift.tcl  Shift simulation through every scan chain
# ===========================================================================

# Run in openroad, with the options in the environment variable
# CHECK_OPTIONS.

set check_dir [file dirname [info script]]
source $check_dir/common.tcl
source $check_dir/views.tcl
source $check_dir/walk.tcl

read_options $::env(CHECK_OPTIONS) {
    netlist       {}
    top           kkr
    cells         build/checks/cells
    models        tb/models/fakeram7_256x256.sv
    chain_report  {}
    patch         {}
    settings      flow/settings.tcl
    out           build/checks/scan_shift
}

# Chain, clock, scan input and scan output, as the interface gives them
set chains {
    0 clk  scan_in[0] scan_out[0]
    1 clk  scan_in[1] scan_out[1]
    2 clk  scan_in[2] scan_out[2]
    3 clk  scan_in[3] scan_out[3]
    4 clk  scan_in[4] scan_out[4]
    5 clk  scan_in[5] scan_out[5]
    6 clk  scan_in[6] scan_out[6]
    7 pclk scan_in[7] scan_out[7]
}

run_check scan_shift $option(out) {
    require_file $option(netlist) "stitched netlist"
    require_file $option(models) "memory model"
    foreach flavour {RVT LVT SLVT} {
        require_file $option(cells)/asap7_$flavour.v "cell models"
    }
    require_file $option(settings) "flow settings"

    # Spare flops stay off the chains and are known by the flow's name
    # pattern.
    set spare_pattern [dict get [read_settings $option(settings) spare_pattern] spare_pattern]
    set patched [expr {$option(patch) ne ""}]
    if {$patched} {
        require_file $option(patch) "patch netlist"
        set patch_cells [read_patch $option(patch)]
    }

    read_kit_lefs
    read_layout $option(netlist) $option(top)
    set block [ord::get_db_block]

    # Spare flops that the patch links into a chain, each ahead of a base flop
    set chain_spares [expr {$patched ? [patch_chain_spares $patch_cells $spare_pattern $block] : {}}]

    say "Scan shift check of kkr"
    say ""
    say "Each chain is traced in the netlist from scan_in to scan_out, through"
    say "buffers and inverters. The netlist is then simulated with test_mode and"
    say "scan_en at 1 and both clocks at 100 MHz, from an unknown state. Every chain"
    say "shifts a pseudo-random pattern, and the 64 bits after the first must leave"
    say "scan_out exactly one chain length after they enter, inverted where the"
    say "chain inverts. Spare flops ($spare_pattern) must be on no chain and are"
    say "not counted as scan flops. Capture and the functional paths are not"
    say "simulated here."
    say ""
    if {$patched} {
        say "The patch links spare flops into chains, which are then one flop longer"
        say "each. Such a spare must stand right ahead of the flop whose SI the patch"
        say "moves to its QN, and the chain report's length of that chain must grow"
        say "by one. Every other spare flop must still be on no chain."
        say ""
    }

    set failures {}

    # Trace
    set on_chain [dict create]
    set traced {}
    foreach {index clock scan_in scan_out} $chains {
        set bterm [$block findBTerm $scan_in]
        if {$bterm eq "NULL"} {
            error "no port $scan_in"
        }
        set net [$bterm getNet]
        set length 0
        set inversions 0
        set wrong_clock 0
        set end ""
        while {1} {
            set stops [next_stops $net 0]
            if {[llength $stops] != 1} {
                set names [lmap stop $stops {
                    expr {[lindex $stop 0] eq "port" ? [lindex $stop 1] : [[lindex $stop 1] getName]}
                }]
                lappend failures "chain $index splits or ends after $length flops (next: [join $names {, }])"
                break
            }
            lassign [lindex $stops 0] kind object passed
            incr inversions $passed
            if {$kind eq "port"} {
                set end $object
                break
            }
            set name [$object getName]
            if {[dict exists $on_chain $name]} {
                lappend failures "chain $index reaches $name a second time"
                break
            }
            dict set on_chain $name $index
            lappend order($index) [plain_name $name]
            if {![dict exists $chain_spares $name] && [string match $spare_pattern $name]} {
                lappend failures "chain $index passes spare flop $name, which must stay off the chains"
            }
            incr length
            # The flop stores SI and shows it on QN, inverted
            incr inversions
            if {[source_port [[$object findITerm CLK] getNet]] ne $clock} {
                incr wrong_clock
            }
            set net [[$object findITerm QN] getNet]
        }
        if {$end ne "" && $end ne $scan_out} {
            lappend failures "chain $index ends at $end, not $scan_out"
        }
        if {$wrong_clock > 0} {
            lappend failures "chain $index has $wrong_clock flops not clocked from $clock"
        }
        if {$length == 0} {
            lappend failures "chain $index holds no flop"
        }
        lappend traced [list $index $clock $length [expr {$inversions % 2}] $end]
    }

    # Each linked spare ahead of its flop, which gives the chain one more
    set added [dict create]
    dict for {name next} $chain_spares {
        if {![dict exists $on_chain $name]} {
            lappend failures "the patch links $name into a chain, which no scan input reaches"
            continue
        }
        set index [dict get $on_chain $name]
        set position [lsearch -exact $order($index) $name]
        set after [lindex $order($index) [expr {$position + 1}]]
        if {$next eq ""} {
            lappend failures "the patch links $name into chain $index but moves no SI to its QN"
        } elseif {$after ne $next} {
            lappend failures "chain $index passes $name and then [expr {$after eq "" ? [lindex [lsearch -inline -index 0 $traced $index] 4] : $after}], not $next as the patch has it"
        }
        dict incr added $index
    }

    # Scan flops left off every chain
    set scan_flops  0
    set spare_flops 0
    set off_chain   0
    foreach inst [$block getInsts] {
        if {![is_scan_flop [$inst getMaster]]} continue
        if {[string match $spare_pattern [$inst getName]]} {
            incr spare_flops
            continue
        }
        incr scan_flops
        if {![dict exists $on_chain [$inst getName]]} { incr off_chain }
    }
    if {$off_chain > 0} {
        lappend failures "$off_chain scan flops are on no chain"
    }

    # The flow's own chain report, where one is given, must agree
    set reported [dict create]
    if {$option(chain_report) ne ""} {
        require_file $option(chain_report) "chain report"
        set handle [open $option(chain_report)]
        foreach line [split [read $handle] \n] {
            if {[regexp {chain (\d+) on (\S+)\s+(\d+) flops} $line -> index clock length]} {
                dict set reported $index $length
            }
        }
        close $handle
        if {[dict size $reported] != 8} {
            error "the chain report names [dict size $reported] chains, not 8"
        }
    }

    if {[llength $failures] > 0} {
        say_table [concat [list {Chain Clock Length Inverts End}] $traced]
        say ""
        verdict $failures
    }

    # Simulation
    set simulate [expr {[info exists ::env(SIMULATE)] ? $::env(SIMULATE) : "tools/simulate.sh"}]
    set log [file join $option(out) gates.log]
    set plusargs {}
    foreach chain $traced {
        lassign $chain index clock length inverts
        lappend plusargs +length$index=$length +invert$index=$inverts
    }
    set status [catch {
        exec $simulate --gates --top scan_shift_tb --log $log \
            $option(netlist) $option(cells)/asap7_RVT.v $option(cells)/asap7_LVT.v \
            $option(cells)/asap7_SLVT.v $option(models) $check_dir/scan_shift_tb.sv \
            {*}$plusargs
    } output]
    if {$status} {
        lappend failures "the simulation failed: [lindex [split $output \n] end]"
    }

    set results [dict create]
    set done 0
    set handle [open $log]
    foreach line [split [read $handle] \n] {
        if {[regexp {^SCAN CHAIN (\d+) LENGTH (\d+) INVERT (\d+) MATCHED (\d+) MISMATCHED (\d+) UNKNOWN (\d+) EARLY_KNOWN (\d+)$} $line -> index length invert matched mismatched unknown early]} {
            dict set results $index [list $matched $mismatched $unknown $early]
        } elseif {[regexp {^SCAN DONE CYCLES (\d+) WINDOW (\d+)$} $line -> cycles window]} {
            set done 1
        } elseif {[regexp {^SCAN ERROR (.*)$} $line -> text]} {
            lappend failures $text
        } elseif {[regexp {^SCAN } $line]} {
            error "unparsed line: $line"
        }
    }
    close $handle
    if {!$done} {
        lappend failures "the simulation printed no summary, so it did not reach its end"
        set window 64
    }

    set rows [list {Chain Clock Length Reported Inverts Matched Mismatched Unknown Result}]
    if {$patched} {
        set rows [list {Chain Clock Length Reported Patch Inverts Matched Mismatched Unknown Result}]
    }
    foreach chain $traced {
        lassign $chain index clock length inverts
        set report_length [expr {[dict exists $reported $index] ? [dict get $reported $index] : "-"}]
        set columns [list $report_length]
        if {$patched} {
            set more [expr {[dict exists $added $index] ? [dict get $added $index] : 0}]
            lappend columns +$more
            if {$report_length ne "-"} { incr report_length $more }
        }
        set result ok
        if {![dict exists $results $index]} {
            set result "no result"
            lappend failures "chain $index has no simulation result"
            lappend rows [list $index $clock $length {*}$columns $inverts - - - $result]
            continue
        }
        lassign [dict get $results $index] matched mismatched unknown early
        if {$report_length ne "-" && $report_length != $length} {
            set result "length differs"
            lappend failures "chain $index traces $length flops, the chain report has [expr {$patched ? "$report_length with the patch" : $report_length}]"
        }
        if {$matched != $window} {
            set result "pattern lost"
            lappend failures "chain $index: $matched of $window bits out at the traced length, $mismatched wrong, $unknown unknown"
        }
        lappend rows [list $index $clock $length {*}$columns $inverts $matched $mismatched $unknown $result]
    }
    say_table $rows
    say ""
    say_table [list \
        [list netlist $option(netlist)] \
        [list "scan flops" $scan_flops] \
        [list "on chains" [dict size $on_chain]] \
        [list "spare flops" "$spare_flops, named $spare_pattern[expr {$patched ? ", [dict size $chain_spares] linked in by the patch" : ""}]"] \
        [list "chain report" [expr {$option(chain_report) eq "" ? "none given" : $option(chain_report)}]] \
        {*}[expr {$patched ? [list [list patch $option(patch)]] : {}}] \
        [list log $log]]
    say ""
    verdict $failures
}
