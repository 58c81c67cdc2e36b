# ---------------------------------------------------------------------------
# floorplan.tcl  Outline, macro row, pins, tracks and taps
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads
set out $::env(FLOW_OUT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
    set tag [string map {SLVT SL LVT L RVT R} $flavour]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Die and core are fixed at RTL freeze. The areas of the netlist give the
# starting utilization, which the floorplan check holds to its target.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set macro_width  [expr {double([$master getWidth]) / $dbu}]
        set macro_height [expr {double([$master getHeight]) / $dbu}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

lassign $die_area  die_x0 die_y0 die_x1 die_y1
lassign $core_area core_x0 core_y0 core_x1 core_y1
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

foreach lib [[ord::get_db] getLibs] {
    set row_site [$lib findSite $site]
    if {$row_site ne "NULL"} break
}
set site_width [expr {double([$row_site getWidth]) / $dbu}]

initialize_floorplan -site $site \
    -die_area  $die_area \
    -core_area $core_area

source $platform/openRoad/make_tracks.tcl
set_wire_values
stage_hook floorplan

puts [format "floorplan: die %.3f x %.3f um, aspect %.3f, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.2f %%" \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}] \
    $core_width $core_height $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ---------------------------------------------------------------------------
# Macro row
# ---------------------------------------------------------------------------

proc find_macro {block master parent} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp "(^|\[./\])${parent}\[./\]" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master below $parent"
    }
    return [lindex $found 0]
}

proc snap_up   {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }

# Channel widths share out what the macros and their halos leave free.
set weight_sum 0
foreach {channel weight} $channel_weights { incr weight_sum $weight }
set free_width [expr {$core_width - 6 * $macro_width - 6 * $macro_halo}]
foreach {channel weight} $channel_weights {
    set channel_width($channel) [expr {$free_width * $weight / $weight_sum}]
}

# The macro row stands on the macro grid, as close below the north core edge
# as the grid allows.
set macro_y [snap_down [expr {$core_y1 - $macro_height}] $macro_grid_y]

# Pairs that share a channel face it from both sides. The two macros between
# channels stand back to back, at least a site apart, because the router marks
# their facing obstructions at a gap of 0.014 um. A derivative that gives each
# macro's x (macro_origin_x) has its channels derived in its specification; those
# origins must lie on the macro grid and keep the same gaps.
set x $core_x0
set previous_channel ""
set previous_end ""
foreach {parent orientation channel} $macro_row {
    if {$previous_channel ne "" && $channel eq $previous_channel} {
        set x [expr {$x + 2 * $macro_halo + $channel_width($channel)}]
        set least_gap [expr {2 * $macro_halo}]
    } elseif {$previous_channel ne ""} {
        set x [expr {$x + $site_width}]
        set least_gap $site_width
    }
    if {[info exists macro_origin_x]} {
        if {![dict exists $macro_origin_x $parent]} { error "floorplan: macro_origin_x gives no x for $parent" }
        set x [dict get $macro_origin_x $parent]
        if {abs($x - [snap_up $x $macro_grid_x]) > 1e-6} { error "floorplan: $parent at x $x is off the $macro_grid_x um grid" }
        if {$previous_end ne "" && $x - $previous_end < $least_gap - 1e-6} {
            error "floorplan: $parent at x $x stands [expr {$x - $previous_end}] um from the macro before it, under $least_gap um"
        }
        if {$x < $core_x0 - 1e-6 || $x + $macro_width > $core_x1 + 1e-6} { error "floorplan: $parent at x $x leaves the core" }
    } elseif {$parent eq [lindex $macro_row end-2]} {
        set x [snap_down [expr {$core_x1 - $macro_width}] $macro_grid_x]
    } else {
        set x [snap_up $x $macro_grid_x]
    }
    if {$previous_channel ne "" && $channel eq $previous_channel} {
        puts [format "floorplan: channel %s from %.3f to %.3f um, %.3f um between the halos" \
            $channel $previous_end $x [expr {$x - $previous_end - 2 * $macro_halo}]]
    }
    set inst [find_macro $block $macro_master $parent]
    place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set macro_x($parent) $x
    puts [format "floorplan: %-14s %-24s %-2s at %8.3f %8.3f" $parent [$inst getName] $orientation $x $macro_y]
    set x [expr {$x + $macro_width}]
    set previous_channel $channel
    set previous_end $x
}

set order [lmap {parent orientation channel} $macro_row {set parent}]

# Halos hold the placer off the macro edges.
foreach parent $order {
    set x0 [expr {max($core_x0, $macro_x($parent) - $macro_halo)}]
    set x1 [expr {min($core_x1, $macro_x($parent) + $macro_width + $macro_halo)}]
    create_blockage -region [list $x0 [expr {$macro_y - $macro_halo}] $x1 $core_y1]
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Every grade keeps the pins of release 1.0, where the edge constraints had
# placed them on that netlist, so that each grade drops into the same slot.
# A pin placer would move them with any change of the netlist.
# A derivative's pins come from its own pin file, which make writes from
# flow/pins.txt over its macro positions and names in PIN_FILE.
if {[info exists ::env(PIN_FILE)] && $::env(PIN_FILE) ne ""} {
    set pin_list $::env(PIN_FILE)
}
set pin_file [open $pin_list]
set pin_lines [split [read $pin_file] \n]
close $pin_file

set tech [ord::get_db_tech]
set placed_pins 0
foreach line $pin_lines {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[regexp {^units (\d+)$} $line -> units]} {
        if {$units != $dbu} { error "floorplan: $pin_list is in $units units a micron, the block in $dbu" }
        continue
    }
    if {[llength $line] != 6} { error "floorplan: $pin_list: line not understood: $line" }
    lassign $line name layer_name x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    set layer [$tech findLayer $layer_name]
    if {$bterm eq "NULL"} { error "floorplan: $pin_list names $name, which is not a port" }
    if {$layer eq "NULL"} { error "floorplan: $pin_list names layer $layer_name" }
    if {[llength [$bterm getBPins]] > 0} { error "floorplan: $pin_list places $name twice" }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus PLACED
    incr placed_pins
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} { error "floorplan: port [$bterm getName] is not in $pin_list" }
}
puts "floorplan: $placed_pins pins placed from $pin_list"

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
