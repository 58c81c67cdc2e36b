# ---------------------------------------------------------------------------
# place_global.tcl  laypnr end checks of global placement
# ---------------------------------------------------------------------------

# Scan inputs stay open until the chains are stitched after global placement.
check_run -note {timed off {scan inputs open until stitching}}

# Clock slews and pulse widths are judged once the clock tree is built.
check_run -note {limits off {no clock tree yet}}

# Setup and hold are reported and judged from the run record before the tree.
check_run -note {setup off {reported before the clock tree}}
check_run -note {hold off {no clock tree yet}}
