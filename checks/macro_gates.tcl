# ===========================================================================
# macro_gates.tcl  Each macro clocked through its own clock gate
# ===========================================================================

# Run in openroad, with the options in the environment variable
# CHECK_OPTIONS.

set check_dir [file dirname [info script]]
source $check_dir/common.tcl
source $check_dir/views.tcl
source $check_dir/walk.tcl

read_options $::env(CHECK_OPTIONS) {
    layout      {}
    clock       clk
    test_enable scan_en
    gate_wire   10.0
    out         build/checks/macro_gates
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Names of a net's loads other than the one pin
proc other_loads {net pin} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $pin} { lappend found [pin_name $iterm] }
    }
    return $found
}

# The registers in the logic cone ahead of a pin, with the ports that feed
# it, back through every cell that is not a register
proc cone_registers {iterm} {
    set found {}
    set nets [list [$iterm getNet]]
    set seen [dict create]
    for {set index 0} {$index < [llength $nets] && $index < 256} {incr index} {
        set net [lindex $nets $index]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { lappend found [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            lappend found [$inst getName]
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
        }
    }
    return [lsort -unique $found]
}

# Whether a pin is driven from the port named through buffers and an even
# number of inverters alone
proc buffered_from_port {iterm port} {
    set net [$iterm getNet]
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [expr {[$bterm getName] eq $port && $inversions % 2 == 0}] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set master [[$driver getInst] getMaster]
        if {[is_inverter $master]} {
            incr inversions
        } elseif {![is_buffer $master]} {
            return 0
        }
        set net [[input_iterm [$driver getInst]] getNet]
    }
    return 0
}

proc iterm_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

run_check macro_gates $option(out) {
    require_file $option(layout) "layout"
    read_kit_lefs
    read_layout $option(layout) kkr
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    set macros [lmap inst [$block getInsts] {if {[[$inst getMaster] isBlock]} {set inst} else continue}]
    if {![llength $macros]} { error "no macro in $option(layout)" }
    say "layout: $option(layout)"
    say "[llength $macros] macros; each clk pin must hang on a tap buffer alone, the tap on its own clock gate alone, the gate on the $option(clock) tree, with its enable from the macro's ce register and its test enable from $option(test_enable)"
    say ""

    set failures {}
    set rows [list [list macro tap gate "gate clock" "gate to tap" "ce register"]]
    foreach macro [lsort [lmap inst $macros {$inst getName}]] {
        set inst [$block findInst $macro]
        set clock_pin [$inst findITerm clk]
        set tap_net [$clock_pin getNet]
        if {$tap_net eq "NULL"} {
            lappend failures "$macro clk is open"
            continue
        }
        set driver [$tap_net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} {
            lappend failures "$macro clk is not driven by a tap buffer ([$tap_net getName])"
            continue
        }
        set tap [$driver getInst]
        set others [other_loads $tap_net $clock_pin]
        if {[llength $others]} {
            lappend failures "$macro clock tap [$tap getName] also drives [join $others {, }]"
        }

        set tap_input [input_iterm $tap]
        set gate_net  [$tap_input getNet]
        set gate_driver [expr {$gate_net eq "NULL" ? "NULL" : [$gate_net getFirstOutput]}]
        if {$gate_driver eq "NULL" || ![string match ICG* [[[$gate_driver getInst] getMaster] getName]]} {
            set source [expr {$gate_driver eq "NULL" ? "nothing" : [pin_name $gate_driver]}]
            lappend failures "$macro clock tap [$tap getName] is fed by $source, not by a clock gate"
            continue
        }
        set gate [$gate_driver getInst]
        set others [other_loads $gate_net $tap_input]
        if {[llength $others]} {
            lappend failures "$macro clock gate [$gate getName] also drives [join $others {, }]"
        }
        lassign [iterm_centre $gate_driver] gate_x gate_y
        lassign [iterm_centre $tap_input] tap_x tap_y
        set wire [expr {(abs($gate_x - $tap_x) + abs($gate_y - $tap_y)) / $dbu}]
        if {$wire > $option(gate_wire)} {
            lappend failures [format "%s clock gate %s lies %.1f um from its tap, over %.1f um" \
                $macro [$gate getName] $wire $option(gate_wire)]
        }

        set gate_clock [$gate findITerm CLK]
        if {![buffered_from_port $gate_clock $option(clock)]} {
            lappend failures "$macro clock gate [$gate getName] CLK is not on the $option(clock) tree"
        }
        if {![buffered_from_port [$gate findITerm SE] $option(test_enable)]} {
            lappend failures "$macro clock gate [$gate getName] SE is not driven from $option(test_enable)"
        }

        set ce_sources [cone_registers [$inst findITerm ce_in]]
        if {[llength $ce_sources] != 1} {
            lappend failures "$macro ce_in comes from [llength $ce_sources] registers or ports, not one: [join $ce_sources {, }]"
            continue
        }
        set enable_sources [cone_registers [$gate findITerm ENA]]
        if {[lindex $ce_sources 0] ni $enable_sources} {
            lappend failures "$macro clock gate [$gate getName] ENA does not come from the ce register [lindex $ce_sources 0]"
        }
        lappend rows [list $macro [$tap getName] [$gate getName] [[$gate_clock getNet] getName] \
            [format "%.1f um" $wire] [lindex $ce_sources 0]]
    }
    say_table $rows
    verdict $failures
}
