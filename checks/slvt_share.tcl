# ===========================================================================
# slvt_share.tcl  Share of SLVT cells among standard cells
# ===========================================================================

# Run in openroad: openroad -exit -no_init checks/slvt_share.tcl with the
# options in the environment variable CHECK_OPTIONS.

set check_dir [file dirname [info script]]
source $check_dir/common.tcl
source $check_dir/views.tcl

read_options $::env(CHECK_OPTIONS) {
    layout  {}
    top     kkr
    limit   28.0
    out     build/checks/slvt_share
}

run_check slvt_share $option(out) {
    require_file $option(layout) "layout (DEF or netlist)"

    read_kit_lefs
    read_layout $option(layout) $option(top)
    set block [ord::get_db_block]

    # Count by flavour. Fill, decap and tap cells are physical only and are
    # left out, as in the placed cell count.
    array set count {R 0 L 0 SL 0}
    set macros   0
    set physical 0
    set unplaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type   [$master getType]
        set name   [$master getName]
        if {$type eq "BLOCK"} {
            incr macros
            continue
        }
        if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            incr physical
            continue
        }
        if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
            error "cell [$inst getName] has master $name, of no known flavour"
        }
        incr count($flavour)
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }

    set cells [expr {$count(R) + $count(L) + $count(SL)}]
    if {$cells == 0} {
        error "the layout holds no standard cell"
    }
    set share [expr {100.0 * $count(SL) / $cells}]

    say "SLVT share of kkr"
    say ""
    say_table [list \
        [list layout $option(layout)] \
        [list "standard cells" $cells] \
        [list "RVT cells" $count(R)] \
        [list "LVT cells" $count(L)] \
        [list "SLVT cells" $count(SL)] \
        [list "SLVT share" [format "%.2f %%" $share]] \
        [list limit "at most $option(limit) %"] \
        [list "not counted" "$physical fill, decap and tap cells, $macros macros"] \
        [list "unplaced cells" [expr {[string match *.def $option(layout)] ? $unplaced : "netlist, not placed"}]]]
    say ""

    set failures {}
    if {$share > $option(limit)} {
        lappend failures [format "SLVT share %.2f %% is over %.1f %%" $share $option(limit)]
    }
    verdict $failures
}
