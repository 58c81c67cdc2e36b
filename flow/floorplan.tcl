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
# their facing obstructions at a gap of 0.014 um.
set x $core_x0
set previous_channel ""
foreach {parent orientation channel} $macro_row {
    if {$previous_channel ne "" && $channel eq $previous_channel} {
        set x [expr {$x + 2 * $macro_halo + $channel_width($channel)}]
    } elseif {$previous_channel ne ""} {
        set x [expr {$x + $site_width}]
    }
    if {$parent eq [lindex $macro_row end-2]} {
        set x [snap_down [expr {$core_x1 - $macro_width}] $macro_grid_x]
    } else {
        set x [snap_up $x $macro_grid_x]
    }
    set inst [find_macro $block $macro_master $parent]
    place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set macro_x($parent) $x
    puts [format "floorplan: %-14s %-24s %-2s at %8.3f %8.3f" $parent [$inst getName] $orientation $x $macro_y]
    set x [expr {$x + $macro_width}]
    set previous_channel $channel
}

# Channel spans between the macro edges
set order [lmap {parent orientation channel} $macro_row {set parent}]
foreach {channel west east} {W 0 1 C 2 3 E 4 5} {
    set channel_x0($channel) [expr {$macro_x([lindex $order $west]) + $macro_width}]
    set channel_x1($channel) $macro_x([lindex $order $east])
}

# Halos hold the placer off the macro edges.
foreach parent $order {
    set x0 [expr {max($core_x0, $macro_x($parent) - $macro_halo)}]
    set x1 [expr {min($core_x1, $macro_x($parent) + $macro_width + $macro_halo)}]
    create_blockage -region [list $x0 [expr {$macro_y - $macro_halo}] $x1 $core_y1]
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set centre [expr {($channel_x0(C) + $channel_x1(C)) / 2}]
set band_top $macro_y

proc ports {pattern} { lmap port [get_ports $pattern] {get_name $port} }

set_io_pin_constraint -pin_names {clk rst_n} \
    -region top:[expr {$centre - 4}]-[expr {$centre + 4}]
set_io_pin_constraint -pin_names [ports pix_*] \
    -region top:[expr {$channel_x0(E) + $macro_halo}]-[expr {$channel_x1(E) - $macro_halo}]
set_io_pin_constraint -pin_names [ports fld_*] \
    -region bottom:[expr {$centre - 20}]-[expr {$centre + 20}]
set_io_pin_constraint -pin_names [concat [ports pclk] [ports presetn] [ports apb_*] [ports irq] \
                                         [ports test_mode] [ports scan_*]] \
    -region left:$core_y0-$band_top

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -min_distance $pin_spacing -corner_avoidance $die_margin

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
