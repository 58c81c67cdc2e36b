# ===========================================================================
# make_bad.tcl  Placed layout with one lane stage pulled apart
# ===========================================================================

# Run in openroad with BAD_SOURCE and BAD_OUTPUT in the environment. The
# stage 6 registers of lane 0 move to the west edge of the core, far from
# the rotator logic that feeds them, so the stage from lane 5 to 6 gains a
# long wire and becomes the slowest. Overlaps are left, since only timing
# reads the result.

source checks/views.tcl

read_kit_lefs
read_layout $::env(BAD_SOURCE) kkr
set block [ord::get_db_block]
set core  [$block getCoreArea]

set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^u_lane\\\[0\\\]\.u_rot_[ab]\.s6_} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {[$core xMin] + 1000}] $y
    incr moved
}
if {$moved == 0} {
    error "no stage 6 register of lane 0 found"
}
puts "make_bad: $moved registers moved to the west edge"

file mkdir [file dirname $::env(BAD_OUTPUT)]
write_def $::env(BAD_OUTPUT)
