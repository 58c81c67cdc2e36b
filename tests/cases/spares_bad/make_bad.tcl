# ===========================================================================
# make_bad.tcl  Layouts with one fault of the spare plan each
# ===========================================================================

# Run in openroad with BAD_SOURCE and BAD_DIR in the environment, and
# BAD_PATCH where the layout carries a metal change. The wires
# are dropped first, since the spare check reads no routing, and the result
# is written as clean.def, on which the check must pass. Each fault is then
# made on that layout, written as CASE.def and undone before the next. The
# layout with a spare flop on a chain is also written as chain.v for the
# scan shift check. The groups whose spares the patch uses are left out, so
# that each fault stays the one that its case names.

source checks/views.tcl
source checks/walk.tcl

read_kit_lefs
read_def $::env(BAD_SOURCE)
set db    [ord::get_db]
set block [ord::get_db_block]
set out   $::env(BAD_DIR)
file mkdir $out

foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

proc write_case {name text} {
    global out
    puts "make_bad: $name: $text"
    write_def $out/$name.def
}

proc find {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "make_bad: no cell $name" }
    return $inst
}

# Groups by name, each fault in a group of its own
set used {}
if {[info exists ::env(BAD_PATCH)] && $::env(BAD_PATCH) ne ""} {
    foreach cell [read_patch $::env(BAD_PATCH)] {
        if {[regexp {^(spare_\d\d_\d+)_} [lindex $cell 1] -> prefix]} { lappend used $prefix }
    }
}
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d\d_\d+)_tielo_0$} [$inst getName] -> prefix] && $prefix ni $used} { lappend groups $prefix }
}
set groups [lsort $groups]
if {[llength $groups] < 20} {
    error "make_bad: [llength $groups] spare groups, too few"
}

# Function cells, in database order
set logic {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
        lappend logic $inst
    }
}

write_case clean "no fault, wires dropped"

# ---------------------------------------------------------------------------
# Names and cells
# ---------------------------------------------------------------------------

set group [lindex $groups 2]
set inst [find ${group}_inv_1]
$inst rename ${group}_inverter_1
write_case renamed "${group}_inv_1 renamed ${group}_inverter_1"
$inst rename ${group}_inv_1

set group [lindex $groups 4]
set inst [find ${group}_buf_0]
set master [$inst getMaster]
$inst swapMaster [$db findMaster BUFx4_ASAP7_75t_R]
write_case resized "${group}_buf_0 sized up to BUFx4_ASAP7_75t_R"
$inst swapMaster $master

set group [lindex $groups 6]
set inst [find ${group}_nor2_1]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 216}] $y
$inst setPlacementStatus FIRM
write_case moved "${group}_nor2_1 moved 0.216 um east"
$inst setPlacementStatus PLACED
$inst setLocation $x $y
$inst setPlacementStatus FIRM

# ---------------------------------------------------------------------------
# Ties and outputs
# ---------------------------------------------------------------------------

set group [lindex $groups 8]
set iterm [[find ${group}_nand2_0] findITerm A]
set net [$iterm getNet]
$iterm disconnect
write_case untied "${group}_nand2_0 input A left open"
$iterm connect $net

set group [lindex $groups 10]
set iterm [[find ${group}_aoi22_0] findITerm B2]
set net [$iterm getNet]
$iterm disconnect
$iterm connect [$block findNet ${group}_tie_lo]
write_case crosstied "${group}_aoi22_0 input B2 moved to ${group}_tie_lo"
$iterm disconnect
$iterm connect $net

# The spare inverter takes over an input of the function cell nearest to it,
# as a metal change would that forgot to leave the plan.
set group [lindex $groups 12]
set spare [find ${group}_inv_0]
lassign [$spare getLocation] x y
set nearest ""
set best inf
foreach inst $logic {
    lassign [$inst getLocation] cell_x cell_y
    set distance [expr {hypot($cell_x - $x, $cell_y - $y)}]
    if {$distance < $best} {
        set best $distance
        set nearest $inst
    }
}
set load ""
foreach iterm [$nearest getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        set load $iterm
        break
    }
}
if {$load eq ""} { error "make_bad: [$nearest getName] has no connected input" }
set old [$load getNet]
set new [odb::dbNet_create $block ${group}_inv_0_eco]
$load disconnect
$load connect $new
[$spare findITerm Y] connect $new
write_case output "${group}_inv_0 output Y drives [$nearest getName] [[$load getMTerm] getName]"
[$spare findITerm Y] disconnect
$load disconnect
$load connect $old
odb::dbNet_destroy $new

# ---------------------------------------------------------------------------
# Clock and chains
# ---------------------------------------------------------------------------

set group [lindex $groups 14]
set iterm [[find ${group}_flop_0] findITerm CLK]
set net [$iterm getNet]
$iterm disconnect
write_case unclocked "${group}_flop_0 CLK left open"
$iterm connect $net

# The spare flop goes between the first two flops of chain 2.
set group [lindex $groups 16]
set spare [find ${group}_flop_1]
set first [lindex [next_stops [[$block findBTerm {scan_in[2]}] getNet] 0] 0 1]
set stops [next_stops [[$first findITerm QN] getNet] 0]
if {[llength $stops] != 1 || [lindex $stops 0 0] ne "flop"} {
    error "make_bad: chain 2 does not go on from [$first getName] to one flop"
}
set second [lindex $stops 0 1]
set chain_in [[$second findITerm SI] getNet]
set tie [[$spare findITerm SI] getNet]
set new [odb::dbNet_create $block ${group}_flop_1_chain]
[$second findITerm SI] disconnect
[$second findITerm SI] connect $new
[$spare findITerm SI] disconnect
[$spare findITerm SI] connect $chain_in
[$spare findITerm QN] connect $new
write_case chain "${group}_flop_1 stitched into chain 2 between [$first getName] and [$second getName]"
write_verilog $out/chain.v
[$spare findITerm QN] disconnect
[$spare findITerm SI] disconnect
[$spare findITerm SI] connect $tie
[$second findITerm SI] disconnect
[$second findITerm SI] connect $chain_in
odb::dbNet_destroy $new

# ---------------------------------------------------------------------------
# Reach
# ---------------------------------------------------------------------------

# A function cell is put over the middle of the west macro, which stands
# farther than the reach from every group.
set inst [lindex $logic 0]
set macro [[find u_mem_kernel.u_macro] getBBox]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {([$macro xMin] + [$macro xMax]) / 2}] [expr {([$macro yMin] + [$macro yMax]) / 2}]
write_case far "[$inst getName] moved over u_mem_kernel.u_macro"
$inst setLocation $x $y

# Last, since the cell is not made again
set group [lindex $groups 18]
odb::dbInst_destroy [find ${group}_xor2_0]
write_case missing "${group}_xor2_0 removed"
