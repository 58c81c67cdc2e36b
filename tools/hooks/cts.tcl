# ---------------------------------------------------------------------------
# cts.tcl  laypnr end checks of the clock tree stage
# ---------------------------------------------------------------------------

# The SRAM's single view is read once for each corner.
check_run -allow STA-1140

# Checks that time both corners name none and take the first, the slow one.
check_run -allow STA-1556

# apb_paddr[1:0] select bytes of a word and load nothing. Their input delays
# name a reference pin once the tree exists, and laypnr then counts the two
# ports as untimed ends. Sign-off's constrained check judges the rest.
check_run -allow {STA-9764:check_setup: 2 unconstrained endpoint(s), first apb_paddr[0].}
check_run -note {timed off {apb_paddr[1:0] load nothing, judged by sign-off}}

# The FF view of the RVT XOR and XNOR cells has one timing group more than
# the SS view, which the slow-first link passes by.
check_run -allow STA-1122

check_run {placement clocked limits}

# Setup and hold are repaired here and judged on the routed layout.
check_run -note {setup off {judged on the routed layout}}
check_run -note {hold off {judged on the routed layout}}
