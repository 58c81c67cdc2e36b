# ===========================================================================
# make_bad.tcl  Layout with one macro's clock gate bypassed or held open
# ===========================================================================

# Run in openroad with BAD_SOURCE, BAD_MACRO, BAD_KIND and BAD_OUTPUT in the
# environment. Kind bypass moves the macro's tap from its gate's output to
# the tree net that feeds the gate, as the clock tree stage of the base hangs
# a tap. Kinds enable and test_enable tie the gate's ENA or SE to a spare
# group's tie-high net, as a gate enable or test enable stuck at 1 would be
# built.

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

set tie_high [lindex [lmap net [$block getNets] {if {[string match spare_*_tie_hi [$net getName]]} {set net} else continue}] 0]
switch $::env(BAD_KIND) {
    bypass {
        set tree_net [[$gate findITerm CLK] getNet]
        $tap_input disconnect
        $tap_input connect $tree_net
        puts "make_bad: [$tap getName] moved from [$gate getName] to [$tree_net getName]"
    }
    enable - test_enable {
        if {$tie_high eq ""} { error "no spare tie-high net in $::env(BAD_SOURCE)" }
        set pin [$gate findITerm [expr {$::env(BAD_KIND) eq "enable" ? "ENA" : "SE"}]]
        $pin disconnect
        $pin connect $tie_high
        puts "make_bad: [$gate getName]/[[$pin getMTerm] getName] tied to [$tie_high getName]"
    }
    default { error "unknown kind $::env(BAD_KIND)" }
}

file mkdir [file dirname $::env(BAD_OUTPUT)]
write_def $::env(BAD_OUTPUT)
