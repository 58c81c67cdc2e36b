# ===========================================================================
# make_bad.tcl  Layout with SLVT cells over their share
# ===========================================================================

# Run in openroad with BAD_SOURCE and BAD_OUTPUT in the environment. RVT and
# LVT cells are swapped for their SLVT twins, in netlist order, until 35% of
# the standard cells are SLVT. The output is a DEF for a DEF and a netlist
# for a netlist.

source checks/views.tcl

read_kit_lefs
read_layout $::env(BAD_SOURCE) kkr
set block [ord::get_db_block]
set db    [ord::get_db]

set cells {}
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    } else {
        lappend cells $inst
    }
}
set total [expr {$slvt + [llength $cells]}]

foreach inst $cells {
    if {$slvt >= 0.35 * $total} break
    regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] _ASAP7_75t_SL twin
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr slvt
    }
}
puts "make_bad: $slvt of $total cells are SLVT"

file mkdir [file dirname $::env(BAD_OUTPUT)]
if {[string match *.def $::env(BAD_OUTPUT)]} {
    write_def $::env(BAD_OUTPUT)
} else {
    write_verilog $::env(BAD_OUTPUT)
}
