# ---------------------------------------------------------------------------
# scan_swap.tcl  Plain flops replaced by their scan twins
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads
set out $::env(FLOW_OUT)

read_db $out/2_pdn.odb
stage_hook scan_swap

# The constraints are left out here, because the swap replaces the registers
# that they name. Later stages read them afresh.
set block [ord::get_db_block]
set db    [ord::get_db]

set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
    error "scan_swap: port $scan_enable_port drives no net"
}

# ---------------------------------------------------------------------------
# Reset synchronizers
# ---------------------------------------------------------------------------

source flow/netlist_walk.tcl

# The two stages behind each reset port: the flops that the port reaches
# through buffers and inverters alone, and those that these reach in turn.
set reset_flops {}
foreach port $scan_reset_ports {
    set first [flops_behind [[$block findBTerm $port] getNet]]
    set second {}
    foreach flop $first {
        lappend second {*}[flops_behind [[$flop findITerm QN] getNet]]
    }
    if {[llength $first] == 0 || [llength $second] == 0} {
        error "scan_swap: no two-stage synchronizer behind $port"
    }
    lappend reset_flops {*}$first {*}$second
}

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------

# The twins add SE and SI to the same CLK, D and QN, and store the same value.
# SI stays open until the chains are stitched after global placement.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> plain flavour]} {
        continue
    }
    if {[lsearch -exact [dict keys $scan_swap] $plain] < 0} {
        error "scan_swap: $name is a $plain, which has no scan twin"
    }
    if {$inst in $reset_flops} {
        incr kept
        continue
    }

    set twin [$db findMaster [dict get $scan_swap $plain]_ASAP7_75t_$flavour]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    $inst rename ${name}_plain
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach pin {CLK D QN} {
        [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_inst findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    incr swapped
}

global_connect
puts "scan_swap: $swapped flops swapped, $kept kept off the chains"

write_db $out/3_scan_swap.odb
write_def $out/3_scan_swap.def
