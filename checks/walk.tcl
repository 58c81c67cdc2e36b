# ===========================================================================
# walk.tcl  Netlist walks and patch netlists
# ===========================================================================

proc is_scan_flop {master} { regexp {^SDF} [$master getName] }
proc is_buffer {master} { regexp {^(BUF|HB)} [$master getName] }
proc is_inverter {master} { regexp {^(INV|CKINV)} [$master getName] }

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "[$inst getName] has no output pin"
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    error "[$inst getName] has no input pin"
}

# The next stop of a chain after a net: the SI pin of a scan flop or a scan
# output port, reached through buffers and inverters. Returns the kind, the
# object and the number of inverters passed.
proc next_stops {net inversions} {
    set stops {}
    if {$net eq "NULL"} { return $stops }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend stops [list port [$bterm getName] $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {[is_scan_flop $master] && $pin eq "SI"} {
            lappend stops [list flop $inst $inversions]
        } elseif {[is_buffer $master]} {
            lappend stops {*}[next_stops [[output_iterm $inst] getNet] $inversions]
        } elseif {[is_inverter $master]} {
            lappend stops {*}[next_stops [[output_iterm $inst] getNet] [expr {$inversions + 1}]]
        }
    }
    return $stops
}

# The port that drives a net, back through buffers, inverters and clock gates
proc source_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst   [$driver getInst]
        set master [$inst getMaster]
        if {[is_buffer $master] || [is_inverter $master]} {
            set net [[input_iterm $inst] getNet]
        } elseif {[regexp {^ICG} [$master getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [$inst getName]
        }
    }
    return ""
}

# Where a data pin's value comes from: the driving pin behind any buffers and
# inverters, with the parity of the inverters passed. Copies of one register
# share this source.
proc data_source {iterm} {
    set net [$iterm getNet]
    set parity 0
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return "open" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return "[$bterm getName] $parity" }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "undriven [$net getName]" }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[is_buffer $master] || [is_inverter $master]} {
            if {[is_inverter $master]} { set parity [expr {1 - $parity}] }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { set net [$input getNet] }
            }
        } elseif {[regexp {^TIE} [$master getName]]} {
            return "constant"
        } else {
            return "[$inst getName]/[[$driver getMTerm] getName] $parity"
        }
    }
    return "deep [$net getName]"
}

# ---------------------------------------------------------------------------
# Patch netlists
# ---------------------------------------------------------------------------

# The next token of a patch, which must be the one wanted or, where none is
# wanted, a name
proc patch_expect {wanted what} {
    upvar position position tokens tokens path path
    lassign [lindex $tokens $position] token line
    incr position
    if {$wanted ne "" ? $token ne $wanted : ![regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$} $token]} {
        error "unparsed patch $path, line $line: '$token' where $what was due"
    }
    return [string trimleft $token \\]
}

# A patch is one module without ports that holds one instance per cell,
# pins by name. Returns a list of {master instance pins}, where pins is a
# dict of pin and net in the order given. Escaped names lose their
# backslash and closing space.
proc read_patch {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle

    # Comments become blanks, so that offsets keep their lines
    foreach pattern {{//[^\n]*} {/\*.*?\*/}} {
        foreach span [regexp -all -inline -indices $pattern $text] {
            lassign $span first last
            set blank [regsub -all {[^\n]} [string range $text $first $last] " "]
            set text [string replace $text $first $last $blank]
        }
    }

    set tokens {}
    foreach span [regexp -all -inline -indices {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\[\d+\]|[().,;]|\S} $text] {
        lassign $span first last
        set line [expr {[regexp -all \n [string range $text 0 $first]] + 1}]
        lappend tokens [list [string range $text $first $last] $line]
    }
    lappend tokens [list "" end]

    set position 0
    patch_expect module "module"
    patch_expect "" "the module name"
    if {[lindex $tokens $position 0] eq "("} {
        patch_expect ( "("
        patch_expect ) "')' (a patch has no ports)"
    }
    patch_expect ";" ";"

    set cells {}
    while {1} {
        if {[lindex $tokens $position 0] eq "endmodule"} break
        set master [patch_expect "" "a cell type or endmodule"]
        set inst   [patch_expect "" "an instance name"]
        set pins   [dict create]
        patch_expect ( "("
        while {[lindex $tokens $position 0] ne ")"} {
            patch_expect . "a pin"
            set pin [patch_expect "" "a pin name"]
            patch_expect ( "("
            set net [patch_expect "" "a net name"]
            if {[regexp {^\[\d+\]$} [lindex $tokens $position 0]]} {
                append net [lindex $tokens $position 0]
                incr position
            }
            patch_expect ) ")"
            if {[dict exists $pins $pin]} {
                error "patch $path lists pin $pin of $inst twice"
            }
            dict set pins $pin $net
            if {[lindex $tokens $position 0] eq ","} { incr position }
        }
        patch_expect ) ")"
        patch_expect ";" ";"
        lappend cells [list $master $inst $pins]
    }
    incr position
    if {[lindex $tokens $position 0] ne ""} {
        error "unparsed patch $path, line [lindex $tokens $position 1]: '[lindex $tokens $position 0]' after endmodule"
    }
    return $cells
}

# Names in the database keep the backslashes of a DEF or netlist, and the
# patch names are plain.
proc plain_name {name} { regsub -all {\\(.)} $name {\1} }

proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    return $inst
}

proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
    return $net
}

# Spare flops that the patch puts on a chain, as a dict of spare and the
# flop that follows it, or "" where the patch names none. Such a spare has
# SI listed and SE on a net of the scan_en tree, and the patch moves the
# next flop's SI to the spare's QN.
proc patch_chain_spares {cells pattern block} {
    set found [dict create]
    foreach cell $cells {
        lassign $cell master inst pins
        if {![string match $pattern $inst] || ![dict exists $pins SE] || ![dict exists $pins SI]} continue
        if {[source_port [find_net $block [dict get $pins SE]]] ne "scan_en"} continue
        dict set found $inst ""
        if {![dict exists $pins QN]} continue
        foreach other $cells {
            lassign $other other_master other_inst other_pins
            if {$other_inst ne $inst && [dict exists $other_pins SI]
                && [dict get $other_pins SI] eq [dict get $pins QN]} {
                dict set found $inst $other_inst
            }
        }
    }
    return $found
}
