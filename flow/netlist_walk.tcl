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

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

proc chain_clocks {chains} {
    set clocks {}
    foreach {index clock scan_in scan_out} $chains {
        if {$clock ni $clocks} { lappend clocks $clock }
    }
    return $clocks
}

# Scan flops of each chain clock, in database order, as a dict. The spare
# flops stay off the chains, as the spare plan has them.
proc scan_flops {block clocks stage} {
    global spare_pattern
    set flops [dict create]
    foreach clock $clocks { dict set flops $clock {} }
    foreach inst [$block getInsts] {
        if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
        if {[string match $spare_pattern [$inst getName]]} continue
        set clock [clock_of $inst]
        if {$clock ni $clocks} {
            error "$stage: [$inst getName] is clocked from '$clock', which has no chain"
        }
        dict lappend flops $clock $inst
    }
    return $flops
}

# A synchronizer's second stage follows its first in the chain, so that the
# first stage feeds nothing but the next flop and never ends a chain. The
# stages are found by name, as in the constraints.
proc second_stage {block inst stage} {
    global sync_first_stage sync_stage_names
    set name [$inst getName]
    if {![string match $sync_first_stage $name]} { return "" }
    set second [$block findInst [string map $sync_stage_names $name]]
    if {$second eq "NULL"} {
        error "$stage: no second stage beside $name"
    }
    return $second
}

# Units of the chains: each synchronizer's two stages as one unit, in the
# order of the flops, then every other flop alone
proc scan_units {block flops stage} {
    set grouped [dict create]
    set units {}
    foreach inst $flops {
        set follower [second_stage $block $inst $stage]
        if {$follower ne ""} {
            dict set grouped $inst 1
            dict set grouped $follower 1
            lappend units [list $inst $follower]
        }
    }
    foreach inst $flops {
        if {![dict exists $grouped $inst]} { lappend units [list $inst] }
    }
    return $units
}

# Net of a scan port, made where the port has none
proc port_net {block name stage} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "$stage: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Net of a scan flop's output, made where the output is open
proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}
