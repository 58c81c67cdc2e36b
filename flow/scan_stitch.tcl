# ---------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
source flow/netlist_walk.tcl
set_thread_count $threads
set out $::env(FLOW_OUT)

read_db $out/4_place_global.odb
read_sdc $::env(SDC)
set_wire_values
stage_hook scan_stitch

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ---------------------------------------------------------------------------
# Scan flops by clock
# ---------------------------------------------------------------------------

set chain_clocks [chain_clocks $scan_chains]
array set flops [scan_flops $block $chain_clocks scan_stitch]

# ---------------------------------------------------------------------------
# Order
# ---------------------------------------------------------------------------

# Strips run north to south, alternately up and down, from west to east.
proc serpentine_key {inst core strip} {
    lassign [$inst getLocation] x y
    set column [expr {int(($x - [$core xMin]) / $strip)}]
    set height [expr {$column % 2 ? [$core yMax] - $y : $y - [$core yMin]}]
    list $column $height
}

set strip [expr {round($scan_strip_width * $dbu)}]
foreach clock $chain_clocks {
    set units [scan_units $block $flops($clock) scan_stitch]
    set keyed [lmap unit $units {
        list {*}[serpentine_key [lindex $unit 0] $core $strip] $unit
    }]
    # Stable sorts: by height within the strip, then by strip
    set order($clock) [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
    puts "scan_stitch: $clock has [llength $flops($clock)] scan flops in [llength $order($clock)] units"
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

# The RTL ties the scan outputs low; that tie goes once the chain drives them.
proc drive_port {block name net} {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set loads [lmap iterm [$old getITerms] {
            if {[$iterm isInputSignal]} {set iterm} else continue
        }]
        if {[llength $loads] == 0 && [llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

foreach clock $chain_clocks {
    set chains [lmap {index chain_clock scan_in scan_out} $scan_chains {
        if {$chain_clock eq $clock} {list $index $scan_in $scan_out} else continue
    }]
    set units $order($clock)
    set total [llength [concat {*}$units]]
    set taken 0
    set next 0
    foreach chain $chains {
        lassign $chain index scan_in scan_out
        set left [expr {[llength $chains] - [lsearch -exact -index 0 $chains $index]}]
        set share [expr {($total - $taken + $left - 1) / $left}]
        set members {}
        while {$next < [llength $units] && ([llength $members] < $share || $left == 1)} {
            lappend members {*}[lindex $units $next]
            incr next
        }
        set taken [expr {$taken + [llength $members]}]

        set net [port_net $block $scan_in scan_stitch]
        foreach inst $members {
            [$inst findITerm SI] connect $net
            set net [output_net $block $inst]
        }
        drive_port $block $scan_out $net
        puts [format "scan_stitch: chain %d on %-4s %5d flops, %s to %s" \
            $index $clock [llength $members] $scan_in $scan_out]
    }
}

write_db $out/5_scan_stitch.odb
write_def $out/5_scan_stitch.def
write_verilog $out/5_scan_stitch.v
