# ---------------------------------------------------------------------------
# model_arcs.tcl  Reset arcs and driver correction of a timing model
# ---------------------------------------------------------------------------

# A chip that reads the model alone judges each reset arc against its clock's
# period, without the SDC's bound, and the writer has taken the capture
# register's clock insertion off the arc, which the bound ignores. Each
# reset's setup arcs are therefore replaced by the bound at the period:
#   arc = figure + period - setup uncertainty + clock arrival at the pin
# where the figure, timed flat by flow/model_drivers.tcl, is the data arrival
# at the register less the bound's required time, counted from the port. The
# arc is flat along the clock transition, since the bound ignores clock
# latency. The clock arrival at the model's pin, from the SDC's driving cell,
# is the early one that the model read alone adds to the capture edge.
#
# Every input's arcs then take the driver correction. Read alone, the model
# gets the SDC's driving cell's delay into the pin's lumped capacitance and
# then the arc, which the writer made from an ideal source through the port's
# wires; the flat timing computes the same cell into the extracted wires. For
# each edge, setup and hold, the model's own reading with the clocks ideal
# less the flat slack is added to the arcs (integration notes, section 4.3).

set written $::env(MODEL_WRITTEN)
set out     $::env(MODEL_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag     $::env(MODEL_CORNER)

proc read_file {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# ---------------------------------------------------------------------------
# SDC view
# ---------------------------------------------------------------------------

set sdc_text [string map [list "\\\n" " "] [read_file $::env(MODEL_SDC)]]
set periods {}
set uncertainty {}
set hold_uncertainty {}
set clock_lines {}
foreach line [split $sdc_text \n] {
    if {[regexp {^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]} $line -> clock period port]} {
        dict set periods $clock $period
        lappend clock_lines $line
        set clock_port($clock) $port
    } elseif {[regexp {^set_clock_uncertainty -setup (\S+) (\S+)$} $line -> value clock]} {
        dict set uncertainty $clock $value
    } elseif {[regexp {^set_clock_uncertainty -hold (\S+) (\S+)$} $line -> value clock]} {
        dict set hold_uncertainty $clock $value
    } elseif {[regexp {^set_timing_derate } $line] && ![string match *get_lib_cells* $line]} {
        lappend clock_lines $line
    }
}
foreach line [split $sdc_text \n] {
    foreach clock [dict keys $periods] {
        if {[regexp "^set_driving_cell .*\\\[get_ports \\{$clock_port($clock)\\}\\\]\$" $line]} {
            lappend clock_lines $line
        }
    }
}
foreach clock [dict keys $periods] {
    if {![dict exists $uncertainty $clock] || ![dict exists $hold_uncertainty $clock]} {
        error "model_arcs: no setup or hold uncertainty of $clock in $::env(MODEL_SDC)"
    }
}

# ---------------------------------------------------------------------------
# Driven pins of the model
# ---------------------------------------------------------------------------

# The written model in a netlist of its own ports, driven as the SDC view
# drives them
foreach flavour {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
}
read_liberty $written
set cell_name [regsub {_[a-z]+_(SS|FF)$} [file rootname [file tail $written]] {}]
set declarations {}
foreach line [split [read_file $::env(MODEL_NETLIST)] \n] {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction bus name]} {
        lappend declarations [list $direction [string trim $bus] $name]
    } elseif {[llength $declarations] && [regexp {^\s*(wire|\w+_ASAP7|endmodule)} $line]} {
        break
    }
}
set names [lmap declaration $declarations {lindex $declaration 2}]
set netlist [file rootname $out].ports.v
set file [open $netlist w]
puts $file "module ports ([join $names {, }]);"
foreach declaration $declarations {
    lassign $declaration direction bus name
    puts $file "  $direction $bus $name;"
}
puts $file "  $cell_name u_block ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $netlist
link_design ports
file delete $netlist
foreach line $clock_lines {
    eval $line
}
foreach line [split $sdc_text \n] {
    if {[regexp {^set_driving_cell } $line] && [lsearch -exact $clock_lines $line] < 0} {
        eval $line
    }
}
set_propagated_clock [all_clocks]

# An arrival read before the first search crashes the timer, and a report
# makes it search.
set clock_ports [lmap clock [dict keys $periods] {set clock_port($clock)}]
report_checks -path_delay min -to [get_pins [lmap port $clock_ports {string cat u_block/$port}]]
foreach clock [dict keys $periods] {
    set arrival($clock) [get_property [get_pins u_block/$clock_port($clock)] arrival_min_rise]
    if {![string is double -strict $arrival($clock)]} {
        error "model_arcs: no clock arrival at the model's pin $clock_port($clock)"
    }
    puts [format "model_arcs: %s period %s, setup uncertainty %s, early arrival at the pin %.3f ps" \
              $clock [dict get $periods $clock] [dict get $uncertainty $clock] $arrival($clock)]
}

