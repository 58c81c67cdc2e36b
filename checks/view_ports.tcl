# ===========================================================================
# view_ports.tcl  Worst port slack by group and by port
# ===========================================================================

set side    $::env(VIEW_SIDE)
set mode    $::env(VIEW_MODE)
set corner  $::env(VIEW_CORNER)
set kit_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

foreach flavour {LVT RVT SLVT} {
    foreach group [list AO_${flavour}_${corner}_nldm_211120.lib.gz \
                        INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                        OA_${flavour}_${corner}_nldm_211120.lib.gz \
                        SEQ_${flavour}_${corner}_nldm_220123.lib \
                        SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
        read_liberty $kit_dir/asap7sc7p5t_$group
    }
}
if {$side eq "model"} {
    read_liberty $::env(VIEW_MODEL)
} else {
    read_liberty $kit_dir/fakeram7_256x256.lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)

# At the second clock drive the clock ports lose the SDC's driving cell, which
# would override it, and take the transition that the SDC allows on clock
# paths.
set sdc $::env(VIEW_SDC)
set clock_slew [expr {[info exists ::env(VIEW_CLOCK_SLEW)] ? $::env(VIEW_CLOCK_SLEW) : ""}]
if {$clock_slew ne ""} {
    set file [open $sdc]
    set text [read $file]
    close $file
    set dropped [regsub -all -line {^set_driving_cell .*\[get_ports \{(clk|pclk)\}\]\n} $text {} text]
    if {$dropped != 2} {
        error "view_ports: $dropped clock driving cells in $sdc, not 2"
    }
    set sdc $::env(VIEW_FIGURES).sdc
    set file [open $sdc w]
    puts -nonewline $file $text
    close $file
}

# Sign-off writes its constraints in ns.
set_cmd_units -time $::env(VIEW_SDC_UNIT) -capacitance fF
read_sdc $sdc
set_cmd_units -time ps -capacitance fF
if {$clock_slew ne ""} {
    set_input_transition $clock_slew [get_ports {clk pclk}]
}

# Sign-off times the registers behind the clock gates in shift mode, which
# this timer leaves unclocked once scan_en is held at 1 on the port. Its
# constraints get the move of the shift SDC views: scan_en is held at 1 on
# the pins that its buffer tree reaches, clock gates aside, and the port is
# false-pathed. The figures that sign-off reported confirm the result.
if {$side eq "signoff" && $mode eq "shift"} {
    source flow/port_tree.tcl
    set port [get_ports scan_en]
    unset_case_analysis $port
    set held 0
    dict for {value pins} [tree_loads scan_en 1] {
        set_case_analysis $value $pins
        incr held [llength $pins]
    }
    set_false_path -from $port
    puts "view_ports: scan_en held on $held pins"
}

if {$side ne "model"} {
    read_spef $::env(VIEW_SPEF)
}

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

set figures [open $::env(VIEW_FIGURES) w]
puts $figures "case $mode $corner $side"
puts $figures "clocks [expr {$clock_slew eq "" ? "sdc" : $clock_slew}]"

if {$side ne "model"} {
    set pins [all_registers -edge_triggered -clock_pins]
    set unclocked 0
    foreach pin $pins {
        if {[get_property $pin arrival_max_rise] eq "-INF"} {
            incr unclocked
        }
    }
    puts $figures "registers [llength $pins] unclocked $unclocked"
}

# Clock arrival at each reference pin, which a model's port delays add
if {$side eq "views"} {
    set file [open $::env(VIEW_SDC)]
    set text [read $file]
    close $file
    set found {}
    foreach {- clock pin} [regexp -all -inline {get_clocks \{(\S+)\}\] \S+ -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        dict set found $clock $pin
    }
    dict for {clock pin} $found {
        set object [get_pins $pin]
        puts $figures "reference $clock $pin [get_property $object arrival_min_rise] [get_property $object arrival_max_rise]"
    }
}

# group      end     ports
set port_groups {
    pix_       input   {pix_*}
    fld_       output  {fld_*}
    apb_in     input   {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
    apb_out    output  {apb_prdata* apb_pready apb_pslverr}
    irq        output  {irq}
    scan_in    input   {scan_in*}
    scan_out   output  {scan_out*}
    rst_n      input   {rst_n}
    presetn    input   {presetn}
    test_mode  input   {test_mode}
    scan_en    input   {scan_en}
}

foreach {group end patterns} $port_groups {
    puts $figures "group $group $end [join $patterns { }]"
    set ports [get_ports $patterns]
    set where [expr {$end eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
        set worst {}
        foreach path [find_timing_paths $where $ports -path_delay $delay -group_path_count 1 -sort_by_slack] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [get_property $path startpoint]] \
                               [get_full_name [get_property $path endpoint]]]
            }
        }
        if {$worst eq ""} {
            puts $figures "figure $group $check untimed"
        } else {
            puts $figures "figure $group $check [join $worst { }]"
        }
    }
}

# Worst slack of each port, setup and hold. The slack properties of a port
# read a figure where no path is constrained, so each port's paths are found.
foreach {group end patterns} $port_groups {
    set where [expr {$end eq "input" ? "-from" : "-to"}]
    foreach port [get_ports $patterns] {
        set texts {}
        foreach delay {max min} {
            set worst ""
            foreach path [find_timing_paths $where $port -path_delay $delay -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            lappend texts [expr {$worst eq "" ? "untimed" : $worst}]
        }
        puts $figures "port $group [get_full_name $port] [join $texts { }]"
    }
}
# Worst setup slack of each reset by its data edge, with the capture clock.
# At the second clock drive the model's reset figures are judged net of the
# change in the clock's arrival at its pin (integration notes, section 4.3).
source flow/port_path.tcl
foreach port {rst_n presetn} {
    foreach edge {rise fall} {
        set worst [port_path $port $edge max]
        puts $figures "reset $port $edge [expr {$worst eq "" ? "untimed" : "[lindex $worst 2] [lindex $worst 0]"}]"
    }
}

# Early rising arrival and transition of each clock where it enters the
# block: at the model's pin when the model is read alone, and in the flat
# timing at the earliest load of the clock port's net (the net of its name),
# since the timer puts the driving cell's delay on that net and not on the
# port. The model's reset arcs hold the early rising arrival at the SDC
# view's drive.
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        if {$side eq "model"} {
            set pin [get_pins u_block/$name]
        } else {
            set pin ""
            set earliest ""
            foreach load [get_pins -of_objects [get_nets $name]] {
                if {[get_property $load direction] ne "input"} continue
                set time [get_property $load arrival_min_rise]
                if {[string is double -strict $time] && ($earliest eq "" || $time < $earliest)} {
                    set pin $load
                    set earliest $time
                }
            }
            if {$pin eq ""} {
                puts $figures "arrival [get_name $clock] $name none none"
                continue
            }
        }
        set arrival [get_property $pin arrival_min_rise]
        set slew [get_property $pin slew_min_rise]
        if {![string is double -strict $arrival] || ![string is double -strict $slew]} {
            set arrival none
            set slew none
        }
        puts $figures "arrival [get_name $clock] [get_full_name $pin] $arrival $slew"
    }
}
puts $figures "end"
close $figures
