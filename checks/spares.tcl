# ===========================================================================
# spares.tcl  Spare cell groups of a placed or routed layout
# ===========================================================================

# Run in openroad, with the options in the environment variable
# CHECK_OPTIONS.

set check_dir [file dirname [info script]]
source $check_dir/common.tcl
source $check_dir/views.tcl
source $check_dir/walk.tcl

read_options $::env(CHECK_OPTIONS) {
    layout     {}
    reference  {}
    patch      {}
    settings   flow/settings.tcl
    clock      clk
    out        build/checks/spares
}

# Master, location and orientation of the spares in a DEF, read as text
proc def_spares {path pattern} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set start [string first "\nCOMPONENTS " $text]
    set end   [string first "\nEND COMPONENTS" $text $start]
    if {$start < 0 || $end < 0} {
        error "$path has no COMPONENTS section"
    }
    set section [string range $text [string first ";" $text $start]+1 $end]
    set found [dict create]
    foreach record [split $section ";"] {
        set record [string trim $record]
        if {$record eq ""} continue
        if {![regexp {^- (\S+) (\S+)} $record -> name master]} {
            error "unparsed component in $path: $record"
        }
        if {![string match $pattern $name]} continue
        if {![regexp {\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $record -> x y orient]} {
            error "spare $name is not placed in $path"
        }
        dict set found $name [list $master $x $y $orient]
    }
    return $found
}

# Path from a clock pin's net back to its port through buffers and
# inverters, as {kind name levels inversions}
proc clock_path {net} {
    set levels 0
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return [list open "" $levels $inversions] }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $levels $inversions] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [list undriven [$net getName] $levels $inversions] }
        set inst   [$driver getInst]
        set master [$inst getMaster]
        if {[is_buffer $master]} {
            set net [[input_iterm $inst] getNet]
        } elseif {[is_inverter $master]} {
            set net [[input_iterm $inst] getNet]
            incr inversions
        } else {
            return [list cell [$inst getName] $levels $inversions]
        }
        incr levels
    }
    return [list deep [$net getName] $levels $inversions]
}

# Distance from a point to the nearest group outline of a list, as
# {distance prefix}
proc nearest_group {x y groups} {
    set nearest inf
    set nearest_group ""
    foreach group $groups {
        lassign $group prefix x_low y_low x_high y_high
        set dx [expr {$x < $x_low ? $x_low - $x : ($x > $x_high ? $x - $x_high : 0.0)}]
        set dy [expr {$y < $y_low ? $y_low - $y : ($y > $y_high ? $y - $y_high : 0.0)}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance < $nearest} {
            set nearest $distance
            set nearest_group $prefix
        }
    }
    return [list $nearest $nearest_group]
}

set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}

