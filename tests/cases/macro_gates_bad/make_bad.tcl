# ===========================================================================
# make_bad.tcl  Layout with one macro's clock gate bypassed
# ===========================================================================

# Run in openroad with BAD_SOURCE, BAD_MACRO and BAD_OUTPUT in the
# environment. The macro's tap is moved from its gate's output to the tree
# net that feeds the gate, as the clock tree stage of the base hangs a tap.

source checks/views.tcl

read_kit_lefs
read_def $::env(BAD_SOURCE)
set block [ord::get_db_block]

set macro [$block findInst $::env(BAD_MACRO)]
if {$macro eq "NULL"} { error "no macro $::env(BAD_MACRO) in $::env(BAD_SOURCE)" }
set tap [[[[$macro findITerm clk] getNet] getFirstOutput] getInst]
set tap_input [$tap findITerm A]
set gate [[[$tap_input getNet] getFirstOutput] getInst]
if {![string match ICG* [[$gate getMaster] getName]]} { error "[$tap getName] is not fed by a clock gate" }

set tree_net [[$gate findITerm CLK] getNet]
$tap_input disconnect
$tap_input connect $tree_net
puts "make_bad: [$tap getName] moved from [$gate getName] to [$tree_net getName]"

file mkdir [file dirname $::env(BAD_OUTPUT)]
write_def $::env(BAD_OUTPUT)
