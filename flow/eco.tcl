# ---------------------------------------------------------------------------
# eco.tcl  Timing repair on the extracted wires of the route
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
source flow/netlist_walk.tcl
source flow/port_skew.tcl
stage_hook eco
read_corner_libraries
set_thread_count $route_threads
set out $::env(FLOW_OUT)

read_db $out/9_route_detail.odb
set ::clock_tree_built 1
set_wire_values
set_dont_use $dont_use

set block [ord::get_db_block]

read_extracted $out/10_eco_before.spef
read_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Pins of each net, with the master and place of each instance, to find the
# nets that the repair touches
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]
        }]]
    }
    return $pins
}
set pins_before [net_pins $block]

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# A port register whose clock lies past the aim of port_skew.tcl moves to a
# nearer net of its own subtree ahead of the repair, which then mends the
# setup and hold that the move shifts.
mend_port_skew $block {*}[report_port_skew "before the ECO" $port_skew_clocks]

# scan_en is held by case analysis, under which its tree shows no input slew.
# It is left free during repair, so that the tree is sized for the slews
# that sign-off reads in each mode.
unset_case_analysis [get_ports $scan_enable_port]
repair_design -case_ports -slew_margin $repair_slew_margin
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $eco_setup_margin
# Hold is repaired under the functional case analysis. Every hold end of the
# shift mode is also a functional end, with the same slack at FF, while a
# free scan_en would add a check at each scan enable pin that no mode times.
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin

# The chains stitched again along the tree end on a flop's own output and
# start on a flop's own input, and the port buffers of the first stitch go
# with the old order. Where no repair has buffered such a port since, it
# would meet logic, so it gets a buffer of its own beside its pin. The test
# ports, held by case analysis in both modes, are left as placement's port
# buffering leaves them.
set port_buffer_cell BUFx2_ASAP7_75t_R
set held_ports [list $scan_enable_port test_mode]
set core [$block getCoreArea]
set dbu  [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $held_ports} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set logic [lmap iterm $iterms {
        if {[is_repeater [[$iterm getInst] getMaster]]} continue else {set iterm}
    }]
    if {![llength $logic] && (!$output || [llength $iterms] == 1)} continue
    set name [$bterm getName]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    if {$output} {
        set where [list -load_pins [get_ports $name]]
    } else {
        set where [list -net [get_nets -of_objects [get_ports $name]]]
    }
    set buffer [insert_buffer -buffer_cell $port_buffer_cell {*}$where -buffer_name port_buffer \
        -net_name port_buffer -location [list $x $y]]
    puts "eco: port $name met logic, buffered by [get_full_name $buffer]"
}

# Cells that the repair left as they were are locked while the new and
# resized ones are legalized, so that routed wires stay valid. FIXED cells,
# the spares among them, stay where they stand.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
        [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Wires of nets whose pins, cells or places changed are taken out, so that
# the detailed router lays them again from the new guides.
set touched 0
set pins_after [net_pins $block]
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr touched
    }
}

# Cells that the repair added, removed and resized
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set removed [expr {[dict size $masters] - ([llength [$block getInsts]] - $added)}]
puts "eco: $added cells added, $removed removed, $resized resized, [dict size $pins_after] nets, $touched touched"

global_route -end_incremental

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

file mkdir $out/reports
detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1
check_antennas -report_file $out/reports/antenna_eco.txt
global_connect

write_db $out/10_eco.odb
write_def $out/10_eco.def

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------

read_extracted $out/10_eco.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_port_skew "after the ECO" $port_skew_clocks
report_design_area
report_checks -path_delay max -group_path_count 20 -format end > $out/reports/eco_ends.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $out/reports/eco_worst.txt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > $out/reports/eco_hold.txt
