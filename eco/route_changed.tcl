# ---------------------------------------------------------------------------
# route_changed.tcl  Routes a change's nets around held wiring
# ---------------------------------------------------------------------------

source flow/settings.tcl

# Stage hook of the tool set
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/route_changed.tcl]} {
    source $::env(FLOW_HOOKS)/route_changed.tcl
}
set_thread_count $::env(ROUTE_THREADS)
set out $::env(ROUTE_OUT)
file mkdir $out
set checking [expr {[info exists ::env(ROUTE_STEP)] && $::env(ROUTE_STEP) eq "check"}]

proc fail {text} {
    puts "route_changed: FAIL $text"
    exit 1
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
    set tag [string map {SLVT SL LVT L RVT R} $flavour]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef

# The check step reads the spliced DEF as a plain layout, with every net
# regular again.
read_def [expr {$checking ? "$out/routed.def" : $::env(PATCHED_DEF)}]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ---------------------------------------------------------------------------
# Nets of the change
# ---------------------------------------------------------------------------

# A name without the DEF's escapes is taken if it fits one net alone.
proc find_net {name} {
    global block plain_names
    set net [$block findNet $name]
    if {$net ne "NULL"} { return $net }
    if {![info exists plain_names]} {
        set plain_names {}
        foreach net [$block getNets] {
            dict lappend plain_names [regsub -all {\\(.)} [$net getName] {\1}] $net
        }
    }
    set plain [regsub -all {\\(.)} $name {\1}]
    if {[dict exists $plain_names $plain] && [llength [dict get $plain_names $plain]] == 1} {
        return [dict get $plain_names $plain]
    }
    return NULL
}

set changed {}
set file [open $::env(ROUTE_NETS)]
foreach name [split [read $file] "\n"] {
    set name [string trim $name]
    if {$name eq ""} continue
    set net [find_net $name]
    if {$net eq "NULL"} { fail "net $name is not in the layout" }
    set name [$net getName]
    if {[$net isSpecial]} { fail "net $name is a special net" }
    if {!$checking && [$net getWire] ne "NULL"} { fail "net $name still carries wiring" }
    dict set changed $name $net
}
close $file
if {[dict size $changed] == 0} { fail "no nets to route in $::env(ROUTE_NETS)" }

# ---------------------------------------------------------------------------
# Checks of routed nets
# ---------------------------------------------------------------------------

# Violations in a marker report, which must hold nothing else
proc marker_count {path} {
    if {![file exists $path]} { fail "no marker report $path" }
    set file [open $path]
    set count 0
    foreach line [split [read $file] "\n"] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[string match "violation type:*" $line]} {
            incr count
        } elseif {![regexp {^(srcs:|bbox\s*=|congestion information:|comment:)} $line]} {
            fail "$path: line not read: $line"
        }
    }
    close $file
    return $count
}

# Metal boxes of an instance pin, placed
proc pin_boxes {iterm} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} continue
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
            switch $orient {
                R0   { set placed [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] }
                MX   { set placed [list [expr {$x + $x1}] [expr {$y + $height - $y2}] [expr {$x + $x2}] [expr {$y + $height - $y1}]] }
                MY   { set placed [list [expr {$x + $width - $x2}] [expr {$y + $y1}] [expr {$x + $width - $x1}] [expr {$y + $y2}]] }
                R180 { set placed [list [expr {$x + $width - $x2}] [expr {$y + $height - $y2}] [expr {$x + $width - $x1}] [expr {$y + $height - $y1}]] }
                default { fail "orientation $orient of [$inst getName] is not handled" }
            }
            lappend boxes [list [$layer getName] {*}$placed]
        }
    }
    return $boxes
}

# Pieces of a net, each a list of metal boxes that belong together: one piece
# a pin, one a via (both of its metals) and one a wire segment
proc net_pieces {net} {
    global shape walker
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [pin_boxes $iterm] }
    foreach bterm [$net getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins $boxes
    }
    set wires {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set origin [$via getBBox]
                set x [expr {[$shape xMin] - [$origin xMin]}]
                set y [expr {[$shape yMin] - [$origin yMin]}]
                set boxes {}
                foreach box [$via getBoxes] {
                    if {[[$box getTechLayer] getRoutingLevel] == 0} continue
                    lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] \
                        [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
                lappend wires $boxes
            } else {
                lappend wires [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax]]]
            }
        }
    }
    return [list $pins $wires]
}

proc touching {piece other} {
    foreach box $piece {
        lassign $box layer x1 y1 x2 y2
        foreach box2 $other {
            lassign $box2 layer2 u1 v1 u2 v2
            if {$layer eq $layer2 && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} { return 1 }
        }
    }
    return 0
}

