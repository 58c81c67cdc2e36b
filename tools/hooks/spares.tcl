# ---------------------------------------------------------------------------
# spares.tcl  laypnr end checks of the spare cell stage
# ---------------------------------------------------------------------------

check_run timed

# Clock slews and pulse widths are judged once the clock tree is built.
check_run -note {limits off {no clock tree yet}}

# Setup and hold are reported and judged from the run record before the tree.
check_run -note {setup off {reported before the clock tree}}
check_run -note {hold off {no clock tree yet}}
