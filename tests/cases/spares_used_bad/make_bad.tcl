# ===========================================================================
# make_bad.tcl  Patched layouts with one fault of a used spare each
# ===========================================================================

# Run in openroad with BAD_SOURCE, BAD_DIR and, where a change is checked,
# BAD_PATCH in the environment. Without a patch, a small one is written as
# patch.v: a toggle register on a spare flop that joins chain 2 ahead of
# its second flop, with a gate that moves that flop's D. The patch is then
# applied, which leaves an already patched layout as it is, and the result
# is written as clean.def and clean.v, on which the checks must pass. Each
# fault is made on that layout, written as CASE.def and undone before the
# next. Wires are dropped, since the checks read no routing.

source checks/views.tcl
source checks/walk.tcl

read_kit_lefs
read_def $::env(BAD_SOURCE)
set block [ord::get_db_block]
set out   $::env(BAD_DIR)
file mkdir $out

foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

proc write_case {name text {netlist 0}} {
    global out
    puts "make_bad: $name: $text"
    write_def $out/$name.def
    if {$netlist} { write_verilog $out/$name.v }
}

proc find {name} {
    set inst [find_inst [ord::get_db_block] $name]
    if {$inst eq "NULL"} { error "make_bad: no cell $name" }
    return $inst
}

proc net_name {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "make_bad: [[$iterm getInst] getName] [[$iterm getMTerm] getName] is open" }
    return [plain_name [$net getName]]
}

proc escaped {name} { return "\\$name " }

proc move_pin {iterm net} {
    $iterm disconnect
    if {$net ne "NULL"} { $iterm connect $net }
}

# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

set patch [expr {[info exists ::env(BAD_PATCH)] ? $::env(BAD_PATCH) : ""}]
if {$patch eq ""} {
    set first  [lindex [next_stops [[$block findBTerm {scan_in[2]}] getNet] 0] 0 1]
    set stops  [next_stops [[$first findITerm QN] getNet] 0]
    if {[llength $stops] != 1 || [lindex $stops 0 0] ne "flop"} {
        error "make_bad: chain 2 does not go on from [$first getName] to one flop"
    }
    set next [lindex $stops 0 1]

    # Nearest group to the flop that the spare goes ahead of
    lassign [$next getLocation] x y
    set best inf
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_\d\d_\d+)_flop_0$} [$inst getName] -> prefix]} continue
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
        if {$distance < $best} {
            set best  $distance
            set group $prefix
        }
    }

    set next_name [plain_name [$next getName]]
    set lines [list \
        "// Written by tests/cases/spares_used_bad/make_bad.tcl for the spare checks" \
        "module kkr_test_patch;" \
        "  SDFHx1_ASAP7_75t_R ${group}_flop_0 (.D(eco_test), .SE([escaped [net_name [$next findITerm SE]]]), .SI([escaped [net_name [$next findITerm SI]]]), .QN(eco_test_n));" \
        "  INVx1_ASAP7_75t_R ${group}_inv_0 (.A(eco_test_n), .Y(eco_test));" \
        "  NAND2x1_ASAP7_75t_R ${group}_nand2_0 (.A(eco_test_n), .B([escaped [net_name [$next findITerm D]]]), .Y(eco_test_d));" \
        "  [[$next getMaster] getName] [escaped $next_name](.SI(eco_test_n), .D(eco_test_d));" \
        "endmodule"]
    set patch $out/patch.v
    set handle [open $patch w]
    puts $handle [join $lines \n]
    close $handle
    puts "make_bad: patch.v: ${group}_flop_0 ahead of $next_name on chain 2"
}

set cells [read_patch $patch]
foreach cell $cells {
    lassign $cell master name pins
    set inst [find $name]
    if {[[$inst getMaster] getName] ne $master} {
        error "make_bad: $name is [[$inst getMaster] getName], the patch has $master"
    }
    dict for {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "make_bad: $name has no pin $pin" }
        set net [find_net $block $net_name]
        if {$net eq "NULL"} {
            if {![string match eco_* $net_name]} { error "make_bad: no net $net_name" }
            set net [odb::dbNet_create $block $net_name]
        }
        move_pin $iterm $net
    }
}

