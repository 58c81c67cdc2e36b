# ---------------------------------------------------------------------------
# hold_classes.tcl  laypnr end checks of the hold class report
# ---------------------------------------------------------------------------

# The SRAM's single view is read once for each corner.
check_run -allow STA-1140

# Checks that time both corners name none and take the first, the slow one.
check_run -allow STA-1556

# The FF view of the RVT XOR and XNOR cells has one timing group more than
# the SS view, which the slow-first link passes by.
check_run -allow STA-1122

# The shift constraints are read as a mode of their own, which takes the
# place of the functional mode once its ends are counted.
check_run -allow STA-3451

check_run -allow {STA-9764:check_setup: 2 unconstrained endpoint(s), first apb_paddr[0].}
check_run -note {timed off {apb_paddr[1:0] load nothing, judged by sign-off}}

check_run {clocked}

# The report reads the clock tree stage before repair, which judges the rest.
check_run -note {setup off {read before repair}}
check_run -note {hold off {read before repair}}
check_run -note {limits off {judged by the clock tree stage}}
