# ---------------------------------------------------------------------------
# spares.tcl  Spare cell groups on a fixed pattern
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads
set out $::env(FLOW_OUT)

read_db $out/5_scan_stitch.odb
read_sdc $::env(SDC)
set_wire_values
stage_hook spares

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ---------------------------------------------------------------------------
# Function before the spares
# ---------------------------------------------------------------------------

proc logic_cells {block} {
    set count 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        incr count
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    list $count $area
}
lassign [logic_cells $block] function_cells function_area

# ---------------------------------------------------------------------------
# Pattern
# ---------------------------------------------------------------------------

set group_width 0
foreach {role name count} $spare_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    set masters($role) $master
    incr group_width [expr {$count * [$master getWidth]}]
}

set keepouts [lmap blockage [$block getBlockages] {$blockage getBBox}]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]

# The row whose span holds y
proc row_at {rows y} {
    foreach row $rows {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]} { return $row }
    }
    return ""
}

# Fixed cells of a row, such as taps, as x spans
proc fixed_spans {block row} {
    set box [$row getBBox]
    set spans {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell yMin] >= [$box yMax] || [$cell yMax] <= [$box yMin]} continue
        lappend spans [list [$cell xMin] [$cell xMax]]
    }
    return $spans
}

proc overlaps {x_low y_low x_high y_high boxes} {
    foreach box $boxes {
        if {$x_low < [$box xMax] && $x_high > [$box xMin] && $y_low < [$box yMax] && $y_high > [$box yMin]} {
            return 1
        }
    }
    return 0
}

set pitch  [expr {round($spare_pitch * $dbu)}]
set margin [expr {$site_width * 10}]
lassign $spare_origin origin_x origin_y

# The base's columns stand every spare_pitch from the origin; a derivative
# lists its own (spare_columns), derived per channel.
if {[info exists spare_columns] && [llength $spare_columns] > 0} {
    set column_xs [lmap x $spare_columns {expr {round($x * $dbu)}}]
} else {
    set column_xs {}
    for {set x [expr {round($origin_x * $dbu)}]} {$x < [$core xMax]} {incr x $pitch} { lappend column_xs $x }
}
set points {}
set column 0
foreach x $column_xs {
    set line 0
    for {set y [expr {round($origin_y * $dbu)}]} {$y < [$core yMax]} {incr y $pitch} {
        set x_low  [expr {$x - $group_width / 2 - $margin}]
        set x_high [expr {$x + $group_width / 2 + $margin}]
        set row [row_at $rows $y]
        if {$row ne "" && $x_low >= [$core xMin] && $x_high <= [$core xMax] &&
            ![overlaps $x_low [expr {$y - 2 * $margin}] $x_high [expr {$y + 2 * $margin}] $keepouts]} {
            lappend points [list [format %02d_%d $column $line] $x $row]
        }
        incr line
    }
    incr column
}

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

# Each group stands in one row, centred on its point. A cell that would
# cover a tap is moved past it, so the group stays legal as placed.
set spare_insts {}
foreach point $points {
    lassign $point label x row
    set prefix [string map [list * $label] $spare_pattern]
    set box [$row getBBox]
    set fixed [fixed_spans $block $row]
    set origin [lindex [$row getOrigin] 0]
    set place [expr {$origin + (($x - $group_width / 2 - $origin) / $site_width) * $site_width}]

    set tie_high [odb::dbNet_create $block ${prefix}_tie_hi]
    set tie_low  [odb::dbNet_create $block ${prefix}_tie_lo]
    foreach {role name count} $spare_cells {
        for {set index 0} {$index < $count} {incr index} {
            set master $masters($role)
            set width [$master getWidth]
            foreach span $fixed {
                lassign $span low high
                if {$place < $high && $place + $width > $low} {
                    set place [expr {$origin + (($high - $origin + $site_width - 1) / $site_width) * $site_width}]
                }
            }
            set inst [odb::dbInst_create $block $master ${prefix}_${role}_$index]
            $inst setOrient [$row getOrient]
            $inst setLocation $place [$box yMin]
            $inst setPlacementStatus FIRM
            set place [expr {$place + $width}]
            lappend spare_insts $inst

            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
                    $iterm connect [expr {$role in $spare_tied_high ? $tie_high : $tie_low}]
                }
            }
            switch $role {
                flop  { [$inst findITerm CLK] connect [[$block findBTerm clk] getNet] }
                tiehi { [$inst findITerm H] connect $tie_high }
                tielo { [$inst findITerm L] connect $tie_low }
            }
        }
    }
    $tie_high setDoNotTouch 1
    $tie_low  setDoNotTouch 1
}

# The spare flops stay free, so that the tree builder takes them as sinks.
foreach inst $spare_insts {
    if {![string match *_flop_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
global_connect

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set spare_area 0.0
foreach inst $spare_insts {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
}
set square [expr {double($dbu) * $dbu}]
puts [format "spares: %d groups, %d cells of %.1f um2 beside %d function cells of %.1f um2 (%.2f%% of the cells, %.2f%% of the area)" \
    [llength $points] [llength $spare_insts] [expr {$spare_area / $square}] $function_cells \
    [expr {$function_area / $square}] [expr {100.0 * [llength $spare_insts] / ($function_cells + [llength $spare_insts])}] \
    [expr {100.0 * $spare_area / ($function_area + $spare_area)}]]

write_db $out/5_spares.odb
write_def $out/5_spares.def
write_verilog $out/5_spares.v
