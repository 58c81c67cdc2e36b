# ---------------------------------------------------------------------------
# netlist_walk.tcl  Database walks shared by the scan stages
# ---------------------------------------------------------------------------

proc is_repeater {master} {
    regexp {^(BUF|INV|CKINV|HB)[A-Za-z0-9]*_ASAP7} [$master getName]
}

proc is_flop {master} {
    regexp {^(DFF|SDF)[A-Za-z0-9]*_ASAP7} [$master getName]
}

# Flops whose D pin a net reaches through buffers and inverters
proc flops_behind {net} {
    set found {}
    if {$net eq "NULL"} { return $found }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_flop $master] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {[is_repeater $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend found {*}[flops_behind [$output getNet]]
                }
            }
        }
    }
    return $found
}

# Start of a net, back through buffers, inverters and clock gates, as
# {port NAME} or {inst INSTANCE}
proc net_source {net} {
    if {$net eq "NULL"} { return {none {}} }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {none {}} }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_repeater $master]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { return [net_source [$iterm getNet]] }
        }
    }
    if {[regexp {^ICG} [$master getName]]} {
        return [net_source [[$inst findITerm CLK] getNet]]
    }
    return [list inst $inst]
}

proc clock_of {inst} {
    lassign [net_source [[$inst findITerm CLK] getNet]] kind source
    if {$kind eq "port"} { return $source }
    return ""
}
