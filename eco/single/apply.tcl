# ===========================================================================
# apply.tcl  Patch netlist onto the base's routed database
# ===========================================================================

source flow/settings.tcl
source flow/corners.tcl
stage_hook eco_patch
read_corner_libraries
set out   $::env(FLOW_OUT)
set patch $::env(ECO_PATCH)

read_db $::env(ECO_BASE)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Patch netlist
# ---------------------------------------------------------------------------

# One instance statement a cell, pins by name; comments and the module
# frame carry no connection.
set handle [open $patch]
set text [read $handle]
close $handle
regsub -all -line {//.*$} $text {} text
regsub -all {\s+} $text { } text
if {![regexp {module \S+ ?;(.*)endmodule} $text -> body]} {
    error "eco_patch: $patch holds no module"
}

set statements {}
foreach statement [split $body ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} continue
    if {![regexp {^(\S+) (\\\S+ |\S+) ?\((.*)\)$} $statement -> master name pins]} {
        error "eco_patch: unparsed statement in $patch: $statement"
    }
    set name [string trim [string trimleft $name "\\"]]
    set connections {}
    foreach pin [split $pins ","] {
        if {![regexp {^\s*\.(\w+)\((\\\S+ |[^()\s]+) ?\)\s*$} $pin -> pin_name net_name]} {
            error "eco_patch: unparsed pin of $name: $pin"
        }
        lappend connections $pin_name [string trim [string trimleft $net_name "\\"]]
    }
    lappend statements [list $master $name $connections]
}

# ---------------------------------------------------------------------------
# Netlist edits
# ---------------------------------------------------------------------------

set changed [dict create]
set records {}

foreach statement $statements {
    lassign $statement master name connections
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_patch: $name is not in the base"
    }
    set base_master [[$inst getMaster] getName]
    if {$base_master ne $master} {
        error "eco_patch: $name is $base_master in the base, $master in the patch"
    }
    set spare [string match $spare_pattern $name]
    if {$spare} {
        $inst setDoNotTouch 0
    }
    foreach {pin_name net_name} $connections {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "eco_patch: $master has no pin $pin_name"
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            if {![string match eco_* $net_name]} {
                error "eco_patch: net $net_name of $name/$pin_name is not in the base"
            }
            set net [odb::dbNet_create $block $net_name]
        }
        set old [$iterm getNet]
        set old_name [expr {$old eq "NULL" ? "" : [$old getName]}]
        if {$spare && $old ne "NULL" && ![string match spare_*_tie_* $old_name]} {
            error "eco_patch: spare $name/$pin_name is on $old_name, not on a tie"
        }
        if {$old ne "NULL"} {
            set held [$old isDoNotTouch]
            $old setDoNotTouch 0
            $iterm disconnect
            $old setDoNotTouch $held
            dict set changed $old_name 1
        }
        $iterm connect $net
        dict set changed $net_name 1
        lappend records [list $name $master $pin_name $old_name $net_name]
    }
}

# ---------------------------------------------------------------------------
# Wiring of the changed nets
# ---------------------------------------------------------------------------

# Every net that gained or lost a pin is routed again; the old wire of a
# net that lost one would still reach the moved pin.
foreach net_name [lsort [dict keys $changed]] {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        error "eco_patch: net $net_name has fewer than two pins after the patch"
    }
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

set handle [open $out/eco_patch_nets.txt w]
puts $handle [join [lsort [dict keys $changed]] "\n"]
close $handle

set handle [open $out/eco_patch_pins.txt w]
puts $handle [format "%-42s %-22s %-4s %-26s %s" instance cell pin was now]
foreach record $records {
    puts $handle [format "%-42s %-22s %-4s %-26s %s" {*}$record]
}
close $handle

puts "eco_patch: [llength $statements] cells, [llength $records] pins moved, [dict size $changed] nets to route"

write_db $out/1_patch.odb
write_def $out/1_patch.def
write_verilog -remove_cells $fill_cells $out/1_patch.v
