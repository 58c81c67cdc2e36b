# ---------------------------------------------------------------------------
# scan_stitch.tcl  laypnr end checks of the scan stitch stage
# ---------------------------------------------------------------------------

check_run timed

# Clock slews and pulse widths are judged once the clock tree is built.
check_run -note {limits off {no clock tree yet}}
