# ===========================================================================
# make_bad.tcl  Placed layout with the duplicated registers joined
# ===========================================================================

# Run in openroad with BAD_SOURCE and BAD_OUTPUT in the environment. Copies
# named dup_* whose data pins share one source are joined into the first,
# which takes all their loads, as a synthesis that merges equal registers
# would leave them.

source checks/views.tcl
source checks/walk.tcl

read_kit_lefs
read_layout $::env(BAD_SOURCE) kkr
set block [ord::get_db_block]

set copies [dict create]
foreach inst [$block getInsts] {
    if {![regexp {(^|\.)dup_} [$inst getName]]} continue
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    dict lappend copies [data_source [$inst findITerm D]] $inst
}

set joined 0
dict for {source insts} $copies {
    set keeper [lindex $insts 0]
    set keeper_net [[$keeper findITerm QN] getNet]
    foreach inst [lrange $insts 1 end] {
        set output [[$inst findITerm QN] getNet]
        if {$output ne "NULL"} {
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $keeper_net
                }
            }
        }
        odb::dbInst_destroy $inst
        incr joined
    }
}
puts "make_bad: $joined copies joined"

file mkdir [file dirname $::env(BAD_OUTPUT)]
write_def $::env(BAD_OUTPUT)
