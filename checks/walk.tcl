# ===========================================================================
# walk.tcl  Netlist walks through buffers and inverters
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