write_case clean "patch [file tail $patch] applied, wires dropped" 1

# ---------------------------------------------------------------------------
# Faults of the used spares
# ---------------------------------------------------------------------------

set used    {}
set chained [patch_chain_spares $cells spare_* $block]
foreach cell $cells {
    if {[string match spare_* [lindex $cell 1]]} { lappend used $cell }
}
if {[dict size $chained] == 0} {
    error "make_bad: the patch puts no spare flop on a chain"
}
set spare [lindex [dict keys $chained] 0]
regexp {^(spare_\d\d_\d+)_} $spare -> group

# The chain spare's SE goes back to its tie, so that it captures in shift
set iterm [[find $spare] findITerm SE]
set net [$iterm getNet]
move_pin $iterm [$block findNet ${group}_tie_lo]
write_case used_tied "$spare input SE left on ${group}_tie_lo" 1
move_pin $iterm $net

# A used gate's first input on the net of its second
foreach cell $used {
    lassign $cell master name pins
    set inputs {}
    foreach pin [dict keys $pins] {
        if {[[[find $name] findITerm $pin] isInputSignal]} { lappend inputs $pin }
    }
    if {[llength $inputs] < 2} continue
    lassign $inputs first second
    set iterm [[find $name] findITerm $first]
    set net [$iterm getNet]
    move_pin $iterm [[[find $name] findITerm $second] getNet]
    write_case used_wrong "$name input $first moved to [dict get $pins $second]"
    move_pin $iterm $net
    break
}

# A base pin of the patch left open, other than a chain's SI where one is
# not the only choice
set moves {}
foreach cell $cells {
    lassign $cell master name pins
    if {[string match spare_* $name]} continue
    dict for {pin net_name} $pins { lappend moves [list $name $pin] }
}
set moves [concat [lsearch -all -inline -not -index 1 $moves SI] [lsearch -all -inline -index 1 $moves SI]]
if {[llength $moves] == 0} {
    error "make_bad: the patch moves no base pin"
}
lassign [lindex $moves 0] name pin
set iterm [[find $name] findITerm $pin]
set net [$iterm getNet]
move_pin $iterm NULL
write_case base_open "$name pin $pin left open"
move_pin $iterm $net

# An unused gate of a used group drives the net of a used spare's output
set unused ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${group}_* $name] || [lsearch -index 1 $used $name] >= 0} continue
    if {[regexp {_(tiehi|tielo|flop)_\d+$} $name]} continue
    set unused $inst
    break
}
if {$unused eq ""} { error "make_bad: group $group has no unused gate" }
set output [output_iterm [find $spare]]
set net [$output getNet]
set iterm [output_iterm $unused]
move_pin $iterm $net
write_case unused_output "[$unused getName] output [[$iterm getMTerm] getName] joined to [$net getName]"
move_pin $iterm NULL

# A spare flop that the patch does not name goes on the chain after the
# flop that follows the patch's spare.
set other ""
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d\d_\d+_flop_\d+$} [$inst getName]] && [lsearch -index 1 $used [$inst getName]] < 0} {
        if {$other eq "" || [string match ${group}_* [$inst getName]]} { set other $inst }
    }
}
set next  [find [dict get $chained $spare]]
set stops [next_stops [[$next findITerm QN] getNet] 0]
if {[llength $stops] != 1 || [lindex $stops 0 0] ne "flop"} {
    error "make_bad: the chain does not go on from [$next getName] to one flop"
}
set after [lindex $stops 0 1]
set chain_in [[$after findITerm SI] getNet]
set tie [[$other findITerm SI] getNet]
set new [odb::dbNet_create $block [$other getName]_chain]
move_pin [$after findITerm SI] $new
move_pin [$other findITerm SI] $chain_in
[$other findITerm QN] connect $new
write_case chain_other "[$other getName] stitched between [$next getName] and [$after getName]" 1