run_check spares $option(out) {
    require_file $option(layout) "layout (DEF)"
    require_file $option(reference) "layout of the spare stage (DEF)"
    require_file $option(settings) "flow settings"
    set patched [expr {$option(patch) ne ""}]
    set patch_cells {}
    if {$patched} {
        require_file $option(patch) "patch netlist"
        set patch_cells [read_patch $option(patch)]
    }

    set plan [read_settings $option(settings) \
        {spare_pattern spare_pitch spare_origin spare_columns? spare_reach spare_cells spare_tied_high scan_chains}]
    dict with plan {}

    # Names
    if {[llength [split $spare_pattern *]] != 2} {
        error "spare_pattern '$spare_pattern' must hold exactly one *"
    }
    lassign [split $spare_pattern *] before after
    set cell_regexp "^[regsub -all {\W} $before {\\&}](\\d\\d)_(0|\[1-9\]\\d*)[regsub -all {\W} $after {\\&}]_(\[a-z0-9\]+)_(0|\[1-9\]\\d*)\$"
    set roles [dict create]
    set group_size 0
    foreach {role master count} $spare_cells {
        dict set roles $role [list $master $count]
        incr group_size $count
    }

    read_kit_lefs
    read_def $option(layout)
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]

    set failures {}

    # Patch: used spares and the base pins that it moves
    set used  [dict create]
    set moves {}
    foreach cell $patch_cells {
        lassign $cell master name pins
        if {[string match $spare_pattern $name]} {
            dict set used $name [list $master $pins]
        } else {
            lappend moves $cell
        }
    }
    set chain_spares [expr {$patched ? [patch_chain_spares $patch_cells $spare_pattern $block] : {}}]

    # Cells
    set groups       [dict create]
    set logic        {}
    set logic_area   0.0
    set spare_names  {}
    set spare_area   0.0
    set physical     0
    set macros       0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type   [$master getType]
        if {$type eq "BLOCK"} {
            incr macros
            continue
        }
        if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            incr physical
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        set name [$inst getName]
        if {![string match $spare_pattern $name]} {
            lappend logic $inst
            set logic_area [expr {$logic_area + $area}]
            continue
        }
        lappend spare_names $name
        set spare_area [expr {$spare_area + $area}]
        if {![regexp $cell_regexp $name -> column row role index]} {
            lappend failures "spare cell $name breaks the naming scheme"
            continue
        }
        if {![dict exists $roles $role]} {
            lappend failures "spare cell $name breaks the naming scheme (no role $role)"
            continue
        }
        if {$index >= [lindex [dict get $roles $role] 1]} {
            lappend failures "spare cell $name breaks the naming scheme (a group holds [lindex [dict get $roles $role] 1] of $role)"
            continue
        }
        dict lappend groups ${column}_$row [list $role $index $inst]
    }
    set spare_count [llength $spare_names]
    if {$spare_count == 0} {
        error "the layout holds no cell named $spare_pattern"
    }

    # Groups
    lassign $spare_origin origin_x origin_y

    # x of a pattern column: a derivative lists its columns (spare_columns),
    # the base's stand every spare_pitch from its origin.
    proc pattern_x {column} {
        upvar 1 spare_columns columns origin_x origin_x spare_pitch pitch
        if {[llength $columns] == 0} { return [expr {$origin_x + $column * $pitch}] }
        if {$column >= [llength $columns]} { error "column $column is not among the [llength $columns] of spare_columns" }
        return [lindex $columns $column]
    }
    set full     {}
    set free     {}
    set on_point 0
    foreach label [lsort [dict keys $groups]] {
        set prefix [string map [list * $label] $spare_pattern]
        set members [dict create]
        foreach member [dict get $groups $label] {
            lassign $member role index inst
            dict set members ${role}_$index $inst
        }

        set complete 1
        foreach {role master count} $spare_cells {
            for {set index 0} {$index < $count} {incr index} {
                if {![dict exists $members ${role}_$index]} {
                    lappend failures "group $prefix lacks ${role}_$index ($master)"
                    set complete 0
                } elseif {[[[dict get $members ${role}_$index] getMaster] getName] ne $master} {
                    lappend failures "group $prefix has ${role}_$index as [[[dict get $members ${role}_$index] getMaster] getName], not $master"
                    set complete 0
                }
            }
        }

        set x_low  inf
        set y_low  inf
        set x_high -inf
        set y_high -inf
        set rows   {}
        foreach inst [dict values $members] {
            set box [$inst getBBox]
            set x_low  [expr {min($x_low, [$box xMin])}]
            set y_low  [expr {min($y_low, [$box yMin])}]
            set x_high [expr {max($x_high, [$box xMax])}]
            set y_high [expr {max($y_high, [$box yMax])}]
            if {[$box yMin] ni $rows} { lappend rows [$box yMin] }
            if {![$inst isFixed]} {
                lappend failures "[$inst getName] is [$inst getPlacementStatus], not fixed"
            }
        }
        if {[llength $rows] > 1} {
            lappend failures "group $prefix stands in [llength $rows] rows, not one"
        }

        # A label's leading zero must not read as octal.
        scan $label %d_%d column row
        set point_x [expr {round([pattern_x $column] * $dbu)}]
        set point_y [expr {round(($origin_y + $row * $spare_pitch) * $dbu)}]
        if {$point_x < $x_low || $point_x > $x_high || $point_y < $y_low || $point_y >= $y_high} {
            lappend failures [format "group %s does not cover its pattern point (%.3f, %.3f)" \
                $prefix [expr {double($point_x) / $dbu}] [expr {double($point_y) / $dbu}]]
        } else {
            incr on_point
        }
        if {$complete} {
            lappend full [list $prefix $x_low $y_low $x_high $y_high]
            set free_roles {}
            foreach {role master count} $spare_cells {
                for {set index 0} {$index < $count} {incr index} {
                    if {![dict exists $used [[dict get $members ${role}_$index] getName]]} {
                        lappend free_roles $role
                        break
                    }
                }
            }
            lappend free [list $prefix $x_low $y_low $x_high $y_high $free_roles]
        }

        # Ties and outputs
        set member_names [lmap inst [dict values $members] {$inst getName}]
        set tie_high ${prefix}_tie_hi
        set tie_low  ${prefix}_tie_lo
        dict for {key inst} $members {
            set name [$inst getName]
            if {[dict exists $used $name]} continue
            set role [lindex [split $key _] 0]
            set type [[$inst getMaster] getType]
            if {$type in {CORE_TIEHIGH CORE_TIELOW}} {
                set wanted [expr {$type eq "CORE_TIEHIGH" ? $tie_high : $tie_low}]
                set net [[output_iterm $inst] getNet]
                if {$net eq "NULL" || [$net getName] ne $wanted} {
                    lappend failures "$name does not drive $wanted"
                }
                continue
            }
            set wanted [expr {$role in $spare_tied_high ? $tie_high : $tie_low}]
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {[$iterm isInputSignal]} {
                    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
                    if {$net eq "NULL"} {
                        lappend failures "$name input $pin is open, not on $wanted"
                    } elseif {[$net getName] ne $wanted} {
                        lappend failures "$name input $pin is on [$net getName], not on $wanted"
                    }
                } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                    set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                    if {$others > 0} {
                        lappend failures "$name output $pin is connected to [$net getName] with $others other [expr {$others == 1 ? "pin" : "pins"}]"
                    }
                }
            }
        }
        foreach tie [list $tie_high $tie_low] {
            set net [$block findNet $tie]
            if {$net eq "NULL"} {
                lappend failures "group $prefix has no net $tie"
                continue
            }
            foreach iterm [$net getITerms] {
                if {[[$iterm getInst] getName] ni $member_names} {
                    lappend failures "tie net $tie reaches [[$iterm getInst] getName], outside its group"
                }
            }
            foreach bterm [$net getBTerms] {
                lappend failures "tie net $tie reaches port [$bterm getName]"
            }
        }
    }

    # Clock tree
    set port [$block findBTerm $option(clock)]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "no net on port $option(clock)"
    }
    set tree_built 0
    foreach iterm [[$port getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([is_buffer $master] || [is_inverter $master])} { set tree_built 1 }
    }
    set spare_flops 0
    set levels {}
    foreach name $spare_names {
        set inst [$block findInst $name]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} continue
        incr spare_flops
        lassign [clock_path [$clock_pin getNet]] kind source level inversions
        if {$kind eq "open"} {
            lappend failures "spare flop $name has its CLK open"
        } elseif {$kind ne "port" || $source ne $option(clock)} {
            lappend failures "spare flop $name is clocked from $kind $source, not from the $option(clock) tree"
        } elseif {$inversions % 2 != 0} {
            lappend failures "spare flop $name is clocked from $option(clock) inverted"
        } elseif {$tree_built && $level == 0} {
            lappend failures "spare flop $name hangs on the $option(clock) port net beside the tree"
        } elseif {$level ni $levels} {
            lappend levels $level
        }
    }

    # Used spares, each pin on the net of the patch and none on a tie net
    dict for {name entry} $used {
        lassign $entry master pins
        set inst [find_inst $block $name]
        if {$inst eq "NULL"} {
            lappend failures "the patch uses $name, which the layout lacks"
            continue
        }
        if {[[$inst getMaster] getName] ne $master} {
            lappend failures "the patch takes $name as $master, the layout has [[$inst getMaster] getName]"
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                if {[dict exists $pins $pin]} {
                    lappend failures "the patch moves $pin of spare flop $name, which stays on the $option(clock) tree"
                }
            } elseif {([$iterm isInputSignal] || [$iterm isOutputSignal]) && ![dict exists $pins $pin]} {
                lappend failures "the patch leaves pin $pin of $name unlisted"
            }
        }
        dict for {pin wanted} $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                lappend failures "the patch names pin $pin of $name, which [[$inst getMaster] getName] lacks"
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend failures "used spare $name pin $pin is open, the patch puts it on $wanted"
                continue
            }
            set now [plain_name [$net getName]]
            if {$now ne $wanted} {
                lappend failures "used spare $name pin $pin is on $now, the patch puts it on $wanted"
            }
            if {[string match $spare_pattern $now] && [regexp {_tie_(hi|lo)$} $now]} {
                lappend failures "used spare $name pin $pin is left on tie net $now"
            }
        }
    }

    # Base pins that the patch moves
    set moved_pins 0
    foreach cell $moves {
        lassign $cell master name pins
        set inst [find_inst $block $name]
        if {$inst eq "NULL"} {
            lappend failures "the patch moves pins of $name, which the layout lacks"
            continue
        }
        if {[[$inst getMaster] getName] ne $master} {
            lappend failures "the patch takes $name as $master, the layout has [[$inst getMaster] getName]"
        }
        dict for {pin wanted} $pins {
            incr moved_pins
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                lappend failures "the patch names pin $pin of $name, which [[$inst getMaster] getName] lacks"
            } elseif {[$iterm getNet] eq "NULL"} {
                lappend failures "$name pin $pin is open, the patch moves it to $wanted"
            } elseif {[plain_name [[$iterm getNet] getName]] ne $wanted} {
                lappend failures "$name pin $pin is on [plain_name [[$iterm getNet] getName]], the patch moves it to $wanted"
            }
        }
    }

    # Chains
    set chain_flops 0
    set chained_spares 0
    foreach {index clock scan_in scan_out} $scan_chains {
        set bterm [$block findBTerm $scan_in]
        if {$bterm eq "NULL"} {
            error "no port $scan_in"
        }
        set pending [list [$bterm getNet]]
        while {[llength $pending] > 0} {
            set pending [lassign $pending net]
            foreach stop [next_stops $net 0] {
                lassign $stop kind flop
                if {$kind ne "flop" || [info exists chained([$flop getName])]} continue
                set chained([$flop getName]) $index
                incr chain_flops
                if {[dict exists $chain_spares [$flop getName]]} {
                    incr chained_spares
                } elseif {[string match $spare_pattern [$flop getName]]} {
                    lappend failures "spare flop [$flop getName] is on chain $index"
                }
                lappend pending [[$flop findITerm QN] getNet]
            }
        }
    }

    # A spare that the patch links into a chain stands right ahead of the
    # flop whose SI the patch moves to its QN.
    dict for {name next} $chain_spares {
        if {![info exists chained($name)]} {
            lappend failures "the patch links $name into a chain, which no scan input reaches"
        } elseif {$next eq ""} {
            lappend failures "the patch links $name into chain $chained($name) but moves no SI to its QN"
        } else {
            set stops [next_stops [[[find_inst $block $name] findITerm QN] getNet] 0]
            set names [lmap stop $stops {
                expr {[lindex $stop 0] eq "port" ? [lindex $stop 1] : [plain_name [[lindex $stop 1] getName]]}
            }]
            if {$names ne [list $next]} {
                lappend failures "$name on chain $chained($name) leads to [join $names {, }], not to $next as the patch has it"
            }
        }
    }

    # Spare stage
    set reference [def_spares $option(reference) $spare_pattern]
    if {[dict size $reference] == 0} {
        error "the layout of the spare stage holds no cell named $spare_pattern"
    }
    set kept 0
    dict for {name placed} $reference {
        lassign $placed master x y orient
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend failures "$name of the spare stage is missing"
            continue
        }
        set now_master [[$inst getMaster] getName]
        lassign [$inst getLocation] now_x now_y
        set now_orient [dict get $def_orient [$inst getOrient]]
        set same 1
        if {$now_master ne $master} {
            lappend failures "$name is $now_master, the spare stage placed $master"
            set same 0
        }
        if {$now_x != $x || $now_y != $y} {
            lappend failures [format "%s moved from (%.3f, %.3f) to (%.3f, %.3f) after the spare stage" $name \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($now_x) / $dbu}] [expr {double($now_y) / $dbu}]]
            set same 0
        }
        if {$now_orient ne $orient} {
            lappend failures "$name is turned to $now_orient, the spare stage placed it $orient"
            set same 0
        }
        incr kept $same
    }
    foreach name $spare_names {
        if {![dict exists $reference $name]} {
            lappend failures "$name is not in the layout of the spare stage"
        }
    }

    # Reach, to the full groups and with a patch also to the groups that
    # keep a free cell of every role and of each role
    set reach [expr {$spare_reach * $dbu}]
    if {[llength $full] == 0} {
        lappend failures "no group is full, so no cell is within reach of one"
    }
    set sets [dict create full $full]
    if {$patched} {
        set every {}
        foreach group $free {
            if {[llength [lindex $group 5]] == [llength $spare_cells] / 3} { lappend every [lrange $group 0 4] }
        }
        dict set sets free $every
        foreach {role master count} $spare_cells {
            set keeping {}
            foreach group $free {
                if {$role in [lindex $group 5]} { lappend keeping [lrange $group 0 4] }
            }
            dict set sets $role $keeping
        }
    }

    # Sets that hold the same groups are measured once
    set unique   {}
    set measured [dict create]
    set reaches [dict create]
    dict for {key group_list} $sets {
        set index [lsearch -exact $unique $group_list]
        if {$index < 0} {
            set index [llength $unique]
            lappend unique $group_list
        }
        dict set measured $key $index
        dict set reaches $key [list 0.0 "" "" 0 [llength $group_list]]
    }
    set too_far 0
    foreach inst $logic {
        if {[llength $full] == 0} break
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest_of [lmap group_list $unique {nearest_group $x $y $group_list}]
        dict for {key index} $measured {
            lassign [lindex $nearest_of $index] nearest nearest_group
            lassign [dict get $reaches $key] most cell group beyond count
            if {$nearest > $most} {
                set most  $nearest
                set cell  [$inst getName]
                set group $nearest_group
            }
            if {$nearest > $reach} { incr beyond }
            dict set reaches $key [list $most $cell $group $beyond $count]
        }
        lassign [lindex $nearest_of [dict get $measured full]] nearest nearest_group
        if {$nearest > $reach} {
            incr too_far
            if {$too_far <= 10} {
                lappend failures [format "cell %s lies %.2f um from the nearest full group (%s), over the reach of %.1f um" \
                    [$inst getName] [expr {$nearest / $dbu}] $nearest_group $spare_reach]
            }
        }
    }
    if {$too_far > 10} {
        lappend failures "$too_far cells lie farther than $spare_reach um from a full group"
    }
    lassign [dict get $reaches full] farthest far_cell far_group

    # Pattern points in the core, for the record
    set points 0
    set columns_in_core 0
    if {[llength $spare_columns] > 0} {
        foreach x $spare_columns { if {$x * $dbu < [$core xMax]} { incr columns_in_core } }
    } else {
        for {set x [expr {$origin_x * $dbu}]} {$x < [$core xMax]} {set x [expr {$x + $spare_pitch * $dbu}]} {
            incr columns_in_core
        }
    }
    for {set y [expr {$origin_y * $dbu}]} {$y < [$core yMax]} {set y [expr {$y + $spare_pitch * $dbu}]} {
        incr points $columns_in_core
    }

    # Report
    if {!$tree_built} {
        set tree_state "not built, spare flops on the $option(clock) port"
    } elseif {[llength $levels] > 0} {
        set tree_state "built, spare flops [join [lsort -integer $levels] {, }] levels below $option(clock)"
    } else {
        set tree_state "built, no spare flop on it"
    }
    set square [expr {double($dbu) * $dbu}]
    set cells  [expr {[llength $logic] + $spare_count}]
    say "Spare cell check of kkr"
    say ""
    say "Spare cells are known by the name pattern $spare_pattern and grouped by the"
    say "pattern column and row in their names. Each group must hold the cells of"
    say "spare_cells, stand in one row over its pattern point and keep the masters"
    say "and places of the spare stage. Gate inputs must be on their own group's tie"
    say "nets ([join $spare_tied_high {, }] high, all others low) and gate outputs must be"
    say "open. Spare flops must be clocked from the $option(clock) tree and lie on no scan"
    say "chain. Every other standard cell must lie within $spare_reach um of a full group,"
    say "measured from its centre to the nearest point of the group's outline. Fill,"
    say "decap and tap cells are not counted. Don't-touch marks are not carried in a"
    say "DEF and are not checked."
    say ""
    if {$patched} {
        say "The spares that the patch uses must have every listed pin on the patch's"
        say "net and none on a tie net, and the patch must list all their pins but a"
        say "flop's CLK. Every base pin that the patch moves must be on its new net. A"
        say "spare flop may lie on a chain only where the patch links it in, right"
        say "ahead of the flop whose SI it takes. The reach is also measured to the"
        say "groups that keep a free cell of every role and of each role. These"
        say "figures are reported and not held to the limit."
        say ""
    }
    say_table [list \
        [list layout $option(layout)] \
        [list "spare stage" $option(reference)] \
        [list "pattern points in the core" $points] \
        [list groups "[dict size $groups] found, [llength $full] full, $on_point on their points"] \
        [list "spare cells" "$spare_count, $group_size in each group"] \
        [list "unchanged since the spare stage" "$kept of [dict size $reference]"] \
        [list "share of the cells" [format "%.2f %% of %d standard cells" [expr {100.0 * $spare_count / $cells}] $cells]] \
        [list "function area" [format "%.1f um2 in %d cells" [expr {$logic_area / $square}] [llength $logic]]] \
        [list "spare area" [format "%.1f um2 (%.2f %% of the function area)" \
            [expr {$spare_area / $square}] [expr {100.0 * $spare_area / $logic_area}]]] \
        [list "largest distance" [format "%.2f um, from %s to %s" [expr {$farthest / $dbu}] $far_cell $far_group]] \
        [list reach [format "%.1f um, %d cells beyond it" $spare_reach $too_far]] \
        [list "clock tree" $tree_state] \
        [list "spare flops" $spare_flops] \
        [list "flops on the scan chains" $chain_flops] \
        [list "not counted" "$physical fill, decap and tap cells, $macros macros"]]
    say ""
    if {$patched} {
        set groups_used [lsort -unique [lmap name [dict keys $used] {regsub {_[a-z0-9]+_\d+$} $name {}}]]
        say_table [list \
            [list patch $option(patch)] \
            [list "used spares" "[dict size $used] in [llength $groups_used] groups ([join $groups_used {, }])"] \
            [list "linked into chains" "$chained_spares of [dict size $chain_spares]"] \
            [list "base pins moved" $moved_pins]]
        say ""
        say "The reach to the groups that keep a free cell follows, by role."
        say ""
        set rows [list [list Groups Count "Largest distance" From To "Beyond $spare_reach um"]]
        dict for {key figures} $reaches {
            lassign $figures most cell group beyond count
            set label [expr {$key eq "full" ? "full" : ($key eq "free" ? "free cell of every role" : "free $key")}]
            lappend rows [list $label $count [format "%.2f um" [expr {$most / $dbu}]] $cell $group $beyond]
        }
        say_table $rows
        say ""
    }
    verdict $failures
}
