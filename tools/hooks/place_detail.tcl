# ---------------------------------------------------------------------------
# place_detail.tcl  laypnr end checks of detailed placement
# ---------------------------------------------------------------------------

check_run {placement power_grid timed}

# Clock slews and pulse widths are judged once the clock tree is built.
check_run -note {limits off {no clock tree yet}}