# Faults of a net's wiring: pins or pieces of wire that the metal does not
# join to the first pin
proc open_faults {net} {
    lassign [net_pieces $net] pins wires
    set pieces [concat $pins $wires]
    if {[llength $pieces] < 2} { return 0 }
    set queue [list 0]
    set left {}
    for {set index 1} {$index < [llength $pieces]} {incr index} { lappend left $index }
    while {[llength $queue]} {
        set index [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set rest {}
        foreach other $left {
            if {[touching [lindex $pieces $index] [lindex $pieces $other]]} {
                lappend queue $other
            } else {
                lappend rest $other
            }
        }
        set left $rest
    }
    foreach index $left {
        set kind [expr {$index < [llength $pins] ? "pin" : "wire"}]
        puts "route_changed: net [$net getName] has an open $kind at [lrange [lindex $pieces $index 0] 0 2]"
    }
    return [llength $left]
}

set shape  [odb::dbShape]
set walker [odb::dbWireShapeItr]

# ---------------------------------------------------------------------------
# Read-back check
# ---------------------------------------------------------------------------

if {$checking} {
    set opens 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} { incr opens [open_faults $net] }
    }
    drt::check_drc -output_file $out/check_drc.rpt
    set markers [marker_count $out/check_drc.rpt]
    set passed [expr {$opens == 0 && $markers == 0}]
    set file [open $out/report.txt a]
    puts $file "Read back      $out/routed.def"
    puts $file "Opens          $opens, whole layout"
    puts $file "DRC markers    $markers, whole layout"
    puts $file [expr {$passed ? "PASS" : "FAIL"}]
    close $file
    puts "route_changed: read back with $opens opens and $markers DRC markers"
    if {!$passed} { fail "the spliced layout has faults" }
    write_db $out/routed.odb
    exit 0
}

# ---------------------------------------------------------------------------
# Held wiring
# ---------------------------------------------------------------------------

# Pins of a net, to prove that routing left the connections alone
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

set pins_before {}
dict for {name net} $changed { dict set pins_before $name [net_pins $net] }
set cell_count [llength [$block getInsts]]

# Every other net becomes special, with each shape of its wire as a special
# box of the same layer, via and place. The router then keeps off these
# shapes as fixed metal of their own nets and neither moves nor reroutes
# them, which it would do to regular wires, FIXED ones included.
# hold_net returns the wire's shapes, to compare with the boxes made.
proc hold_net {net} {
    global shape walker
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $walker begin $wire
        while {[$walker next $shape]} {
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set origin [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] \
                    [expr {[$shape yMin] - [$origin yMin]}] NONE
                lappend shapes [list [$via getName] {*}$box]
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] {*}$box NONE
                lappend shapes [list [[$shape getTechLayer] getName] {*}$box]
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    return $shapes
}

proc held_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set name [$via getName]
            } else {
                set name [[$box getTechLayer] getName]
            }
            lappend shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}

set start [clock seconds]
set held {}
set held_wires {}
set held_count 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set shapes [hold_net $net]
    lappend held $net
    lappend held_wires $shapes
    incr held_count [llength $shapes]
}
foreach net $held shapes $held_wires {
    if {[held_shapes $net] ne $shapes} { fail "special wiring of held net [$net getName] differs from its wire" }
}
puts "route_changed: [llength $held] nets held as special wiring with $held_count shapes in [expr {[clock seconds] - $start}] s"

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

lassign $::env(ROUTE_LAYERS) bottom_layer top_layer
foreach layer [list $bottom_layer $top_layer] {
    set found [$tech findLayer $layer]
    if {$found eq "NULL" || [$found getRoutingLevel] == 0} { fail "$layer is no routing layer" }
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {[[$tech findLayer $bottom_layer] getRoutingLevel] >= $top_level} {
    fail "layers $bottom_layer to $top_layer are no range"
}

# No timing is loaded, so nets are routed by length alone.
set start [clock seconds]
set_routing_layers -signal $bottom_layer-$top_layer
global_route -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $out/route_drc.rpt -verbose 1
puts "route_changed: routed [dict size $changed] nets in [expr {[clock seconds] - $start}] s"

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# A metal-only change adds no cell, so a diode or repeater of the router
# fails the run.
if {[llength [$block getInsts]] != $cell_count} { fail "routing changed the cell count" }

set faults 0
dict for {name net} $changed {
    if {[$net isSpecial]} { fail "net $name became special" }
    if {[net_pins $net] ne [dict get $pins_before $name]} { fail "pins of net $name changed" }
    incr faults [open_faults $net]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set level [[[$shape getTechVia] getTopLayer] getRoutingLevel]
        } else {
            set level [[$shape getTechLayer] getRoutingLevel]
        }
        if {$level > $top_level} {
            puts "route_changed: net $name has wire above $top_layer"
            incr faults
            break
        }
    }
}

foreach net $held shapes $held_wires {
    if {![$net isSpecial] || [$net getWire] ne "NULL"} { fail "held net [$net getName] was routed" }
    if {[held_shapes $net] ne $shapes} { puts "route_changed: held net [$net getName] changed"; incr faults }
}

set markers [marker_count $out/route_drc.rpt]
puts "route_changed: $markers router markers"
if {$markers > 0} { incr faults }
if {$faults > 0} { fail "$faults faults in the routed change" }

write_def $out/scratch.def