# ---------------------------------------------------------------------------
# Reset arcs
# ---------------------------------------------------------------------------

# reset PORT CLOCK EDGE SLEW FIGURE ENDPOINT, at data transitions 0 to 320 ps
# driver PORT EDGE DELAY CLOCK ARRIVAL SLACK, of the worst path from the edge
set resets {}
set driven {}
foreach line [split [string trim [read_file $::env(MODEL_PORTS)]] \n] {
    if {[regexp {^driver (\S+) (rise|fall) (max|min) (\S+) (\S+) (\S+)$} $line -> port edge delay clock start slack]} {
        dict set driven [list $port $edge $delay] [list $clock $start $slack]
        continue
    }
    if {![regexp {^reset (\S+) (\S+) (rise|fall) (\S+) (\S+) (\S+)$} $line -> port clock edge slew figure end]} {
        error "model_arcs: cannot read '$line'"
    }
    if {![dict exists $periods $clock]} {
        error "model_arcs: $port is timed against $clock, which the SDC view does not create"
    }
    set value [expr {$figure + [dict get $periods $clock] - [dict get $uncertainty $clock] + $arrival($clock)}]
    dict lappend resets $port [list $edge $slew $value]
}
dict for {port points} $resets {
    foreach edge {rise fall} {
        if {[llength [lsearch -all -index 0 $points $edge]] != 8} {
            error "model_arcs: $port has not eight $edge figures"
        }
    }
}

# Linear between the measured transitions
proc between {points slew} {
    set points [lsort -real -index 0 $points]
    for {set index 1} {$index < [llength $points] - 1} {incr index} {
        if {$slew <= [lindex $points $index 0]} break
    }
    lassign [lindex $points [expr {$index - 1}]] low_slew low_value
    lassign [lindex $points $index] high_slew high_value
    return [expr {$low_value + ($slew - $low_slew) * ($high_value - $low_value) / ($high_slew - $low_slew)}]
}

proc reset_arc {points edge slew} {
    return [between [lmap point [lsearch -all -inline -index 0 $points $edge] {lrange $point 1 2}] $slew]
}

# ---------------------------------------------------------------------------
# Model text
# ---------------------------------------------------------------------------

set lines [split [read_file $written] \n]
set templates {}
set template ""
foreach line $lines {
    if {[regexp {^\s*lu_table_template\((\S+)\)} $line -> template]} {
        continue
    }
    if {$template ne "" && [regexp {^\s*(variable_[12]|index_[12])\s*[:(]\s*"?([^";)]+)} $line -> key value]} {
        dict set templates $template $key [string trim $value]
    }
    if {[regexp {^\s*\}} $line]} {
        set template ""
    }
}

# Values keep the writer's form, two decimals without trailing zeros.
proc format_row {values} {
    set texts {}
    foreach value $values {
        set text [regsub {\.?0+$} [format %.2f $value] {}]
        lappend texts [expr {$text eq "-0" ? "0" : $text}]
    }
    return [join $texts ,]
}

