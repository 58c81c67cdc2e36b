# ===========================================================================
# gates.tcl  Macro clock arrivals and the new gates' enable slack
# ===========================================================================

# Run in sta on sign-off's own netlist, parasitics and constraints of one
# mode and corner. A layout without the revision's gates gives the arrivals
# alone.
set mode    $::env(GATES_MODE)
set corner  $::env(GATES_CORNER)
set run     $::env(GATES_SIGNOFF)

source eco/signoff_run.tcl
read_signoff_run $run $mode $corner

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ---------------------------------------------------------------------------
# Macro clock arrivals
# ---------------------------------------------------------------------------

# Late rising arrival at each macro's clk pin, and the mean of the bank-port
# registers that drive its inputs
set macros [lsort [lmap cell [get_cells -filter "ref_name == fakeram7_256x256"] {get_full_name $cell}]]
if {[llength $macros] != 6} {
    puts "gates: FAIL [llength $macros] macros in $run/layout/final.v"
    exit 1
}
foreach macro $macros {
    set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input && name != clk"]
    set registers {}
    foreach start [get_fanin -to $inputs -startpoints_only -only_cells] {
        set clock_pin [get_pins -quiet -of_objects $start -filter "name == CLK"]
        if {[llength $clock_pin]} { lappend registers [get_property $clock_pin arrival_max_rise] }
    }
    set arrival [get_property [get_pins $macro/clk] arrival_max_rise]
    if {$arrival eq "" || ![llength $registers]} {
        puts "gates: FAIL no clock arrival at $macro/clk or its bank-port registers in $mode at $corner"
        exit 1
    }
    set register_mean [mean $registers]
    puts [format "gates: %-5s %-2s arrival %-22s %6.1f ps, bank-port registers %6.1f ps (%d), lead %5.1f ps" \
        $mode $corner $macro $arrival $register_mean [llength $registers] [expr {$register_mean - $arrival}]]
}

# ---------------------------------------------------------------------------
# Enable slack of the new gates
# ---------------------------------------------------------------------------

set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
set new_gates {}
foreach gate $gates {
    set name [get_full_name $gate]
    if {[string match u_mem_*.u_icg.u_cell $name] ||
        ([string match u_bank_*.g_gated.u_icg_*.u_cell $name] && ![string match u_bank_kernel.* $name])} {
        lappend new_gates $name
    }
}
if {![llength $new_gates]} {
    puts "gates: $mode $corner no gate of the revision in $run/layout/final.v"
    exit 0
}
set kind  [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$kind eq "max" ? "setup" : "hold"}]
set worst ""
foreach name [lsort $new_gates] {
    set paths [find_timing_paths -to [get_pins $name/ENA] -path_delay $kind -group_path_count 1]
    if {![llength $paths]} {
        puts "gates: FAIL no timed path to $name/ENA in $mode at $corner"
        exit 1
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set clock_arrival [get_property [get_pins $name/CLK] [expr {$kind eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
    puts [format "gates: %-5s %-2s %-5s %-44s %7.1f ps from %s, clock at %6.1f ps" \
        $mode $corner $check $name/ENA $slack $start $clock_arrival]
    if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $name] }
}
puts [format "gates: %-5s %-2s %-5s worst of %d new gates %7.1f ps at %s" $mode $corner $check \
    [llength $new_gates] {*}$worst]
