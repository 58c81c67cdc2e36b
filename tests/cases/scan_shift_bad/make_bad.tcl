# ===========================================================================
# make_bad.tcl  Stitched netlist with one scan enable left open
# ===========================================================================

# Run in openroad with BAD_SOURCE and BAD_OUTPUT in the environment. The
# flop in the middle of chain 3 loses its SE connection, so in shift mode it
# samples an unknown mix of D and SI, and the pattern of that chain is lost.

source checks/views.tcl
source checks/walk.tcl

read_kit_lefs
read_layout $::env(BAD_SOURCE) kkr
set block [ord::get_db_block]

set flops {}
set net [[$block findBTerm {scan_in[3]}] getNet]
while {1} {
    set stops [next_stops $net 0]
    if {[llength $stops] != 1 || [lindex $stops 0 0] ne "flop"} break
    set flop [lindex $stops 0 1]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
}
if {[llength $flops] < 3} {
    error "chain 3 has [llength $flops] flops, too few to break in the middle"
}

set victim [lindex $flops [expr {[llength $flops] / 2}]]
[$victim findITerm SE] disconnect
puts "make_bad: SE of [$victim getName] left open, flop [expr {[llength $flops] / 2 + 1}] of [llength $flops] on chain 3"

file mkdir [file dirname $::env(BAD_OUTPUT)]
write_verilog $::env(BAD_OUTPUT)