# Setup and hold tables as written, by pin, check and data edge, with the
# lines of their values
set tables {}
set pin ""
set type ""
set related ""
set table ""
set number -1
foreach line $lines {
    incr number
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set type ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\((\S+)\) \{} $line -> edge table_template]
              && [regexp {^(setup|hold)_(rising|falling)$} $type -> check]} {
        set table [list $pin $check $edge]
        set first ""
        continue
    }
    if {$table eq ""} continue
    if {$first eq ""} {
        if {![string match *values(* $line]} continue
        set first $number
    }
    if {[string match *)\;* $line]} {
        set text [string map {values( "" ) "" ; "" \\ "" \" ""} [join [lrange $lines $first $number] ""]]
        set numbers [split [regsub -all {\s+} $text ""] ,]
        dict set tables $table [list $related $table_template $numbers $first $number $type]
        set table ""
    }
}

# ---------------------------------------------------------------------------
# Driver correction
# ---------------------------------------------------------------------------

# The model's own reading of each input, with the clock ideal at its pin as in
# flow/model_drivers.tcl: the lumped driver's delay and transition at the
# pin, and the arc at the clock's zero transition. The correction is the
# reading less the flat slack, added to the arcs of the pin's edge, so that a
# later flat arrival lowers setup slack and raises hold slack.
set corrections {}
dict for {key figure} $driven {
    lassign $key port edge delay
    lassign $figure clock port_arrival slack
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    if {![dict exists $tables [list $port $check $edge]]} {
        error "model_arcs: $port is timed flat for $check on its $edge edge and has no arc"
    }
    lassign [dict get $tables [list $port $check $edge]] related table_template numbers
    if {$related ne $clock_port($clock)} {
        error "model_arcs: $port $check arc is related to $related, the flat path to $clock"
    }
    set layout [dict get $templates $table_template]
    if {[dict get $layout variable_1] ne "related_pin_transition" || [lindex [split [dict get $layout index_1] ,] 0] != 0} {
        error "model_arcs: $port $check table $table_template does not start at a clock transition of 0"
    }
    set slews [split [dict get $layout index_2] ,]
    set row [lrange $numbers 0 [expr {[llength $slews] - 1}]]
    set pin [get_pins u_block/$port]
    set lumped_delay [get_property $pin arrival_${delay}_$edge]
    set lumped_slew [get_property $pin slew_${delay}_$edge]
    set arc [between [lmap slew $slews value $row {list $slew $value}] $lumped_slew]

    # A reset's arc is its new one, read for a clock that reaches the pin
    # without latency, as here.
    if {[dict exists $resets $port]} {
        set arc [expr {[reset_arc [dict get $resets $port] $edge $lumped_slew] - $arrival($clock)}]
    }
    set data_arrival [expr {$port_arrival + $lumped_delay}]
    if {$check eq "setup"} {
        set reading [expr {[dict get $periods $clock] - [dict get $uncertainty $clock] - $data_arrival - $arc}]
    } else {
        set reading [expr {$data_arrival - [dict get $hold_uncertainty $clock] - $arc}]
    }
    dict set corrections [list $port $edge $check] [expr {$reading - $slack}]
}
set largest {0 -}
dict for {key value} $corrections {
    if {abs($value) > abs([lindex $largest 0])} {
        set largest [list $value $key]
    }
}
puts [format "model_arcs: %d driver corrections, the largest %+.3f ps at %s" \
          [dict size $corrections] {*}$largest]

# Tables are rewritten whole: the reset arcs from their figures, and every
# setup and hold table with its pin's correction added to each value.
set replaced {}
set reset_tables 0
set corrected_tables 0
dict for {key found} $tables {
    lassign $key pin check table
    lassign $found related table_template numbers first last type
    if {$table_template eq "scalar"} {
        set layout {}
        set row_count 1
        set column_count 1
    } elseif {![dict exists $templates $table_template index_2]} {
        error "model_arcs: $pin $type table $table_template is not a table of two transitions"
    } else {
        set layout [dict get $templates $table_template]
        set row_count [llength [split [dict get $layout index_1] ,]]
        set column_count [llength [split [dict get $layout index_2] ,]]
    }
    if {[llength $numbers] != $row_count * $column_count} {
        error "model_arcs: $pin $type $table table has [llength $numbers] values, not $row_count x $column_count"
    }
    if {$check eq "setup" && [dict exists $resets $pin]} {
        if {$table_template eq "scalar" || [dict get $layout variable_1] ne "related_pin_transition"
            || [dict get $layout variable_2] ne "constrained_pin_transition"} {
            error "model_arcs: $pin setup table $table_template is not clock by data transition"
        }
        set row {}
        foreach slew [split [dict get $layout index_2] ,] {
            lappend row [reset_arc [dict get $resets $pin] $table $slew]
        }
        set numbers [concat {*}[lrepeat $row_count $row]]
        incr reset_tables
    }
    if {![dict exists $corrections [list $pin $table $check]]} {
        error "model_arcs: $pin $table $check has an arc but no driver correction"
    }
    set offset [dict get $corrections [list $pin $table $check]]
    set numbers [lmap value $numbers {expr {$value + $offset}}]
    incr corrected_tables
    set formatted {}
    for {set index 0} {$index < $row_count} {incr index} {
        lappend formatted "\"[format_row [lrange $numbers [expr {$index * $column_count}] \
                                          [expr {($index + 1) * $column_count - 1}]]]\""
    }
    dict set replaced $first [list $last " values([join $formatted ",\\\n "]);"]
}
set edited {}
for {set number 0} {$number < [llength $lines]} {incr number} {
    if {[dict exists $replaced $number]} {
        lassign [dict get $replaced $number] number values
        lappend edited $values
    } else {
        lappend edited [lindex $lines $number]
    }
}
if {$reset_tables != 2 * [dict size $resets]} {
    error "model_arcs: $reset_tables reset tables rewritten, not [expr {2 * [dict size $resets]}]"
}

# The banner names this script beside the writer.
set text [join $edited \n]
set generated "Generated by make views (flow/views.tcl) from the final layout."
if {[string first $generated $text] < 0} {
    error "model_arcs: $written lacks the writer's banner"
}
set note "Generated by make views from the final layout: written by flow/views.tcl,\n\
 * with the reset arcs made for the clock periods and the input arcs\n\
 * corrected for the SDC view's driving cell by flow/model_arcs.tcl."
set text [string map [list $generated $note] $text]
set file [open $out.new w]
puts -nonewline $file $text
close $file
file rename -force $out.new $out
puts "model_arcs: [dict size $resets] resets, $reset_tables reset tables, $corrected_tables tables corrected"
